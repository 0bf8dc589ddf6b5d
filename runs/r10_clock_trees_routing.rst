r10 to r12: own clock trees, routing at the SRAM edges, repair after antennas
=============================================================================

The first full pass (run r09) left three causes behind most of its open
items: the tree builder's clock trees (``clk_core`` up to 7.40 ns and 1.90
ns of skew at ss), detailed routing bounded at 8 iterations, and timing
that fell apart between the flow's last repair and sign-off (+0.05 ns in
the flow, -1.55 ns at sign-off). This pass reuses r09's placed database
(the RTL, constraints, floorplan and placement inputs are unchanged) and
redoes everything from the clock tree on.

Clock trees
-----------

r09's trace of the latest ``clk_core`` sink showed 13 clkbuf_16 stages at
0.35 to 0.70 ns each at ss: two buffers on ``clk_scan``, the mux, two trunk
buffers to x 1,180, then the tree builder's root at x 2,870 and seven more
levels that wander back west across the strip. The SRAM clock pins sat on a macro tree of their own that
was delayed with eight delay buffers to match.

An inverter stage costs about half a buffer stage, so ``flow/cts.tcl`` and
``flow/clock_tree.tcl`` now build the trees in place of the flow's step
(the physical plan, section Clocks). The first working version, with spine
nodes every 650 um that also carried their taps, measured 4.48 ns at ss
(placement parasitics, derated). The spine stages took 0.3 to 0.4 ns each,
because the taps loaded them. Spacing them about 1 mm apart and giving them
nothing but the next stage and one host cell brought the latest tap to 3.92
ns derated, about 3.74 ns without derates. Two further tries made it worse
and were dropped: 100-sink taps (the clock gates, on heavier hosts, came
out latest at 4.11 ns) and a south spine from the root (4.02 ns). Padding
first rounded to the nearest buffer and went past the target; it now only
fills up to it.

On the clock tree database of this pass (our clock check, placement
parasitics, no derates):

.. list-table::
   :header-rows: 1

   * - tree
     - ss insertion / skew (ns)
     - tt
     - ff
     - limits
   * - ``clk_core``
     - 3.708 / 0.284
     - 2.194 / 0.258
     - 1.571 / 0.236
     - 3.8 / 0.6
   * - ``clk_lrx``
     - 2.684 / 0.130
     - 1.547 / 0.080
     - 1.086 / 0.057
     - 3.0 / 0.5
   * - ``clk_ltx``
     - 2.646 / 0.189
     - 1.536 / 0.105
     - 1.085 / 0.071
     - 3.0 / 0.5

The worst clock-tree slew is 0.505 ns at ss (limit 1.5). Hold repair after
the tree inserted 266 buffers, against 1,062 in r09. The ss margin on the
``clk_core`` insertion is only 0.09 ns before routing.

Routing at the SRAM edges (r10, r11)
------------------------------------

r10 let detailed routing run to 30 iterations. It fell from 66,208
violations to 176 after eight, then stalled at 86 (iterations 13 to 16),
and was stopped. Every one of the 86 was a met4 short or spacing fault
between an SRAM signal pin and a VDD or VSS strap: the grid's straps end
0.6 um outside each SRAM, right over the pins along its edge. The same
faults were in r09's list. ``flow/route_pre.tcl`` now cuts each strap end
within 0.5 um of a signal pin back to the edge of the SRAM's keep-out (148
ends). In r11 the router still stalled near 100 faults at the same places,
because the grid also puts a block pin on every strap, and those kept their
old extent. They are cut as well since r12.

Repair after the antenna diodes (r11)
-------------------------------------

Read on r09's database, the flow's repair reached +0.014 ns at ss, the
flow's own antenna pass (4,314 diodes) took that to -0.289 ns, and ours
(3,637 more) to -0.977 ns with 859 slew faults, with nothing timed again
before detailed routing. Now the flow's pass is off, ours runs once, and
``flow/route_post.tcl`` repairs slew and capacitance (30% margins) and
timing (0.2 ns setup margin) after it. The first form stopped on EST-0104
(the estimate left stale by the antenna repair) and makes a fresh estimate
from placement first now. On the new tree, the repair after 8,716 diodes
inserted 260 buffers, and the flow's estimate ended at +0.01 ns setup and
+0.10 ns hold.

