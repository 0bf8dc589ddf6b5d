===========================
Erlangen-TLP physical plan
===========================

Erlangen-TLP is hardened flat in sky130hd as a long strip in the switch's
port row, with the crossbar along its north edge and the port's loop logic
along its south edge. The core is 5,154.76 um by 1,147.84 um (4.5:1), and
the die adds 5.52 um on the east and west sides and 5.44 um on the north
and south, for 5,165.80 um by 1,158.72 um. Eight SRAMs take 34% of the
core. The three lookup tables sit in the west next to the AHB slave and the
proxy manager, and the exchange tracker and the four staging SRAMs form one
row along the middle. The down pipeline runs in the
band north of that row and the up pipeline in the band south of it. Each
staging buffer is written from one band and read into the other, so a word
crosses the row inside an SRAM and no 64-bit bus has to go around a macro.

Coordinates are in micrometres from the lower-left corner of the core. The
core is 422 rows of 2.72 um by 11,206 sites of 0.46 um, and the floorplan
script moves every SRAM to the next site. The outline was resized at RTL
freeze (see `Area`_).


Floorplan
=========

Regions
-------

.. list-table::
   :header-rows: 1

   * - region
     - x
     - y
     - contents
   * - west region
     - 0 to 1,428
     - 0 to 1,147.84
     - ``u_fwd_way0`` and ``u_fwd_way1`` on the north edge, ``u_rev`` on
       the south edge, and between them the 346 um west band with the AHB
       slave, registers, counters, proxy manager and the tracker's
       sequencer. Both elastic FIFOs and the loop-side registers lie east
       of ``u_rev``. The 368 um gap between ``u_fwd_way1`` and the row
       carries the west band's traffic to both bands.
   * - central row
     - 1,428.3 to 5,083.9
     - 365.4 to 782.0
     - ``u_xchg``, ``u_dn_stage_hi``, ``u_dn_stage_lo``,
       ``u_up_stage_hi``, ``u_up_stage_lo``
   * - north band
     - 1,428 to 5,154.8
     - 782.0 to 1,147.8
     - down path, up staging read side, ``xbo`` registers
   * - south band
     - 1,428 to 5,154.8
     - 0 to 365.4
     - up path to the up staging write side, down staging read side back
       to the down FIFO

SRAMs
-----

Both macro types put the data pins of port 0 (``din0``, ``dout0``,
``wmask0``) along the south long edge and those of port 1 (``dout1``) along
the north long edge, when placed in R0. The address and select pins of port
0 are at the west end, on the short edge and the corner next to it, and
those of port 1 at the east end. MX swaps the long edges and leaves the
ends, so we choose the orientation of each macro by the band that drives or
reads each port.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - lower-left corner
     - orientation
     - port 0 data faces
     - port 1 data faces
   * - ``u_fwd_way0``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 40.0, 744.9
     - R0
     - south (west band)
     - north (unused)
   * - ``u_fwd_way1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 580.1, 744.9
     - R0
     - south (west band)
     - north (unused)
   * - ``u_rev``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 40.0, 0
     - MX
     - north (west band)
     - south (unused)
   * - ``u_xchg``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 1,428.3, 365.4
     - R0
     - south
     - north
   * - ``u_dn_stage_hi``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 2,171.2, 365.4
     - MX
     - north (written by the down path)
     - south (read toward the down FIFO)
   * - ``u_dn_stage_lo``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 2,914.6, 365.4
     - MX
     - north
     - south
   * - ``u_up_stage_hi``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 3,657.5, 365.4
     - R0
     - south (written by the up path)
     - north (read toward ``xbo``)
   * - ``u_up_stage_lo``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 4,400.8, 365.4
     - R0
     - south
     - north

The table SRAMs use port 0 only, so all three face the west band, where the
lookups, the proxy manager and the AHB reach them. ``u_rev`` stands flush
with the south edge, so no sliver of row too short for a tap is left between
it and the edge. The two north tables stand 7.08 um below the north edge,
inside their keep-out, with the top edge 0.8 um above a global routing cell
boundary. Their port 1 pins lie on that edge and are tied off over it, and
flush with the edge of the frozen outline the global router gave the last
row of routing cells no capacity over them (37 overflows on the two tie
nets). ``u_xchg`` is in R0. Its sequencer sits next
to the macro's west end, with the port 0 address and selects, on the east
side of the gap that leads to the west band.

The row is not exactly at mid-height. Its top edge, which carries the pins
of the north-facing ports, is set 0.8 um above a multiple of 6.9 um (the
global routing cell, 15 met2 pitches), so the cells along it are not cut
into thin slivers. That puts the row about 2.5 um above the middle.

Read data leaves a macro after the falling edge and must be registered at
the next rising edge. A ``dout`` pin may drive at most 27.6 fF. With the
capturing flop's 1.5 to 1.8 fF, that leaves about 26 fF of wire, or about
150 um at 0.17 fF/um, so every read port has its capture flops in the band
right in front of it.

Pins
----

