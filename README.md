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

![Final layout of the first full pass (run r09): routing on met1 blue, met2 red, met3 green, met4 orange, with the eight SRAMs](runs/layout.png)

The design is **not signed off**. The RTL is frozen, and the first full pass
has reached GDS and a sign-off verdict in both modes at ss, tt and ff, with
every failing item listed in `signoff/pending`.

## Targets and results

Flow and sign-off figures come from the first full pass (run r09), built
from commit `f1907f5`; bench figures from the same RTL. runs/ has each record.

| target | specification | measured | run |
|---|---|---|---|
| up / down throughput | at least 425 MB/s | 633.8 / 633.7 MB/s | bench, capacity run |
| up / down latency | at most 16 cycles | 14.5 / 15.5 cycles | bench, latency run |
| coverage | 90% of lines and branches | 98.3% / 97.0% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants |
| setup, `func` | met at ss, tt, ff | -1.550 ns at ss (373 endpoints, 32 outputs); +2.199 tt, +3.606 ff | r09 |
| hold, `func` | met at ss, tt, ff | +0.178 ss, +0.090 tt, -0.112 ns ff (8 outputs) | r09 |
| setup, `shift` | met | +1.752 ns at ss | r09 |
| hold, `shift` | met | -1.629 ns at ss, -1.000 at ff (74 loop outputs) | r09 |
| clock insertion / skew, `clk_core` | 3.8 / 0.6 ns | 7.40 / 1.90 ns at ss | r09, own check |
| clock insertion / skew, loop clocks | 3.0 / 0.5 ns | 3.39 / 0.14 ns (`clk_lrx`), 3.00 / 0.09 ns (`clk_ltx`) at ss | r09, own check |
| hold buffers | under 8% of cell area | 1.67% | r09, own check |
| utilization | 46% | 46.26% | r09, own check |
| routing, DRC, LVS | clean | 119 router violations, 1,759 DRC faults, LVS opens and shorts | r09 |
| static IR drop | under 3% | not solved: VDD is in nine pieces | r09 |
| scan chains | every chain flushes | 8 of 8 | r09, own check |
| control outputs after reset | never unknown | 30 of 30 known | own check |
| FIFO Gray pointers | one bit per step, depths 8 to 24 | proved at all 17 depths | `make formal` |
| protocol models | no counterexample | both pass after seven fixes | `make model` |

## What is closed and what is open

Closed: the specification (RTL frozen, section RTL freeze), the interface
specification, the physical plan, the integration notes and the protocol
models (all in doc/); the whole RTL at full size; the self-checking bench
with coverage and mutants in CI; constraints of both modes; the flow from
RTL to GDS (synthesis, floorplan, scan, placement, clock trunks and tree,
routing, a scripted ECO stage, fill, GDS) and `make signoff`, which runs
sign-off and the project's own checks.

Open, each with its figure in `signoff/pending`. The first `make signoff`
ended with SIGNOFF FAIL. With every failing item a pending row and the
crossings entry mended, the second run on the same layout ended with
SIGNOFF OPEN: 19 checks passed; macros, grid, routing, antenna, ir, drc,
lvs, slack, clocks and electrical are open.

- Clock trees: `clk_core` insertion 7.4 ns and skew 1.9 ns at ss against
  3.8 and 0.6, and the loop clocks just over 3.0 ns. The muxes sit at the
  pins with clkbuf_16 trunks, but the tree builder's H-tree below them has
  eight levels over the whole block, and the SRAM clocks hang on a tree of
  their own that it delays to match. The same spread between the trees
  causes the shift-mode port skew and the loop output hold misses.
- Setup at ss in `func`: -1.55 ns, not analysed yet; the flow's own
  estimate at global routing was +0.05 ns. Slew and capacitance faults at
  ss and tt (972 and 111 pins at ss).
- Routing: detailed routing was bounded at 8 iterations and stopped at 119
  violations, with no antenna repair after it (148 antenna nets). Sign-off
  reads 1,759 DRC faults, mostly met3 minimum area. The metal fill of the
  database is not streamed to the GDS.
- `sram_vdd_grid`: each SRAM's `vccd1` ring can be reached only from met5,
  the chip grid's layer, so VDD stands in nine pieces inside the block.
  Sign-off's grid, macros, IR and LVS checks fail on it until the chip grid
  joins them.
- Utilization 46.26% of the resized core; the outline for 46% on the
  routed area is in the specification, section RTL freeze.

Noted and not done: the ECO stage only reports (repair off), and the
routing settings were judged on one pass.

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
| `make signoff` | the whole flow to GDS, then `signoff run signoff/tlp.toml` and the project's own checks (scan shift simulation, four-state check, shift-mode false-path proof, clock insertion and skew, hold buffers, utilization); ends with `signoff: N passed, N failed` |
| `make bench` | `signoff run signoff/tlp.toml --only lock,design,bench` |
| `make formal` | the FIFO pointer proofs |
| `make model` | both Murphi models (installs rumur) |
| `make synth`, `floorplan`, `place-gp`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | flow stages; each reruns only when the content of its inputs changes |
| `make check-flow`, `make check-floorplan`, `make early` | the flow's own checks and early sign-off |

`build/` holds every result and is not committed.
