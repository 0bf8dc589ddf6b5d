# Erlangen-TLP

Erlangen-TLP is the private-loop address translation block (TL_Port) of a
4GFC Fibre Channel switch port. It sits between the crossbar (north) and the
port's arbitrated-loop logic (south), gives private loop devices fabric
addresses and public hosts proxy AL_PAs, rewrites D_ID and S_ID in both
directions, and checks and regenerates the CRC. Each direction moves one
72-bit word per 80 MHz `clk_core` cycle through an elastic FIFO, lookup
tables, rewrite and CRC, an exchange tracker, a proxy manager and a staging
buffer, with an AHB-Lite slave for configuration, counters and table access.
It is hardened flat in sky130hd with OpenROAD-flow-scripts and eight kit
SRAMs, and signed off at ss 1.60 V 100 C, tt and ff in the `func` and
`shift` modes.

![Final layout of run r20: routing on met1 blue, met2 red, met3 green, met4 orange, the VDD straps over the SRAMs on met5 purple](runs/layout.png)

## Release

**Release 1.2**, from commit `2737597`, is run r20's layout. Its sign-off
ended **SIGNOFF PASS** at `tlp` (28 checks passed), and the project's own
checks passed (9 of 9). `signoff run signoff/tlp.toml --release` on r20's
build, from a checkout of `2737597`, which records r20's figures in
runs/signoff.csv, then ended **SIGNOFF PASS** with the release bars applied
(30 checks passed, the locked limits and the recorded figures among them).
**Release 1.2 is signed off.** An earlier release run on the same build,
from `0f8977d`, whose runs/signoff.csv still held run r17's figures,
failed only `record`: the new 5.0 ns bound had moved three of them (14
exceptions for 12, 820 excepted endpoints for 808, and 17.5 ns of distinct
maximum delays for 12.5).

Run r20 is one layout of commit `0f8977d` at 10 threads on a clean clone
with an empty build folder (`make route` from `946d645`, whose later
commits up to `0f8977d` change no stage's input through the detailed
route, then `make finish` and `scripts/signoff.sh`). It is a new run of the
whole flow: no ECO patch or metal change of an earlier layout is used, and
none is kept in the tree. Setup at ss is +0.162 ns in `func`, and the
down FIFO's write pointer reaches its synchronizer in 1.490 ns at ss
against its bound of 5.0 ns (own check `latency_route`). Excerpts are in
runs/r20_signoff_excerpt.txt and runs/r20_worst_paths.txt, and the run
record is runs/r20_release.rst.

Releases 1.0 (`2f1ae71`, run r15) and 1.1 (`e48da1d`, run r17) were signed
off, and their records stand in runs/, but their RTL and constraints have
four faults that `dace0c5` mends: a credit whose `lrx_credit` pulse came in
the cycle of a sof that the loop logic sent before seeing it was spent on
that sof, so the loop logic could hold two credits and a good frame was
dropped; `rst_core_n` put the EOFa word in place of a word held at `ltx`
and of a waiting sof; `ltx_ctl` kept a withdrawn sof word's flags for one
cycle; and the down FIFO's write pointer was bounded at 12.5 ns into its
synchronizer, which allows a down latency of 16.5 cycles. Neither should be
used; release 1.2 replaces them.

## Targets and results

Each figure below is run r20's (`0f8977d`, release 1.2), read from its sign-off report,
its own checks and its stage logs; the figures of releases 1.0 and 1.1 are
in their run records (r15, r17). The bench, coverage and mutant figures are
sign-off's, on the RTL of `dace0c5`, in the same run. runs/ has the record
of every pass. Detailed routing does not repeat exactly at a fixed thread
count: r19 and r20 ran the same inputs and parted in detail (4,518,335 and
4,518,628 um of wire).

