r07: clock tree, hold buffer and utilization checks
====================================================

Three scripts measure the targets that sign-off does not: clock insertion,
skew and slew of each tree, the hold buffers by cause, and utilization. We
ran them on a copy of ``4_cts.odb`` from the first clock tree run (the
working tree on ``96d3079`` with the clock tree stage, ``flow/cts.mk``),
with placement parasitics. The final run is on ``6_final.odb``, where the
clock tree script extracts the routed database instead.

.. list-table::
   :header-rows: 1

   * - command
     - measures
   * - ``scripts/clock_tree_check.sh DATABASE``
     - insertion and skew of ``clk_core``, ``clk_lrx`` and ``clk_ltx`` (in
       the shift mode ``clk_scan`` through each of the three trees), and the
       slew at every clock tree pin, in both modes at ss, tt and ff, one
       openroad session each
   * - ``scripts/hold_buffers.sh [--limit PERCENT] DATABASE``
     - cells named ``hold<number>``, their area and cause
   * - ``scripts/utilization.sh [--limit PERCENT] DATABASE``
     - standard cells, taps and SRAMs over the core, and the outline for
       46% at 4.5:1

Insertion is measured from the clock port to every clock pin of a flop,
latch or SRAM, at the rising edge, without the OCV derates, and skew is the
spread of those arrivals over the tree. Sinks behind a clock gate are also
listed on their own. At ss the figures agree with the timer's own
``report_clock_latency`` (7.889, 3.822 and 3.446 ns of insertion). The
hold budget counts every standard cell, clock and hold buffers included,
but no taps, fill, decap or SRAMs. Utilization leaves out fill and decap,
so it reads the same before and after filling.

Results on 4_cts.odb
--------------------

.. list-table::
   :header-rows: 1

   * - tree
     - limit (ns)
     - ``func`` ss
     - ``func`` tt
     - ``func`` ff
     - ``shift`` ss
     - ``shift`` tt
     - ``shift`` ff
   * - ``clk_core`` insertion
     - 3.8
     - 7.889
     - 4.578
     - 3.146
     - 8.389
     - 4.759
     - 3.233
   * - ``clk_core`` skew
     - 0.6
     - 1.365
     - 0.820
     - 0.555
     - 1.365
     - 0.820
     - 0.555
   * - ``clk_lrx`` insertion
     - 3.0
     - 3.822
     - 2.145
     - 1.468
     - 5.059
     - 2.804
     - 1.895
   * - ``clk_lrx`` skew
     - 0.5
     - 0.184
     - 0.082
     - 0.050
     - 0.184
     - 0.082
     - 0.050
   * - ``clk_ltx`` insertion
     - 3.0
     - 3.446
     - 1.985
     - 1.382
     - 4.283
     - 2.397
     - 1.630
   * - ``clk_ltx`` skew
     - 0.5
     - 0.092
     - 0.061
     - 0.046
     - 0.092
     - 0.061
     - 0.046
   * - worst clock slew
     - 1.5
     - 2.295
     - 1.616
     - 1.355
     - 2.295
     - 1.616
     - 1.355

Every tree has all its sinks (8,075, 694 and 117, of which 578 and 576 sit
behind clock gates), and ``clk_scan`` reaches all of them in the shift mode.
Both modes miss at ss and tt, and pass at ff::

    clk_core  clk_core    8075    578     7.889   3.8   1.365   0.6  6.524 to 7.022      MISS insertion over 3.8 ns, skew over 0.6 ns
    slew at 12277 clock tree pins: worst 2.295 ns at u_clk_core_mux/u_cell/A0, limit 1.5 ns: MISS 7 pins over 1.5 ns
    clk_core: latest sink u_fwd_way1/u_macro/clk1 at 7.889 ns, earliest u_dn_fifo/g_row[0].row_data[50]$_DFF_P_/CLK at 6.524 ns

