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
each SRAM. On run r15 at tt it is 0.8 mV (0.05%) on VDD and 29.9 mV
(1.66%) on VSS, worst at the SRAM ``u_rev``, against 3% on each
rail. The block draws 159.2 mW at tt on the workload run, 79.5 mW of it in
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
measured on the extracted layout of run r15 (latest sink, and skew, in ns,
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
     - 3.207 (0.310)
     - 1.818 (0.198)
     - 1.235 (0.142)
   * - ``clk_lrx``
     - func
     - 2.691 (0.205)
     - 1.506 (0.138)
     - 1.011 (0.103)
   * - ``clk_ltx``
     - func
     - 2.331 (0.161)
     - 1.315 (0.080)
     - 0.893 (0.048)
   * - ``clk_scan`` through the ``clk_core`` tree
     - shift
     - 3.387 (0.310)
     - 1.917 (0.198)
     - 1.301 (0.142)
   * - ``clk_scan`` through the ``clk_lrx`` tree
     - shift
     - 2.870
     - 1.605
     - 1.077
   * - ``clk_scan`` through the ``clk_ltx`` tree
     - shift
     - 2.512
     - 1.415
     - 0.959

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
``clk_scan``. On run r15 every port met its budget at ss, tt and ff in
both modes. The tightest is the AHB read data, whose worst output
(``ahb_hrdata[24]``) has 0.011 ns to spare at ss.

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
edge, and ``scan_out`` holds its value for 0.4 ns after it.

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
period of hold. The counts are those of run r15's final netlist, whose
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
     - one view for each corner (ss 1.60 V 100 C, tt 1.80 V 25 C, ff
       1.95 V -40 C), each written with only its own corner loaded. Arcs
       through the SRAMs rest on their typical-only model and are estimates
       at ss and ff. The arcs carry no OCV derate, so the chip applies its
       own, as the block did (5% on cells and nets, 10% on the SRAMs).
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

What was run
============

.. list-table::
   :header-rows: 1

   * - check
     - run
     - scope
   * - sign-off (``make signoff``)
     - r15
     - DRC with the kit's deck, LVS, routing, antennas, grid and static IR
       at tt, timing in both modes at ss, tt and ff on extracted
       parasitics, gate-level simulation, netlist against RTL, crossings,
       bench, coverage and mutants
   * - scan shift, four-state, shift-mode proof, clock trees, hold buffers,
       utilization
     - r15
     - the project's own checks, on the final layout but for the
       four-state check, which simulates the RTL
   * - views and their port check (``make handoff``)
     - r15
     - every view built from the final database, ports against the RTL top

These were not run. The views have not been read into a chip's flow, so
nothing here was timed, placed or powered at the chip. Static IR was
analysed at tt only, with ideal supplies at our feed points, and there was
no dynamic IR analysis. LVS and DRC treat the SRAMs as the kit's black
boxes, and their timing, power and capacitance rest on a typical-only
model. Sign-off's DRC left metal density out. The bench ran on the final
netlist, but no simulation with the layout's delays was run. No silicon
exists.
