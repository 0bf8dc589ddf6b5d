==============================
Erlangen-TLP integration notes
==============================

Erlangen-TLP is a hardened block for the switch's port row, used on 8 of
the 24 ports. Each copy sits between the crossbar, on its north edge, and
that port's loop logic, on its south edge. These notes list what the chip
must provide and what it gets. The ports and registers are in the interface
specification, and the floorplan, grid and clocks in the physical plan.

Placement
=========

Each copy is a strip of 5,165.80 um by 1,158.72 um, a core of 5,154.76 um
by 1,147.84 um with a margin of 5.52 um on the east and west sides and
5.44 um on the north and south. The outline was fixed at RTL freeze, and
the abstract LEF gives it exactly. The block is placed in R0, north edge
to the crossbar, south edge to the loop logic. A copy placed MX keeps its
supply tracks on the chip grid (see Power). The AHB,
clock, reset and scan pins are on the west edge, so the AHB fabric and the
clock and test distribution reach the copies from the west. The pins,
measured from the die's lower left corner on the placed design of run r13 (the
floorplan, and with it every pin, is the same in run r15),
are:

.. list-table::
   :header-rows: 1

   * - pins
     - edge and layer
     - x (um)
     - y (um)
   * - ``scan_out[7:0]``, ``scan_in[7:0]``, ``scan_en``
     - west, met3
     - 0
     - 462.74 to 495.38
   * - ``rst_ltx_n``, ``rst_lrx_n``, ``rst_core_n``
     - west, met3
     - 0
     - 497.42 to 501.50
   * - ``clk_scan``, ``clk_ltx``, ``clk_lrx``, ``clk_core``
     - west, met3
     - 0
     - 503.54 to 509.66
   * - AHB inputs (``ahb_hready`` to ``ahb_hwdata[31:0]``)
     - west, met3
     - 0
     - 511.70 to 619.82
   * - AHB outputs (``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``)
     - west, met3
     - 0
     - 621.86 to 689.18
   * - ``lrx_valid``, ``lrx_ctl[7:0]``, ``lrx_data[63:0]``, ``lrx_credit``
     - south, met2
     - 645.61 to 1,271.21
     - 0
   * - ``ltx_ready``, ``ltx_valid``, ``ltx_ctl[7:0]``, ``ltx_data[63:0]``
     - south, met2
     - 1,279.95 to 1,905.55
     - 0
   * - ``xbi_valid``, ``xbi_ctl[7:0]``, ``xbi_ready``, ``xbi_data[63:0]``
     - north, met2
     - 1,533.87 to 3,216.09
     - 1,158.72
   * - ``xbo_valid``, ``xbo_ctl[7:0]``, ``xbo_ready``, ``xbo_data[63:0]``
     - north, met2
     - 3,672.87 to 4,936.95
     - 1,158.72

The abstract LEF gives every pin's exact shape.

The block routes signals on met1 to met4 and obstructs those layers over
its whole area. Met5 carries only the VDD straps over the SRAMs, on the chip
grid's own VDD tracks, so chip signals can cross the block on met5 between
the chip's power straps.

Power
=====

The block's VDD and VSS pins are its met4 straps, which run north-south
every 27.14 um, and 117 VDD straps on met5 over the eight SRAMs. The SRAMs'
``vccd1`` rings can be reached only from met5, so we draw those straps
ourselves, as pieces of the chip grid. The chip grid is assumed to be:

* met5 straps running east-west over the block, 1.6 um wide, VDD centred at
  8.16 um from the block's south die edge and VSS at 21.76 um, both
  modulo 27.2 um. A copy placed MX keeps both phases.
* a via4 at every crossing with a block met4 strap of the same net.

The chip's VDD straps on the tracks over the SRAMs must lie exactly over
ours, at the same 1.6 um width, since a wider strap merges its via4 cuts
with ours beside an SRAM. The abstract shows our met5 straps as VDD pin
shapes and has no obstruction on met5 or via4.

