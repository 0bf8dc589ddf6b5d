=============================
Erlangen-TLP specification
=============================

Erlangen-TLP is the private-loop address translation block (TL_Port) of a
4GFC Fibre Channel switch port. It sits between the switch crossbar on its
north edge and the port's arbitrated-loop logic on its south edge. Private
loop devices use 00.00.AL_PA addresses. The block gives each of them a
fabric address in the port's own domain and area, and gives each public host
that logs in to a loop device a proxy AL_PA on the loop. Frames are rewritten
in both directions as they stream through, and their CRC is checked and
regenerated.

Each direction moves one 72-bit word (64 data bits and 8 control flags) per
``clk_core`` cycle. At 80 MHz that is 640 MB/s, which carries full 4GFC
(425 MB/s) each way with a third to spare.

Port and register tables are in the interface specification. This document
covers the function, the units, the memories, clocks and resets. The
floorplan, power grid, clock structure and the derived sizes and margins are
in the physical plan, and what the chip must provide is in the integration
notes.

.. contents::
   :local:
   :depth: 1


Word format
===========

A word is ``data[63:0]`` with ``ctl[7:0]``. ``data[63:32]`` is the first
Fibre Channel transmission word on the link and bits [31:24] of each half are
its first byte. Delimiters travel in ``ctl``, so data carries only the
header, payload and CRC. A frame is 4 to 268 words (28 to 2140 bytes).

.. list-table:: Control flags
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 7
     - sof
     - first word of a frame
   * - 6
     - eof
     - last word of a frame
   * - 5
     - half
     - on the eof word, only ``data[63:32]`` is valid. On a sof word at
       ``ltx`` it is the ``closed`` flag (see `Transmit side of the loop`_).
       On a one-word frame at ``ltx``, bit 5 is ``closed``, so its ``half``
       is not shown. Zero elsewhere.
   * - 4
     - error
     - the sender saw a code violation in this frame (inputs only; the
       block drives it low on every output)
   * - 3:0
     - delim
     - SOF code on the sof word, EOF code on the eof word, zero elsewhere

.. list-table:: Delimiter codes
   :header-rows: 1

   * - code
     - on a sof word
     - on an eof word
   * - 0x1
     - SOFf
     - EOFn
   * - 0x2
     - SOFi1
     - EOFt
   * - 0x3
     - SOFn1
     - EOFni
   * - 0x4
     - SOFi2
     - EOFa
   * - 0x5
     - SOFn2
     - EOFdt
   * - 0x6
     - SOFi3
     - EOFdti
   * - 0x7
     - SOFn3
     - reserved
   * - 0x8
     - SOFc1
     - reserved

SOFi1, SOFi2 and SOFi3 are the initiating delimiters. A word with both sof
and eof set is a one-word frame and carries the SOF code.

Header fields
-------------

The frame header is the first three words. Word 3 holds the first payload
bytes, whose first byte is the ELS command code.

.. list-table::
   :header-rows: 1

   * - word
     - ``data[63:56]``
     - ``data[55:32]``
     - ``data[31:24]``
     - ``data[23:0]``
   * - 0
     - R_CTL
     - D_ID
     - CS_CTL
     - S_ID
   * - 1
     - TYPE
     - F_CTL
     - SEQ_ID, DF_CTL, SEQ_CNT in ``data[31:0]``
     -
   * - 2
     - OX_ID in ``data[63:48]``
     - RX_ID in ``data[47:32]``
     - PARAMETER in ``data[31:0]``
     -
   * - 3
     - ELS command code (payload byte 0)
     -
     -
     -

The block decodes these values:

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - ELS request
     - R_CTL = 0x22 and TYPE = 0x01
   * - ELS reply
     - R_CTL = 0x23 and TYPE = 0x01
   * - PLOGI, LOGO, LS_ACC
     - ELS command code 0x03, 0x05, 0x02
   * - exchange context
     - F_CTL bit 23 (0: the sender is the exchange originator)
   * - first sequence
     - F_CTL bit 21
   * - last sequence, end sequence
     - F_CTL bits 20 and 19

