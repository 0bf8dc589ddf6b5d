r17: the ECO's view by endpoint
===============================

Release 1.1 (run r17) met setup at ss by 0.123 ns after the ECO, whose
repair had read +0.077 ns in its own view. The ECO's own check compares
the view's 20 worst paths with the same start and end points after
rerouting, and it passed. Compared by endpoint it would fail: the worst
path into ``ahb_hrdata[21]`` after rerouting starts at
``u_ahb/read_pool_q[3]`` and reads +0.123 ns, below the view target of
0.13 ns, while the view's worst path into that output started at
``u_ahb/read_pool_q[7]`` and read +0.338 ns. We replayed the repair on
copies of r17's databases to see what the view said about the other path.

What was run
------------

The figures were made by a replay of the ECO's repair without routing. A
copy of the stage's repair script, stopped after the view's path report,
ran on a copy of r17's ``5_2_route_drt.odb`` with r17's
``5_3_eco_before_*.spef``, through the flow's ``run`` target as the stage
calls it, at 4 threads (r17 used 10). It then reported the worst setup path
at ss into every endpoint below 0.8 ns with ``report_checks
-group_path_count 100000 -endpoint_path_count 1``, the paths after
rerouting through the same pins, and the capacitance of every net on them::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/orfs NUM_CORES=4 \
       OPENROAD_EXE=$(command -v openroad) YOSYS_EXE=$(command -v yosys) PDK_ROOT=/opt/pdk \
       run RUN_SCRIPT=... RUN_LOG_NAME_STEM=...
   report_checks -path_delay max -scenes slow -group_path_count 100000 \
       -endpoint_path_count 1 -slack_max 0.8 -format json

The five passes came out exactly as in r17's log, and the view's path
report was byte for byte r17's:

====  =============================  ================
pass  setup at ss in the view, r17   in the replay
====  =============================  ================
1     -0.031 ns                      -0.031 ns
2     +0.031 ns                      +0.031 ns
3     +0.024 ns                      +0.024 ns
4     +0.052 ns                      +0.052 ns
5     +0.077 ns                      +0.077 ns
====  =============================  ================

The layout after rerouting was timed on a copy of r17's ``5_2_route.odb``
with r17's ``5_3_eco_after_*.spef`` and the stage's timing script, which
gave +0.123 ns at ss as in r17's log (sign-off read +0.124 ns on the final
database). A second replay read the wire of a few nets before and after
each pass's ``read_spef`` and, after the view, put every net on the global
route estimate (``estimate_parasitics -global_routing``). It gave the same
five passes.

By endpoint
-----------

Below 0.8 ns at ss there are 151 endpoints in the view and 161 after
rerouting, 141 of them in both. Of these, 78 lost slack and 19 lost more
than 0.03 ns, while 11 gained more than 0.03 ns. Only ``ahb_hrdata[21]``
ends below 0.13 ns, so it is the one endpoint that would fail the check's
rule. Every endpoint after rerouting that is below 0.13 ns or lost more
than 0.03 ns:

====================================  ===========  ======  ===============  ==============================
endpoint                              view         after   loss             start point after rerouting
====================================  ===========  ======  ===============  ==============================
``ahb_hrdata[0]``                     +0.549       +0.269  +0.280           ``u_ahb/read_counter_q[13]/Q``
``ahb_hrdata[27]``                    +0.492       +0.276  +0.216           ``u_ahb/read_counter_q[1]/Q``
``ahb_hrdata[21]``                    +0.338       +0.123  +0.215           ``u_ahb/read_pool_q[3]/Q``
``ahb_hrdata[18]``                    +0.370       +0.264  +0.107           ``u_ahb/read_counter_q[13]/Q``
``ahb_hrdata[29]``                    +0.419       +0.315  +0.104           ``u_ahb/read_counter_q[13]/Q``
``ahb_hrdata[7]``                     +0.363       +0.259  +0.103           ``u_ahb/read_assigned_q[0]/Q``
``ahb_hrdata[30]``                    +0.413       +0.314  +0.099           ``u_ahb/read_counter_q[7]/Q``
``ahb_hrdata[25]``                    +0.437       +0.340  +0.097           ``u_ahb/read_counter_q[1]/Q``
``ahb_hrdata[14]``                    +0.424       +0.332  +0.092           ``u_ahb/read_pool_q[3]/Q``
``ahb_hrdata[8]``                     +0.427       +0.339  +0.088           the same
``u_xchg/u_macro/din0[29]``           +0.706       +0.619  +0.087           the same
``ahb_hrdata[20]``                    +0.405       +0.318  +0.087           the same
``u_ahb/counter_q[51]/D``             over +0.800  +0.735  at least +0.065  ``ahb_hwdata[0]``
``u_ahb/counter_q[49]/D``             over +0.800  +0.750  at least +0.050  ``ahb_hwdata[0]``
``u_ahb/counter_q[53]/D``             over +0.800  +0.752  at least +0.048  ``ahb_hwdata[0]``
``ahb_hrdata[24]``                    +0.486       +0.440  +0.047           ``u_ahb/read_assigned_q[0]/Q``
``u_ahb/counter_q[54]/D``             over +0.800  +0.756  at least +0.044  ``ahb_hwdata[0]``
``ahb_hrdata[13]``                    +0.376       +0.332  +0.044           ``u_ahb/read_hold_q[4]/Q``
``ahb_hrdata[15]``                    +0.434       +0.394  +0.040           ``u_ahb/read_hold_q[7]/Q``
``u_ahb/counter_q[63]/D``             over +0.800  +0.761  at least +0.039  ``ahb_hwdata[0]``
``u_proxy_mgr/release_armed_q/D``     +0.430       +0.392  +0.038           the same
``ahb_hrdata[11]``                    +0.483       +0.447  +0.036           the same
``u_proxy_mgr/release_rdata_q[6]/D``  +0.792       +0.760  +0.032           the same
``ahb_hrdata[3]``                     +0.287       +0.256  +0.031           ``u_ahb/read_assigned_q[4]/Q``
``u_xchg/u_macro/din0[28]``           +0.751       +0.721  +0.030           the same
====================================  ===========  ======  ===============  ==============================