Second full pass (r12)
----------------------

r12 was built from commit ``0856333`` on 14 threads from global routing on
(the placement and clock tree results of r10 were reused, their inputs
unchanged), and ``make signoff`` ran on 12.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - clock tree and repair (r10)
     - about 3
     - 680 tree cells and 241 pad buffers, 83 taps; 266 hold buffers
   * - global route and repair
     - 9.0
     - no overflow; 148 strap ends cut; 8,716 diodes; setup +0.01 ns, hold
       +0.10 ns in the flow's view
   * - detailed route and two antenna rounds
     - 40.6
     - 0 violations after 10 iterations; 422 and 98 more diodes; 7 antenna
       nets left in the router's view
   * - ECO
     - 2
     - reports only: setup -1.040 ns, hold -0.039 ns, 4 slew faults
       (extracted, both corners)
   * - fill, final report, GDS
     - 2.5
     - met1 to met4 fill on datatype 28
   * - sign-off
     - 26
     - SIGNOFF FAIL: 19 checks passed; routing, drc, lvs, slack, clocks and
       electrical failed, partly on rows of r09 under which nothing fails
       any more
   * - own checks
     - 9
     - scan shift, four-state, false-path proof and hold buffers pass;
       clock tree and utilization fail

Against r09, on the same placement:

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r12
   * - ``clk_core`` insertion / skew at ss (own check, extracted)
     - 7.403 / 1.903 ns
     - 3.879 / 0.463 ns
   * - ``clk_lrx`` / ``clk_ltx`` insertion at ss
     - 3.390 / 3.002 ns
     - 2.842 / 2.597 ns
   * - shift port skew at ss (limit 1.2 ns)
     - 2.999 ns
     - 1.178 ns
   * - setup, func ss
     - -1.550 ns, 405 endpoints
     - -1.040 ns, 76 endpoints
   * - hold, shift ss / ff
     - -1.629 / -1.000 ns
     - +0.232 / -0.277 ns
   * - slew / capacitance faults at ss
     - 972 / 111 pins
     - 1 / 0 pins
   * - clock pin slew at tt (limit 150 ps)
     - 474.7 ps, 3 pins
     - 188.1 ps, 40 pins
   * - router violations at the end
     - 119 (bounded at 8 iterations)
     - 0
   * - sign-off DRC faults
     - 1,759
     - 3,331
   * - antenna nets
     - 148
     - 7
   * - hold buffers
     - 1,098 (1.67% of cell area)
     - 319 (0.48%)
   * - utilization
     - 46.26%
     - 46.25%

Three new faults came with the changes of this pass, and are open. The
strap cut removes the via3 cuts of the strap's own special wire only, but
the SRAM VSS collars' cuts belong to another (``flow/sram_power.tcl``), so
about 1,700 met4 spacing and area faults stand at orphaned collar cuts. The
platform's configuration sets the fill rules after ours, so met5 fill is
still made and, unmapped, missing from the GDS. And ``clk_scan`` now
reaches its three muxes without a buffer, which the electrical check wants
at a port. The 1,597 met3 minimum-area faults and the via3 faults of the
collars are as in r09. Commit ``9cc8882`` fixes the first two, not yet
built: run on r10's clock tree database, the cut now also removes the 720
collar cuts under it and every collar keeps 72 to 216 cuts, and the fill
rules go to the flow on the command line, where the flow's own
``print-FILL_CONFIG`` shows them taking effect.

Setup at ss is now a path of 11.7 ns through slow, long nets of the proxy
manager into the exchange SRAM's ``din0`` (stages of 0.8 to 1.4 ns at 0.7
to 0.9 ns of slew), with the SRAM clocked 0.49 ns before the launching
register. The ECO stage's repair with extracted parasitics, switched off
in this build, is the intended fix; one run of it on r09's database took
setup from -1.55 to -0.80 ns and the slew faults from 996 to 109.

With ``signoff/pending`` brought up to date, ``signoff run
signoff/tlp.toml`` ran once more on the same layout (26 minutes on 12
threads) and ended with SIGNOFF OPEN: 20 checks passed; macros, grid,
routing, antenna, ir, drc, lvs, slack, clocks and electrical are open, each
on its pending rows. ``r12_signoff_excerpt.txt`` is the first run's
excerpt, written by ``scripts/signoff_excerpt.sh``.
