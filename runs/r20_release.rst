r20: the mended RTL and constraints laid out and signed off (release 1.2)
=========================================================================

Run r20 is one layout of ``0f8977d`` on a clean clone with an empty build
folder, at 10 threads: ``make NUM_CORES=10 route`` from 18:45, begun at
``946d645`` (the commits between change documents, run records, the ECO's
round count and the sign-off excerpt, none of them an input of a stage up
to the detailed route), then ``make NUM_CORES=10 finish`` and
``scripts/signoff.sh`` with ``NUM_CORES=14`` at ``0f8977d``. It is the
first layout of the RTL and constraints of ``dace0c5`` to reach sign-off:
a sof sent before the loop logic could see a credit pulse is judged without
that credit, an offered ``ltx`` word stays through ``rst_core_n`` and a
waiting sof is withdrawn before the EOFa word, ``ltx_ctl`` is zero whenever
``ltx_valid`` is low, and the down FIFO's write pointer is bounded at
5.0 ns into its synchronizer. No ECO patch or metal change of an earlier
layout is used: every stage ran from the committed flow.

Stages
------

The landing checks of ``01c4bae`` (``.ci/run``, 4 threads, 7 passed) ran
on the machine until 19:20.

==========================  ==========  =====================================
stage                       ended       result
==========================  ==========  =====================================
synthesis to clock tree     19:06       21 minutes from 18:45
global route                19:29       setup at ss -0.99 ns on the global
                                        routes, as in r19
detailed route              21:51       2 hours 22 minutes: 0 violations
                                        after the first route, two antenna
                                        rounds, 2 antenna nets left to the
                                        ECO, 4,518,628 um of wire
ECO                         22:52       one round, verdict met
finish                      22:57       fill, final report, GDS
sign-off                    00:00       SIGNOFF PASS at ``tlp``
own checks                  00:17       9 of 9 passed
==========================  ==========  =====================================

Detailed routing did not repeat r19 exactly (4,518,335 um there). Before
the ECO, setup at ss read -0.476 ns extracted (-0.477 ns in r19), hold at
ff +0.020 ns, with 20 slew and 2 capacitance violations.

The ECO
-------

========================================  ==================  ==================
                                          r19                 r20
========================================  ==================  ==================
before, setup at ss extracted             -0.477 ns           -0.476 ns
after repair_design                       -0.148 ns           -0.103 ns
view, pass 1                                                  +0.064 ns
view, last pass                           +0.189 ns (2)       +0.175 ns (2)
cells added, nets touched                 7, 435              7, 477
route                                                         one pass
antenna nets after rerouting              0                   0
setup at ss, extracted after              +0.103 ns           +0.161 ns
hold at ff, extracted after               +0.064 ns           +0.062 ns
verdict against 0.130 ns                  short               met
========================================  ==================  ==================

The round resized 29 cells (1 in repair_design, 8 in the setup repair and
20 in the view's second pass), inserted 4 buffers in repair_design and 3
hold buffers, and swapped pins on 10 cells. ``scripts/eco_view.sh`` on the build
passes: of the 20 worst setup paths at ss in the view, the largest loss
after rerouting is 0.026 ns (``u_ahb/read_pool_q[2]`` to
``ahb_hrdata[17]``), against the tolerance of 0.030 ns, and no endpoint ends
below the target of 0.130 ns. Four paths from
``u_proxy_mgr/release_state_q[13]`` to the down path's slot registers read
0.13 ns better extracted than in the view.

Sign-off
--------

``scripts/signoff.sh`` at 14 threads ran sign-off from 22:57 to 00:00
(3,714 s, with a release run at 3 threads and the hand-off views on the
machine) and ended ``SIGNOFF PASS tlp: 28 passed; not applicable: lock,
frozen, rebuilt, levels, faults, record``, with the figures recorded in
runs/signoff.csv (``2737597``). Setup at ss is +0.162 ns in ``func``
(``u_ahb/read_pool_q[5]`` to ``ahb_hrdata[6]``, as the ECO's extraction
read it; +0.200 ns between registers), +2.753 ns at tt and +3.722 ns at
ff, and +3.510 ns in ``shift`` at ss, where the worst path is the down
FIFO's write pointer against its 5.0 ns bound. Hold is +0.291, +0.228 and
+0.064 ns at ss, tt and ff in ``func`` (``xbo_valid`` at ff), and +0.379,
+0.228 and +0.084 ns in ``shift``. The bench figures are 633.8 / 633.7 MB/s
and 14.5 / 15.5 cycles; coverage 98.317% of lines (1,577 of 1,604) and
97.022% of branches (619 of 638); mutants 29 of 30 and 19 of 20 in
control, the survivors the two that the README lists. Power at tt is
159.4 mW, IR drop 0.05% on VDD and 1.66% on VSS, and 64,373 cells were
synthesized (65,376 in r17).

The own checks then passed 9 of 9: the scan chains flushed (8 chains,
2,238 bits, 3,365 shift cycles), 30 control outputs were known after
reset, 10 scan flop masters were proven in the shift mode, the clock trees
were within their limits (``clk_core`` 3.271 / 0.362 ns at ss), the down
FIFO's write pointer reached its synchronizer in at most 1.490 ns at ss
(``wr_count[3]`` to ``u_sync_wptr/stage1[3]``; 1.364 to 1.387 ns on the
other three bits) against its bound of 5.0 ns, 227 hold buffers took
0.33% of cell area, the ECO's view check passed, and utilization was
46.34%. Excerpts are in runs/r20_signoff_excerpt.txt
(``scripts/signoff_excerpt.sh``) and runs/r20_worst_paths.txt.

With that route the down direction's worst phase adds
(0.21 + 0.5 + 1.490) / 12.5 = 0.18 cycles to the 15.5 of the latency
table (the specification, Crossings), 15.7 cycles against the bound of 16.

``make handoff`` at ``0f8977d`` on the layout built every view and passed
its port check, and ``make check-liberty`` passed at ss, tt and ff within
1 ps, while ``make check-liberty-edited`` caught the edited arc
(runs/r20_liberty.txt).

``signoff run signoff/tlp.toml --release -j 3`` on the build, from a
checkout of ``0f8977d`` whose runs/signoff.csv held r17's figures, ran from
22:59 to 00:14 and ended ``SIGNOFF FAIL tlp (not signed off): 29 passed;
failed: record``. The lock passed; the record failed on three figures that
the 5.0 ns bound moved: 14 exceptions (recorded 12), 820 excepted
endpoints (808) and 17.5 ns of distinct maximum delays (12.5).

``signoff run signoff/tlp.toml --release -j 12`` on the same build, from a
checkout of ``2737597``, which records r20's figures, ran from 00:15 to
01:16 and ended ``SIGNOFF PASS tlp: 30 passed; not applicable: frozen,
rebuilt, levels, faults``, the lock and the record among the passed
checks (runs/r20_release_run.txt). This is release 1.2.

runs/layout.png is r20's GDS (``scripts/layout_picture.py`` on
6_final.gds).

Not run
-------

Nothing of the sign-off was left out.
