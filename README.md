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

![Final layout of run r17 (release 1.1): routing on met1 blue, met2 red, met3 green, met4 orange, the VDD straps over the SRAMs on met5 purple](runs/layout.png)

## Release

**Release 1.1**, from commit `e48da1d`, is run r17: one `make signoff` at
10 threads on a clean clone of that commit with an empty build folder.
Its sign-off ended **SIGNOFF PASS** at `tlp` (28 checks passed), with
setup at ss of +0.124 ns in `func`, and `signoff run signoff/tlp.toml
--release` on r17's build, from the project's checkout, ended **SIGNOFF
PASS** with the release bars applied (30 checks passed, the locked limits
and the recorded figures among them). The project's own checks passed (8 of 8, the ECO's view check among
them). **Release 1.1 is signed off.** Excerpts are in
runs/r17_signoff_excerpt.txt and runs/r17_worst_paths.txt.

**Release 1.0**, from commit `2f1ae71`, is signed off. Run r15, one
`make signoff` at 10 threads on a clean clone of that commit with an empty
build folder, ended **SIGNOFF PASS** at `tlp` (28 checks passed), and the
project's own checks passed (7 of 7). `signoff run signoff/tlp.toml
--release` on r15's build then ended **SIGNOFF PASS** with the release bars
applied (30 checks passed). Release 1.0 stays buildable from its commit,
and its records stand in runs/ (r15).

Release 1.1 differs from 1.0 in the ECO stage (its repair judged on
extracted wires, the route's DRT-1231 fix, more antenna rounds and an own
check of its view), the bench and the formal proofs. The commits after
`e48da1d` change documents, run records, the hand-off views and their
comparison (`make handoff`, `make check-liberty`), the script that writes
the sign-off excerpts, `runs/signoff.csv`, and since `e184c24` and `af4ef1d` the
ECO stage (its view, its own check and its rounds, see below), which
release 1.1 does not contain. The hand-off views and their comparison below were
made from those later commits on r17's layout.

## Targets and results

Each figure below is run r17's (`e48da1d`, release 1.1), read from its
sign-off report, its own checks and its stage logs; release 1.0's figures
are in runs/r15_release.rst and runs/r15_signoff_excerpt.txt. The bench,
coverage and mutant figures are sign-off's, on the frozen RTL, in the same
run. runs/ has the record of every pass. Detailed routing does not repeat
exactly at a fixed thread count: r14, r15, r16 and r17 parted at its fifth
iteration in two ways, and their layouts differ in detail.

| target | specification | measured | run |
|---|---|---|---|
| up / down throughput | at least 425 MB/s | 633.8 / 633.7 MB/s | r17, sign-off bench, capacity run |
| up / down latency | at most 16 cycles | 14.5 / 15.5 cycles | r17, sign-off bench, latency run |
| coverage | 90% of lines and branches | 98.3% / 97.0% (1,575 of 1,602 lines, 619 of 638 branches) | r17, sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | r17, sign-off mutants |
| setup, `func` | met at ss, tt, ff | +0.124 ns ss, +2.895 tt, +3.782 ff | r17 |
| hold, `func` | met at ss, tt, ff | +0.319 ns ss, +0.206 tt, +0.100 ff | r17 |
| setup, `shift` | met | +4.392 ns at ss | r17 |
| hold, `shift` | met | +0.391 ns ss, +0.207 tt, +0.100 ff | r17 |
| clock insertion / skew, `clk_core` | 3.8 / 0.6 ns | 3.210 / 0.313 ns at ss (3.390 in `shift`), 1.823 / 0.203 tt, 1.238 / 0.144 ff | r17, own check |
| clock insertion / skew, loop clocks | 3.0 / 0.5 ns | 2.689 / 0.206 ns (`clk_lrx`), 2.334 / 0.161 ns (`clk_ltx`) at ss; 2.869 and 2.515 ns in `shift` | r17, own check |
| port skew | 0.5 ns (`clk_core`), 1.2 ns (`clk_scan`, shift) | 0.164 ns and 0.802 ns at ss | r17, sign-off |
| clock pin slew at tt | 150 ps | 136 ps (sign-off at register clock pins; own check with the SRAM clock pins) | r17 |
| slew, capacitance | Liberty and SDC limits | met at every corner and mode | r17, sign-off |
| hold buffers | under 8% of cell area | 0.35% (241 cells: 7 shift, 0 SRAM, 234 functional) | r17, own check |
| utilization | 46% at the frozen outline | 46.35% (die 5,165.80 x 1,158.72 um held) | r17, own check |
| routing, DRC, LVS | clean | router 0 after the ECO; sign-off routing, DRC (236 rules) and LVS pass | r17 |
| antennas | none | none (3,610 diodes) | r17, sign-off and own utilization check |
| static IR drop | under 3% on each rail | 0.05% on VDD (0.8 mV), 1.66% on VSS (29.9 mV), at tt with the workload's activity and 6 mW per SRAM | r17, sign-off |
| power | | 159.2 mW at tt, 79.5 mW of it in the SRAMs | r17, sign-off, workload activity |
| scan chains | every chain flushes | 8 of 8 (2,238 bits, 3,365 shift cycles) | r17, own check |
| control outputs after reset | never unknown | 30 of 30 known | r17, own check |
| FIFO Gray pointers | one bit per step, depths 8 to 24 | proved at all 17 depths | `make formal` in CI on `1b6d12e` |
| protocol models | no counterexample | both pass after seven fixes | `make model` on the models of `f61ee5e` |
| up staging while the crossbar stalls | about two maximum frames | **not met**: one maximum frame (268 words). A credit is granted only when 268 of the up buffer's 512 words are unreserved, so with the crossbar stalled a second maximum frame, which would need 536 words, never gets a credit. | r17, sign-off bench, credits run |
| size | about 37,000 instances (estimate); the specification's limit 74,000 cells | 65,376 cells, within the limit but well over the estimate, mostly in the proxy manager's per-proxy state and the four CRC units | r17, sign-off (synthesized count) |

## What is closed and what is open

Closed: the specification (RTL frozen, section RTL freeze), the interface
specification, the physical plan, the integration notes and the protocol
models (all in doc/); the RTL at full size; the self-checking bench with
coverage and mutants; the constraints of both modes; the flow from RTL to
GDS at the frozen outline (synthesis, floorplan with the SRAM VDD straps on
met5, scan, placement with its own repair, our own clock trees, routing,
the timing ECO on extracted parasitics, fill, GDS); `make signoff`; and
`make handoff` with its port check. Since run r13 the last three sign-off
items (one setup endpoint, one AHB output, one SRAM output load) and our
clock check's `clk_core` skew are closed: the ECO's repair works again, and
the clock tree is padded on an estimate fitted to r13's extracted spine
(run records r13e, r14 and r15).

Open, and weaknesses that we know of:

- The up staging buffer holds one maximum frame (268 words) while the
  crossbar stalls, not the about two that the requirements ask for, because
  a credit needs 268 unreserved words of the 512 and a second maximum frame
  would need 536 (the specification, section Up credits).
- Release 1.1's setup margin at ss, +0.124 ns (r17, sign-off, `func`, at
  `ahb_hrdata[21]`), came from an ECO view that was wrong both ways. A
  replay of r17's repair (run record "r17: the ECO's view by endpoint")
  found that the view timed every new net with no wire, since each read of
  a SPEF at a corner drops the estimate of every net that the file lacks,
  and kept old extracted wires on nets that a buffer had split. By endpoint,
  19 of 141 endpoints lost more than 0.03 ns once rerouted, up to 0.280 ns,
  and `ahb_hrdata[21]` ended at +0.123 ns, below the view's target of
  0.13 ns, where the view read +0.338 ns. Release 1.1's own check compared
  pairs of start and end points only, and passed.
- Since release 1.1 the ECO leaves every net whose pins changed out of the
  SPEF that its view reads and estimates it again, aims at the view's
  target, and its own check compares by endpoint (`e184c24`). Tried on
  r17's detailed route (run record r18t), it gave +0.200 ns at ss
  extracted and in sign-off on that trial layout (SIGNOFF PASS, own checks
  8 of 8), with 6 of 97 endpoints losing more than 0.03 ns against the
  view, the largest 0.083 ns, and none ending below the target. The view
  and the extraction therefore still part by up to 0.08 ns on an endpoint
  that clears the target, which the check allows.
- Run r18, a clean `make signoff` of `e184c24` (run record "r18: a clean
  run of the changed ECO"), repeated the trial: one ECO round, +0.187 ns at
  ss extracted (`ahb_hrdata[22]`), 8 of 75 endpoints losing more than
  0.03 ns against the view, the largest 0.093 ns, none below the target,
  and the ECO's check passing. Its sign-off ended SIGNOFF PASS at `tlp`
  (28 checks) with setup at ss +0.187 ns in `func` and +4.390 ns in
  `shift`. Its own checks and a release run were not run to the end, so
  there is no release from the changed ECO yet.
- The stage can repair its own extraction in further rounds, but a second
  round on the trial's result, made to aim higher, lost 0.037 ns once
  rerouted, so it runs one round. A miss of the target after that round is
  left to sign-off.
- The ECO's detailed route no longer stops on pin access. The detailed
  route had stored two reset wires with a bare end on an edge of the
  router's first-pass tiles (DRT-1231 in r14 to r16); the ECO clears those
  nets before it routes, and r17's ECO routed in one pass.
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

On run r17's layout (release 1.1), `make handoff` from the commits after
`e48da1d` built every view in 12 minutes at 3 threads, and the port check
passed: 36 ports and 408 bits in the LEF, each Liberty view and both
netlists, 117 met5 VDD pin shapes, each on a VDD track, no obstruction above
met4, and each early view against its late one. `make check-liberty` passed
there at ss, tt and ff with every port group within 1 ps of the netlist and
SPEF, against 20 ps at ss and 10 ps at tt and ff, and `make
check-liberty-edited` failed on the edited arc as it must (runs/r17_liberty.txt,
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
| `make signoff` | the whole flow to GDS (our own clock tree step in place of the flow's, and a timing ECO on extracted parasitics), then `signoff run signoff/tlp.toml` and the project's own checks (scan shift simulation, four-state check, shift-mode false-path proof, clock insertion and skew, hold buffers, the ECO's view against extraction, utilization); ends with `signoff: N passed, N failed` |
| `make handoff` | the hand-off views above, then their port check and the check of each early view against its late one |
| `make check-liberty` | each corner's late and early Liberty views, timed in a parent, against the netlist and SPEF (the integration notes, section Liberty views against the netlist) |
| `make bench` | `signoff run signoff/tlp.toml --only lock,design,bench` |
| `make formal` | the FIFO pointer proofs, and the down path's header decode after `rst_core_n` and its late close from staging |
| `make model` | both Murphi models (installs rumur) |
| `make synth`, `floorplan`, `place-gp`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | flow stages; each reruns only when the content of its inputs changes |
| `make check-flow`, `make check-floorplan`, `make early` | the flow's own checks and early sign-off |

`build/` holds every result and is not committed. A whole `make signoff`
at 10 threads took 4 hours 25 minutes in run r17, with other runs on the
machine (detailed routing 1 hour 31 minutes, the ECO 1 hour 11 minutes,
sign-off 51 minutes), and 2 hours 26 minutes in run r15.