Signal pins are on met2 on the north and south edges and on met3 on the
west edge. Each crossbar data bit stands right above the staging SRAM pin
that it meets first: ``xbi_data`` above the ``din0`` pins of the down
staging, ``xbo_data`` above the ``dout1`` pins of the up staging, with the
upper 32 bits over the ``_hi`` macro and the lower 32 over the ``_lo``
macro. The other interfaces are spread evenly over their span.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - span
     - pitch
   * - north
     - ``xbi_data``
     - 64
     - over the ``din0`` pins of ``u_dn_stage_hi`` and ``u_dn_stage_lo``,
       180 um on each
     - 5.8 um on average, as the macro's pins
   * - north
     - ``xbi_valid``, ``xbi_ctl``, ``xbi_ready``
     - 10
     - over ``u_xchg``, 100 um in from each end
     - 53.7 um
   * - north
     - ``xbo_data``
     - 64
     - over the ``dout1`` pins of ``u_up_stage_hi`` and ``u_up_stage_lo``,
       387 um on each
     - 12.5 um on average
   * - north
     - ``xbo_valid``, ``xbo_ctl``, ``xbo_ready``
     - 10
     - over the west end of ``u_up_stage_hi``, 10 to 130 um in
     - 13.3 um
   * - south
     - ``lrx_`` to the west, then ``ltx_``
     - 148
     - x 640 to 1,900
     - 8.6 um, on the nearest met2 track
   * - west
     - AHB, clocks, resets, scan
     - 112
     - centred on the west band, y 458 to 684, with the clock pins near
       y 500 beside their clock muxes
     - 2.04 um (3 met3 tracks)

Channels and blockages
----------------------

.. list-table::
   :header-rows: 1

   * - space
     - size
     - carries
     - soft blockage
   * - west strip, beside ``u_fwd_way0`` and ``u_rev``
     - 40 um
     - port 0 address and selects of those two macros
     - no
   * - between ``u_fwd_way1`` and the central row
     - 368 um, x 1,060 to 1,428
     - the west band's north-south traffic, the clock trunk's east end,
       port 0 address and selects of ``u_xchg``
     - no
   * - between ``u_fwd_way0`` and ``u_fwd_way1``
     - 60 um
     - port 0 address and selects of ``u_fwd_way1``
     - yes
   * - four channels in the central row
     - 60 um by 416.5 um
     - port 1 address and select of the macro to the west, port 0 address,
       selects and ``clk0`` of the macro to the east
     - yes
   * - east strip, beside ``u_up_stage_lo``
     - 70.8 um
     - port 1 address and select of ``u_up_stage_lo``
     - no

Every SRAM has a keep-out of 10 um on each side, where rows are cut and no
cell is placed. The soft blockages stop the placer from filling the
channels with logic, which would make global routing overflow at their
mouths, and still take repair buffers. Signals route on met1 to met4. Met5
is left to the chip grid.

The gap east of the tables is wide on purpose. Every net between the west
band and the bands east of it passes there, north-south as well as
east-west. With the row starting at x 1,240 the gap was 180 um, and global
routing overflowed by about 14,000, mostly at x 1,250 to 1,500 and
y 400 to 800 (runs r08 and r09). The row now starts at x 1,428 with its
60 um spacing kept, which widens the gap to 368 um and leaves 70.8 um east
of the row at the frozen outline for the last port 1 address pins.


Power grid
==========

The block grid has met1 rails on every row boundary (0.48 um wide, VDD and
VSS alternating, so each net repeats every 5.44 um) and met4 straps running
north-south over the standard-cell area (1.6 um wide, a VDD and VSS pair
every 27.14 um). The straps stop at the SRAMs, and via stacks join them to
the rails at every crossing. The met4 straps are the block's supply pins.

The chip's met5 grid is assumed to run east-west over the block, 1.6 um
wide, with VDD centred at 8.16 um from the south die edge and VSS at
21.76 um, both modulo 27.2 um. The die is 1,158.72 um tall, so a copy
placed MX maps both phases onto themselves (design review P2). The chip
drops a via4 onto our met4 straps at every crossing, and those crossings are
the feed points of our IR analysis (``power.sources`` in the sign-off
configuration, written by ``make power-sources``). No cell is then more
than about 14 um along a rail from a strap, or 14 um along a strap from a
feed.

Each SRAM has two supply rings just inside its outline, an outer one of
``vssd1`` and an inner one of ``vccd1``, each with met4 bars on the short
sides and met3 bars along the long sides. The LEF fences the inner ring on
met1 to met4, so ``vccd1`` can be reached only from met5. We therefore
draw VDD straps on met5 over each SRAM, on the chip grid's VDD tracks
only: east-west, 1.6 um wide, each from the nearest met4 VDD strap west of
the macro to the nearest one east of it, with one via4 (0.8 um) on each
``vccd1`` bar and on each of the two met4 straps. There are 117 such
straps over the eight SRAMs, and nothing else on met5. They are pieces of
the chip grid drawn early, so the chip's own VDD straps lie exactly over
them, and they are VDD block pins. The ``vccd1`` bars themselves are not
pins, so that the chip's tools do not land their own cuts beside ours.
The floorplan check holds every met5 shape to VDD, 1.6 um, east-west, on
the VDD phase and across an SRAM, with its four cuts.

