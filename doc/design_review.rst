=============
Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and the
budgets. A second reading of the plan and the requirements added six cases
(S1 to S6). Every finding below held for the plan as it then stood. The fix is
in the specification, and the last column names the bench run (``+test=``),
proof or flow run that covers it. Run records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A host opens OX_ID 0x0005 to two loop devices. With a key of proxy,
       OX_ID and originator, both exchanges share one entry, the first close
       removes it, and the proxy can be released while the other exchange
       is open.
     - high
     - The key adds the loop AL_PA (index from OX_ID, proxy and AL_PA, 24-bit
       tag).
     - ``tables``: equal OX_IDs to two devices and from two devices
   * - R2
     - A host logged in to two devices logs out of one. With no exchange
       open, its proxy is freed and its frames to the other device are lost
       or reach the next host that gets the proxy.
     - high
     - Login entries per (proxy, loop AL_PA); a proxy is freed only with no
       login and no exchange entry.
     - ``aging``: two logins, LOGO of one, traffic on the other, then a new
       host's PLOGI
   * - R3
     - A count of open exchanges in the reverse entry wraps at 64, and the
       proxy manager and tracker both read-modify-write that entry.
     - medium
     - No count. Only the proxy manager and the AHB write the reverse table,
       and idleness is decided by a full walk of the tracker.
     - ``tables``: more than 64 open exchanges on one proxy; lookup pipeline
       model
   * - R4
     - The walk reads a slot while a close of that slot is in flight and
       writes the old entry back, undoing the close.
     - high
     - One sequencer owns the tracker and forwards an operation's result to a
       later operation on the same slot.
     - ``review``: walk races with closes and AHB accesses; the SRAM
       models' same-cycle collision error in every run; lookup pipeline
       model, with a held read in place of the RTL's forwarding
   * - R5
     - The ELS code was read from the ``xbi`` register three cycles after
       word 0, so a one-cycle gap reads word 2 instead.
     - medium
     - The code is captured by word count, and word 0 waits at the decision
       for word 3 or eof.
     - ``review``: PLOGI, PRLI and LOGO with a pause in each of words 0 to 3
   * - R6
     - With a per-frame credit the loop stalls for a whole frame (about 408
       MB/s), and a reset of one side loses the credit count.
     - high
     - Word-counted credits, the balance kept on the loop side, whole frames
       dropped and credited back while the core is not up.
     - ``credits``: back-to-back maximum frames against a stalled crossbar;
       ``resets``
   * - R7
     - Under ``rst_core_n`` the core state of an open ``xbo`` frame is lost,
       so no EOFa can follow it.
     - medium
     - The side not in reset cleans up; a frame cut in its own port's domain
       leaves without eof.
     - ``resets``: each reset swept over every cycle of a frame on each port
   * - R8
     - At depth 12 the Gray pointer's wrap changes three bits.
     - medium
     - Pointers over 2 x depth states in the centred window of the reflected
       code.
     - ``make formal`` (all depths 8 to 24); ``review``: FIFOs at several
       clock ratios
   * - R9
     - No workload at the real loop clock can show 425 MB/s, even for a
       perfect block.
     - medium
     - A capacity run at 12.6 ns loop clocks, and a no-loss, no-inserted-idle
       check at the real clocks.
     - ``capacity``; ``workload``
   * - R10
     - The central row ended 4.5 um from the east edge, and taps were left
       out of utilization.
     - medium
     - Core 4,950 by 1,100 um, row ending 55 um from the east edge, taps
       counted. The resized core of run r09 was 5,138.66 by 1,142.40 um
       with the row from 1,428 um, ending about 55 um from the east edge.
       At RTL freeze the core became 5,154.76 by 1,147.84 um, and the row
       ends 70.8 um from the east edge (run r13).
     - CI floorplan check (row end and utilization); runs r03, r09 and r13
   * - R11
     - A chain that starts and ends in a loop tree breaks port skew and
       ``scan_out`` hold.
     - medium
     - Every chain begins and ends in clk_core, with lockup latches between.
     - CI floorplan check of the eight chains; ``review``: scan pins quiet
       with ``scan_en`` low
   * - R12
     - Smaller budgets: SRAM read about 5.0 ns, pointer bound and latency,
       the depth's reach, clk_core insertion.
     - low
     - Budgets corrected in the plan and the physical plan.
     - runs r02 and r04, ``latency``; clock insertion in runs r09 (7.40 ns
       at ss), r12 (3.88 ns at ss with our own trees, open), r13
       (3.536 ns at ss, 3.716 ns in the shift mode) and r14 (3.207 ns,
       3.387 ns)
   * - S1
     - The crossbar pauses within a frame's first four words while word 0
       waits for word 3 with ``xbi_ready`` low: the down direction hangs.
     - high
     - A four-word queue ahead of the decision keeps taking words;
       ``xbi_ready`` falls only when it is full.
     - ``credits``: pauses on ``xbi``; ``review``: word 3 pauses; lookup
       pipeline model
   * - S2
     - A frame counts as 268 words until it ends, so no credit goes out
       during a frame: at most about 410 MB/s.
     - high
     - Only the arriving frame's remaining words are reserved.
     - ``credits``: next credit about 30 words into a streaming frame
   * - S3
     - A core reset alone leaves the loop's credit alive and the core grants
       another: two credits, and staging overflows.
     - high
     - The first grant after a core reset validates the surviving credit
       without a pulse; whole frames are dropped until then.
     - ``resets``: core reset with a credit outstanding
   * - S4
     - A loop reset clears FIFO pointers asynchronously while the core reads
       them, corrupting staged frames.
     - medium
     - Synchronous copies of each reset block transfers first, and pointers
       clear four cycles later.
     - ``resets``: loop resets near a clk_core edge
   * - S5
     - A crossbar pause drains staging and ``ltx_valid`` falls inside a frame
       on the loop.
     - high
     - The ``closed`` flag on the waiting sof word; the loop logic raises
       ``ltx_ready`` only once it is set.
     - ``credits``: 100-cycle pause after 40 words; the bench's loop model
       checks ``ltx_valid`` to the eof
   * - S6
     - After a tracker collision, a proxy whose host disappears is never
       freed.
     - medium
     - The hold ages out over an epoch with no frame of the proxy.
     - ``aging``: collision, then the host vanishes; message model