Flops are named without their ``$_DFF_PN0_`` or ``$_DFFE_PN0P_`` suffix.
An endpoint above 0.8 ns in the view is given with the least loss that it
can have. These are AHB writes into the counters, far from the target.

Where the time went
-------------------

The view does not time the nets of new cells on the global route estimate,
as the comments of the ECO stage say. ``read_spef`` leaves no parasitics on
a net that the SPEF does not hold, so after each pass's read every net of a
new cell has no wire at all. Two nets that only gained pins
(``u_ahb/read_pool_q[3]`` and ``u_ahb/net19602``) also read no wire after
the SPEF, although it holds them. The other changed nets on these paths,
which also lost pins, kept their old extracted wire. On the path into
``ahb_hrdata[21]``:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - kind
     - estimate
     - view
     - after rerouting
   * - ``u_ahb/read_pool_q[3]``
     - ``u_ahb/read_pool_q[3]$_DFF_PN0_`` (sdfrbp_2)
     - pin added
     - 4.1 fF
     - 0.0 fF
     - 2.3 fF
   * - ``net22713``
     - ``rebuffer22714`` (buf_2)
     - new
     - 22.3 fF
     - 0.0 fF
     - 19.2 fF
   * - ``net22712``
     - ``clone22713`` (clkbuf_16)
     - new
     - 74.8 fF
     - 0.0 fF
     - 89.7 fF
   * - ``u_ahb/net22705``
     - ``u_ahb/rebuffer22706`` (buf_2)
     - new
     - 24.9 fF
     - 0.0 fF
     - 28.8 fF

These are wire capacitances at ss. The estimate is the one the repair held
just before the SPEF was read, in the pass that made the net. The repair
itself then worked on without the wire too: before the reads of passes 4
and 5, ``net22712`` still read 0.0 fF. In the view this path read
+0.587 ns, so it was not among the worst. After rerouting it reads
+0.123 ns. It lost 0.464 ns, 0.361 ns of it in the three new stages
(clone22713 at 11.7 fF of load in the view and 101.4 fF after), and most of
the rest in the next gate (``u_ahb/_08413_``, +0.053 ns), whose input slew
went from 0.062 to 0.171 ns. With every net on the estimate the same path
reads +0.150 ns, and the whole design +0.150 ns at ss. Reading the SPEF
over that estimate gives the view's +0.077 ns again, with the new nets
back at no wire. The view's own worst path into ``ahb_hrdata[21]`` went the
other way: the net of ``u_ahb/read_pool_q[7]`` kept 41.5 fF of old wire
for loads that a new buffer had taken over (7.7 fF after), and that path
gained 0.167 ns.

