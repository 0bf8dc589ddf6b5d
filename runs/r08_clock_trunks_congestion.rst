r08: clock trunks and the first global route
=============================================

The first pass took the placed design of ``96d3079`` (depth 8) through the
clock tree and into global routing. Two things decided the next run: the
clock insertion delay and the global route's overflow in the west band.

Clock insertion
---------------

With the stock tree builder, ``clk_core`` reached its sinks after up to
7.9 ns at ss, against 3.8 ns (scripts/clock_tree_check.sh on that
``4_cts.odb``, runs/r07). The placer had put the three clock muxes at
x 2,682, 1,528 and 1,999 um, and the tree builder skips a net with one sink,
so each clock port drove up to 2.7 mm of unbuffered wire::

     1    0.487    2.027    1.900    1.900 ^ clk_core (in)
     2    0.146    0.673    1.470    3.370 ^ u_clk_core_mux/u_cell/X (sky130_fd_sc_hd__mux2_4)

We now place each mux beside its pin and drive each clock through a trunk
of clkbuf_16 cells (flow/cts_pre.tcl): ``clk_core`` along the middle of the
west band to x 1,180 um, the loop clocks south-east to x 700 um. The tree
builder starts from the last trunk net. On the same placement, with
placement parasitics at ss (scratch runs of the tree alone, derates on):

.. list-table::
   :header-rows: 1

   * - tree
     - stock tree, latency min to max (ns)
     - muxes at the pins, trunks, leaf clusters of 20 within 100 um
   * - clk_core
     - 6.19 to 8.28
     - 4.47 to 5.92
   * - clk_lrx
     - 3.45 to 4.01
     - 2.88 to 3.40
   * - clk_ltx
     - 3.16 to 3.62
     - 2.52 to 2.89

Moving the muxes without holding them did nothing: the tree builder moved
them back. The rest of ``clk_core`` is the H-tree below the trunk, eight
levels of about 0.45 ns each over sinks that span the whole 4.95 mm, and
the SRAM clock tree, which the tree builder builds apart and then delays to
match the registers (``delaybuf_*`` cells, with a detour through
x 1,950 um for the west SRAMs). ``clk_core`` therefore still misses 3.8 ns
and 0.6 ns of skew, and ``clk_lrx`` misses 3.0 ns. Meeting them needs a
tree of fewer, stronger levels with the SRAM clocks on the register tree.
That is open.

Global route
------------

Global routing of that database, with layer adjustments of 0.45, 0.30, 0.20
and 0.15 on met1 to met4, still overflowed after ten extra iterations
(``congestion-10.rpt``) and was stopped after 23 minutes. Binned in 250 by
200 um tiles, the overflow sits where the west band's logic meets the
central row:

.. list-table::
   :header-rows: 1

   * - x (um)
     - y (um)
     - overflow
   * - 1,000
     - 200
     - 2,268
   * - 1,250
     - 200
     - 2,221
   * - 1,000
     - 600
     - 2,019
   * - 1,000
     - 400
     - 2,012
   * - 1,250
     - 400
     - 1,821
   * - whole block
     -
     - 16,883 (9,229 horizontal, 7,654 vertical)

At a target density of 0.50 the placer packed the proxy manager, AHB slave
and tables around x 750 to 1,500 um, through which every net to the
central row and the east passes. The trial route of r03, with the stock
adjustment of 0.20, had overflowed by 2,265 in the same place. The next run
lowers the target density to 0.38 and takes the met1 and met2 reserves back
to 0.30 and 0.20.

Constraints
-----------

Timing repair after the tree reported -1.7 ns on shift paths from a
``clk_lrx`` lockup latch to a ``clk_ltx`` flop. The flow's constraints
bounded the crossings only between each loop clock and ``clk_core``, so
this pair was timed as a synchronous path. ``constraints/flow.sdc`` now
bounds paths out of lockup latches into the functional clocks as the
functional mode does.