The outer ``vssd1`` bars end in the open. Each is extended on met4 out of
the macro into its keep-out, where a met3 collar 1.6 um wide along the
macro's edge joins it to every VSS strap that crosses the collar. The
collar's via3 cuts all sit on one 0.6 um grid counted from the die origin,
so that cuts of an extension and of a strap over it cannot merge (run r12
had 48 via3 size and spacing faults there). A macro that stands flush with
the core edge has a collar on its inner side only.

Power estimate
--------------

We analyse at the typical corner (1.80 V), where 3% is 54 mV on each rail.
The cell figures rest on about 7,000 flops, an estimate until synthesis.
The FIFO storage has 2,304 of them, the two pipelines about 2,000, the
configuration, counters and proxy state about 2,000, and descriptors, the
tracker and the CRC state the rest. All but the FIFO storage are clocked
every cycle. A scan flop (sky130_fd_sc_hd__sdfrtp_1) takes 48 fJ of internal
energy per clock cycle at tt, and we add twice its 2.44 fF pin load at
1.80 V for the pin and the tree, which gives 64 fJ.

.. list-table::
   :header-rows: 1

   * - consumer
     - basis
     - mW
   * - SRAMs
     - 8 x 6 mW at full activity (an estimate)
     - 48
   * - flops clocked every cycle
     - 4,700 x 64 fJ x 80 MHz
     - 24.0
   * - FIFO storage
     - 2 x 72 flops clocked per cycle behind the row gates
     - 0.7
   * - logic
     - 30,000 cells x 0.2 transitions a cycle x 20 fJ x 80 MHz
     - 9.6
   * - leakage
     - 37,000 cells at about 0.01 nW
     - below 0.1
   * - total
     - 46 mA on each rail at 1.80 V
     - 82

Static IR estimate
------------------

For the cells we take a hot spot at twice the average power density of the
cells, packed to 70%, which is 107 mW/mm2 or 0.059 uA/um2. Each SRAM draws
3.3 mA. Its VDD side is fed from our met5 straps, under the chip's, and
drops next to nothing inside the block. Its VSS current leaves through the bar extensions, four
on a macro in the row and two on one flush with the core edge. The worst
case is therefore a table SRAM, with 1.67 mA in each extension, whose
nearest VSS strap is a whole strap pitch along the collar.

.. list-table::
   :header-rows: 1

   * - segment
     - current
     - resistance
     - drop
   * - met1 rail, middle of the 27.14 um span between straps
     - 0.32 uA/um
     - 0.26 ohm/um
     - 8 uV
   * - via stack met1 to met4 (4, 3 and 3 cuts)
     - 8.8 uA
     - 3.4 ohm
     - 30 uV
   * - met4 strap, middle of the 27.2 um span between feeds
     - 1.6 uA/um
     - 0.029 ohm/um
     - 4 uV
   * - worst cell, total
     -
     -
     - 0.04 mV
   * - via3 array, bar extension to collar (9 cuts)
     - 1.67 mA
     - 0.38 ohm
     - 0.63 mV
   * - met3 collar, 27.14 um to the next VSS strap
     - 1.67 mA
     - 0.80 ohm
     - 1.33 mV
   * - via3 array, collar to strap (9 cuts)
     - 1.67 mA
     - 0.38 ohm
     - 0.63 mV
   * - met4 strap, 13.6 um to its feed
     - 1.67 mA
     - 0.40 ohm
     - 0.67 mV
   * - worst SRAM, total
     -
     -
     - 3.3 mV

The worst drop is thus about 3.3 mV on VSS, or 6% of the 54 mV allowed. If
a VDD strap blocks one of the two extensions (the power script warns of
it), the other carries all 3.3 mA and the drop doubles to 6.5 mV. The via
arrays carry 0.19 mA a cut against the 0.48 mA allowed. The margin is
large because the chip feeds us every 27 um. The drop that matters is the
chip's own, from its bumps to those crossings, and it adds to ours (see the
integration notes). Sign-off's IR check on the routed design, with the
workload's activity, replaces this estimate.


Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - structure
     - sinks
     - insertion
     - skew
   * - ``clk_core``
     - clock mux beside its west pin, spine of clkinv_16 stages about 1 mm
       apart along the west band, split at x 1,050 um into a north and a
       south spine to the east end, a shallower branch for the west band
     - west region, both bands, every SRAM port
     - 3.8 ns
     - 0.6 ns
   * - ``clk_lrx``
     - clock mux beside its west pin, three spine stages into the
       south-west
     - ``lrx`` registers, frame filter, credit balance, up FIFO write side
     - 3.0 ns
     - 0.5 ns
   * - ``clk_ltx``
     - as ``clk_lrx``, four spine stages
     - down FIFO read side, ``ltx`` registers
     - 3.0 ns
     - 0.5 ns
   * - ``clk_scan``
     - a buf_8 beside its pin, then the three clock muxes
     - every flop, through the functional trees, in the shift mode
     -
     -

