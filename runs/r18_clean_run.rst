r18: a clean run of the changed ECO
===================================

Run r18 is one ``make NUM_CORES=10 signoff`` of ``e184c24`` on a clean
clone with an empty build folder, the first clean run of the ECO whose view
restores the estimate on every net whose pins changed (run records "r17:
the ECO's view by endpoint" and r18t). Its ECO allowed up to three rounds,
which ``af4ef1d`` later cut to one, and it ran one.

Stages
------

The stage logs give the times at 10 threads, with the trial's sign-off and
a second-round trial on the machine for the first two hours:

==========================  ==========  =====================================
stage                       ended       result
==========================  ==========  =====================================
synthesis to clock tree     06:06       20 minutes from 05:46
global route                06:22
detailed route              07:54       1 hour 32 minutes, 0 violations
ECO                         08:41       47 minutes, one round, target met
finish                      08:44       fill, GDS
==========================  ==========  =====================================

Detailed routing ran as in r14 and r17 to the fifth iteration (75,154
violations after the first, 3,097 after the fifth), and ended with a total
wire length of 4,537,670 um, 45 um less than r17's, after its antenna
rounds. Before the ECO, setup at ss read -0.069 ns as in r17.

The ECO
-------

========================================  ==================  ==================
                                          r17 (release 1.1)   r18
========================================  ==================  ==================
view, pass 1                              -0.031 ns           +0.046 ns
view, last pass                           +0.077 ns (5)       +0.254 ns (4)
buffers inserted                          70                  7 (3 removed)
nets routed again                         2,297               841
route                                     one pass            one pass
antenna rounds, nets left                 2, 0                1, 0
setup at ss, extracted after              +0.123 ns           +0.187 ns
hold at ss, ff, tt, extracted after       +0.322, +0.084,     +0.323, +0.083,
                                          +0.207 ns           +0.207 ns
========================================  ==================  ==================

The worst endpoint after rerouting is ``ahb_hrdata[22]`` at +0.187 ns. By
endpoint, of the 75 endpoints below 0.6 ns at ss in the view, 8 lost more
than 0.03 ns once rerouted and 2 more than 0.05 ns, the largest
``ahb_hrdata[19]`` (0.093 ns, to +0.192 ns), and the mean loss was
+0.007 ns. No endpoint ends below the target of 0.13 ns, and
``scripts/eco_view.sh`` on the run's build passes.

Sign-off
--------

Sign-off ran from 08:44 to 09:32 and ended ``SIGNOFF PASS tlp: 28 passed;
not applicable: lock, frozen, rebuilt, levels, faults, record``. Setup at
ss is +0.187 ns in ``func`` (``ahb_hrdata[22]``, as the ECO's extraction
read it) and +4.390 ns in ``shift``, at tt +2.903 ns and at ff +3.785 ns.
Hold is +0.320, +0.207 and +0.100 ns at ss, tt and ff in ``func``, and
+0.389, +0.207 and +0.100 ns in ``shift``. Power at tt is 159.22 mW, and
the bench figures are those of r17.

Not run
-------

The session closed while the own checks that follow sign-off were
running, so this run has no own-check results, its recorded figures were
not copied to runs/signoff.csv, no release run compared the locked limits,
and it is not a release. Its build folder holds every stage through finish
with its stamps, so ``make signoff`` in the same clone runs only sign-off
and the own checks again.
