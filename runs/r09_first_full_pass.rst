r09: first full pass to GDS and sign-off
========================================

The first pass took the frozen RTL through the whole flow on the resized
outline (5,138.66 by 1,142.40 um, central row from 1,428 um) and ran
``make signoff``: sign-off at level ``tlp`` in both modes at ss, tt and
ff, then the project's own checks. Flow figures are from the build of
commit ``f1907f5``, on 6 threads up to the clock tree and 12 from global
routing on.

The build folder began empty for this pass, but the pass ran in the
working repository rather than a fresh clone, and the routing stages ran
three times as their settings changed (below). Each stage was redone when
the content of its inputs changed, so every result comes from the files of
``f1907f5``. A fresh clone would repeat the flow in about 50 minutes on
these thread counts (the sum of the stage times below) and the checks in
about 33 more; that was not run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 1.0
     - 65,384 cells, 2.48 mm2 with the SRAMs
   * - floorplan
     - 1.0
     - SRAMs, pins, taps, grid, scan flops
   * - placement
     - 9.0
     - 8 chains of 1,103 to 1,110 flops; 45.3% utilization
   * - clock tree and repair
     - 3.5
     - 1,062 hold buffers; setup -0.064 ns in the flow's view
   * - global route and repair
     - 6.3
     - no overflow; setup +0.051 ns, hold +0.100 ns; 6 antenna nets left
   * - detailed route, 8 iterations
     - 23.4
     - 119 violations left (met4 spacing 81, shorts 22)
   * - ECO
     - 2
     - reports only: setup +1.666 ns, hold -0.227 ns (flow extraction)
   * - fill, final report, GDS
     - 2.5
     - 6_final.gds with the SRAM layouts

Global routing
--------------

With the row moved east and a target density of 0.38, global routing
finished without overflow at reserves of 0.30, 0.20, 0.20 and 0.15 on met1
to met4 (24.5% of the capacity used). A second try with 0.60 and 0.45 on
met1 and met2, meant to ease the detailed router's met1, was still
overflowing after 50 extra iterations and was stopped.

Detailed routing
----------------

The first attempt of the detailed router was stopped after two
optimization iterations, at 42,376 violations, mostly met1 shorts::

    Viol/Layer        mcon   met1    via   met2   met3   met4
    Cut Spacing         76      0      3      0      0      0
    Metal Spacing        0   6588      0   1261    606    109
    Short                0  29705      5   3425    522     58

We read that as a router that would not converge in this pass, bounded it
at 8 iterations (``flow/route.mk``) and left out the antenna repair after
detailed routing, since each of its rounds routes the block again. The
reading was wrong. The same routes fell steeply from the third iteration
on::

    iteration      0       1       2      3      4    5    6    7    8
    violations  68,937  45,113  42,376  9,916  2,213  690  251  146  119

so the next pass lets it run to the end. The 119 left are met4 spacing
(81) and a few shorts, and sign-off's routing check reads them as the
figure below.

Sign-off
--------

``make signoff`` (``scripts/signoff.sh``) ran ``signoff run
signoff/tlp.toml`` in 1,414 s and then the project's checks. The verdict
was **SIGNOFF FAIL**: 18 checks passed, and crossings, macros, grid,
routing, antenna, ir, drc, lvs, slack, clocks and electrical failed. Every
failing item then went into ``signoff/pending`` with its figure, and the
crossings entry was mended (below).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, synthesized / placed with taps and fill
     - 65,376 / 79,534
   * - standard-cell area
     - 0.6587 mm2 (sign-off), utilization 46.26%
   * - wire length
     - 4.53 m, 590,370 vias
   * - router violations / DRC faults
     - 1,703 / 1,759 (1,605 of them met3 minimum area)
   * - power (workload run, tt)
     - 152.4 mW, of which SRAMs 79.5 mW
   * - bench, coverage, mutants
     - as on the RTL: 633.8 / 633.7 MB/s, 14.5 / 15.5 cycles; lines 98.3%,
       branches 97.0%; mutants 93.3% (control 95%); gate-level bench 24 of 24

Worst paths, by mode and corner (slack in ns; setup and hold include the
port paths):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - worst path
   * - func, ss
     - -1.550
     - +0.178
     - ``u_proxy_mgr/pm_clear_done`` to ``ahb_hrdata[0]`` (setup); 373 of
       20,010 register endpoints and 32 outputs miss
   * - func, tt
     - +2.199
     - +0.090
     - ``xbo_word_q[64]`` to ``xbo_ctl[0]`` (hold)
   * - func, ff
     - +3.606
     - -0.112
     - ``xbo_word_q[64]`` to ``xbo_ctl[0]`` (hold), 8 outputs miss
   * - shift, ss
     - +1.752
     - -1.629
     - ``u_dn_fifo/rd_data[49]`` to ``ltx_data[49]`` (hold), 74 outputs
   * - shift, tt
     - +6.490
     - -1.235
     - ``u_dn_fifo/rd_data[60]`` to ``ltx_data[60]`` (hold)
   * - shift, ff
     - +8.522
     - -1.000
     - ``u_dn_fifo/rd_data[60]`` to ``ltx_data[60]`` (hold)

The shift-mode hold misses at the loop outputs come from the trees: in the
shift mode every port is timed against the mean ``clk_scan`` arrival
(6.37 ns at ss), which the ``clk_core`` tree sets, while the ``clk_ltx``
registers are clocked at about 3.2 ns. Sign-off's port skew check reads the
same spread (3.0 ns against 1.2 ns). The functional setup miss at ss was not
seen by the flow, whose estimate at global routing read +0.051 ns. It is not
analysed yet beyond the path named, nor are the 972 slew and 111
capacitance faults at ss.

The crossings check failed on its configuration, not on the design: at
depth 8 the top bit of each FIFO count is bit 3, not bit 4, and the
``[[crossing]]`` entry still named bit 4. It now names bit 3, and
``signoff run --only crossings`` passes (8 of 8 items).

A second ``make signoff`` on the same layout, with the pending rows and the
mended entry, ended with **SIGNOFF OPEN**: 19 checks passed, and macros,
grid, routing, antenna, ir, drc, lvs, slack, clocks and electrical are open
on their pending rows.

The project's checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation (Icarus, kit cell models)
     - pass: 8 chains, 2,242-bit pattern over 3,371 shift cycles, 192 s
   * - four-state check after reset (Icarus, RTL)
     - pass: 30 control outputs known in 600 of 600 cycles
   * - shift-mode false paths (Liberty proof and netlist)
     - pass: 9 scan flop masters proven, 165 capture flops with SCE from
       ``scan_en``
   * - clock insertion, skew and slew (extracted, no derates)
     - fail: ``clk_core`` 7.403 ns and 1.903 ns at ss (3.8 and 0.6),
       ``clk_lrx`` 3.390 ns, ``clk_ltx`` 3.002 ns at ss (3.0); one clock pin
       at 1.623 ns (1.5)
   * - hold buffers
     - pass: 1,098 cells, 1.67% of standard-cell area (shift 0.40%, SRAM
       pins 0.25%, functional 1.02%)
   * - utilization
     - fail: 46.26% against 46%

Not run in this pass: an ECO with repair (the stage only reported setup
+1.666 ns and hold -0.227 ns on the flow's extraction), antenna repair
after detailed routing, and detailed routing to convergence.