We build the trees ourselves (flow/cts.tcl and flow/clock_tree.tcl), in place
of the flow's clock tree step. The strip is 5.1 mm long, the farthest
``clk_core`` sink is about 5 mm of route from the west pin, and at ss a
buffer stage costs 0.35 to 0.45 ns. The tree builder's H-tree of clkbuf_16
took 13 stages and up to 7.40 ns on the first pass (run r09). An inverter
stage costs about half a buffer's delay, so the distance is covered by a
spine of sky130_fd_sc_hd__clkinv_16 stages, each driving about 1 mm of wire
and little else, and the fan-out happens only near the sinks.

Each clock mux (``u_clk_core_mux/u_cell`` and the two loop ones) is placed
eight sites in from the west edge, level with its clock pin, and fixed.
Left to the placer, the muxes ended up as far as 2.7 mm east. The wrappers
instantiate sky130_fd_sc_hd__mux2_4, and the tree step resizes each to a
mux2_8, which drives the first spine inverter in 0.37 ns at ss instead of
0.44 ns. The ``clk_scan`` pin drives a sky130_fd_sc_hd__buf_8 beside it
(0.18 ns at ss), which feeds the three muxes, so every tree is 0.18 ns later
in the shift mode than in the functional one. From the mux, the spine nodes
are placed at fixed points:

.. list-table::
   :header-rows: 1

   * - clock
     - spine (x, y in um)
   * - ``clk_core``
     - root (25, 515), then north (1,050, 577), (1,450, 960), (2,450, 960),
       (3,450, 960), (4,450, 960) and south (1,050, 557), (1,500, 190),
       (2,200, 190), (3,200, 190), (4,200, 190); west branch from the root
       through (650, 577) to (300, 577), (1,100, 577), (1,250, 950),
       (650, 200), (1,100, 200)
   * - ``clk_lrx``
     - (25, 505), (900, 470), (1,250, 150), (1,650, 150)
   * - ``clk_ltx``
     - (25, 500), (900, 450), (1,300, 200), (1,750, 150), (2,250, 150)

The SRAM row divides the block east of the west band into a north and a
south zone, and each sink belongs to the nearest spine node of its own
zone, so that no tree wire crosses the row. A node's sinks are split, by
halving at the median of the longer side, into tap groups of up to 80 sinks
spanning at most 500 um, and each group into leaves of up to 16 sinks
spanning at most 120 um. Every tap group has a clkbuf_16 tap driver beside
its spine node, which drives the wire out to its leaves, and each leaf is a
clkbuf_16 at the centre of its sinks. A node whose output is inverted feeds
its taps through one more clkinv_16 beside it, and the busiest nodes
(x 2,450 north, x 2,200 south and the west node at x 1,100) feed them
through clkbuf_16 buffers of at most eight taps each, since nineteen taps
on one node slowed the spine. Spine nets carry a routing rule of double
spacing on met3 and met4, which kept them off met1 and met2 in global
routing (in the first pass they had up to 444 um there, and extracted up to
0.15 ns a stage slower than estimated).

Each SRAM clock pin has a tap and a leaf of its own, 15 um outside the
macro edge, padded to the same target as the register taps. A long shared
leaf gave the SRAM clock pins up to 0.415 ns of slew at ss, against 0.08 ns
now. The eight clock gates of ``clk_core`` and those of the FIFO rows
(``tlp_clock_gate`` around sky130_fd_sc_hd__sdlclkp) are fed from a spine
node like a tap driver, and the registers behind each gate get leaves of up
to 18 sinks over 400 um. Their clock pins see up to 0.21 ns of slew at ss
(estimate), which the specification allows, since its limit of 150 ps is at
the typical corner and our constraints set no clock-path limit.

The farthest taps set the insertion delay. Every other tap is then padded
with sky130_fd_sc_hd__clkbuf_2 cells between its spine node and its tap
driver, up to the latest tap's arrival at ss and never past it, in two
rounds with the placement legalised between them. The loop clocks are
padded towards the figure of ``clk_core``, so that the three trees come
close in the shift mode and the scan port registers stay near the mean
arrival, but to 2.3 ns of derated estimate at most, since the ``clk_scan``
buffer adds 0.18 ns to each tree in the shift mode and the loop trees must
stay within 3.0 ns after extraction.

