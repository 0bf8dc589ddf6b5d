r13e: ECO repair and clock estimate on r13's layout
===================================================

Run r13 ended SIGNOFF OPEN with three sign-off items that the ECO stage's
repair meets in its own view, and our clock check's ``clk_core`` skew 13 ps
over 0.6 ns. This record covers three trials on r13's databases, in copies
of its build folder, that decided what went into the next full pass (r14).

ECO repair
----------

The ECO's detailed route stopped in r13's trials with DRT-1231 on
``u_proxy_mgr/decided_recent_q[64]`` ``RESET_B``, and the stage's retry
then gave up with "no routed net". We ran the stage again on r13's routed
database with a print of every changed cell and of each net that it
reroutes, and read the cause from that:

- The repair changed 5 cells (3 upsizes on the setup paths, 2 buffers on
  ``u_xchg`` ``dout1[0]``), which legalisation and the 2 um neighbourhood
  turned into 32 changed or neighbouring cells and 60 nets. The nearest of
  them is over 400 um from the flop. The reset net was not among the 60,
  so it was still routed when the router stopped on it.
- The retry reads the pin's name from the log, where the brackets of a
  name are escaped as the database stores them, and then removed the
  escapes before looking the pin up. It found no pin, so the net's wires
  were never cleared and no second round ever ran.

With the name as stored, the retry cleared ``u_proxy_mgr/net17199`` and
routed again. One round was enough:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - repair (extracted parasitics, ss, ff and tt loaded)
     - 3 cells upsized, 2 buffers; setup at ss -0.101 to +0.105 ns in the
       ECO's view, 1 capacitance violation to 0
   * - first detailed route
     - DRT-1231 on ``RESET_B`` of ``decided_recent_q[64]``
   * - second detailed route, the reset net cleared
     - 445 violations after the first pass, 0 after the sixth
   * - antenna check
     - 1 net; repaired and routed again, 0 violations, 0 antenna nets
   * - stage time
     - 18 minutes at 8 threads, without the two extraction sessions

The ECO's repair is switched on again in flow/eco.mk. The finish stage and
sign-off on this database are listed below (r13e sign-off).

Clock wire estimate
-------------------

The taps are padded to the latest tap of the placement estimate, so what
matters is how evenly the estimate errs from tap to tap. We read every
register and SRAM clock pin's arrival at ss, without derates, on r13's tree
database with the flow's estimate and on r13's final database with
sign-off's extracted parasitics (scripts/clock_arrivals.tcl), and compared
the latest sink of each tap (scripts/clock_estimate.py). The spine nets'
own values come from sign-off's SPEF: 0.12 to 0.18 pF and 225 to 500 ohm
for stages of 700 to 1,060 um on met3 and met4 at ss, about 0.13 fF and
0.28 ohm per um; at ff 0.11 fF and 0.175 ohm.

Extracted minus estimated arrival of each ``clk_core`` tap, in ns, by spine
node:

.. list-table::
   :header-rows: 1

   * - node
     - taps
     - r12's clock values (0.187 fF, 0.63 ohm per um)
     - the spine's values (0.13 fF, 0.28 ohm per um)
   * - e2, e3
     - 33
     - -0.111 to +0.010
     - +0.317 to +0.404
   * - e4, e5 (far north-east)
     - 19
     - -0.329 to -0.208
     - +0.288 to +0.341
   * - s1, s2
     - 16
     - -0.123 to -0.040
     - +0.266 to +0.329
   * - s3, s4 (far south-east)
     - 13
     - -0.362 to -0.233
     - +0.233 to +0.319
   * - w1 to w5
     - 33
     - -0.038 to +0.091
     - +0.208 to +0.429
   * - w6
     - 16
     - +0.074 to +0.116
     - +0.389 to +0.442
   * - SRAM clock pins
     - 16
     - -0.378 to +0.022
     - +0.174 to +0.393
   * - all taps
     - 154
     - range 0.494, deviation 0.136
     - range 0.269, deviation 0.055

With r12's values the far taps read up to 0.36 ns late and the west taps
0.1 ns early, so the west taps were padded 0.4 to 0.5 ns too far, and one
of them (``clk_core_w6_tap11``, three pad buffers) held the latest sink.
With the spine's values every tap reads early by a nearly even 0.2 to
0.45 ns, since tap and leaf nets on met1 and met2 have more resistance and
capacitance per um than the spine. The offset does not move the padding,
which works tap against tap. The clock values in flow/rc.tcl are now the
spine's.

The estimate reads the loop trees about 0.21 ns early as well, where r12's
values read them 0.07 ns late. Their padding cap in flow/cts.tcl (in
derated estimate) went from 2.6 to 2.3 ns, so that their extracted
insertion stays where r13 had it. The clock tree stage, run again on r13's
placement with both changes, padded with 323 buffers (r13: 490) to a
``clk_core`` target of 3.055 ns (r13: 3.633 ns, both derated estimates),
now set by the down FIFO's clock gates, and its timing repair ended as
r13's did (-0.154 ns at ``ahb_hrdata`` against -0.155 ns, 172 hold
buffers against 252). Only the extracted layout of the next full pass
shows the skew.

Liberty views and derates
-------------------------

The ss timing model was written twice from r13's layout and views, once as
``make handoff`` writes it, with the functional constraints' derates set,
and once with ``unset_timing_derate`` after reading them. The two files are
identical, so write_timing_model leaves the derates out of the arcs. The
view's header and the integration notes now say that the chip applies its
own derates to them.

r13e sign-off
-------------

The finish stage and ``scripts/signoff.sh`` (4 threads) ran on the ECO's
database, with r13's pending list. Sign-off ended SIGNOFF FAIL, 26 checks
passed, and the only failing items were the eight pending rows under
which nothing failed any more: the setup endpoint, the AHB output and the
six capacitance rows. Every check that r13 passed passed again (DRC, LVS,
routing, antennas, grid, IR, macros, gate simulation).

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r13e
   * - setup at ss, ``func``
     - -0.101 ns (1 endpoint)
     - +0.108 ns
   * - AHB outputs at ss
     - -0.018 ns (``ahb_hrdata[20]``)
     - met
   * - ``u_xchg`` ``dout1[0]`` load at ss
     - 43.29 fF (limit 27.56)
     - within its limit
   * - setup at tt and ff, ``func``
     - +2.760, +3.723 ns
     - +2.759, +3.723 ns
   * - hold at ss, tt, ff, ``func``
     - +0.428, +0.206, +0.072 ns
     - +0.427, +0.206, +0.073 ns
   * - setup at ss, ``shift``
     - +4.305 ns
     - +4.301 ns
   * - hold at ss, tt, ff, ``shift``
     - +0.342, +0.206, +0.100 ns
     - +0.341, +0.206, +0.101 ns

The eight rows are gone from ``signoff/pending``. Of the project's own
checks, the scan shift, four-state, shift-mode proof, hold buffers (279,
0.41%) and utilization (46.37%) passed. The clock check failed as on r13,
since the tree is r13's: ``clk_core`` skew 0.612 ns at ss in both modes,
insertion 3.536 ns in ``func`` and 3.717 ns in ``shift``. The next full
pass (r14) builds the tree with the new estimate.
