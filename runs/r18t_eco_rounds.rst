r18t: the ECO's view and rounds on r17's layout
===============================================

The replay of release 1.1's ECO (run record "r17: the ECO's view by
endpoint") showed that the repair's view timed every new net with no wire,
since each ``read_spef -corner`` drops the estimate of every net that the
file lacks, and that it kept old extracted wires on nets that a buffer had
split. On copies of run r17's databases we changed the ECO and tried it.
This is a trial of the stage, not a clean run: it reuses r17's stages up to
the detailed route, whose inputs are unchanged, and nothing here is a
release.

What changed in the ECO
-----------------------

- The view leaves every net whose pins the repair changed out of the
  extracted SPEF (``scripts/spef_without.py``) and estimates each such net
  again after the read. Every other net is on its extracted wires.
- The repair aims at the view's target (margin 0.10 ns and tolerance
  0.03 ns), not at the margin alone.
- The stage extracts the result of each round and writes whether setup at
  ss meets the target and hold its margin of 0.05 ns. It can run another
  round on that extraction, which times the nets that it changes on the
  placement estimate. The trial ran with up to three rounds (``e184c24``);
  after the second-round trial below, the stage runs one.
- The own check ``eco_view`` compares the last round's view with its
  extraction by endpoint too: every endpoint below the target after
  rerouting may lose at most 0.03 ns against its worst path in the view.

A second round on r17's result
------------------------------

We first ran only a second round on r17's routed result, with its after
SPEF and the view as release 1.1 builds it. The global-route estimate
stopped the repair with RSZ-0074 on the reset net ``u_proxy_mgr/net17237``
(15 of its 16 pins routed), also after ``pin_access`` and a fresh
``global_route`` of the whole netlist, so a later round now uses the
placement estimate. With it, the repair found one endpoint below 0.13 ns
(``ahb_hrdata[21]``, +0.123 ns) and swapped the pins of one gate. The view,
with the old wires of the two swapped nets (STA-1651 on each), read
+0.157 ns, and the extraction after rerouting +0.120 ns. On that view the
new endpoint comparison fails, as it should: ``ahb_hrdata[21]`` lost
0.037 ns against a tolerance of 0.03 ns and ends below the target.

The whole ECO on r17's detailed route
-------------------------------------

``make eco NUM_CORES=10`` in a build folder holding copies of r17's
results, from the detailed route (``5_2_route_drt.odb``) on, with every
earlier stage reported unchanged:

========================================  ==================  ==================
                                          r17 (release 1.1)   trial
========================================  ==================  ==================
setup at ss before the ECO                -0.069 ns           -0.069 ns
view, pass 1                              -0.031 ns           +0.046 ns
view, last pass                           +0.077 ns (5)       +0.253 ns (4)
aim of the last pass, on the estimate     0.424 ns            0.252 ns
buffers inserted                          70                  7 (3 removed)
cells resized, pins swapped               317, 188            84, 64
nets routed again                         2,297               838
route                                     one pass            one pass
antenna rounds, nets left                 2, 0                2, 0
setup at ss, extracted after              +0.123 ns           +0.200 ns
hold at ss, ff, tt, extracted after       +0.322, +0.084,     +0.322, +0.086,
                                          +0.207 ns           +0.207 ns
rounds                                    1                   1 (target met)
ECO stage time at 10 threads              1 h 11 min          58 min
========================================  ==================  ==================

Pass 1 read +0.046 ns, where the repair's own estimate read +0.130 ns: the
nets of the 18 resized cells and 14 pin swaps that kept their pins are
back on their extracted wires, which read slower than their global routes,
as on r15's layout. Passes 2 to 4 aimed over the target by the shortfall
and the fourth cleared it. The same two reset nets as in r17 had a stored
wire end on a tile edge and were cleared before the route.

View against extraction
-----------------------

Of the 97 endpoints below 0.6 ns at ss in the view, all 97 are below it
after rerouting (99 in all). By endpoint the mean loss is +0.003 ns, 6
endpoints lose more than 0.03 ns and one more than 0.05 ns
(``ahb_hrdata[25]``, +0.284 to +0.200 ns). In r17's replay, 19 of the 141
endpoints below 0.8 ns in both lost more than 0.03 ns and the largest loss
was 0.280 ns. The
view's 20 worst paths lost between -0.045 and +0.049 ns. No endpoint ends
below the target, so the own check passes (``scripts/eco_view.sh`` on the
trial's build).

Sign-off on the trial's layout
------------------------------

``make signoff NUM_CORES=10`` on the same build folder ran the finish stage
on the trial's result and then sign-off: ``SIGNOFF PASS tlp: 28 passed``,
with setup at ss +0.200 ns in ``func`` (``ahb_hrdata[25]``, as the ECO's
extraction read it) and +4.391 ns in ``shift``, setup at tt +2.904 ns and at
ff +3.786 ns, and hold +0.319, +0.207 and +0.100 ns at ss, tt and ff. This
is sign-off on a trial layout, not a release: the build folder was not
empty, and the locked limits and recorded figures were not compared. The
own checks then ended ``signoff: 8 passed, 0 failed``, the ECO's view check
by endpoint among them, and utilization read 46.33%.

A second round on the trial's result
------------------------------------

The trial met the target in one round, so a second round was run on its
result by hand, at 4 threads, with the tolerance raised to 0.15 ns so that
it had something to repair (target 0.25 ns). Its first attempt stopped in
the repair's buffering with RSZ-0074 on ``u_ahb/net19511`` (the global
routes reach 1 of its pins), so a later round now only resizes cells and
swaps pins. With that it ran through: five passes (106 cells resized, pins
swapped on 120), a view of +0.237 ns at ss, 920 nets routed again, two
antenna rounds, no antenna net left, and +0.163 ns extracted, at
``ahb_hrdata[6]``, which lost 0.084 ns against the view. The round made
setup 0.037 ns worse than the result it started from, so the stage runs
one round (``ECO_ROUNDS = 1`` in the Makefile) and the later rounds stay
for a case that needs them.

Not run
-------

The trial reuses r17's detailed route, which a clean run does not repeat
exactly, so a clean run of the changed ECO may start from another layout.
The endpoint that lost 0.083 ns was not traced.