| target | specification | measured | run |
|---|---|---|---|
| up / down throughput | at least 425 MB/s | 633.8 / 633.7 MB/s | r20, sign-off bench, capacity run |
| up / down latency | at most 16 cycles | 14.5 / 15.5 cycles in the bench, whose pointer routes take no time. On the layout the down FIFO's write pointer reaches its synchronizer in 1.490 ns at ss (worst of 4 bits, bound 5.0 ns), so the worst phase adds 0.18 cycles with the loop cycles' 0.21 ns and the 0.5 ns of setup uncertainty: down 15.7 cycles at most | r20, sign-off bench, latency run; own check `latency_route` on the final layout |
| coverage | 90% of lines and branches | 98.3% / 97.0% (1,577 of 1,604 lines, 619 of 638 branches) | r20, sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | r20, sign-off mutants |
| setup, `func` | met at ss, tt, ff | +0.162 ns ss (`ahb_hrdata[6]`), +2.753 tt, +3.722 ff | r20 |
| hold, `func` | met at ss, tt, ff | +0.291 ns ss, +0.228 tt, +0.064 ff (`xbo_valid`) | r20 |
| setup, `shift` | met | +3.510 ns at ss (the down write pointer into its synchronizer, against 5.0 ns) | r20 |
| hold, `shift` | met | +0.379 ns ss, +0.228 tt, +0.084 ff | r20 |
| clock insertion / skew, `clk_core` | 3.8 / 0.6 ns | 3.271 / 0.362 ns at ss (3.450 in `shift`), 1.863 / 0.235 tt, 1.268 / 0.171 ff | r20, own check |
| clock insertion / skew, loop clocks | 3.0 / 0.5 ns | 2.759 / 0.259 ns (`clk_lrx`), 2.447 / 0.177 ns (`clk_ltx`) at ss; 2.939 and 2.629 ns in `shift` | r20, own check |
| port skew | 0.5 ns (`clk_core`), 1.2 ns (`clk_scan`, shift) | 0.180 ns and 0.774 ns at ss | r20, sign-off |
| clock pin slew at tt | 150 ps | 133 ps (sign-off at register clock pins; own check with the SRAM clock pins) | r20 |
| slew, capacitance | Liberty and SDC limits | met at every corner and mode | r20, sign-off |
| hold buffers | under 8% of cell area | 0.33% (227 cells: 2 shift, 0 SRAM, 225 functional) | r20, own check |
| utilization | 46% at the frozen outline | 46.34% (die 5,165.80 x 1,158.72 um held) | r20, own check |
| routing, DRC, LVS | clean | router 0 after the ECO; sign-off routing, DRC (236 rules) and LVS pass | r20 |
| antennas | none | none (4,046 diodes) | r20, sign-off and own utilization check |
| static IR drop | under 3% on each rail | 0.05% on VDD (0.8 mV), 1.66% on VSS (29.9 mV), at tt with the workload's activity and 6 mW per SRAM | r20, sign-off |
| power | | 159.4 mW at tt, 79.5 mW of it in the SRAMs | r20, sign-off, workload activity |
| scan chains | every chain flushes | 8 of 8 (2,238 bits, 3,365 shift cycles) | r20, own check |
| control outputs after reset | never unknown | 30 of 30 known | r20, own check |
| FIFO Gray pointers | one bit per step, depths 8 to 24 | proved at all 17 depths | `.ci/run` on `01c4bae` |
| protocol models | no counterexample | both pass after seven fixes | `make model` on the models of `f61ee5e` |
| up staging while the crossbar stalls | about two maximum frames | **not met**: one maximum frame (268 words). A credit is granted only when 268 of the up buffer's 512 words are unreserved, so with the crossbar stalled a second maximum frame, which would need 536 words, never gets a credit. | r20, sign-off bench, credits run |
| size | about 37,000 instances (estimate); the specification's limit 74,000 cells | 64,373 cells, within the limit but well over the estimate, mostly in the proxy manager's per-proxy state and the four CRC units | r20, sign-off (synthesized count) |

## What is closed and what is open