The padding sees the taps through the placement estimate, so the estimate
must err evenly from tap to tap. Its clock wire values are those of the
spine nets as r13 extracted them (0.13 fF and 0.28 ohm per um at ss). The
estimate then reads every tap 0.2 to 0.45 ns early, since tap and leaf nets
on met1 and met2 cost more per um, but reads them within 0.27 ns of each
other. With the values fitted on r12's detouring trunks it read the far
taps up to 0.36 ns late and the west taps 0.1 ns early, which padded the
west taps too far (run record "r13e: ECO repair and clock estimate on
r13's layout"). The trees still differ by about 0.7 ns in the shift mode,
which the lockup latches at each change of domain in the chains absorb. Clock nets route on met3 and met4.

After the tree the constraints are read again with ``clock_tree_built``
set, so every clock is propagated and the port budgets count from the mean
arrival at the port registers. Only then is timing repaired, with a setup
margin of 0.05 ns and a hold margin of 0.10 ns. The hold margin covers the
gap between the flow's parasitic estimate and extracted timing at the fast
corner.

Placement and routing
=====================

Standard cells fill less than a fifth of the rows, and the logic of the
west band drives nets to every part of the strip. The flow settings below
keep that logic spread out and leave routing room where its nets leave the
west region.

.. list-table::
   :header-rows: 1

   * - stage
     - settings
   * - placement
     - Target density 0.38. Routability-driven placement is off, because
       with the SRAM channels it inflates the cells and packs the rest too
       densely. Port buffers are sky130_fd_sc_hd__buf_4. Scan chains are
       stitched after global placement. After the flow's repair, the
       buffers of the west output ports are moved to their pins (in run r12
       ``scan_out[0]`` was driven over 1 mm, 2.06 ns of slew at ss), wire
       is bounded at 500 um by a second repair, and every SRAM input whose
       driver is over 100 um away gets a buf_4 just outside the keep-out
       (flow/place_repair.tcl, which gives the reasons for both figures).
   * - clock tree
     - Our own step (flow/cts.tcl): clock muxes fixed, spines, taps and
       leaves, padding, constraints read again, repair as in `Clocks`_.
   * - global routing
     - Signals on met1 to met4. Capacity held back per layer is 0.25 on
       met1 (mostly rails and cell pins), 0.20 on met2, 0.15 on met3 and
       0.15 on met4. Strap ends over SRAM pins are cut back first (see
       below). After the flow's repair, antennas are repaired once on the
       global routes with a 30% margin on the ratio, which leaves room for
       the detailed router's detours, and slew, capacitance (30% margins)
       and timing (0.3 ns setup and 0.1 ns hold margin) are repaired again,
       since the diodes load the nets that were just sized. Every estimate
       of the flow uses layer and cut parasitics fitted to the extracted
       layout of run r12 (flow/rc.tcl), and the margins follow from what
       is left of the error (run record "r12: layer parasitics fitted to
       extraction"). The clock wire values are fitted on run r13's spine
       nets (run record "r13e: ECO repair and clock estimate on r13's
       layout").
   * - detailed routing
     - Up to 30 iterations, then up to two rounds of antenna repair, each
       followed by routing the changed nets. The SRAM input pins carry a
       gate area in the flow's copies of their LEF, so the nets into them
       are protected too.
   * - ECO
     - Rounds of three sessions. The first extracts the routed database at
       ss, tt and ff with the kit's rules, as sign-off does, and writes
       only SPEF. The second reads those, reads the constraints again after
       them so that port budgets count from the extracted clock arrivals,
       repairs slew and capacitance, then setup at ss to the margin and
       tolerance (0.10 and 0.03 ns, flow/eco.mk) and hold at ff and tt
       (0.05 ns). The repair times the nets that it changes on the global
       routes. Its view then puts every net whose pins are unchanged back
       on its extracted wires and leaves the nets whose pins changed (new
       nets, nets split by a buffer, pin swaps) on the estimate, which is
       made again after each read of the SPEF since the read drops it (run
       record "r17: the ECO's view by endpoint"). Until
       that view clears the margin by the tolerance, up to four more passes
       aim over the target by the shortfall. The session then legalises
       only the new and resized cells, clears the nets whose stored wire
       ends bare on a pin at an edge of the router's first-pass tiles
       (where the router would stop with DRT-1231, run record r16), routes
       the changed nets again, repairs antennas in up to three rounds and
       writes the database. The third extracts the result, times it and
       writes whether setup at ss meets the margin and tolerance and hold
       its margin. The stage can run further rounds on that extraction
       (``ECO_ROUNDS``), each timing the nets that it changes on the
       placement estimate (flow/rc.tcl) and only resizing cells and
       swapping pins, since the global routes that the round before left
       stop the estimate and the repair's buffering on nets whose pins they
       no longer reach (RSZ-0074). It runs a second round only where the
       first one's extraction misses the target, and no third: in a trial
       that forced a second round on a result that met the target, it lost
       0.037 ns at ss once rerouted (run record r18t). The own check
       ``eco_view`` sets the last round's 20 worst setup paths at ss beside
       the same paths extracted after rerouting, and every endpoint below
       the target beside its worst path in the view. No session that writes
       the database extracts, since extraction drops the router's patches
       from the database in memory: run r12's ECO stage had written out all
       4,768 of them lost, which sign-off read as 1,597 met3 minimum-area
       faults.
   * - finishing
     - Fill cells, metal density fill, and GDS with the kit's SRAM layouts
       merged.

At a target density of 0.50 the placer packed the proxy manager, the AHB
slave and the table logic around x 750 to 1,500, through which every net to
the central row and the east passes, and global routing overflowed there.
Larger reserves on met1 and met2 (0.45 and 0.30) made it worse (run r08).
The lower density and the wider gap east of the tables (see `Channels and
blockages`_) are the fix.

The met4 straps stop at an SRAM's outline, 0.6 um short of its edge and
right over the met4 signal pins along it, so the router could reach those
pins only by touching a strap. Run r10's detailed routing stalled at 86
shorts and spacing faults, every one of them there. Before global routing,
each strap end within 0.5 um of a signal pin is cut back to the edge of the
SRAM's keep-out, where the rows begin again (148 ends). The other VSS straps
still meet the SRAM's VSS collar.

``make signoff`` builds the block through the ECO stage and finishing, runs
sign-off on the final layout in both modes at every corner, and then runs
the project's own checks: the scan shift simulation, the four-state check
after reset, the proof behind the shift-mode false paths, clock insertion,
skew and slew at each corner and mode, hold buffers by cause, the ECO's
view of its worst setup paths and endpoints against their extraction, and
utilization.


Scan
====

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` and are stitched by
placement after global placement, so each chain is about an eighth of the
flops: 1,108 bits each in runs r13 to r15, a load of 44.3 us at 25 MHz.
In the shift mode ``clk_scan`` drives every flop through the three
functional trees, whose latest sinks differ by up to 0.88 ns at ss
(run r15).

Every chain begins and ends in the ``clk_core`` tree, so the scan port
registers share one tree and their arrivals stay close to its mean, which
the port budgets count from. A chain that ended in a loop tree would put its
``scan_out`` register about 1.75 ns early against the others and miss the
0.4 ns output hold requirement by about 2 ns. Loop-domain segments therefore
sit in the middle of a chain. At each change of domain a lockup latch
(sky130_fd_sc_hd__dlxtn) clocked by the launching tree holds the bit during
the high phase and passes it at the falling edge, so the next tree has half
a shift period (20 ns) of hold and of setup, less the 2 ns between trees. No
chain ends on a synchronizer's first stage. SRAM chip selects are held
inactive while ``scan_en`` is high.


Main sizes and margins
======================

The SRAM sizes are the kit's LEF sizes. The cell and tap areas behind the
outline were measured by the project's utilization script on the first
pass's database after the clock tree. Everything else here is hand
arithmetic from the kit's LEF and Liberty data. A figure that rests on the
SRAMs' typical-only model is an estimate.

Area
----

The outline was resized at RTL freeze so that standard cells, taps and
SRAMs fill 46% of the core. The first clock tree trial ran on the
provisional core of 4,950 um by 1,100 um (4,950.06 by 1,101.60 um in whole
sites and rows), and after the tree it filled 49.37% of it (run r07).

.. list-table::
   :header-rows: 1

   * - item
     - first pass, provisional core (mm2)
     - resized core (mm2)
   * - 3 x sky130_sram_1kbyte_1rw1r_32x256_8, 479.78 x 397.50 um
     - 0.5721
     - 0.5721
   * - 5 x sky130_sram_2kbyte_1rw1r_32x512_8, 683.10 x 416.54 um
     - 1.4227
     - 1.4227
   * - standard cells, clock and hold buffers included
     - 0.6420
     - 0.6420
   * - taps, 1.68% of the row area
     - 0.0553 (44,214 taps)
     - about 0.0623 (about 49,800 taps)
   * - used
     - 2.6921
     - 2.6991
   * - core
     - 5.4530
     - 5.8704 (5,138.66 x 1,142.40 um)
   * - utilization
     - 49.37%
     - 45.98%

At RTL freeze the outline was set once more, from the first pass's routed
area (the specification, section RTL freeze), and the block is now built at
that frozen outline, a core of 5,154.76 um by 1,147.84 um (11,206 sites by
422 rows). The table and arithmetic below are those of the earlier resize.

The taps grow with the row area, which is the core less the 2.160 mm2 that
the SRAMs and their keep-outs cut out. For 46% the core must therefore be
(0.6420 + 1.9948 - 0.0168 x 2.160) / (0.46 - 0.0168) = 5.868 mm2. At 4.5:1
that is 5,138.5 um by 1,141.9 um, which rounds up to 11,171 sites and 420
rows. The 45.98% holds before routing. Antenna repair and any ECO add cells,
and the routed figure is in the run table.

Hold buffers may take 8% of the standard-cell area, about 0.051 mm2 or
5,100 sky130_fd_sc_hd__dlygate4sd3_1 of 10.0 um2. Run r07 inserted 882 of
them (1.38%) with placement parasitics, the first full pass (run r09)
1,098 (1.67%), run r13 279 (0.41%) and runs r14 and r15 241 (0.35%),
counted on the final layout.

The row is 5 x 683.1 + 4 x 60 = 3,655.5 um long. It starts at 1,428.3 (the
next site after 1,428), and with each macro moved to the next site it ends
at 5,083.9, 54.7 um from the east edge. The two bands share 1,142.4 - 416.5
= 725.9 um. The row's top edge lands at 782.0, so the south band is
365.4 um and the north band 360.4 um high. The west band is 1,142.4 - 2 x
397.5 = 347.4 um high, and ``u_fwd_way1`` ends at 580.1 + 479.8 = 1,059.8,
368.5 um west of the row.

Staging and credits
-------------------

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - value
   * - staging buffer
     - two 512x32 SRAMs side by side
     - 512 words of 64 bits
   * - maximum frame
     - 2,140 bytes / 8
     - 268 words, the last one half
   * - maximum frames per buffer
     - 512 / 268
     - 1.91
   * - room beside one maximum frame
     - 512 - 268
     - 244 words
   * - credits outstanding
     - a grant needs 268 unreserved words, and one outstanding credit
       leaves at most 244
     - 1
   * - grant point in a streaming maximum frame
     - 268 - w + 3 stored words must fall to 244
     - w = 27, about 30 words in
   * - rest of the frame when the credit reaches the loop logic
     - (268 - 40) x 18.821 ns, the credit arriving about 40 words in
       (30, plus the up pipeline and the toggle synchronizer)
     - about 4.3 us
   * - frame descriptors
     - one per frame
     - 16 per buffer

So back-to-back maximum frames stream at full rate as long as the crossbar
takes words. When it stalls, the up buffer holds one maximum frame, short
of the requirement of about two, and the next grant waits until 24
words have left.

Elastic FIFO depth
------------------

The loop clocks run at 18.821 ns and ``clk_core`` at 12.5 ns, a ratio of
1.51, so the up FIFO's reader and the down FIFO's writer are the faster
side. Neither FIFO fills over time. Depth is set by the round trip of a
slot: from a word's write until the writer sees the slot free again (up),
or from a read until the reader sees the refilled slot (down). The pointer
routes are bounded at 12.5 ns in the SDC.

.. list-table::
   :header-rows: 1

   * - step
     - up FIFO (ns)
     - down FIFO (ns)
   * - pointer route into ``clk_core``
     - 12.5
     - 12.5
   * - first synchronizer flop in ``clk_core``, worst phase
     - 12.5
     - 12.5
   * - second synchronizer flop in ``clk_core``
     - 12.5
     - 12.5
   * - read (up) or write (down) of the word
     - 12.5
     - 12.5
   * - pointer route back to the loop side
     - 12.5
     - 12.5
   * - two synchronizer flops on the loop side
     - 37.6
     - 37.6
   * - round trip
     - 100.1 (5.3 ``clk_lrx`` cycles)
     - 100.1 (5.3 ``clk_ltx`` cycles)

A FIFO of 6 entries thus never makes the ``lrx`` side see it full (which it
could not survive, having no backpressure) and never leaves ``ltx`` without
a word. With 1 ns pointer routes the round trip is 77 ns and 5 entries
would do. The allowed range of 8 to 24 is above both, and the depth of 8
chosen at the first synthesis (runs r01 and r02) keeps 2 entries over the
6 needed.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - MB/s
   * - block, each direction
     - 8 bytes x 80 MHz
     - 640
   * - 4GFC loop, each direction
     - 8 bytes / 18.821 ns
     - 425.06
   * - capacity run, maximum frames, loop clocks at 12.6 ns
     - 2,140 bytes / (268 x 12.6 ns)
     - 633.7
   * - spare
     - (640 - 425) / 640
     - 34%

Latency
-------

The specification gives the latency steps and the bound of 16 ``clk_core``
cycles. Here they are mapped onto the floorplan.

.. list-table::
   :header-rows: 1

   * - up step
     - where
     - cycles
   * - ``lrx`` register to FIFO write
     - south-west, ``clk_lrx``
     - 1.5
   * - pointer synchronizer, FIFO read register
     - south-west
     - 3
   * - parse, reverse table read
     - ``u_rev`` port 0, west band
     - 3
   * - rewrite, CRC and EOF update
     - south band
     - 2
   * - staging write and read
     - through the up staging
     - 3
   * - transport, ``xbo`` register
     - north band, under the ``xbo_`` pins
     - 2
   * - total, against 16
     -
     - 14.5

.. list-table::
   :header-rows: 1

   * - down step
     - where
     - cycles
   * - ``xbi`` register, hash, D_ID check
     - north band, under the ``xbi_`` pins
     - 1
   * - forward table read
     - ``u_fwd_way0`` and ``u_fwd_way1`` port 0, about 1.4 mm west
     - 2
   * - decision (word 3 of a back-to-back frame)
     - north band
     - 2
   * - rewrite, CRC and EOF update
     - north band
     - 2
   * - staging write and read
     - through the down staging
     - 3
   * - FIFO write, pointer synchronizer, ``ltx`` register
     - south band to the south-west
     - 5.5
   * - total, against 16
     -
     - 15.5

The up direction keeps 1.5 cycles and the down direction 0.5. The step
counts take the pointer's route (clock-to-output and wire to the first
synchronizer flop) as negligible. In the worst phase each nanosecond of that
route adds a nanosecond of latency, so the down margin holds only while the
down FIFO's write pointer reaches its synchronizer in under about 5.5 ns.
The constraints bound that route at 5.0 ns (the specification, Crossings),
from the floorplan on: scan replacement drops the bound with the flops that
it replaces, so flow/scan_replace.tcl sets it again, and placement and
repair then keep the route short. On run r20's final layout it is
1.490 ns at ss for the worst of the four bits (own check
``latency_route``, extracted). A bypass around an empty staging buffer
would save 3 cycles in either direction and is held in reserve.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers, so
the tree's insertion delay does not eat them. Every port register sits under
or beside its pin.

.. list-table::
   :header-rows: 1

   * - path
     - arithmetic
     - inside the block
   * - crossbar input or output
     - 12.5 - 5.0 - 0.35
     - 7.15 ns
   * - AHB input
     - 12.5 - 6.8 - 0.35
     - 5.35 ns
   * - AHB output
     - 12.5 - 6.2 - 0.35
     - 5.95 ns
   * - ``lrx_`` input
     - 18.821 - 7.5 - 0.5
     - 10.8 ns
   * - ``ltx_`` output
     - 18.821 - 8.5 - 0.5
     - 9.8 ns

The SRAM read has half a cycle from the falling edge at the macro to the
next rising edge at the capture flop.

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - half cycle of ``clk_core``
     - 6.25
   * - clock to ``dout``, 0.529 ns at 27.6 fF (typical model) derated 10%
     - -0.58
   * - setup uncertainty
     - -0.35
   * - setup of sky130_fd_sc_hd__sdfxtp_1 at ss, 0.2 ns clock slew
     - -0.43
   * - derates on the clock paths that the macro and flop do not share
     - -0.05
   * - left for the wire to the capture flop
     - 4.84

The 4.84 ns is an estimate because the macro's delay has no ss model. The
wire itself takes about 0.1 ns, so even twice the typical delay at ss
would leave over 4 ns. The limit on the read path is the 150 um of the
``dout`` load, not time.

The longest ordinary wires are the forward table address (about 1.4 mm from
the down path to the macros' west edges) and the down staging read data on
its way to the down FIFO (up to 3.0 mm along the south band). At about
0.5 ns/mm each fits its own cycle with over 8 ns to spare.

Pin budget
----------

.. list-table::
   :header-rows: 1

   * - edge
     - length
     - layer and track pitch
     - tracks
     - pins
     - pitch
     - span used
   * - north
     - 5,155 um
     - met2, 0.46 um
     - 11,206
     - 148
     - 5.8 to 53.7 um
     - 1,737 um (see `Pins`_)
   * - south
     - 5,155 um
     - met2, 0.46 um
     - 11,206
     - 148
     - 8.6 um
     - 1,260 um (x 640 to 1,900)
   * - west
     - 1,148 um
     - met3, 0.68 um
     - 1,688
     - 112
     - 2.04 um
     - 226 um of the 346 um band

The north pins take 1.3% of their edge's tracks, the west pins 6.6%. The
tightest spot is the ``xbi_data`` pins over the ``din0`` pins, about 12
met2 tracks apart on average. The west band is what limits the west edge.

Clock insertion
---------------

We first planned designed band trunks, with an estimate of 3.7 ns to the
farthest ``clk_core`` sink over about 5.3 mm of route. The tree builder's
H-tree below short trunks took up to 7.40 ns with 1.90 ns of skew on the
first pass (run r09), so the trees are now our own (see `Clocks`_). With
the spine of the second pass (run r12), the redesigned one of the closure
pass (run r13), and the same spine padded on the refitted estimate (run
r15, the release run), extracted and without derates, they reach their sinks as follows
(insertion / skew in ns; in ``shift`` through ``clk_scan``, which adds its
port buffer).

.. list-table::
   :header-rows: 1

   * - tree
     - target (ns)
     - r12, ss
     - r13, ss
     - r15, ss
     - r15, tt
     - r15, ff
   * - ``clk_core``
     - 3.8 / 0.6
     - 3.879 / 0.463 (3.907 in ``shift``)
     - 3.536 / 0.613 (3.716 in ``shift``)
     - 3.207 / 0.310 (3.387 in ``shift``)
     - 1.818 / 0.198
     - 1.235 / 0.142
   * - ``clk_lrx``
     - 3.0 / 0.5
     - 2.842 / 0.227
     - 2.630 / 0.231 (2.810 in ``shift``)
     - 2.691 / 0.205 (2.870 in ``shift``)
     - 1.506 / 0.138
     - 1.011 / 0.103
   * - ``clk_ltx``
     - 3.0 / 0.5
     - 2.597 / 0.164
     - 2.346 / 0.159 (2.528 in ``shift``)
     - 2.331 / 0.161 (2.512 in ``shift``)
     - 1.315 / 0.080
     - 0.893 / 0.048

The redesigned spine took about 0.35 ns off the insertion, and the spine
nets stayed on met3 and met4. In r13 the latest ``clk_core`` sink was no
longer at the far north-east end but on a padded tap of the west branch
(three pad buffers ahead of ``clk_core_w6_tap11``), and the skew was 13 ps
over its target. The taps were padded to the latest tap of the placement
estimate, whose clock wire resistance (0.63 ohm/um, fitted on r12's trunks
with their met1 and met2 detours) made the far taps look later, against
the near ones, than they extract on the new spine. With the clock wire
values fitted on r13's spine nets, r14 and r15 padded with 323 buffers
instead of 490, the latest sink is a proxy manager register at 3.207 ns,
and the skew came down to 0.310 ns (r15; 0.313 ns in r14).