The cause is the placement of the clock muxes. The pins are at the middle
of the west edge, but placement put ``u_clk_core_mux`` at x 2,682 um,
``u_clk_lrx_mux`` at 1,528 um and ``u_clk_ltx_mux`` at 1,999 um. The tree
builder skips each port net, which has a single sink (``CTS-0041 Net
"clk_core" has 1 sinks. Skipping...``), so the port's driver pulls 1.5 to
2.7 mm of bare wire. The seven slews over 1.5 ns are all on those nets (the
ports, the mux inputs and ``clkbuf_0_clk_scan/A``), and the tree then
starts in the middle of the strip, so the west SRAMs (``u_fwd_way1``) are
the latest ``clk_core`` sinks. In the shift mode ``clk_scan`` runs the same
way to the muxes, which adds 0.5 to 1.2 ns. The fix belongs to the clock
tree stage: fix each clock mux beside its pin before placement, and build
the ``clk_core`` trunk as the physical plan describes.

.. list-table::
   :header-rows: 1

   * - hold buffers
     - cells
     - area (um2)
     - of 641,977 um2 of cells
   * - shift paths
     - 231
     - 2,312.2
     - 0.36%
   * - SRAM pins
     - 22
     - 220.2
     - 0.03%
   * - functional paths
     - 629
     - 6,296.0
     - 0.98%
   * - total, against under 8%
     - 882
     - 8,828.5
     - 1.38%

The count equals the flow's own ``[INFO RSZ-0032] Inserted 882 hold
buffers``. All are ``sky130_fd_sc_hd__dlygate4sd3_1``, named
``hold<number>`` at the top (``hold13009``) or under a module
(``u_xchg_trk/hold13353``).
One buffer reaches endpoints of two causes and counts once, SRAM before
shift before functional. Hold was repaired here with placement parasitics,
so the figure will move with routing.

::

    standard cells                 641977.0   11.77%
    taps (44214)                    55320.6    1.01%
    SRAMs                         1994830.0   36.58%
    core width 5138.66 um (11171 sites), height 1142.40 um (420 rows), 5870405.2 um2, 45.98%
    die width 5149.70 um, height 1153.28 um, die_area_um2 5939046.0
    MISS  utilization 49.37%, limit 46.0%

Utilization is 49.37%, up from 48.6% at placement (r04) with the clock and
hold buffers, and stays open as ``floorplan_utilization`` until the outline
is resized. The printed outline keeps the taps at their measured 1.68% of
the row area.

Bad inputs
----------

Each script was run once on an input made wrong on purpose, in a scratch
folder. The bad databases are not committed.

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - result
   * - ``clock_tree_check.tcl`` (``func``, ff)
     - two ``dlygate4sd3_1`` in front of the clock pin of
       ``u_dn_fifo/rd_data[46]``
     - ``clk_ltx ... 2.077 ... 0.741 0.5 ... MISS skew over 0.5 ns``; exit 1
   * - ``clock_tree_check.sh``
     - a tree with the dummy loads of the tree builder, whose outputs are
       open, on the first version of the script
     - ``[ERROR STA-2204] get_property NULL is not an object`` in every
       session, ``MISS func ss: no report``; exit 1. The walk now skips open
       outputs
   * - ``hold_buffers.sh``
     - ``4_cts.odb`` with one more ``hold999999`` whose output drives nothing
     - ``MISS 1 hold buffers reach no endpoint, for example hold999999``;
       exit 1
   * - ``hold_buffers.sh --limit 1``
     - the limit below the measured 1.38%
     - ``MISS hold buffers 1.38% of standard-cell area, limit under 1%``;
       exit 1
   * - ``hold_buffers.sh``
     - ``3_place.odb``, before hold repair
     - ``MISS no instances named hold<number>``; exit 1
   * - ``utilization.sh --limit 49``
     - the limit below the measured 49.37%
     - ``MISS utilization 49.37%, limit 49.0%``; exit 1
   * - ``utilization.sh``
     - a database that does not exist
     - ``MISS no database``; exit 1

With ``--limit 50`` the utilization script passes (exit 0). In a copy of
``3_place.odb``, five hold buffers added in front of an ``SCD`` pin (three,
two of them in a chain), an SRAM address pin and a flop's ``D`` pin were
counted as 3 shift, 1 SRAM and 1 functional.

Not run
-------

The clock tree script has not yet read a routed database, so its
extraction branch (``extract_parasitics`` with the kit's ``max``, ``nom``
and ``min`` rules) is untried on this design.