Closed: the specification (RTL frozen, section RTL freeze), the interface
specification, the physical plan, the integration notes and the protocol
models (all in doc/); the RTL at full size; the self-checking bench with
coverage and mutants; the constraints of both modes; the flow from RTL to
GDS at the frozen outline (synthesis, floorplan with the SRAM VDD straps on
met5, scan, placement with its own repair, our own clock trees, routing,
the timing ECO on extracted parasitics, fill, GDS); `make signoff`; and
`make handoff` with its port check. The four faults of releases 1.0 and 1.1
named above are mended in the RTL and constraints of `dace0c5`, each with a
test of the bench that fails on the RTL before it (the credits and resets
runs, and the assertions that `ltx_ctl` and `xbo_ctl` are zero whenever
their valid is low), and laid out in run r20 with the 5.0 ns bound met.

Open, and weaknesses that we know of:

- The up staging buffer holds one maximum frame (268 words) while the
  crossbar stalls, not the about two that the requirements ask for, because
  a credit needs 268 unreserved words of the 512 and a second maximum frame
  would need 536 (the specification, section Up credits).
- The ECO's view and its extraction after rerouting still part on single
  paths: in r20 the 20 worst paths at ss lost at most 0.026 ns against the
  view (tolerance 0.030 ns), no endpoint ended below the view's target of
  0.130 ns, and four paths to the down path's slot registers read 0.13 ns
  better extracted than in the view. In r19, on the same inputs, the only
  round's extraction read +0.103 ns, below the target, with `ahb_hrdata[6]`
  0.088 ns below its view, and the cause was not found (run record r19).
  The stage now runs a second round on the first round's extraction where
  the verdict is short; no run has used it yet. A second round forced on a
  result that met the target lost 0.037 ns once rerouted (run record r18t).
- The ECO's detailed route no longer stops on pin access: it clears the
  nets whose stored wire ends bare on a pin at an edge of the router's
  first-pass tiles (DRT-1231 in r14 to r16) before it routes.
- Sign-off's mutant run scores 29 of 30 (19 of 20 in control) since the
  aging run catches the constant inverted in the tracker's `busy_now` logic
  (`tlp_xchg_tracker.sv`, line 500), with an exchange that opens after the
  walk has passed its slot (CI on `91e10dd`). The other two r15 survivors,
  `u_dn_path.slot_els_request_q` never reset and `u_dn_path.late_wanted_q`
  stuck at 1, change no output, which sign-off's own proof leaves
  undecided, so sign-off still counts them. `make formal` proves both
  harmless. The PLOGI decode reads `slot_els_request_q` only after a sof has
  written it. A k-induction proof on the down path and its staging buffer,
  wired as in the top, shows that `late_wanted_q` is high in every cycle in
  which a late close arrives outside a loop transmit reset, which is the
  only place where it is read. That proof rests on invariants of the
  staging ring that are proved with it.
- A hand edit of the `ltx` side's cut register that drops its clear on a
  taken eof word survives the bench. By reasoning it changes no output:
  `ltx_open_q` falls at the same edge and masks the register, which the
  next edge clears.