SRAM supply on met5
===================

The first full layout showed that each SRAM's vccd1 ring lies inside its
vssd1 ring, with met1 to met4 obstructed all round it in the kit LEF, so
VDD stood in nine pieces and the grid, macro, IR and LVS checks failed. The
plan now draws VDD straps on met5 over each SRAM, on the chip grid's VDD
tracks, and the limits allow supply on met5. The change was reviewed as a
change of the plan, against the requirements and the plan alone. It holds
inside the block (one via4 fits at every ring crossing, and the SRAM feed
adds well under 0.1 mV against a budget of 54 mV), and two faults were found
at hand-off.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The flow's abstract bloats every occupied layer to the block's box.
       With straps on met5 and via4, the LEF obstructs both over the whole
       5,165.80 x 1,158.72 um block, so a chip grid generator stops every
       met5 strap at the block edge and VSS gets no feed.
     - high
     - The met5 straps are VDD pin shapes only, the abstract has no
       obstruction on met5 or via4, and the hand-off build fails if it
       has one.
     - the hand-off view check
   * - P2
     - The die is 16.32 um past a whole number of 27.2 um pitches, so a
       copy placed MX moves a strap at y to 1,158.72 - y. Straps at 13.6 um
       (mod 27.2) then land 2.72 um from a chip VSS strap or on it.
     - medium
     - VDD tracks at 8.16 um from the south die edge, mod 27.2, which
       mirroring maps onto itself, 1.6 um wide, stated in the integration
       notes.
     - the floorplan check (met5 strap phase and width); integration notes

Clock spine for margin
======================

The first pass with our own trees (run r12) read 3.879 ns of ``clk_core``
insertion at ss (3.907 ns in the shift mode) against 3.8 ns, 40 clock pins
at 188 ps of slew at tt, and a ``clk_scan`` port with no buffer. The new
spine (the physical plan, section Clocks) was reviewed against the
requirements and the plan alone before it was built. The estimate it was
reviewed on read 3.374 ns (func) and 3.554 ns (shift) at ss on a trial
placement, which has no run record.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The gated FIFO leaves (18 sinks over 400 um behind an sdlclkp) give
       1,098 clock pins 0.21 ns of slew at ss against 150 ps.
     - high
     - None in the tree. The specification's limit is at the typical corner,
       and our constraints set no clock-path slew limit, so ss is reported
       and not judged. Eight leaves a gate would meet it at ss and delay the
       gates by 0.3 ns, which would set the insertion.
     - own clock check (judged at tt, reported at ss and ff); sign-off
       ``clocks``
   * - C2
     - An SRAM tap rounded to the nearest pad step can end 0.1 ns past the
       register target, and the shift insertion then reaches 3.82 ns.
     - medium
     - SRAM taps are rounded down like every other tap.
     - own clock check on the extracted layout
   * - C3
     - ``clk_lrx`` reads 2.851 ns in the shift mode, and r12's 0.17 ns gap
       to extraction would take it to 3.02 ns against 3.0.
     - medium
     - Loop trees padded to 2.6 ns at most, and to 2.3 ns since the clock
       wire estimate was fitted on run r13's spine nets.
     - own clock check on the extracted layout
   * - C4
     - The plan said the three trees meet in the shift mode. They cannot,
       since the loop trees stop at 3.0 ns and ``clk_core`` reads at least
       3.55 ns there.
     - medium
     - Plan text corrected. Every change of domain in a chain already has a
       lockup latch, and shift hold buffers are counted by cause.
     - scan shift simulation; hold buffers by cause
   * - C5
     - Skew is stated without OCV and before routing. With 5% on the
       divergent part and one branch's extraction error it can reach
       0.6 ns.
     - medium
     - None before routing. The skew target is a tree figure and is
       measured without derates on the extracted layout; sign-off's port
       skew and timing apply the OCV.
     - own clock check on the extracted layout; sign-off ``slack``
   * - C6
     - A width and spacing rule binds no layer, so spine nets could still
       detour on met1 and met2.
     - medium
     - Clock nets are held to met3 and met4 for global routing, and the
       rule kept the spine nets there in a trial global route.
     - own clock check (stages to the latest sink, extracted)
   * - C7
     - SRAM clock pins on taps of their own can arrive up to 0.3 ns after
       the registers that feed them, which costs hold buffers on a
       typical-only model.
     - medium
     - Plan text corrected; SRAM taps are padded to the register target and
       rounded down.
     - hold buffers by cause (SRAM pins)
   * - C8
     - The flow resizes the wrappers' mux2_4 to mux2_8, and ``clk_scan``
       gains a buffer, so the layout differs from the wrapper and the
       shift latency from the functional one.
     - low
     - Kept, with the reason in the plan. The integration notes give each
       clock's insertion per mode and corner.
     - equivalence of the final netlist; integration notes

