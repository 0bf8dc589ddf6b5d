r15: clean make signoff for release 1.0
=======================================

Run r15 is one ``make signoff NUM_CORES=10`` on a clean clone of
``2f1ae71`` with an empty build folder, the run that release 1.0 stands on.
The flow inputs are those of run r14 after its ECO fix, so r15 repeats r14
from the start without the stop in the ECO stage.

Repeatability
-------------

Synthesis, placement, the clock trees and global routing printed the same
figures as r14 (323 pad buffers, the same targets, the same repair and
diode counts). Detailed routing did not repeat exactly at the same thread
count: its violation counts match r14's for four iterations (75,154 to
12,870) and part at the fifth (3,090 against 3,097). From there the two
layouts differ in detail, and so do the ECO's figures:

.. list-table::
   :header-rows: 1

   * - ECO stage, extracted, ss
     - r14
     - r15
   * - setup before the repair
     - -0.069 ns
     - -0.093 ns
   * - cells upsized
     - 13
     - 11
   * - setup in the repair's own view
     - +0.103 ns
     - +0.103 ns
   * - setup after rerouting
     - +0.044 ns
     - +0.011 ns
   * - pins that stopped the ECO's route (DRT-1231)
     - 2, one round
     - the same 2, one round

The repair's view read +0.103 ns and the rerouted layout 0.06 to 0.09 ns
less, so the ECO's setup margin of 0.10 ns held only just. The repair
times the nets that it changes on their global routes (flow/eco.tcl), and
the rerouted layout extracted slower; which nets lost the time was not
traced.

Results
-------

``make signoff`` took 146 minutes and ended with ``signoff: 7 passed, 0
failed``. Sign-off ended SIGNOFF PASS at ``tlp``, 28 checks passed, with
lock, frozen, rebuilt, levels, faults and record not applicable (the clone
has no source of the locked limits to compare with, and ``--record`` writes
the figures rather than comparing them).

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r15
   * - setup at ss, tt, ff, ``func``
     - +0.044, +2.901, +3.784 ns
     - +0.011, +2.905, +3.787 ns
   * - hold at ss, tt, ff, ``func``
     - +0.320, +0.207, +0.100 ns
     - +0.320, +0.206, +0.100 ns
   * - setup at ss, ``shift``
     - +4.385 ns
     - +4.390 ns
   * - hold at ss, tt, ff, ``shift``
     - +0.388, +0.207, +0.100 ns
     - +0.391, +0.206, +0.100 ns
   * - ``clk_core`` insertion / skew at ss (own check)
     - 3.207 / 0.313 ns (3.387 in ``shift``)
     - 3.207 / 0.310 ns (3.387 in ``shift``)
   * - loop trees at ss (own check)
     - 2.691 / 0.205, 2.330 / 0.161 ns
     - 2.691 / 0.205, 2.331 / 0.161 ns
   * - port skew at ss, ``clk_core`` and ``clk_scan``
     - 0.161, 0.805 ns
     - 0.164, 0.802 ns
   * - clock pin slew at tt
     - 136 ps
     - 136 ps
   * - hold buffers
     - 241, 0.35%
     - 241, 0.35%
   * - antenna diodes
     - 3,590
     - 3,593
   * - utilization
     - 46.32%
     - 46.32%
   * - static IR at tt, VDD and VSS
     - 0.05%, 1.66%
     - 0.05%, 1.66%
   * - power at tt
     - 159.2 mW
     - 159.2 mW

The worst setup path at ss runs from ``u_ahb/read_assigned_q[0]`` to the
output ``ahb_hrdata[24]`` in both runs. The excerpt and the worst paths
are in runs/r15_signoff_excerpt.txt and runs/r15_worst_paths.txt, and
runs/r15_layout.png is r15's GDS (runs/layout.png was r15's until release 1.1).

Hand-off views
--------------

``make handoff NUM_CORES=3`` on the same clone, after ``make signoff``,
built every view in 6 minutes and passed its port check: the RTL top's 36
ports (408 bits) in the abstract, the three Liberty views and both
netlists, 117 met5 VDD pin shapes on the chip grid's VDD tracks, and no
obstruction above met4.

Release run
-----------

``signoff run signoff/tlp.toml --release -j 10 --out
build/signoff-release`` ran on r15's build from the project's checkout, at
a commit whose flow inputs are ``2f1ae71``'s and whose ``runs/signoff.csv``
holds r15's recorded figures. It ended SIGNOFF PASS at ``tlp`` with the
release bars applied, 30 checks passed (lock and record among them; frozen,
rebuilt, levels and faults not applicable), in 29 minutes. This is release
1.0.

``.ci/run`` with an empty HOME on a clean clone of ``95a94c5`` passed 7 of
7 checks in 18 minutes at 4 threads.