The ten largest losses are all AHB read data. On eight of them the loss
is in the nets of new cells, timed without wire, and in the gate after
each, through the slew:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - load, view / after
     - lost
     - cause
   * - ``u_ahb/net22708``
     - ``u_ahb/rebuffer22709`` (buf_2)
     - 8.5 / 52.1 fF
     - +0.329 ns, [27] and [25]
     - new net without wire, 191 um routed
   * - ``u_ahb/net22700``
     - ``u_ahb/rebuffer22701`` (buf_2)
     - 11.0 / 62.3 fF
     - +0.161 ns, [18]
     - new net without wire, 240 um
   * - ``u_ahb/net22705``
     - ``u_ahb/rebuffer22706`` (buf_2)
     - 6.8 / 35.6 fF
     - +0.152 ns, [21]
     - new net without wire, 128 um
   * - ``net22714``
     - ``clone22715`` (clkbuf_16)
     - 22.3 / 112.3 fF
     - +0.134 ns, [0]
     - new net without wire, 472 um
   * - ``net22712``
     - ``clone22713`` (clkbuf_16)
     - 11.7 / 101.4 fF
     - +0.125 ns, [21]
     - new net without wire, 426 um
   * - ``net22715``
     - ``rebuffer22716`` (buf_4)
     - 7.0 / 49.9 fF
     - +0.121 ns, [0]
     - new net without wire, 230 um
   * - ``net22733``
     - ``clone22734`` (clkbuf_16)
     - 18.2 / 91.6 fF
     - +0.102 ns, [29]
     - new net without wire, 399 um
   * - ``u_ahb/net19602``
     - ``u_ahb/place19603`` (buf_12)
     - 22.0 / 81.8 fF
     - +0.051 to +0.068 ns, [0], [18] and [29]
     - two loads added, no wire in the view, 42 um before and 294 um after
   * - ``u_ahb/_03000_``
     - ``u_ahb/_09269_`` (nand2_2)
     - 62.4 / 66.2 fF
     - +0.057 ns, [7]
     - resized, moved 2.8 um, routed again 200 to 216 um
   * - ``u_ahb/_01647_``
     - ``u_ahb/_07894_`` (nand2_2)
     - 37.5 / 39.3 fF
     - +0.044 ns, [29]
     - same wire, coupling, and the slew of ``net22733``
   * - ``u_ahb/_01623_``
     - ``u_ahb/_07869_`` (a221oi_2)
     - 6.7 / 8.0 fF
     - +0.031 ns, [30]
     - resized, moved 2.6 um, routed again 19 to 24 um
   * - ``u_ahb/_01631_``
     - ``u_ahb/_07877_`` (nand4_2)
     - 15.3 / 17.2 fF
     - +0.022 ns, [30]
     - routed again 33 to 40 um, partly on met4
   * - ``u_ahb/_01619_``
     - ``u_ahb/_07865_`` (nand2_4)
     - 53.3 / 58.4 fF
     - +0.015 ns, [30]
     - routed again, 48 um moved from met2 to met4

The loads are at ss, with pins, and the lost delay is that of the driver
stage and its wire on the path after rerouting, timed on the same pins in
the view. ``[27]`` stands for ``ahb_hrdata[27]``. The gate after
``u_ahb/net22708`` (``u_ahb/_01796_`` or ``u_ahb/_01937_``, o21ai_0) lost
another 0.10 to 0.11 ns through a slew of 0.41 ns in place of 0.09 ns. On
``ahb_hrdata[27]`` and ``[25]`` the view was pessimistic on the nets that
had lost loads and kept their old wire (``u_ahb/read_counter_q[1]``, 64.8
to 27.0 fF, and ``u_ahb/net18105``, 143.2 to 54.8 fF), which gave back
0.244 ns of the 0.377 ns that the new stages lost there.

``ahb_hrdata[30]`` and ``ahb_hrdata[8]`` have no new cell on their paths
and lost 0.116 and 0.088 ns in steps of 0.01 to 0.03 ns. The nets of
resized cells and their neighbours were routed again up to a quarter longer
or on other layers, resized cells moved by up to 4.6 um in legalization,
and some unchanged wires gained 1 to 2 fF from new neighbours. The new cells moved
by 0.2 to 5.4 um in legalization, which is small beside their routed
wire (83 to 472 um).

The view is therefore optimistic wherever the repair added a buffer or
clone, by the whole wire of its net, and pessimistic where a buffer took
loads off an old net. The check by pairs passed because those new nets
were on paths that the view did not count among its 20 worst. To give the
new nets their estimate again, the estimate has to be restored on them
after each ``read_spef``, and the check has to compare by endpoint. Both
were done after release 1.1 and tried on r17's layout (run record "r18t:
the ECO's view and rounds on r17's layout").

What was not run
----------------

Nothing was routed or extracted: both sides of the comparison use r17's
own SPEF, and the layout after rerouting is r17's ``5_2_route.odb``, not
the final database. Endpoints above 0.8 ns in both views were not compared,
nor were hold and the fast and typical corners. No fix was tried in the
replay and nothing was signed off.