The block's static IR drop is measured from those crossings and from the
via4 cuts of our met5 straps, over which the chip's VDD straps lie (5,607
VDD and 5,154 VSS feed points, ``power.sources`` in the sign-off
configuration), with the workload's switching activity and 6 mW counted for
each SRAM. On run r20 at tt it is 0.8 mV (0.05%) on VDD and 29.9 mV
(1.66%) on VSS, worst at the SRAM ``u_rev``, against 3% on each
rail. The block draws 159.4 mW at tt on the workload run, 79.5 mW of it in
the SRAMs by their own typical-only model, which makes it an estimate. The
chip's own drop from its bumps down to the crossings adds to ours, so the
two together must stay within the chip's limit. A grid with another
direction, a wider pitch or fewer vias changes our feed points, and the
block's IR analysis must then be run again with the chip's real ones.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - source
     - setup uncertainty in our constraints
   * - ``clk_core``
     - 80 MHz
     - the chip's fabric clock, also the AHB clock
     - 0.35 ns
   * - ``clk_lrx``
     - 53.125 MHz +/-100 ppm
     - recovered by the port's loop SerDes
     - 0.5 ns
   * - ``clk_ltx``
     - 53.125 MHz
     - the SerDes transmit reference
     - 0.5 ns
   * - ``clk_scan``
     - 25 MHz
     - the chip test controller, in the shift mode only
     - 1.0 ns

The loop clocks are asynchronous to each other and to ``clk_core``. Hold
uncertainty is 50 ps on every clock, and the jitter of each clock at our
pins must fit within these figures. The targets for the insertion delay
inside the block are 3.8 ns for ``clk_core`` and 3.0 ns for the loop
clocks, with skews of 0.6 ns and 0.5 ns. The chip's clock tree must allow
for the insertion delays of the final layout, which our clock check
measured on the extracted layout of run r20 (latest sink, and skew, in ns,
without derates):

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - ss 1.60 V 100 C
     - tt 1.80 V 25 C
     - ff 1.95 V -40 C
   * - ``clk_core``
     - func
     - 3.271 (0.362)
     - 1.863 (0.235)
     - 1.268 (0.171)
   * - ``clk_lrx``
     - func
     - 2.759 (0.259)
     - 1.547 (0.144)
     - 1.039 (0.106)
   * - ``clk_ltx``
     - func
     - 2.447 (0.177)
     - 1.403 (0.109)
     - 0.959 (0.081)
   * - ``clk_scan`` through the ``clk_core`` tree
     - shift
     - 3.450 (0.362)
     - 1.962 (0.235)
     - 1.333 (0.171)
   * - ``clk_scan`` through the ``clk_lrx`` tree
     - shift
     - 2.939
     - 1.647
     - 1.104
   * - ``clk_scan`` through the ``clk_ltx`` tree
     - shift
     - 2.629
     - 1.503
     - 1.025

The shift mode adds the ``clk_scan`` port buffer (0.18 ns at ss) to every
tree. The Liberty views carry the latencies of the final layout. The port budgets count from the mean clock arrival at our port
registers, so the crossbar's and the AHB master's clocks should be balanced
against that arrival, not against our clock pin.

Port budgets
------------

Each port is timed against the clock of its interface, with the delay
outside the block given below and counted from the mean clock arrival at
our port registers. Every input must stay stable for 0.4 ns after the clock
edge (minimum input delay), and every output holds its value for 0.4 ns
after it (external hold requirement).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
   * - ``xbi_*``, ``xbo_*`` (north)
     - ``clk_core``
     - 5.0
     - 5.0
   * - ``lrx_*`` (south)
     - ``clk_lrx``
     - 7.5
     - 8.5 (``lrx_credit``)
   * - ``ltx_*`` (south)
     - ``clk_ltx``
     - 7.5 (``ltx_ready``)
     - 8.5
   * - ``ahb_*`` (west)
     - ``clk_core``
     - 6.8
     - 6.2
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_scan`` in the shift mode
     - 0.4
     - 0.4

In the shift mode the functional ports keep their budgets against
``clk_scan``. On run r20 every port met its budget at ss, tt and ff in
both modes. The tightest is the AHB read data, whose worst output
(``ahb_hrdata[6]``) has 0.162 ns to spare at ss.

The three resets (``rst_core_n``, ``rst_lrx_n``, ``rst_ltx_n``) are active
low. They may assert at any time and independently, and each release is
synchronized inside the block. Each must be held for at least 240 ns with
every clock running (the specification, section Resets). After
``rst_core_n`` the block clears its tables for 512 ``clk_core`` cycles and
then waits for ``ENABLE`` before it takes traffic. In the shift mode
``scan_en`` holds every synchronized reset inactive.

Scan
====

