====
Runs
====

Each run that decided something has a record beside this table. Timing is at
ss 1.60 V 100 C in the ``func`` mode with placement parasitics and ideal
clocks, unless the row or the record says otherwise. ``signoff.csv`` holds
the figures that sign-off recorded for r20, written over those of the
earlier passes, whose main figures stand in their records. Hold before the clock tree is
listed for information only.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - `r01 <r01_first_synthesis.rst>`_
     - before ``9eb42ef``
     - synthesis, depth 16
     -
     -
     -
     -
     -
     - 65,781 cells, 0.508 mm2 of cells
   * - `r02 <r02_depth_sweep.rst>`_
     - ``9eb42ef``
     - synthesis, depths 8, 16, 24
     -
     -
     -
     -
     -
     - 65,354 / 66,318 / 70,345 cells
   * - `r03 <r03_trial_placement.rst>`_
     - working tree before ``00511eb``
     - placement, trial global route, depth 16
     - -0.14
     - -0.24
     - -0.12
     - 81,530, then 2,265
     -
     - 49.2%
   * - `r04 <r04_placement.rst>`_
     - ``9eb42ef``
     - detailed placement, depth 8
     - -0.38
     - -0.73
     - -0.14
     - not run
     -
     - 48.6%
   * - `r05 <r05_check_scripts.rst>`_
     - ``9eb42ef``
     - flow and floorplan checks on bad inputs
     -
     -
     -
     -
     -
     -
   * - `r06 <r06_scan.rst>`_
     - working tree on ``96d3079``
     - scan shift, four-state and false-path checks on the placed database
     -
     -
     -
     -
     -
     -
   * - `r07 <r07_checks.rst>`_
     - working tree on ``96d3079``
     - clock tree, hold buffer and utilization checks after the first tree
     -
     -
     -
     -
     -
     - 49.37% of the provisional core
   * - `r08 <r08_clock_trunks_congestion.rst>`_
     - working tree on ``96d3079``
     - clock tree, global route stopped
     - -0.23 (flow, after the tree)
     -
     -
     - 16,883 after 10 iterations
     -
     -
   * - `r09 <r09_first_full_pass.rst>`_
     - ``f1907f5``
     - GDS and sign-off, both modes, ss, tt and ff (extracted, propagated
       clocks)
     - -1.550 (func ss)
     - see the record (373 endpoints, 236.1 ns)
     - -1.629 (shift ss), -0.112 (func ff)
     - 0
     - 119 router, 1,759 sign-off
     - 46.26%, 0.6587 mm2 of cells
   * - `r10 to r12 <r10_clock_trees_routing.rst>`_
     - ``0856333`` (r12)
     - own clock trees, routing, GDS and sign-off, both modes, ss, tt and
       ff (extracted, propagated clocks)
     - -1.040 (func ss)
     - see the record (54 endpoints, 12.07 ns)
     - -0.277 (shift ff), -0.040 (func ff)
     - 0
     - 0 router, 3,331 sign-off
     - 46.25%, 0.6584 mm2 of cells
   * - `r12 RC fit <r12_rc_fit.rst>`_
     - working tree on ``67361e0``
     - r12's global routes timed with layer values fitted to its extraction
     - -0.817 (fitted estimate), -1.040 extracted, both with the flow's
       constraints at ss
     - -11.22, -16.15 extracted
     - +0.07 (ff, fitted estimate), -0.04 extracted
     -
     -
     -
   * - `r13 <r13_closure.rst>`_
     - ``f0285b4``
     - closure pass at the frozen outline: GDS and sign-off, both modes,
       ss, tt and ff (extracted, propagated clocks)
     - -0.101 (func ss)
     - -0.101 (1 endpoint), output -0.018 (1 endpoint)
     - +0.072 (least over modes and corners)
     - 0 (19 on the first try)
     - 0 router, 0 sign-off
     - 46.37%, 0.6864 mm2 of cells
   * - `r13e <r13e_eco_clock_estimate.rst>`_
     - working trees on ``45f184e``
     - r13's layout with the ECO's repair, then finish and sign-off; the
       clock estimate and the Liberty derates tried on r13's databases
     - +0.108 (func ss)
     - 0
     - +0.073 (least over modes and corners)
     -
     - 0 router, 0 sign-off
     - 46.37%
   * - `r14 <r14_signoff_pass.rst>`_
     - ``fe77750`` to routing, ``2f1ae71`` from the ECO on
     - full pass from an empty build: GDS and SIGNOFF PASS, both modes,
       ss, tt and ff (extracted, propagated clocks)
     - +0.044 (func ss)
     - 0
     - +0.100 (least over modes and corners)
     - 0
     - 0 router, 0 sign-off
     - 46.32%, 0.6833 mm2 of cells
   * - `r15 <r15_release.rst>`_
     - ``2f1ae71``
     - clean ``make signoff`` from an empty build for release 1.0: GDS
       and SIGNOFF PASS, both modes, ss, tt and ff (extracted, propagated
       clocks)
     - +0.011 (func ss)
     - 0
     - +0.100 (least over modes and corners)
     - 0
     - 0 router, 0 sign-off
     - 46.32%, 0.6833 mm2 of cells
   * - `r16 <r16_eco_trace.rst>`_
     - ``10b69d8``, ECO trial with the repair of ``e48da1d``
     - ``make finish`` from an empty build, repeating r15 to the ECO;
       trace of the ECO's lost margin and of its DRT-1231 stop; ECO trial
       on extracted wires (ECO stage only, extracted, ss)
     - +0.011, trial +0.159 (func ss, after the ECO)
     - 0
     - +0.322 at ss, trial (ECO's own timing)
     - 0
     - 0 router (trial: 1 antenna net left)
     - not measured
   * - `r17 <r17_release.rst>`_
     - ``e48da1d``
     - clean ``make signoff`` from an empty build for release 1.1: GDS and
       sign-off, both modes, ss, tt and ff (extracted, propagated clocks)
     - +0.124 (func ss)
     - 0
     - +0.100 (least over modes and corners)
     - 0
     - 0 router (ECO routed in one pass, 0 antenna nets)
     - see the record
   * - `r17, by endpoint <r17_eco_endpoints.rst>`_
     - ``e48da1d``
     - replay of r17's ECO repair without routing, on copies of its
       databases; view and extraction compared by endpoint (ss)
     - view +0.077, after +0.123 (func ss)
     -
     -
     -
     -
     -
   * - `r18t <r18t_eco_rounds.rst>`_
     - ``e184c24`` on r17's detailed route
     - ECO stage only, with the view that restores estimates and the
       rounds; extracted, ss, tt and ff
     - view +0.253, after +0.200 (func ss)
     - 0
     - +0.086 at ff (ECO's own timing)
     - 0
     - 0 router, 0 antenna nets
     - not measured
   * - `r18 <r18_clean_run.rst>`_
     - ``e184c24``
     - clean ``make signoff`` from an empty build: SIGNOFF PASS, both
       modes, ss, tt and ff; own checks not run to the end
     - +0.187 (func ss)
     - 0
     - +0.100 (least over modes and corners)
     - 0
     - 0 router, 0 sign-off
     - not measured
   * - `r19 <r19_eco_short.rst>`_
     - ``dace0c5``
     - clean ``make signoff`` of the mended RTL and constraints; stopped in
       the ECO stage by the Makefile's round loop, after one round
     - -0.477 before the ECO, view +0.189, after +0.103 (func ss,
       extracted)
     -
     - +0.064 at ff (ECO's extraction)
     - 0
     - 1 antenna net left to the router
     - not measured
   * - `r20 <r20_release.rst>`_
     - ``0f8977d``
     - clean run of the mended RTL and constraints from an empty build:
       GDS, SIGNOFF PASS at ``tlp``, both modes, ss, tt and ff; own checks
       9 of 9; release run SIGNOFF PASS (30 checks) from ``2737597``,
       release 1.2
     - +0.162 (func ss)
     - 0
     - +0.064 (least over modes and corners)
     - 0
     - 0 router, 0 sign-off
     - 46.34%
