==============================
Erlangen-TLP interface
==============================

This is what the crossbar, the loop logic, the AHB master and the chip test
controller see of Erlangen-TLP. The word format, delimiter codes and frame
rules are in the specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - clock
     - meaning
   * - north
     - ``xbi_valid``, ``xbi_data``, ``xbi_ctl``
     - in
     - 1, 64, 8
     - ``clk_core``
     - word from the crossbar
   * - north
     - ``xbi_ready``
     - out
     - 1
     - ``clk_core``
     - the block takes the word
   * - north
     - ``xbo_valid``, ``xbo_data``, ``xbo_ctl``
     - out
     - 1, 64, 8
     - ``clk_core``
     - word to the crossbar
   * - north
     - ``xbo_ready``
     - in
     - 1
     - ``clk_core``
     - the crossbar takes the word
   * - south
     - ``lrx_valid``, ``lrx_data``, ``lrx_ctl``
     - in
     - 1, 64, 8
     - ``clk_lrx``
     - word from the loop, no backpressure
   * - south
     - ``lrx_credit``
     - out
     - 1
     - ``clk_lrx``
     - one-cycle pulse, grants one frame
   * - south
     - ``ltx_valid``, ``ltx_data``, ``ltx_ctl``
     - out
     - 1, 64, 8
     - ``clk_ltx``
     - word to the loop
   * - south
     - ``ltx_ready``
     - in
     - 1
     - ``clk_ltx``
     - the loop takes the word
   * - west
     - ``ahb_hsel``, ``ahb_haddr[13:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - 54
     - ``clk_core``
     - AHB-Lite slave inputs
   * - west
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - 34
     - ``clk_core``
     - AHB-Lite slave outputs
   * - west
     - ``clk_core``, ``clk_lrx``, ``clk_ltx``, ``clk_scan``
     - in
     - 4
     -
     - clocks
   * - west
     - ``rst_core_n``, ``rst_lrx_n``, ``rst_ltx_n``
     - in
     - 3
     -
     - resets, active low, asynchronous assertion
   * - west
     - ``scan_en``, ``scan_in[7:0]``
     - in
     - 9
     - ``clk_scan``
     - scan shift enable and chain inputs
   * - west
     - ``scan_out[7:0]``
     - out
     - 8
     - ``clk_scan``
     - chain outputs

Crossbar side
=============

Both north interfaces are valid/ready. A word moves in a cycle in which valid
and ready are both high, and a word that is offered stays unchanged until it
moves. Valid may fall between the words of a frame in either direction. A
receiver discards a frame that is interrupted by a sof.

``xbi_ready`` is low while ``rst_core_n`` is asserted, while the tables are
being cleared, while ``ENABLE`` is clear, and while the down pipeline is
full. ``xbo_valid`` is low while ``rst_core_n`` is asserted.

When ``ENABLE`` is cleared, an up frame that started on ``lrx`` before the
change reaches the loop side is still forwarded, and a down frame that
``xbi`` has partly taken waits and resumes whole once ``ENABLE`` is set
again.

``xbo_ctl`` and ``ltx_ctl`` are zero in every cycle in which their port
offers no word, so neither is ever unknown after reset. The data buses carry
no such guarantee.

Receive side of the loop
========================

``lrx`` has no word-level backpressure. The loop logic sends a frame only
against a credit, and sends its words in consecutive ``clk_lrx`` cycles.
Each ``lrx_credit`` pulse grants one frame of up to 268 words. The loop
logic holds at most one credit at a time. A pulse counts from the cycle after
it, so a sof that the loop logic drives in the cycle of the pulse, or
earlier, is judged without that credit.

* While ``rst_lrx_n`` is asserted, ``lrx_credit`` is low, and the loop
  logic must forget every credit that it holds.
* While the core is in reset, clearing tables or disabled, every frame that
  starts on ``lrx`` is dropped and its credit is returned with a new pulse.
* A frame that starts when the block has granted no credit is dropped. It
  gets no pulse, also while the core is not up, and is counted as
  ``LRX_NO_CREDIT`` except while ``rst_core_n`` holds the counters at zero.

Transmit side of the loop
=========================

``ltx`` is valid/ready with one addition. On a sof word, ``ltx_ctl[5]``
(``closed``) rises once the whole frame is held inside the block. It can
rise while the sof word waits. The loop logic reads D_ID from the waiting
sof word and may open that AL_PA at once, but raises ``ltx_ready`` only
once ``closed`` is set. From then on ``ltx_valid`` stays high up to and
including the eof word.

At ``rst_core_n`` alone, a word of an open frame that is on offer at
``ltx`` stays unchanged until it is taken, and a waiting sof word that has
not moved is withdrawn (``ltx_valid`` falls for at least one cycle). An
open frame is then ended with one word that has eof set, EOFa, ``half``
set and zero data.
At ``rst_ltx_n`` the port is cleared and an open frame is cut without eof.

AHB-Lite slave
==============

The slave takes 32-bit word transfers (``ahb_hsize`` = 2) at word-aligned
addresses. A transfer begins in a cycle with ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` high. Register accesses complete with
no wait state. Table accesses wait (``ahb_hreadyout`` low) until the table
port is free and, for a read, until the data returns. An access to an
unmapped address, with another size or unaligned, gets the two-cycle ERROR
response and has no effect. Writes to read-only registers are ignored with
OKAY. While ``rst_core_n`` is asserted the slave answers every transfer with
OKAY and read data zero, and has no effect. While the tables are being
cleared, table accesses wait until the clear is done.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x544C5001
     - block identifier and version
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``: the block takes traffic once the tables are clear
   * - 0x0008
     - ``LOCAL_DA``
     - RW
     - 0
     - bits 15:8 domain, 7:0 area of the port
   * - 0x000C
     - ``AGE_LIMIT``
     - RW
     - 8
     - bits 4:0, passes before an idle entry ages out (0 acts as 1)
   * - 0x0010
     - ``WALK_INTERVAL``
     - RW
     - 0
     - bits 15:0, idle cycles between walk reads
   * - 0x0014
     - ``STATUS``
     - RO
     -
     - bit 0 tables clear, bit 1 core up (clear and enabled), bit 2 loop
       receive side out of reset, bit 3 loop transmit side out of reset
   * - 0x0018
     - ``COUNTER_CLEAR``
     - WO
     -
     - writing bit 0 set clears every counter; reads return zero
   * - 0x0020 to 0x003C
     - ``PROXY_POOL0`` to ``PROXY_POOL7``
     - RW
     - 0
     - bit n of ``PROXY_POOLk`` allows AL_PA 32k+n as a proxy
   * - 0x0040 to 0x007C
     - counters
     - RO
     - 0
     - see below
   * - 0x0080 to 0x009C
     - ``PROXY_ASSIGNED0`` to ``7``
     - RO
     - 0
     - bit n: AL_PA 32k+n is assigned or releasing
   * - 0x00A0 to 0x00BC
     - ``PROXY_HOLD0`` to ``7``
     - RO
     - 0
     - bit n: AL_PA 32k+n has a collision hold
   * - 0x1000 to 0x13FC
     - ``FWD_WAY0[0:255]``
     - RW
     -
     - forward table way 0: bits 31:8 N_Port ID, 7:0 proxy (0 = empty)
   * - 0x1400 to 0x17FC
     - ``FWD_WAY1[0:255]``
     - RW
     -
     - forward table way 1
   * - 0x1800 to 0x1BFC
     - ``REV[0:255]``
     - RW
     -
     - reverse table by proxy AL_PA: bit 31 valid, 23:0 N_Port ID
   * - 0x2000 to 0x27FC
     - ``XCHG[0:511]``
     - RW
     -
     - exchange tracker entries (format in the specification)

Bits outside the named fields of a register read as zero, and writes to
them are ignored.

Counters
--------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - counts
   * - 0x0040
     - ``UP_FRAMES``
     - frames forwarded up
   * - 0x0044
     - ``DN_FRAMES``
     - frames forwarded down
   * - 0x0048
     - ``UP_DROP_MISS``
     - up frames whose proxy has no valid reverse entry
   * - 0x004C
     - ``UP_DROP_ADDR``
     - up frames with a D_ID or S_ID that is not private
   * - 0x0050
     - ``DN_DROP_MISS``
     - down frames whose S_ID misses, other than PLOGI
   * - 0x0054
     - ``DN_DROP_DID``
     - down frames whose D_ID is not in LOCAL_DA
   * - 0x0058
     - ``DN_DROP_NOFREE``
     - PLOGIs with no free proxy or no empty way
   * - 0x005C
     - ``UP_CRC_ERR``
     - up frames sent with an invalid EOF
   * - 0x0060
     - ``DN_CRC_ERR``
     - down frames sent with an invalid EOF
   * - 0x0064
     - ``LRX_DROP``
     - loop frames that held a credit, dropped while the core was not up
   * - 0x0068
     - ``LRX_NO_CREDIT``
     - loop frames that started with no credit
   * - 0x006C
     - ``PROXY_ASSIGNED``
     - proxies assigned
   * - 0x0070
     - ``PROXY_RELEASED``
     - proxies released
   * - 0x0074
     - ``XCHG_COLLISION``
     - exchanges that found their slot taken
   * - 0x0078
     - ``XCHG_AGED``
     - tracker entries removed by age-out
   * - 0x007C
     - ``EVT_OVERFLOW``
     - tracker events lost to a full queue (never expected)

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - lookup and table write on one table
     - Lookups use port 0 first. A proxy manager or AHB write waits for a
       cycle without a lookup. The next frame's decision already sees an
       assignment that is still waiting (bypass).
   * - AHB and proxy manager on one table
     - The proxy manager goes first. Each access completes whole, in grant
       order, and the later write wins. The proxy manager keeps its own
       state, so an AHB write to an entry of an assigned proxy changes the
       table but not the proxy's state. Firmware writes or removes static
       forward entries only while ``ENABLE`` is clear, so that no
       assignment can meet them, and only for AL_PAs outside
       ``PROXY_POOL``.
   * - walk and exchange update on one slot
     - The sequencer orders them. An operation on a slot with an operation
       in flight takes that operation's result instead of reading the
       macro, so each update sees the previous one.
   * - walk and an entry added behind it
     - An exchange or login entry added after the walk has passed its slot
       keeps its proxy assigned (``PROXY_ASSIGNED``) at least to the end of
       the following pass, in which the walk sees the entry. This holds even
       when the frame was decided in the pass before, as for an up frame cut
       after word 2, whose tracker event waits for the next sof. When the
       event comes later than that, the proxy can be released first, and
       the late event still writes its entry, which ages out.
   * - both directions on one tracker entry
     - Events are taken in order of arrival, the down event first in a tie.
       Each is a whole read-modify-write.
   * - AHB and tracker on ``XCHG``
     - The AHB access is one more sequencer operation, after waiting events.
   * - ``PROXY_POOL`` write and assignment
     - The new pool reaches the proxy offer three cycles after the write.
       An AL_PA just removed from the pool can still be assigned in those
       cycles.
   * - counter event and ``COUNTER_CLEAR``
     - An event in the same cycle as the clearing write is not counted.
   * - ``rst_core_n`` and transfers
     - ``xbi_ready`` low, ``xbo_valid`` low, AHB without effect. ``ltx``
       ends its open frame with EOFa. ``lrx`` frames are dropped and their
       credits returned. A frame that the reset cuts on ``xbi`` leaves
       no header fields behind, so whether the first frame after the reset
       is a PLOGI follows from its own words alone.
   * - ``rst_lrx_n`` and transfers
     - ``lrx_credit`` low and ``lrx`` words ignored. ``xbo`` ends its open
       frame with EOFa.
   * - ``rst_ltx_n`` and transfers
     - ``ltx_valid`` low. The core discards the rest of the cut frame. Its
       close, which can come after the reset, sets ``closed`` on no later
       sof word.
   * - first cycle after a reset ends
     - A port behind a reset synchronizer ignores a transfer at the first
       two edges of its clock after release and accepts one from the fourth
       edge on. At the third edge it may do either, since the release is
       asynchronous to the clock. ``xbi_ready`` and credits also wait for
       the table clear and ``ENABLE``.

Scan
====

In the shift mode ``scan_en`` is high, ``clk_scan`` drives every flop
through the three functional clock trees, and eight chains run from
``scan_in[i]`` to ``scan_out[i]``. SRAM chip selects are held inactive and
every synchronized reset is held inactive while ``scan_en`` is high.

The flops of the three reset synchronizers are on the chains, and the reset
ports clear them asynchronously. ``rst_core_n``, ``rst_lrx_n`` and
``rst_ltx_n`` must therefore be high for the whole shift, and for capture
both flops of each reset synchronizer must be loaded with 1.
