r19: the mended RTL laid out, stopped at a short ECO verdict
============================================================

Run r19 is one ``make NUM_CORES=10 signoff`` on a clean clone of
``dace0c5``, the first layout of the RTL and constraints that judge a sof
sent before a credit pulse without that credit, keep an offered ``ltx``
word through ``rst_core_n``, zero ``ltx_ctl`` whenever ``ltx_valid`` is
low, and hold the down FIFO's write pointer to 5.0 ns into its
synchronizer. The clone was brought to ``4b700b8`` while it routed; those
commits changed documents, the bench and an own-check script, none of them
a stage's input. Its build was on a machine that was replaced afterwards,
so the figures below are those that its logs showed while it ran, and no
file of it is kept.

Stages
------

==========================  ==========  =====================================
stage                       ended       result
==========================  ==========  =====================================
synthesis to clock tree     16:19       9 minutes from 16:10
global route                16:30       setup at ss -0.99 ns on the global
                                        routes (+0.01 ns at placement)
detailed route              17:38       3 antenna rounds, 1 antenna net left
                                        to the router, 4,518,335 um of wire
ECO                         stopped     one round, verdict short
==========================  ==========  =====================================

The ECO
-------

Before the ECO, setup at ss read -0.477 ns on the extracted detailed route.
The worst paths ran from ``u_proxy_mgr`` (``assign_state_q[1]``,
``release_state_q[13]``) through the table select to the AHB slave's
forward write enable, a nand2_8 that drove 0.43 pF, and on through
``fwd_wr_valid`` to the down path's slot registers. Hold at ff read
+0.021 ns, with 20 slew and 2 capacitance violations.

The round's repair_design brought setup to -0.148 ns and its setup repair
to +0.189 ns in the view (second pass), with 7 cells added and 435 nets
routed again. Extracted after rerouting, setup at ss read +0.103 ns, at tt
+2.662 ns, and hold at ff +0.064 ns: short of the target of 0.130 ns. The
stage then failed, since the last command of the Makefile's round loop
(``grep -q '^met' ... && break``) returned 1 on a short verdict after the
last round, and make stopped before the finish stage. ``946d645`` mends
the loop so that a short verdict ends the stage and sign-off judges it.

``scripts/eco_view.sh``, run by hand on the build, found the 20 worst paths
within 0.019 ns of the view, but by endpoint ``ahb_hrdata[6]`` read
+0.192 ns in the view and +0.103 ns extracted, a loss of 0.088 ns that
ends below the target, so the check failed. The worst path to that endpoint
after rerouting started at ``u_ahb/read_pool_q[5]``, while the view's
worst started at ``u_ahb/read_hold_q[3]``. The cause was not found before
the machine was replaced. ``9fdd72c`` lets the stage run a second round on
the first round's extraction where the verdict is short.

The own check ``scripts/latency_route.sh`` (``4b700b8``), run on the ECO's
database, read 1.490 ns for the worst of the four write-pointer bits into
the down FIFO's synchronizer against 5.0 ns (1.46 ns at placement), and
failed as intended with ``ROUTE_LIMIT=1.0``.

Not run
-------

Finish, sign-off, the other own checks, the release run and the hand-off
views were not run on this layout.