CRC
---

Each frame ends in a 32-bit CRC field: ``data[63:32]`` of the eof word when
``half`` is set, otherwise ``data[31:0]`` of the eof word. The CRC covers
every data bit of the frame ahead of that field, taken from ``data[63]``
downwards word by word. It uses the generator polynomial 0x04C11DB7, starts
from 0xFFFFFFFF, shifts the most significant bit first with no reflection,
and the field carries the one's complement of the final remainder. The loop
logic converts between this order and the link's bit order.

A frame arrives with a bad CRC when its field differs from the value computed
over the received data. The rewrite changes D_ID and S_ID, so every frame
leaves with a CRC regenerated over the words as sent.

End-of-frame rule
-----------------

A frame whose CRC is bad, whose ``error`` flag is set on any word, or whose
EOF code is reserved, leaves with an invalid EOF: EOFa stays EOFa, EOFdt and
EOFdti become EOFdti, and every other code becomes EOFni. A frame without
such a fault keeps its EOF code.

Frame rules at the inputs
-------------------------

These rules apply where the core first parses a frame (``xbi`` for the down
direction, the up FIFO's read side for the up direction).

* A word outside a frame (no sof since the last eof) is discarded.
* A sof that arrives while a frame is open closes the open frame as *cut*.
  A cut frame has no eof word; it leaves as it came, and the receiver
  discards it at the next sof.
* The 268th word of a frame that carries no eof is sent as the frame's last
  word, with eof set and EOFa. The words after it are discarded up to the
  next sof.
* The 268th word of a truncated frame arrives without a CRC and leaves as a
  full eof word, with the regenerated CRC in ``data[31:0]``. Every EOF code
  outside 0x1 to 0x6 is reserved.
* A frame cut on ``lrx`` keeps its 268-word reservation until a sof
  arrives, so after cutting a frame the loop logic must send the next sof
  even without a credit. Such a frame is dropped and counted
  (``LRX_NO_CREDIT``), and still ends the cut frame.
* A frame shorter than four words is decided at its eof like any other.
* When the frame that cuts an open frame is dropped, on the loop side or at
  the decision, the cut frame is ended with one EOFa word with ``half`` set,
  because no sof follows it into staging. The word that the loop side
  appends passes the CRC generator like any eof word, so its
  ``data[63:32]`` holds the CRC regenerated over the cut frame and
  ``data[31:0]`` is zero. The words that a staging buffer appends (a cutting
  frame dropped at the decision, ``rst_lrx_n``) and the word that the
  ``ltx`` side appends at ``rst_core_n`` carry zero data and have ``half``
  set.
* A one-word frame keeps its SOF code and gets a regenerated CRC. It has no
  EOF code to update and is not counted as a CRC error.


Function
========

Up direction (loop to fabric)
-----------------------------

A loop device addresses a public host by the host's proxy AL_PA. The up path
reads the reverse table at the proxy AL_PA in D_ID and rewrites the header:

* D_ID 00.00.proxy becomes the host's N_Port ID from the reverse entry.
* S_ID 00.00.AL_PA becomes LOCAL_DA.AL_PA, the port's domain and area with
  the device's AL_PA.

The frame is dropped and counted when D_ID[23:8] or S_ID[23:8] is not zero
(``UP_DROP_ADDR``), or when the reverse entry is not valid or its proxy is
being released (``UP_DROP_MISS``). The up path never stalls: the credit rule
guarantees room in the up staging buffer for every frame the loop sends.

Down direction (fabric to loop)
-------------------------------

A public host addresses a loop device by LOCAL_DA.AL_PA. The down path looks
up S_ID in the two-way forward table and rewrites the header:

* D_ID LOCAL_DA.AL_PA becomes 00.00.AL_PA.
* S_ID, the host's N_Port ID, becomes 00.00.proxy.

The decision for a frame takes these steps in order:

1. D_ID[23:8] differs from LOCAL_DA: drop (``DN_DROP_DID``).
2. S_ID hits in way 0 or way 1 (entry N_Port ID equals S_ID, proxy not
   0x00, proxy not being released): forward with that proxy. Way 0 wins if
   both hit.
3. S_ID misses and the frame is a PLOGI: if the proxy manager offers a free
   proxy and the way 0 or way 1 entry at the S_ID's index is empty (way 0
   first), the proxy is assigned and the frame is forwarded with it.
   Otherwise drop (``DN_DROP_NOFREE``). A PLOGI waits at the decision while
   an earlier assignment is still being written into the tables, because no
   proxy is offered until then.
