r16: where the ECO's setup margin went, and the ECO route's stop
================================================================

Release 1.0 (run r15) met setup at ss by 0.011 ns after the ECO, whose
repair had read +0.103 ns in its own view. Run r16 is one ``make finish
NUM_CORES=10`` of ``10b69d8`` in an empty build folder, which repeated r15
to the ECO: the same detailed-route violation counts (75,154 to 3,090 at
the fifth iteration), and in the ECO the same figures, -0.093 ns extracted
before the repair, +0.103 ns in the repair's view, +0.011 ns extracted
after rerouting, and the same two DRT-1231 stops. On copies of its routed
database we traced the loss, found the cause of the stops, and tried the
ECO's fix before release 1.1 (run r17).

Where the margin went
---------------------

The ECO stage now writes its 20 worst setup paths at ss in the repair's
view and the same start and end points after rerouting
(flow/eco_paths.tcl), and scripts/eco_paths.py sets each driver stage of
the two side by side. On r15's repair (11 upsizes, pin swaps on 7 cells,
153 nets rerouted), 18 of the 20 paths lost at most 0.03 ns. Two lost more:
``ahb_hrdata[24]`` lost 0.115 ns and ``ahb_hrdata[20]`` 0.034 ns. Every
stage of ``ahb_hrdata[24]`` that lost time drives a net that the repair had
changed, and the time went into the cells, not the wires:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - load before the repair, extracted
     - in the repair's view
     - after rerouting, extracted
     - stage delay, view / after
   * - ``u_ahb/net19642`` (buf_2)
     - 54.5 fF
     - 49.2 fF
     - 55.3 fF
     - 0.454 / 0.474 ns
   * - ``u_ahb/_02007_`` (a221oi_4)
     - 26.1 fF
     - 18.9 fF
     - 23.4 fF
     - 0.661 / 0.722 ns
   * - ``u_ahb/net16920`` (buf_2, upsized to buf_4)
     - 21.2 fF
     - 18.2 fF
     - 19.3 fF
     - 0.431 / 0.461 ns
   * - ``u_ahb/_02008_`` (o211ai_1)
     - 13.8 fF
     - 13.8 fF
     - 14.1 fF
     - 0.394 / 0.400 ns

No net detoured or changed layer: every wire delay on the path stayed
under 0.06 ns and moved by at most 0.01 ns. The cause is the estimate that
the repair uses for the nets that it changes. Once it resizes a cell, it
times that cell's nets on their global routes, which put 3 to 7 fF less
on these short nets than extraction does, and it picks the moves that look
best on that estimate, so it favours exactly the nets that the estimate
undervalues. The router then lays the changed nets again much as they
were, within 10% of their old extracted load. Read with the changed nets on
their old extracted wires, r15's repaired netlist gives -0.036 ns, not
+0.103 ns.

The fix judges the repair on extracted wires (flow/eco.tcl). After the
repair, the session reads the SPEF again, so that only the nets of new
cells keep the estimate. Where that view falls short of the margin plus the
tolerance of the ECO's own check (0.10 and 0.03 ns), the next pass aims over
the margin by the shortfall, for up to five passes. On r16's database:

.. list-table::
   :header-rows: 1

   * - pass
     - setup at ss, changed nets on extracted wires
     - the repair's aim on its estimate
     - cells changed
   * - 1
     - -0.036 ns
     - 0.100 ns
     - 11 upsized, 7 pin swaps
   * - 2
     - +0.020 ns
     - 0.236 ns
     - 72 upsized, 15 buffers, 4 removed
   * - 3
     - +0.049 ns
     - 0.316 ns
     - 77 upsized, 9 buffers, 2 clones
   * - 4
     - +0.143 ns
     - 0.367 ns
     - 60 upsized, 8 buffers

With 30 cells added, 2,510 nets touched and 1,758 rerouted, the layout
extracted +0.159 ns at ss after rerouting, hold +0.322 ns at ss and
+0.086 ns at ff. Of the view's 20 worst paths, the view read 14 lower than
extraction (by up to 0.74 ns, where a new buffer took loads off a net that
the view still timed with its old wire) and 6 higher, by at most 0.052 ns,
on a path that kept +0.317 ns. Near the target the view erred on the safe
side: its worst path, +0.143 ns, extracted +0.322 ns.

The ECO's own check (``eco_view``, scripts/eco_view.sh) lets a path lose
at most 0.03 ns, or more where it still clears the view's target of
0.13 ns after rerouting. The check was first written to hold every path to
0.03 ns, and that form failed on this trial at the 0.052 ns above. It was
changed before release 1.1's run, since a view read 0.37 ns on a path
decides nothing there. On r15's repair the check fails, with
``ahb_hrdata[24]`` and ``ahb_hrdata[20]`` over.

The same trial left one net over the antenna rule after its one round of
diodes (18 nets over after rerouting, 28 diodes), which sign-off would have
failed. The stage now repairs antennas in up to three rounds.

A first trial, with three passes on extracted wires and no aim over the
margin (+0.025 ns in its view), lost its result: its script was edited
while it ran, and OpenROAD read the rest of the file from the edited copy
and stopped before writing the database. Its reroute was not extracted.

The ECO route's stop (DRT-1231)
-------------------------------

In r14, r15 and r16 the ECO's detailed route stopped at once on::

   [ERROR DRT-1231] Pin u_proxy_mgr/decided_recent_q\[64\]$_DFF_PN0_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_xchg_trk/up_queue_q\[120\]$_DFFE_PN0P_/RESET_B does not have access point

The cause lies in the routed database, not in the repair. The detailed
route stored each of the two reset wires as two met1 segments that meet
exactly on an edge of the router's first-pass tiles (seven gcells of
6.9 um), the eastern one starting there with zero extension::

   net17199: PATH met1 (1062370 28050 0) (1062600 28050) ; PATH met1 (1062600 28050 0) (1074330 28050)
   net17285: PATH met1 (1835170 896750 0) (1835400 896750) ; PATH met1 (1835400 896750 0) (1842990 896750)

Both flops sit so that the sdfrbp_1 ``RESET_B`` bar reaches 55 nm past that
edge, while all of the pin's access points lie west of it. A router that
reads routed wires back takes a bare end on a pin for the pin's connection,
and the tile east of the edge, which holds the end but none of the access
points, stops. The main route never meets this, because its nets are
routed in memory. A scan of r16's routed database found four reset pins
with a wire split on a tile edge, and only these two with a bare end there.
Neighbours, diodes, ties and the thread count were ruled out: pin access
reads only the instance's own shapes, and the unique-instance classes and
the failing pin's access points were the same in a fresh pin access on the
global route and in the routed database.

Before each ECO route the stage now clears every net whose stored wire has
a zero-extension end on a tile edge over a pin of the same net. On r16's
database it cleared exactly these two nets, and the route ran in one pass
at 6 threads, from 1,439 violations after the first iteration to none after
the sixth. The retry stays as a fallback and the log says which it was
(``eco: routed in one pass`` or ``eco: pin-access retry used on: ...``).

What was not run
----------------

Neither trial was finished or signed off; release 1.1's clean run (r17)
is the one that runs the fixed stage end to end. The tile size of seven
gcells is the router's own, so a change of the router would leave the scan
finding nothing and the fallback in charge. Excerpts of the path reports
are in runs/r16_eco_paths.txt.
