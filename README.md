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
SRAMs, to be signed off at ss 1.60 V 100 C, tt and ff in the `func` and
`shift` modes.

![Final layout of the second pass (run r12): routing on met1 blue, met2 red, met3 green, met4 orange, with the eight SRAMs](runs/layout.png)

The design is **not signed off**. The RTL is frozen, and the second full
pass (run r12) has reached GDS and a sign-off verdict in both modes at ss,
tt and ff, with every failing item listed in `signoff/pending`.

## Targets and results

Flow and sign-off figures come from the second full pass (run r12), built
from commit `0856333`; bench figures from the same RTL. Commit `9cc8882`
fixes two of r12's faults (orphaned via cuts at the SRAM collars, met5 fill)
and has not been built yet; the other later commits change documents, run
records, `signoff/pending` and the layout picture's layer colours only.
runs/ has each record, r09 the first pass.

| target | specification | measured | run |
|---|---|---|---|
| up / down throughput | at least 425 MB/s | 633.8 / 633.7 MB/s | bench, capacity run |
| up / down latency | at most 16 cycles | 14.5 / 15.5 cycles | bench, latency run |
| coverage | 90% of lines and branches | 98.3% / 97.0% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants |
| setup, `func` | met at ss, tt, ff | -1.040 ns at ss (54 endpoints, 22 outputs); +2.636 tt, +3.628 ff | r12 |
| hold, `func` | met at ss, tt, ff | +0.318 ss, +0.189 tt, -0.040 ns ff (2 `xbo_ctl` outputs) | r12 |
| setup, `shift` | met | +4.648 ns at ss | r12 |
| hold, `shift` | met | +0.232 ss, -0.129 tt, -0.277 ns ff (`ltx_data` outputs) | r12 |
| clock insertion / skew, `clk_core` | 3.8 / 0.6 ns | 3.879 / 0.463 ns at ss (3.907 in `shift`), 2.173 / 0.290 tt | r12, own check |
| clock insertion / skew, loop clocks | 3.0 / 0.5 ns | 2.842 / 0.227 ns (`clk_lrx`), 2.597 / 0.164 ns (`clk_ltx`) at ss | r12, own check |
| port skew, `shift` | 1.2 ns at ss | 1.178 ns | r12 |
| clock pin slew at tt | 150 ps | 188 ps at 40 of 8,870 pins | r12 |
| slew, capacitance | Liberty and SDC limits | 1 pin (`scan_out[0]`, 2.06 ns at ss), none | r12 |
| hold buffers | under 8% of cell area | 0.48% | r12, own check |
| utilization | 46% | 46.25% | r12, own check |
| routing, DRC, LVS | clean | router 0; sign-off 1,597 met3 minimum-area faults, 3,331 DRC faults, LVS opens (VDD pieces) | r12 |
| antennas | none | 7 nets into SRAM pins | r12 |
| static IR drop | under 3% | not solved: VDD is in nine pieces | r12 |
| scan chains | every chain flushes | 8 of 8 | r12, own check |
| control outputs after reset | never unknown | 30 of 30 known | own check |
| FIFO Gray pointers | one bit per step, depths 8 to 24 | proved at all 17 depths | `make formal` |
| protocol models | no counterexample | both pass after seven fixes | `make model` |

## What is closed and what is open

Closed: the specification (RTL frozen, section RTL freeze), the interface
specification, the physical plan, the integration notes and the protocol
models (all in doc/); the whole RTL at full size; the self-checking bench
with coverage and mutants in CI; constraints of both modes; the flow from
RTL to GDS (synthesis, floorplan, scan, placement, our own clock trees,
routing, a scripted ECO stage, fill, GDS) and `make signoff`, which runs
sign-off and the project's own checks. Since the first pass, the clock
trees, detailed routing to a clean end, the repair after antenna diodes,
the port skew in the shift mode and almost all slew and capacitance faults
are closed (run r12).

Open, each with its figure in `signoff/pending`. The first `make signoff`
of run r12 ended with SIGNOFF FAIL, because the rows of the first pass no
longer matched what failed. With the rows brought up to date, a second
sign-off run on the same layout ended with SIGNOFF OPEN: 20 checks passed;
macros, grid, routing, antenna, ir, drc, lvs, slack, clocks and electrical
are open.

- `clk_core` insertion 3.88 ns at ss against 3.8 ns, set by the spine to
  the far north-east end; skew and both loop clocks are within limits. 40
  clock pins see 188 ps of slew at tt against 150 ps (leaves whose sinks
  spread over long wires).
- Setup at ss in `func`: -1.04 ns on long, slow nets through the proxy
  manager into the exchange SRAM's inputs, and -0.53 ns at the AHB read
  data outputs. The ECO stage can repair with extracted parasitics but is
  not switched on in the build yet.
- Hold of the `ltx_data` outputs in the shift mode at tt and ff, and of two
  `xbo_ctl` outputs at ff. The flow's constraints do not time ports against
  `clk_scan`, so its hold repair does not see the first.
- DRC: 1,597 met3 minimum-area faults that the router's own check passes,
  and about 1,700 met4 faults at orphaned via3 cuts of the SRAM VSS
  collars, left where strap ends over SRAM pins were cut back (the cleanup
  removed only the strap's own vias). The met5 fill of the database is
  still not in the GDS, because the platform's fill rules took precedence
  over ours. Both are fixed in `9cc8882`, not yet built. `clk_scan` reaches
  its three clock muxes without a buffer.
- `sram_vdd_grid`: each SRAM's `vccd1` ring can be reached only from met5,
  the chip grid's layer, so VDD stands in nine pieces inside the block.
  Sign-off's grid, macros, IR and LVS checks fail on it until the chip grid
  joins them.
- Utilization 46.25% of the resized core; the outline for 46% on the
  routed area is in the specification, section RTL freeze.

The protocol models (`make model`) run outside CI. They found seven faults
in the plan as first specified, all fixed in the specification and the RTL
(Protocol models, section Findings).

## Using it

The project needs the machine's `signoff` command (the project's sign-off),
Verilator, Icarus Verilog, Yosys with read_slang, OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, sky130A in `$PDK_ROOT`,
SymbiYosys with z3, and for the models Debian's `rumur`.

| command | does |
|---|---|
| `bash .ci/run` | the landing checks: bench, coverage and mutants through `signoff`, the four-state check, the FIFO proof, the flow through detailed placement with its checks, early sign-off on the placed database and the floorplan check; ends with `ci: N passed, N failed` |
| `make signoff` | the whole flow to GDS (our own clock tree step in place of the flow's), then `signoff run signoff/tlp.toml` and the project's own checks (scan shift simulation, four-state check, shift-mode false-path proof, clock insertion and skew, hold buffers, utilization); ends with `signoff: N passed, N failed` |
| `make bench` | `signoff run signoff/tlp.toml --only lock,design,bench` |
| `make formal` | the FIFO pointer proofs |
| `make model` | both Murphi models (installs rumur) |
| `make synth`, `floorplan`, `place-gp`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | flow stages; each reruns only when the content of its inputs changes |
| `make check-flow`, `make check-floorplan`, `make early` | the flow's own checks and early sign-off |

`build/` holds every result and is not committed.