``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` and ``clk_scan`` are on the
west edge. The test controller holds ``scan_en`` high for the whole shift
and clocks ``clk_scan`` at 25 MHz. Capture runs in the functional mode, with
``scan_en`` low and the functional clocks. Every chain begins and ends on a
``clk_core`` flop, so the scan ports are timed against that tree as driven
by ``clk_scan``. ``scan_in`` must stay stable for 0.4 ns after the clock
edge, and ``scan_out`` holds its value for 0.4 ns after it. The chip must
keep the three resets high for the whole shift, and the patterns must load
the reset synchronizers for capture as the interface specification, section
Scan, requires.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - order of clock trees
     - lockup latches
   * - 0 to 3
     - 1,108 each
     - ``clk_core``
     - none
   * - 4 to 6
     - 1,108 each
     - ``clk_core``, ``clk_lrx``, ``clk_ltx``, ``clk_core``
     - 3 each
   * - 7
     - 1,103
     - ``clk_core``, ``clk_lrx``, ``clk_ltx``, ``clk_core``
     - 3

A load of 1,108 bits takes 44.3 us at 25 MHz. The lockup latches
(sky130_fd_sc_hd__dlxtn) are clocked by the tree that launches into them and
pass the bit at the falling edge, so each change of tree has half a shift
period of hold. The counts are those of run r20's final netlist, whose
chains the scan shift check flushed, and the floorplan check prints them
on the placed design.

The SRAMs are not on the chains, and their chip selects are held inactive
during the shift. Firmware can test the forward, reverse and exchange tables
through their AHB windows. The staging SRAMs are reached only by traffic.

Loop logic
==========

The loop logic on the south edge has these duties. The interface
specification gives each rule in full.

.. list-table::
   :header-rows: 1

   * - duty
     - rule
     - interface specification
   * - credits
     - Send a frame on ``lrx`` only against a credit, in consecutive
       ``clk_lrx`` cycles. Each ``lrx_credit`` pulse grants one frame of up
       to 268 words. Hold at most one credit, and forget it while
       ``rst_lrx_n`` is asserted. A frame sent while the core is not up
       comes back as a new credit.
     - Receive side of the loop
   * - ``closed`` flag
     - Read D_ID from the waiting sof word on ``ltx`` and open that AL_PA,
       but raise ``ltx_ready`` only once ``ltx_ctl[5]`` is set. The frame
       then follows without a gap.
     - Transmit side of the loop
   * - cut frames
     - Discard a frame that a sof interrupts. A frame cut by
       ``rst_ltx_n`` has no eof, and one cut by ``rst_core_n`` ends in an
       EOFa word.
     - Transmit side of the loop
   * - bit order
     - Convert between the link's bit order and the CRC order of the
       block's words.
     - the specification, section CRC

The crossbar discards a frame that a sof interrupts on ``xbo`` in the same
way.

Hand-off views
==============

Make builds these from the final database, which is the routed design after
the ECO stage, fill cells and metal density fill. ``make signoff`` then runs
sign-off on it in both modes at every corner, together with the project's
own checks.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the final layout, with the kit's SRAM layouts merged
   * - abstract LEF
     - outline, signal pins (met2 north and south, met3 west), VDD and VSS
       pins on the met4 straps, VDD pins on the 117 met5 straps over the
       SRAMs, obstructions on met1 to met4 only
   * - Liberty
     - a late and an early view for each corner (ss 1.60 V 100 C, tt
       1.80 V 25 C, ff 1.95 V -40 C), each written with only its own corner
       loaded, with arcs counted from the pins and checks that follow the
       edge at the pin (see Liberty views against the netlist). Arcs through
       the SRAMs rest on their typical-only model and are estimates at ss
       and ff. The arcs carry no OCV derate, so the chip applies its own, as
       the block did (5% on cells and nets, 10% on the SRAMs).
   * - netlist
     - the final Verilog netlist, with scan chains, clock trees and hold
       buffers
   * - SPEF
     - parasitics extracted at each corner
   * - SDC
     - one for each mode, ``func`` and ``shift``
   * - hold-buffer breakdown
     - count and area of the hold buffers by cause (shift paths between
       domains, SRAM pins, functional paths), against 8% of the
       standard-cell area

Liberty views against the netlist
---------------------------------

Each corner has a late and an early Liberty view. The late view
(``tlp_ss_100C_1v60.lib`` and so on) holds the latest clock-to-output at
each output and is read with ``read_liberty -max``, and the early view
(``tlp_ss_100C_1v60_early.lib``) holds the earliest and is read with
``read_liberty -min``. Their check arcs are the same. OpenSTA's
``write_timing_model`` keeps only the latest arrival at an output, so the
early view is the model with each output's arcs moved by the difference
between the earliest and the latest arrival that the block's own timing
finds there (3.94 ns for a rising ``ltx_data[13]`` at ss). The port check of
``make handoff`` also checks that each early view differs from its late
view only in earlier clock-to-output arcs.

The arcs count from our pins, since the chip's STA adds the delay of its
own driver into our pin capacitance. That capacitance is the whole net
behind the pin, wire included (64 fF on ``xbi_data[57]``), so the chip's
driver sees a heavier load than the flat netlist gives it, and its edge
reaches our first cell slower or faster than the model assumes. The model
is therefore written once behind each of buf_1, buf_2, buf_4, buf_8 and
buf_16 at every data input, and ``scripts/handoff_liberty.py`` takes out of
each check the delay that OpenSTA gives that driver into the pin
capacitance. Each setup and hold arc is then a table over the edge at the
pin (``constrained_pin_transition``), with one point for each driver, so a
chip's driver falls between the points that bracket its edge. The
clock-to-output arcs count from the clock pins for a buf_4 behind each of
them, as our constraints assume. Input buffers at the pins would make the
views independent of the driver, but they move cells and were left out of
this layout.

The reset arcs hold the block's bound of 12.5 ns. Each is the latest
arrival at a reset end plus its check, without clock latency, so the chip
keeps ``set_max_delay 12.5 -ignore_clock_latency`` on the resets as the
block does. Timed as recovery checks against a propagated clock they are
pessimistic by our clock insertion delay (2.2 ns at ss). The bound was
found behind the buf_4 only, and the other points of a reset table take the
shift that the model's own reset checks show behind each driver.

Each pair of views was timed as a chip reads it, in a parent that holds one
``tlp``. The final netlist with its SPEF was timed as the top under the same
constraints. The parent joins its ports to ours without a wire, so this is
the same circuit, but OpenSTA 3.1.0 leaves 407 of our 408 port nets
without parasitics when the SPEF is read below a parent with ``-path``. The
comparison fails if any net of the netlist lacks parasitics. Each corner
and side is its own ``sta`` session with only that corner loaded. Both
sides get the four clocks at the block's periods and propagated,
``scan_en`` held low, every input and output at 0 ns against the clock of
its interface (the scan ports against ``clk_core``), a buf_4 behind every
input, 10 fF on every output and no derates. The netlist also takes the
block's own exceptions from the functional SDC, and the resets keep their
bound of 12.5 ns without clock latency on both sides. The setup and hold
figures are requirements at our clock pin, and clock-to-output counts from
it.

The tolerance is 20 ps at ss and 10 ps at tt and ff, for each group and
each port. It stays below the delay of the buf_4 into our clock pins (34 ps
at ss, 19 ps at tt, 13 ps at ff), so a view that counts the driver twice
or leaves it out fails. The OCV is left out of the comparison because
neither side is derated. A chip's ``-cell_delay`` derate scales the view's
clock-to-output arcs as it scales the flat paths, but not its setup and
hold arcs, which lack 5% of their data and clock paths. That share, from
the netlist's worst path, is given below, and the chip must cover it with a
``-cell_check`` derate or a margin. The views are of the functional mode
only. The chip times the shift mode on the netlist and SPEF with the shift
SDC.

The figures are from the build of 10b69d8, in ns, view against netlist.
No port differed by more than 3 ps (the setup of ``ltx_data[43]`` at ss).
The views built by ``make handoff`` on run r20's layout passed the same
comparison at ss, tt and ff, with no group more than 1 ps apart
(runs/r20_liberty.txt), and the edited arc was caught there too.

.. list-table::
   :header-rows: 1

   * - group
     - figure
     - ss
     - tt
     - ff
     - OCV share at ss
   * - crossbar
     - setup
     - 0.633 / 0.633
     - 0.427 / 0.427
     - 0.093 / 0.093
     - 0.289
   * -
     - hold
     - 2.623 / 2.623
     - 1.520 / 1.520
     - 1.044 / 1.044
     - 0.158
   * -
     - clock-to-output max
     - 9.048 / 9.048
     - 4.809 / 4.809
     - 3.140 / 3.141
     -
   * -
     - clock-to-output min
     - 4.851 / 4.851
     - 2.642 / 2.642
     - 1.753 / 1.753
     -
   * - loop
     - setup
     - 3.728 / 3.728
     - 2.004 / 2.004
     - 1.046 / 1.046
     - 0.370
   * -
     - hold
     - 2.302 / 2.302
     - 1.314 / 1.314
     - 0.890 / 0.890
     - 0.141
   * -
     - clock-to-output max
     - 9.889 / 9.890
     - 5.176 / 5.176
     - 3.385 / 3.386
     -
   * -
     - clock-to-output min
     - 5.080 / 5.081
     - 2.746 / 2.747
     - 1.837 / 1.837
     -
   * - AHB
     - setup
     - 1.203 / 1.203
     - 0.474 / 0.474
     - 0.230 / 0.230
     - 0.349
   * -
     - hold
     - 2.003 / 2.003
     - 1.141 / 1.141
     - 0.789 / 0.789
     - 0.190
   * -
     - clock-to-output max
     - 8.648 / 8.648
     - 4.532 / 4.532
     - 2.954 / 2.954
     -
   * -
     - clock-to-output min
     - 5.475 / 5.475
     - 2.969 / 2.969
     - 1.950 / 1.950
     -
   * - scan
     - setup
     - -0.497 / -0.497
     - -0.297 / -0.297
     - -0.253 / -0.253
     - 0.255
   * -
     - hold
     - 1.975 / 1.975
     - 1.143 / 1.143
     - 0.795 / 0.795
     - 0.177
   * -
     - clock-to-output max
     - 6.336 / 6.336
     - 3.399 / 3.399
     - 2.255 / 2.255
     -
   * -
     - clock-to-output min
     - 5.516 / 5.516
     - 3.039 / 3.039
     - 2.006 / 2.006
     -
   * - resets
     - setup (bound)
     - 4.157 / 4.157
     - 2.108 / 2.108
     - 1.267 / 1.267
     - 0.166

The check tables were also tried with other drivers behind every data
input of both sides (``scripts/compare_views.py --driver``), the clock pins
keeping the buf_4. With a buf_1, which is a point of the tables, and with a
buf_6 no port differed by more than 3 ps. With a clkbuf_2 the worst port
was 19 ps at ss (``lrx_data[35]``, whose setup requirement the view gives
too small) and 6 ps at tt and ff, inside the tolerance. With a buf_12 every
group agreed within 8 ps, but five ports missed in setup at tt and ff, by
up to 0.08 ns (``xbi_data[43]`` pessimistic at ff, ``lrx_data[7]``
optimistic at tt), each of them requiring at least 1.0 ns less than the
worst port of its group. Our constraints assume the buf_4 at the clock
pins, and a chip that drives them otherwise must time the block on its
netlist and SPEF.

``make check-liberty`` makes these figures from ``build/handoff`` into
``build/compare_views`` and fails when a group or a single port is outside
the tolerance, or when a session, a figure or a parasitic cannot be read.
It runs apart from ``make handoff``. ``make check-liberty-edited`` runs the
same comparison on a copy of the late ss view with the rising
clock-to-output of ``xbo_valid`` made 0.1 ns late, and passes only if that
port fails. On run r20's layout both passed at every corner, and the
edited port read 0.099 ns over the netlist at ss, against 0.001 ns under it
in the real view.

What was run
============

.. list-table::
   :header-rows: 1

   * - check
     - run
     - scope
   * - sign-off (``make signoff``)
     - r20
     - DRC with the kit's deck, LVS, routing, antennas, grid and static IR
       at tt, timing in both modes at ss, tt and ff on extracted
       parasitics, gate-level simulation, netlist against RTL, crossings,
       bench, coverage and mutants
   * - scan shift, four-state, shift-mode proof, clock trees, the down
       write pointer's route, hold buffers, the ECO's view, utilization
     - r20
     - the project's own checks, on the final layout but for the
       four-state check, which simulates the RTL
   * - views and their port check (``make handoff``)
     - r20
     - every view built from the final database, ports against the RTL top
   * - Liberty views against the netlist (``make check-liberty``,
       ``make check-liberty-edited``)
     - r20
     - late and early views written by the current flow, each corner in a
       one-instance parent against the netlist and SPEF

These were not run. The views have not been read into a chip's flow, so
nothing here was placed or powered at the chip, and the Liberty views were
timed only in the one-instance parent above. Static IR was
analysed at tt only, with ideal supplies at our feed points, and there was
no dynamic IR analysis. LVS and DRC treat the SRAMs as the kit's black
boxes, and their timing, power and capacitance rest on a typical-only
model. Sign-off's DRC left metal density out. The bench ran on the final
netlist, but no simulation with the layout's delays was run. No silicon
exists.
