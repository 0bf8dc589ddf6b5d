r13: closure pass at the frozen outline
=======================================

Run r12 reached GDS and a sign-off verdict with ten groups open. This pass
rebuilds the block from synthesis at the frozen outline with a fix at the
cause of each open class, and judges each fix at global route before
detailed routing. The RTL is unchanged.

What changed, and why
---------------------

.. list-table::
   :header-rows: 1

   * - class
     - cause found in r12
     - fix
   * - SRAM supply
     - Each SRAM's ``vccd1`` ring is fenced on met1 to met4 in the kit LEF,
       so VDD stood in nine pieces.
     - VDD straps on met5 over each SRAM on the chip grid's VDD tracks
       (8.16 um mod 27.2 from the south die edge), 117 in all, with via4 to
       both ring bars and to the met4 straps beside the macro. Feed points
       at the chip tracks' phase.
   * - outline
     - The flow ran at the resized core of the first pass.
     - The frozen outline (die 5,165.80 x 1,158.72 um). The north tables
       then had to move 7.08 um down: flush with the new edge, the global
       router gave the last gcell row no capacity over them, and the tie
       nets to their top-edge port 1 pins overflowed (37 on r13's first
       placement, 0 with the tables lowered, both by a trial global route).
   * - met3 minimum area, met1
     - The ECO stage extracted and then wrote the database, and extraction
       drops the router's patches: r12's router output had 4,768 patches
       (1,801 on met1, 2,712 on met3), the ECO's output none.
     - Extraction in sessions of their own that write no database, before
       and after the ECO.
   * - collar vias, fill short, met5 fill
     - Collar via3 cuts of extensions and straps on two offset grids merged
       or stood 0.1 um apart; cuts under removed strap ends were left; the
       platform's fill rules overrode ours.
     - Every collar cut on one 0.6 um grid from the die origin; the strap
       cut removes a via by its centre; fill rules on the flow's command
       line.
   * - antennas
     - 9,236 diodes: long nets reached routing unbuffered, and seven nets
       of 430 to 510 um into SRAM pins broke the rule.
     - Wire bounded at 500 um before routing, and a buf_4 beside each SRAM
       input whose driver is over 100 um away (293 in r13).
   * - setup at ss
     - The flow's estimate read +0.01 ns where extraction read -1.04 ns
       (platform wire values, via3 and via4 resistance a tenth and a
       sixtieth of the kit's).
     - Layer and cut parasitics fitted to r12's extraction (run record "r12:
       layer parasitics fitted to extraction"), setup margin 0.3 ns after
       global routing, and the ECO's repair on extracted parasitics.
   * - hold
     - The flow's constraints did not time the functional ports against
       ``clk_scan``, so hold repair never saw the shift-mode port paths.
     - The flow's constraints time them as the shift mode does; the ECO
       repairs hold at ff and tt on extracted parasitics.
   * - clock trees
     - The spine to the far north-east tap set 3.88 ns; spine nets detoured
       on met1 and met2; leaves of 20 sinks spread over long wires.
     - The spine redesign in the physical plan, section Clocks, reviewed
       before the build (design review C1 to C8).
   * - electrical
     - ``scan_out[0]`` was driven over 1 mm.
     - West output port buffers moved to their pins.

Global routing
--------------

The first global route of this pass ended with 19 overflows in four gcells
at x 1,021 to 1,070 um, one horizontal track over in each, where the west
band's traffic and the clock trunks leave it::

    met3            613330        129290           21.08%             1 /  0 / 14
    Total          2633209        657788           24.98%             2 /  1 / 19
    [ERROR GRT-0116] Global routing finished with congestion.

met1 and met3 then held back 0.25 and 0.15 of their capacity in place of
0.30 and 0.20, and the second global route ended with no overflow. After
the antenna diodes and the repair that follows them, the flow's estimate
read -0.02 ns of setup at ss and +0.10 ns of hold at ff. Global routing
inserted 3,625 diodes in five rounds (r12: 8,716).

Detailed routing and ECO
------------------------

Detailed routing ended with no violation after 14 iterations. The two
antenna rounds after it added 210 and 11 diodes, 3,846 in all (r12:
9,236). Extracted before the ECO, the routed design read -0.101 ns of setup
at ss and +0.063 ns of hold at ff (r12's layout: -1.040 and -0.277). The
first ECO run stopped in its placement check on a tie cell that the
router's antenna pass had put a diode beside (DPL-0033); the check now
leaves the tie cells' padding out.

The ECO's repair then met setup in its own view with three upsizes and two
buffers on one net over its capacitance limit (-0.101 to +0.105 ns at ss),
but its detailed route stopped on a pin that had no access point left::

    [ERROR DRT-1231] Pin u_proxy_mgr/decided_recent_q\[64\]$_DFF_PN0_/RESET_B does not have access point

The pin's flop was not touched; legalising the five changed cells took the
room its pin needed. A second try routed the nets of every cell within
2 um of a changed one again, and stopped on the same pin, whose own net had
no wire left to clear. The ECO's repair is therefore off in this run
(``TLP_ECO_REPAIR = 0`` in flow/eco.mk), and the stage extracts and reports
only. A third attempt, on a copy of this run's routed database, gave the
moved and new cells a site of padding on each side while they were
legalised, and stopped on the same pin. Three attempts have missed, so the
cause is not the neighbour's placement alone. The flop's reset pin sits on
a net that the repair touched and whose wires the ECO cleared, and the
rerouted net finds no free access point among the wires that stay; which
change touched that net was not traced.

Sign-off
--------

The first ``make signoff`` on this layout ended with SIGNOFF FAIL, since
most of r12's pending rows had nothing left under them. With the rows
brought up to date, a second sign-off run on the same layout ended with::

    SIGNOFF OPEN tlp (not signed off): 27 passed; open: slack, electrical

``r13_signoff_excerpt.txt`` holds both runs and the project's own checks,
and ``r13_worst_paths.txt`` the worst setup and hold path of each mode at ss
and ff. Of the project's checks, the scan shift simulation, the four-state
check, the false-path proof, the hold buffers and utilization pass, and the
clock check fails on the ``clk_core`` skew (0.613 ns at ss against 0.6).

.. list-table::
   :header-rows: 1

   * - item
     - r12
     - r13
   * - setup, func ss
     - -1.040 ns, 54 endpoints; outputs -0.528 ns, 22
     - -0.101 ns, 1 endpoint; outputs -0.018 ns, 1
   * - setup, tt / ff; shift ss
     - +2.636 / +3.628; +4.648
     - +2.760 / +3.723; +4.305
   * - hold, func ss / tt / ff
     - +0.318 / +0.189 / -0.040
     - +0.428 / +0.206 / +0.072
   * - hold, shift ss / tt / ff
     - +0.232 / -0.129 / -0.277
     - +0.342 / +0.206 / +0.100
   * - ``clk_core`` insertion / skew at ss (own check)
     - 3.879 / 0.463 (3.907 in shift)
     - 3.536 / 0.613 (3.716 in shift)
   * - clock pin slew at tt
     - 188 ps at 40 pins
     - 133 ps at most
   * - port skew, shift ss
     - 1.178 ns
     - 1.020 ns
   * - slew / capacitance faults
     - ``scan_out[0]`` 2.06 ns / none
     - none / ``u_xchg`` ``dout1[0]`` 43.3 fF against 27.6
   * - routing, DRC
     - 1 short, 1,597 minimum-area faults; 3,331 DRC faults
     - clean; clean
   * - LVS, grid, macros
     - VDD in nine pieces
     - clean
   * - antenna nets, diodes
     - 7, 9,236
     - 0, 3,846
   * - static IR drop (tt)
     - VDD not solved, VSS 1.65%
     - VDD 0.05%, VSS 1.66%
   * - hold buffers
     - 319, 0.48%
     - 279, 0.41%
   * - utilization
     - 46.25% of the resized core
     - 46.37% of the frozen outline
   * - power (tt, workload)
     - 151.4 mW
     - 159.8 mW

LVS treats the kit's SRAMs as black boxes, and nothing inside them was
checked. ``make handoff`` ran once on this layout: every view was built and
the port check passed (117 met5 VDD pin shapes in the abstract, no met5 or
via4 obstruction). The views have not been used in a chip.

Next
----

The three open sign-off items all wait on a working ECO repair. The clock
skew needs the clock wire values fitted again on this run's extraction, so
that the taps are padded against the spine as it extracts.

Both were taken up on this run's databases (run record "r13e: ECO repair
and clock estimate on r13's layout"). The reading of DRT-1231 above was
wrong: the reset net had not been touched and kept its wires, and the
retry had looked the pin up without the escapes in its name, so it never
cleared that net.
