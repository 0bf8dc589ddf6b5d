r17: clean make signoff for release 1.1
=======================================

Run r17 is one ``make signoff NUM_CORES=10`` on a clean clone of
``e48da1d`` with an empty build folder, the run that release 1.1 stands
on. Its flow differs from release 1.0's in the ECO stage only (run record
r16), and its bench and proofs are those of ``c2a15df``.

Repeatability
-------------

Synthesis, placement, the clock trees and global routing printed the same
figures as r15 and r16, and detailed routing the same violation counts for
four iterations (75,154 to 12,870). At the fifth it parted the way r14 had
gone (3,097 against the 3,090 of r15 and r16), so the ECO began from r14's
-0.069 ns at ss rather than r16's -0.093 ns.

ECO
---

.. list-table::
   :header-rows: 1

   * - step
     - r16 trial
     - r17
   * - setup at ss before the repair, extracted
     - -0.093 ns
     - -0.069 ns
   * - the repair's first view, on its estimate
     - +0.103 ns
     - +0.103 ns
   * - passes, changed nets on extracted wires
     - -0.036, +0.020, +0.049, +0.143 ns
     - -0.031, +0.031, +0.024, +0.052, +0.077 ns
   * - cells added, nets rerouted
     - 30, 1,758
     - 74, 2,297
   * - DRT-1231
     - one stop and a retry
     - the two reset nets cleared before the route, routed in one pass
   * - antenna nets after rerouting
     - 1 after one round
     - 0
   * - setup at ss after rerouting, extracted (ECO's own timing)
     - +0.159 ns
     - +0.123 ns

The stage log reads::

   eco: pass 5, changed nets on their extracted wires, ss_100C_1v60 setup 0.077 ...
   eco: the view on extracted wires stays 0.053 ns short of 0.130 ns after five passes
   eco: 74 cells added, 3306 nets touched, 2297 routed nets cleared
   eco: 2 nets with a wire end on a pin at a tile edge are routed again
   eco: routed in one pass
   eco: 0 antenna nets after rerouting
   eco: after, extracted, ss_100C_1v60 setup 0.123 hold 0.322, ff_n40C_1v95 setup 2.963 hold 0.084, ...

Five passes left the view short of its target of 0.13 ns, on
``u_dn_path/crc_bad_q``, a path that the repair had split with a new buffer
and that the view still timed on its old wire (+0.077 ns in the view,
+0.681 ns after rerouting). The AHB read data, which the passes worked on,
rose from -0.069 ns to at least +0.123 ns. The own check ``eco_view``
passed: of the view's 20 worst paths, 18 read lower in the view than after
rerouting and two higher, by at most 0.087 ns on a path that kept +0.318 ns
(runs/r17_eco_paths.txt).

The check compares each of the view's paths with the path of the same
start and end point after rerouting. After rerouting, the worst path into
``ahb_hrdata[21]`` came from another start point
(``u_ahb/read_pool_q[3]``) at +0.123 ns, where the view's worst path into
that output had read +0.338 ns. The check did not see this, and a
comparison by endpoint would have failed on it (0.215 ns lost, under the
target of 0.13 ns). It is listed as open.

Sign-off
--------

``make signoff``'s sign-off ended ``SIGNOFF PASS tlp: 28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, record`` in 3,104 s,
with setup at ss +0.1238 ns (``u_ahb/read_pool_q[3]`` to
``ahb_hrdata[21]``), hold +0.100 ns at ff, the bench at 633.8 / 633.7 MB/s
and mutants at 29 of 30 (19 of 20 in control). Its recorded figures
replace r15's in runs/signoff.csv. The release run on r17's build was
started from the project's checkout at ``36f66dc`` (flow inputs those of
``e48da1d``, and runs/signoff.csv still r15's), with ``-j 5`` beside the own checks, and ``make handoff
NUM_CORES=3`` from the same checkout built every view and passed its port
check (36 ports, 408 bits, 117 met5 VDD pin shapes, early views matching
their late ones).

The release run ended ``SIGNOFF PASS tlp: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, lock and record among the passed.

The own checks ended ``signoff: 8 passed, 0 failed``: scan shift, the
four-state check, the shift-mode proof, the clock trees (``clk_core``
3.210 / 0.313 ns at ss), hold buffers, the ECO's view check and
utilization. This is release 1.1.

runs/r17_layout.png is r17's GDS (``scripts/layout_picture.py`` on
6_final.gds). The stage logs give the run's time at 10 threads, with other
runs on the machine: synthesis to the clock tree 18 minutes, global route
15, detailed route 1 hour 31 minutes, the ECO 1 hour 11 minutes, finish 4,
sign-off 51 and the own checks 15, 4 hours 25 minutes in all.