- The interface specification (Scan) gives the values that the reset
  synchronizers need for capture, but not those of the plain synchronizers
  that carry each reset into the other clock domains (such as the `ltx`
  side's copy of `rst_core_n`). A pattern that loads one of them with 1
  captures with that side acting on the reset.
- An up frame's tracker event that comes later than the next pass can write
  its entry after the proxy was released (interface specification, Where
  requests meet), and that entry keeps the proxy busy, also once it is
  assigned again, until the entry ages out.
- The SRAMs have a typical-only timing and power model, so every path
  through them and their power are estimates at ss and ff, and LVS and DRC
  treat them as the kit's black boxes.
- Sign-off's DRC left metal density out. Static IR was analysed at tt
  only, with ideal supplies at our feed points.
- The hand-off views have been timed in a parent against the netlist, but
  not read into a chip's flow.

The protocol models (`make model`) run outside CI. They found seven faults
in the plan as first specified, all fixed in the specification and the RTL
(Protocol models, section Findings).

## Hand-off

`make handoff`, after `make signoff`, writes the views of the final layout
into `build/handoff` and checks their ports against the RTL top. The
integration notes (in doc/) tell the chip team how to place,
power, clock, time and test the block with them, and what was run and what
was not.

| view | file |
|---|---|
| GDS with fill, as sign-off reads it | `tlp.gds` |
| abstract LEF: outline, pins, VDD and VSS on the met4 straps and VDD on the met5 straps over the SRAMs, obstructions on met1 to met4 only | `tlp.lef` |
| Liberty at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C, each written with only its corner loaded, with the latest clock-to-output (`read_liberty -max`); arcs count from the pins, checks are tables over the edge at the pin (found behind buf_1 to buf_16), clock arcs hold for a buf_4 at the clock pins, and no arc carries an OCV derate | `tlp_ss_100C_1v60.lib`, `tlp_tt_025C_1v80.lib`, `tlp_ff_n40C_1v95.lib` |
| the same with the earliest clock-to-output (`read_liberty -min`) | `tlp_ss_100C_1v60_early.lib`, `tlp_tt_025C_1v80_early.lib`, `tlp_ff_n40C_1v95_early.lib` |
| Verilog netlist, without and with supply pins | `tlp.v`, `tlp_power.v` |
| SPEF at each corner | `tlp_ss_100C_1v60.spef`, `tlp_tt_025C_1v80.spef`, `tlp_ff_n40C_1v95.spef` |
| SDC of each mode at the block's boundary | `tlp_func.sdc`, `tlp_shift.sdc` |
| hold buffers by cause, against 8% of standard-cell area | `hold_buffers.rpt` |

On run r20's layout, `make handoff` at `0f8977d` built every view in 19
minutes at 3 threads, with sign-off on the machine, and the port check
passed: 36 ports and 408 bits in the LEF, each Liberty view and both
netlists, 117 met5 VDD pin shapes, each on a VDD track, no obstruction above
met4, and each early view against its late one. `make check-liberty` passed
there at ss, tt and ff with every port group within 1 ps of the netlist and
SPEF, against 20 ps at ss and 10 ps at tt and ff, and `make
check-liberty-edited` failed on the edited arc as it must (runs/r20_liberty.txt,
integration notes, section Liberty views against the netlist).

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off. It also needs
Verilator, Icarus Verilog, Yosys with read_slang, OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, sky130A with
sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`, SymbiYosys with z3,
and for the models Debian's `rumur`.

## Using it

| command | does |
|---|---|
| `bash .ci/run` | the landing checks: bench, coverage and mutants through `signoff`, the four-state check, the formal proofs, the flow through detailed placement with its checks, early sign-off on the placed database and the floorplan check; ends with `ci: N passed, N failed` |
| `make signoff` | the whole flow to GDS (our own clock tree step in place of the flow's, and a timing ECO on extracted parasitics), then `signoff run signoff/tlp.toml` and the project's own checks (scan shift simulation, four-state check, shift-mode false-path proof, clock insertion and skew, the down FIFO's write pointer route into its synchronizer, hold buffers, the ECO's view against extraction, utilization); ends with `signoff: N passed, N failed` |
| `make handoff` | the hand-off views above, then their port check and the check of each early view against its late one |
| `make check-liberty` | each corner's late and early Liberty views, timed in a parent, against the netlist and SPEF (the integration notes, section Liberty views against the netlist) |
| `make bench` | `signoff run signoff/tlp.toml --only lock,design,bench` |
| `make formal` | the FIFO pointer proofs, and the down path's header decode after `rst_core_n` and its late close from staging |
| `make model` | both Murphi models (installs rumur) |
| `make synth`, `floorplan`, `place-gp`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | flow stages; each reruns only when the content of its inputs changes |
| `make check-flow`, `make check-floorplan`, `make early` | the flow's own checks and early sign-off |

`build/` holds every result and is not committed. In run r20, at 10
threads, the flow took 4 hours 12 minutes to GDS (detailed routing 2 hours
22 minutes with its antenna rounds, the ECO 1 hour 1 minute), sign-off
1 hour 2 minutes at 14 threads and the own checks 17 minutes, with a
release run and the hand-off views on the machine for part of that time.