Release 1.0 read as a hand-off
==============================

Release 1.0 was then read as a chip team reads a hand-off, against its own
list of weaknesses. Each case below failed on release 1.0 (run r15) or on
its rebuild (run r16), and release 1.1 (run r17) carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Three mutants survived the bench. With the constant in the walk's
       ``busy_now`` inverted, a proxy whose exchange opens after the walk
       has passed its slot (an up frame cut after word 2, decided in one
       pass and opened in the next) is released at the end of that pass
       while the exchange is open. The other two, a missing reset of
       ``slot_els_request_q`` and ``late_wanted_q`` stuck at 1, were not
       shown to be harmless.
     - medium
     - The interface specification states the walk's rule for an entry
       added behind it, and the outcome after ``rst_core_n`` and
       ``rst_ltx_n``. No RTL change.
     - ``aging``: an exchange opened behind the walk; ``make formal``:
       down path header decode after reset, late close from staging
   * - H2
     - Setup at ss had 0.011 ns left after the ECO, whose repair read
       +0.103 ns. The repair timed the nets that it changed on their
       global routes, which put 3 to 7 fF less on them than extraction,
       so ``ahb_hrdata[24]`` lost 0.115 ns once rerouted. Any change of
       the flow's inputs could have left the next run below zero.
     - high
     - The repair is judged with the changed nets on their extracted
       wires and must clear its margin there by 0.03 ns, the tolerance
       that rerouting may cost; short passes aim over the margin by the
       shortfall.
     - own check ``eco_view``; run r16 (trial), run r17
   * - H3
     - The ECO's route stopped with DRT-1231 on two reset pins that the
       repair never touched, and only a retry routed them. The detailed
       route had stored their wires with a bare end on a tile edge of the
       router, over a pin whose access points all lie in the next tile.
     - low
     - Those nets are cleared before the ECO's route. The retry stays as a
       fallback and the log names its pins.
     - ECO stage log of run r17
   * - H4
     - The Liberty views had never been timed as a chip times them.
     - medium
     - A parent that instantiates the block once from each view and once
       from the netlist with SPEF compares every port group at each corner
       (integration notes, section Liberty views against the netlist).
     - ``make check-liberty``

Release 1.1 read again
======================

Release 1.1 (run r17) met setup at ss by 0.124 ns, but its own list of
weaknesses said that the ECO's check passed only by pairs of start and end
points. A replay of its repair compared the view with the extraction by
endpoint.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H5
     - The ECO's view timed every new net with no wire, since each read of
       a SPEF at a corner drops the estimate of every net that the file
       lacks, and it kept old extracted wires on nets that a buffer had
       split or a pin swap had changed. The path from
       ``u_ahb/read_pool_q[3]`` to ``ahb_hrdata[21]`` through three new
       buffers read +0.587 ns in the view and +0.123 ns extracted. The
       repair chased a view that mixed both errors over five passes (70
       buffers, 317 resizes).
     - high
     - Nets whose pins changed are left out of the SPEF that the view
       reads and estimated again after it. The repair aims at the view's
       target, and another round runs on the extraction where it misses
       the target. The own check compares by endpoint.
     - own check ``eco_view``, seen to fail on a second round run with
       release 1.1's view; trial r18t on r17's layout