4. Otherwise drop (``DN_DROP_MISS``).

An assignment is visible to the decision of the very next frame: the down
path compares S_ID with the assignment that is still on its way into the
tables and treats a match as a hit. The up path does the same for the proxy.

Forward table index
-------------------

For S_ID = {d, a, p} (domain, area, port bytes), way 0 uses
``h0 = p ^ a ^ d`` and way 1 uses ``h1 = p ^ rotl3(a) ^ rotl5(d)``, where
``rotlN`` rotates a byte left by N bits.

Proxy lifecycle
---------------

The proxy pool (``PROXY_POOL``) names the AL_PAs that the block may assign.
Firmware fills it with AL_PAs that no loop device uses. AL_PA 0x00 is never
assigned. A proxy is *free*, *assigned* or *releasing*.

* A PLOGI that misses takes the lowest free AL_PA of the pool. The proxy
  manager writes the forward entry {S_ID, proxy} into the chosen way and the
  reverse entry {valid, S_ID} at the proxy.
* The exchange tracker records the PLOGI as an open ELS exchange. When the
  LS_ACC that answers it passes in the other direction, the ELS entry closes
  and a login entry for (proxy, loop AL_PA) is added. A LOGO answered by
  LS_ACC removes the login entry. PLOGI and LOGO are handled in either
  direction.
* A proxy is released only after a whole walk of the exchange tracker (one
  *pass*, 512 reads) in which no login or exchange entry of it was seen or
  added, no frame was decided with it, and it holds no collision hold. Such
  a proxy becomes a *candidate* at the pass end, and a frame decided with a
  candidate ends its candidacy. Release marks a candidate *releasing* only in
  a cycle in which no frame is decided with it, so no frame decided since the
  pass end is lost. The paths report a decision one cycle after making it,
  so the mark takes effect in the cycle in which it is made: a frame decided
  in that cycle already sees the proxy as releasing, and the mark is made only
  when no decision with the proxy is reported in that cycle. A tracker entry
  of the proxy seen or added, or a hold set, after the pass end also ends its
  candidacy. Both paths then treat the proxy as a miss. Release clears its
  forward and reverse entries and returns it to the free pool.
* An entry ages out after ``AGE_LIMIT`` passes with no frame of its own (for
  a login entry, no frame decided with its proxy). A host that vanishes
  without LOGO therefore loses its proxy after about ``AGE_LIMIT`` passes.
  ``AGE_LIMIT`` passes must be longer than the longest time that an open
  login or exchange goes without a frame, including the time a frame waits
  on the loop.

Collision holds
---------------

The exchange tracker is a hashed table of 512 entries. An exchange whose slot
holds a live entry with another key cannot be recorded. The tracker counts it
(``XCHG_COLLISION``) and sets a *hold* on the proxy, which blocks its
release. The hold clears only when a whole *epoch* (``AGE_LIMIT`` passes)
ends in which no frame was decided with the proxy. A LOGO does not clear it,
because the untracked entry may belong to another login of the same host. A
host that disappears after a collision thus loses its proxy after one to two
epochs, and the proxy is never released while traffic of the untracked
exchange or login continues.

Exchange tracker
----------------

``u_xchg`` holds login and exchange entries. The key of an entry is (proxy,
loop AL_PA, OX_ID, originator), where the originator is 0 when the public
host began the exchange and 1 when the loop device did. A login entry uses
OX_ID 0xFFFF and originator 0.

* index = OX_ID[8:0] xor {originator, 8'b0} xor {1'b0, proxy} xor
  {loop AL_PA, 1'b0}
* tag = {proxy, loop AL_PA, OX_ID[15:9], originator}

The originator enters the index, so two exchanges between one host and one
device that happen to use the same OX_ID from opposite sides do not collide.

.. list-table:: Tracker entry (32 bits)
   :header-rows: 1

   * - bits
     - field
   * - 31:8
     - tag
   * - 7:6
     - kind: 0 empty, 1 login, 2 exchange, 3 ELS request
   * - 5
     - ELS command of an ELS request: 0 PLOGI, 1 LOGO
   * - 4:0
     - age in passes

Every forwarded frame gives the tracker one event once its word 3 or eof has
been parsed. A frame shorter than four words takes F_CTL and OX_ID from
words 1 and 2 by position, as zero where it has no such word, and has no
ELS command code. The event carries the proxy, the loop AL_PA, OX_ID, the
originator and a kind:

.. list-table:: Tracker events
   :header-rows: 1

   * - event
     - frame
     - action at the slot
   * - open
     - initiating SOF, first sequence, sent by the originator, not also last
     - empty: write the entry (kind exchange, or ELS request for PLOGI and
       LOGO). Same tag: age 0. Other live tag: collision.
   * - close
     - last sequence and end sequence set
     - same tag: empty it. An ELS request closed by an LS_ACC then adds
       (PLOGI) or removes (LOGO) the login entry of (proxy, loop AL_PA).
   * - touch
     - any other frame
     - same tag: age 0
   * - none
     - both open and close
     - no access (the frame still counts as decided with its proxy)

The walk reads each slot in turn, at most once every ``WALK_INTERVAL`` + 1
cycles, and only when no event or AHB access is waiting. A live entry's age
rises by one. A login entry's age is set to 0 instead when a frame was
decided with its proxy during the current or the previous pass, which covers
every frame between two visits of the slot. An entry whose age would exceed
``AGE_LIMIT`` is removed (``XCHG_AGED``).

A login entry that finds its slot live with another key is counted as
``XCHG_COLLISION`` and holds the proxy, as an open does. The login step that
an LS_ACC causes is issued in the cycle after the close and does nothing if
the close did not find its ELS request, so an LS_ACC close takes two
sequencer cycles. Reports of a busy proxy or of a decision that arrive in the cycle a
pass ends count for both passes, and an assignment counts as a decision with
its proxy.

One sequencer owns every ``u_xchg`` access. It reads on port 1 and writes on
port 0 two cycles later. Before it issues a read it compares the address with
the operations still in flight. On a match it does not read the macro, and
takes the entry that the earlier operation writes (or leaves unchanged)
instead. So port 0 never writes the address that port 1 reads in the same
cycle, every read-modify-write sees the one before it, and operations on one
slot can follow each other in consecutive cycles. Events come first, then the
AHB, then the walk. A frame gives at most one event, so the two queues of
four events never overflow at full rate (minimum frames of four words in both
directions give one event every two cycles). Frames shorter than four
words can outrun the queues, and their lost events are counted
(``EVT_OVERFLOW``).

Counters
--------

The sixteen 32-bit event counters are listed in the interface specification.
They wrap, are cleared by ``rst_core_n`` and by ``COUNTER_CLEAR``, and count
frames, not words. ``UP_CRC_ERR`` and ``DN_CRC_ERR`` count every frame that
leaves the EOF update with EOFni, EOFa or EOFdti, so they include truncated
frames, frames that arrived with those codes and frames ended by the loop
side's EOFa word. A frame ended by an EOFa word that a staging buffer or the
``ltx`` side appends is not counted.


Data flow and pipelines
=======================

Up pipeline
-----------

``lrx`` input register (``clk_lrx``), loop frame filter and credit count, up
elastic FIFO into ``clk_core``, FIFO read register, parse, reverse table
read, decision, rewrite, CRC check and regeneration with the EOF update, up
staging buffer, ``xbo`` output register.

Down pipeline
-------------

``xbi`` input register, parse with the S_ID hash and D_ID check, forward
table read, decision, rewrite, CRC check and regeneration with the EOF
update, down staging buffer, down elastic FIFO into ``clk_ltx``, ``ltx``
output register.

Word 3 at the down decision
---------------------------

The down decision needs the ELS command code of word 3, so the decision
stage holds word 0 until word 3 or the eof has been parsed. The words behind
it keep flowing into a four-word queue ahead of the decision, so a pause on
``xbi`` inside a frame's first four words only delays that frame.
``xbi_ready`` falls only when that queue and the stages behind it are full.
The code is captured by word count, never by position in time.

Latency
-------

Latency is counted from a frame's first word in the input register to the
same word in the output register, with empty buffers and no backpressure, in
``clk_core`` cycles (a loop clock cycle counts 1.5). The specification's
bound is 16 cycles in either direction.

.. list-table::
   :header-rows: 1

   * - up step
     - cycles
     - down step
     - cycles
   * - ``lrx`` register to FIFO write
     - 1.5
     - ``xbi`` register, hash, D_ID check
     - 1
   * - pointer synchronizer, FIFO read register
     - 3
     - forward table read
     - 2
   * - parse, reverse table read
     - 3
     - decision (word 3 of a back-to-back frame)
     - 2
   * - rewrite
     - 1
     - rewrite
     - 1
   * - CRC, EOF update
     - 1
     - CRC, EOF update
     - 1
   * - staging write and read
     - 3
     - staging write and read
     - 3
   * - transport to the north band, ``xbo`` register
     - 2
     - FIFO write, pointer synchronizer, ``ltx`` register
     - 5.5
   * - total
     - 14.5
     - total
     - 15.5

The CRC next-state loop and the lookup-to-rewrite path are single-cycle by
design and cannot be pipelined away.


Staging buffers
===============

Each staging buffer is a 512-word ring over two 512x32 SRAMs (``data[63:32]``
in the ``_hi`` macro, ``data[31:0]`` in the ``_lo`` macro), written on port 0
and read on port 1. Control flags are not stored per word. A descriptor queue
of 16 frames holds each frame's SOF code, EOF code, ``half``, its last
address and whether it is closed (by eof, cut or truncation). The read side
rebuilds ``ctl`` from the descriptor.

Reading is cut-through: a word can be read one cycle after it was written, so
a frame starts to leave while it is still arriving. A word is read only after
its write has completed, so the two ports never meet on one address.

Up credits
----------

The loop logic sends a frame only against a credit. Each ``lrx_credit`` pulse
grants one frame of up to 268 words, which the loop logic turns into an
R_RDY. The core reserves staging words as follows:

* the words stored in the up staging buffer,
* for the frame that is arriving, the rest of its 268 words (268 less the
  words already written),
* 268 for each credit granted whose frame has not yet reached the up
  decision.

The core grants a credit when at least 268 of the 512 words are not
reserved, and a descriptor is free for each granted frame and the new one.
A frame that the decision forwards keeps its credit's reservation until its
sof word is written into the staging buffer. A frame left open in the up
staging buffer because the sof that cut it was dropped, at the decision or
on the loop side, is ended with an EOFa word, so its 268-word reservation
is released.
A credit can thus be granted about 30 words into a streaming maximum-size
frame, and at most one credit is outstanding. Frames dropped at the decision
release their reservation at once.

While the crossbar stalls, the up buffer holds one maximum frame (268
words), which is short of the requirement of about two maximum frames each
way. A second one would need 536 words, and with the first one stored only
244 are unreserved, so its credit is never granted.

The grant crosses to ``clk_lrx`` as a toggle. The loop side keeps the credit
balance (credits granted less frames started) and pulses ``lrx_credit`` for
one ``clk_lrx`` cycle for each grant. A frame that starts with a zero balance
is dropped whole and counted (``LRX_NO_CREDIT``). The loop logic sees a pulse
only at the end of its cycle, and its sof reaches the frame filter a cycle
later through the ``lrx`` register. A sof that the filter sees while
``lrx_credit`` is high, or in the cycle after, was therefore sent without
that pulse's credit, and is judged against a zero balance. The pulse stays
a credit for the next frame.

While the core is in reset, clearing its tables or disabled, the loop side
drops every frame that starts, counts it (``LRX_DROP``) and returns its
credit with a new ``lrx_credit`` pulse, so the balance is unchanged. After a
``rst_core_n`` alone, the balance held by the loop survives. The core restarts
with no credit outstanding in its own count, so the first grant that it sends
validates a surviving credit instead of pulsing ``lrx_credit``. Until that
grant arrives the loop side keeps dropping whole frames and returning their
credits. The loop logic therefore never holds more than one credit.

Down ready
----------

The down staging buffer reports room while at least 16 words and four
descriptors are free, which covers every word that the down pipeline holds
behind the decision. A word leaves the decision only with room, and the queue
ahead of the decision then fills and lowers ``xbi_ready``.

Transmit side of the loop
-------------------------

A Fibre Channel frame must be contiguous on the link. The down path therefore
tells the loop logic when a waiting frame can be sent without a gap. On the
waiting sof word at ``ltx``, ``ctl[5]`` (``closed``) is set once the frame
is closed in the down staging buffer, that is, once its eof (or its cut or
truncation) has been written. All later words of the frame are then in the
block and arrive at ``ltx`` faster than the loop takes them. ``closed`` can
rise while the sof word waits with ``ltx_ready`` low, which is the only
change allowed on a held word. The loop logic may open the AL_PA as soon as
it sees the sof word, but must raise ``ltx_ready`` only once ``closed`` is
set. From then on ``ltx_valid`` stays high until the eof has been taken.

The core sends a ``closed`` event to ``clk_ltx`` as a toggle for each frame
whose sof left staging while the frame was still open. The ``ltx`` side
counts the events that arrive ahead of their sof words, because several
short frames can wait in the down FIFO. At a ``rst_core_n`` a word of the
open frame that waits at ``ltx`` stays in the FIFO's output register until
it is taken, because the FIFO keeps an offered word through its clear. A
waiting sof is withdrawn instead, and leaves the register a cycle before
the EOFa word that ends the open ``ltx`` frame is offered.


Units
=====

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``tlp``
     - top: clock muxes, reset synchronizers, SRAM wrappers, wiring
   * - ``tlp_efifo`` (2)
     - elastic FIFO of ``LOOP_FIFO_DEPTH`` x 72 flops, Gray pointers
   * - ``tlp_crc32`` (4)
     - CRC-32 over 64 or 32 bits a cycle, check and generate
   * - ``tlp_up_path``
     - ``lrx`` register, credits, loop frame filter, parse, reverse lookup,
       rewrite, EOF update, tracker events
   * - ``tlp_down_path``
     - ``xbi`` register, parse, hash, forward lookup, PLOGI and LOGO decode,
       rewrite, EOF update, tracker events, ``ltx`` side
   * - ``tlp_proxy_mgr``
     - free pool, assignment, release, forward and reverse table clear
   * - ``tlp_xchg_tracker``
     - the ``u_xchg`` sequencer, events, walk, age-out, table clear
   * - ``tlp_stage_buf`` (2)
     - 512 x 64 ring over two SRAMs, descriptors, credits or ready
   * - ``tlp_ahb_slave``
     - AHB-Lite, configuration, counters, port 0 arbiter of the forward and
       reverse tables
   * - wrappers
     - ``tlp_sram_256x32``, ``tlp_sram_512x32``, ``tlp_clock_gate``,
       ``tlp_clock_mux``, ``tlp_sync``, ``tlp_reset_sync``

The plan estimated about 25,000 cells for area mapping and 37,000
instances for the delay mapping used here. The first synthesis counted
65,781 cells at ``LOOP_FIFO_DEPTH`` 16, mostly in the proxy manager's
per-proxy state (seven 256-bit vectors) and the four CRC units, and no depth
from 8 to 24 moves the count near 37,000. The planned size is therefore the
synthesized one: about 65,400 cells at depth 8, which is the depth chosen
(runs r01 and r02). The bound of 74,000 cells holds (65,376 cells
synthesized in run r13).

Elastic FIFO
------------

The FIFO pointers count over 2 x ``LOOP_FIFO_DEPTH`` states in a cyclic Gray
sequence: the window of the binary-reflected code centred on its midpoint.
For 2N states the sequence is ``gray(2^k/2 - N + i)`` for i = 0 to 2N-1,
with 2^k the next power of two at or above 2N. Exactly one bit changes per
step, the wrap included, at every depth from 8 to 24. Each side converts the
other side's synchronized Gray value back to a count to compute full and
empty. Data words are written into a flop array by the write clock and read
by the read clock only when the synchronized pointer shows them written.

Table ports
-----------

The forward and reverse tables use port 0 only, so a lookup and a table write
never meet on one address in one cycle. Lookups always win. The proxy manager
comes next and the AHB last. Read data launches after the falling edge and is
registered at the next rising edge, by a flop within about 150 um of the pin.
Port 1 of these three macros is held disabled.


Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - clocks
   * - ``clk_core``
     - 12.5 ns
     - AHB, tables, pipelines, staging, FIFO read (up) and write (down) sides
   * - ``clk_lrx``
     - 18.821 ns (53.125 MHz + 100 ppm)
     - ``lrx`` register, loop frame filter, credit balance, up FIFO write side
   * - ``clk_ltx``
     - 18.821 ns
     - down FIFO read side, ``ltx`` register
   * - ``clk_scan``
     - 40 ns
     - every flop in the shift mode

The loop clocks are asynchronous to each other and to ``clk_core``. Each
functional clock passes a ``tlp_clock_mux`` that selects ``clk_scan`` while
``scan_en`` is high. Clock gates are ``tlp_clock_gate`` around
sky130_fd_sc_hd__sdlclkp with the test enable tied to ``scan_en``.

Resets
------

The three resets are active low and assert asynchronously. Each is
synchronized into its own domain by a ``tlp_reset_sync`` (asynchronous
assertion, release after two clock edges). In shift mode ``scan_en`` holds
every synchronized reset inactive.

A domain that keeps running must not see another domain's reset arrive at an
arbitrary time. Each reset is therefore also brought into every domain that
shares a FIFO with it by a plain two-flop ``tlp_sync``, which asserts and
releases on clock edges. The running side uses that synchronous copy first to
block FIFO transfers and then to clear its own pointer. Each pointer is
cleared four cycles of its own clock after its side's clear begins, so the
other side has already blocked when the pointer change reaches it.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - reset
     - own domain
     - other domains
   * - ``rst_core_n``
     - Pipelines, staging, counters, configuration and proxy state are
       cleared. ``xbi_ready`` and ``xbo_valid`` are low, the AHB completes
       every transfer with OKAY and no effect. After release the proxy
       manager and tracker clear all four tables (512 cycles) before the
       block accepts traffic; it also waits for ``ENABLE``.
     - The loop side drops whole frames and returns their credits, as in
       `Up credits`_. The ``ltx`` side lets an offered word of an open frame
       be taken, withdraws a waiting sof word that has not been taken, and
       then ends the open frame with an EOFa word. Both FIFOs are emptied.
   * - ``rst_lrx_n``
     - The ``lrx`` register, the frame filter and the credit balance are
       cleared and ``lrx_credit`` stays low. The loop logic forgets its
       credits too.
     - The core ends an open ``xbo`` frame with an EOFa word, drops the
       rest of the cut frame, forgets its credits outstanding, and empties
       the up FIFO. When the loop side comes back it receives new credits.
   * - ``rst_ltx_n``
     - The ``ltx`` register is cleared and ``ltx_valid`` is low. A frame that
       was open on ``ltx`` is cut without eof.
     - The core discards the rest of the cut frame from the down staging
       buffer up to the next sof, and empties the down FIFO. Frames that had
       not started stay staged.

A frame open on ``xbo`` or ``ltx`` when that port's own domain is reset is
cut without eof. The interface specification tells the receiver to discard a
frame that a sof interrupts.

Each reset must stay asserted for at least 240 ns with every clock running.
That covers two edges of the own domain's reset synchronizer, two edges of
the slowest other domain's synchronizer (37.6 ns), and the four-cycle pointer
clear (75.3 ns on a loop clock), with margin.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - scheme
   * - up FIFO write pointer
     - ``clk_lrx``
     - ``clk_core``
     - Gray, two flops
   * - up FIFO read pointer
     - ``clk_core``
     - ``clk_lrx``
     - Gray, two flops
   * - down FIFO write pointer
     - ``clk_core``
     - ``clk_ltx``
     - Gray, two flops
   * - down FIFO read pointer
     - ``clk_ltx``
     - ``clk_core``
     - Gray, two flops
   * - FIFO words
     - write clock
     - read clock
     - qualified by the pointers
   * - credit grant
     - ``clk_core``
     - ``clk_lrx``
     - toggle, two flops
   * - core ready
     - ``clk_core``
     - ``clk_lrx``
     - level, two flops
   * - ``closed`` event
     - ``clk_core``
     - ``clk_ltx``
     - toggle, two flops
   * - ``LRX_DROP`` and ``LRX_NO_CREDIT`` events
     - ``clk_lrx``
     - ``clk_core``
     - toggle, two flops
   * - resets
     - each domain
     - each domain sharing a FIFO
     - two flops
   * - ``LOCAL_DA``, ``ENABLE``
     - ``clk_core``
     - loop domains
     - not read there

Each pointer crossing is bounded by ``set_max_delay -ignore_clock_latency``
of one ``clk_core`` period (12.5 ns) with ``set_false_path -hold``, and so
is every other crossing, except the down FIFO's write pointer. That pointer
is on the down latency path, where each nanosecond of its route adds a
nanosecond of latency in the worst phase. The latency table leaves the down
direction half a core cycle (6.25 ns), of which the three loop cycles that
it counts as 1.5 core cycles each take 0.21 ns more than counted
(3 x 18.821 ns against 56.25 ns) and the loop clocks' setup uncertainty
0.5 ns, which leaves about 5.5 ns. The pointer's route into its
synchronizer is therefore bounded at 5.0 ns, in the sign-off and the flow
constraints alike.


Scan
====

Scan flops replace the functional flops after the floorplan, and eight chains
are stitched by placement at 25 MHz. Every chain begins and ends in the
``clk_core`` tree, so the scan port registers share one tree. Loop-domain
segments sit in the middle of a chain with a lockup latch
(sky130_fd_sc_hd__dlxtn) at each change of domain, because the three trees
reach the same scan clock up to about 2 ns apart. No chain ends on a
synchronizer's first stage. SRAM chip selects are held inactive while
``scan_en`` is high. In the RTL, ``scan_in`` is unread and ``scan_out`` is
tied low until insertion.


RTL freeze
==========

The RTL is frozen at the first full pass. The last changes before the
freeze came from that pass's own checks: the four-state check found
``xbo_ctl`` and ``ltx_ctl`` unknown after reset, so both are now zero
while their port offers no word, and two constructs were rewritten in a
form that Icarus reads (the CRC fold masks as one flat vector, and the
staging buffer's closed flag written by bit index), which a Yosys
equivalence check found equal to the old ones. That check was run once and
has no run record. From here on an RTL change needs a reason from a
report, a review or a failing test.

The outline was resized at the freeze from the first pass's cell area after
the clock tree. On the routed design of that pass, standard cells, taps and
SRAMs fill 46.26% of the core (0.6587 mm2 of cells, 0.0620 mm2 of taps and
1.9948 mm2 of SRAMs, run r09), because routing and repair added cells after
the resize. The outline that gives 46% at 4.5:1 east-west on that routed
area is:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area
   * - core
     - 5,154.76 (11,206 sites)
     - 1,147.84 (422 rows)
     - 5.917 mm2, 45.91%
   * - die
     - 5,165.80
     - 1,158.72
     - ``die_area_um2`` = 5,985,715.8
