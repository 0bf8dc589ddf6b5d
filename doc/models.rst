===============
Protocol models
===============

The proxy lifecycle is where the block can go wrong in ways that a few
directed tests will not show. A PLOGI, a LOGO, frames of open exchanges in
both directions, the tracker walk, age-out, releases and firmware table
writes can all meet on one proxy. We checked this part of the design in two
small Murphi models, written alongside its RTL:

* ``model/proxy_messages.m`` has the messages at one proxy pool. Each frame
  is decided and tracked in one step, and the model looks at the order in
  which frames, walk reads, releases and firmware writes happen.
* ``model/lookup_pipeline.m`` has the lookup and update pipeline, one rule
  firing per ``clk_core`` cycle, with the tables and only the stalls and
  bypasses of the specification.

Both are checked by rumur (Debian package ``rumur``) with ``make -C model``,
which installs rumur if it is missing, generates the C verifiers, compiles
them with ``cc -O2 -mcx16`` and runs each with a limit of five minutes on
four threads. Any failed property, deadlock or time-out stops make. The
reports are written to ``build/model``. The models are not part of CI.

Both models are at the smallest size at which requests collide. Idle fields
are undefined (rumur ``undefine``), which keeps states that differ only in a
stale value from being counted twice.


Message model
=============

The block in this model holds both forward ways of one row (every host hashes
to it), the reverse table, the proxy manager's state, the collision holds and
a tracker of two slots. Around it are two public hosts, two loop devices, one
pool proxy (AL_PA 0x01) and one static entry (AL_PA 0x02, outside the pool)
that firmware writes and removes. Each direction has one frame in flight.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
   * - public hosts
     - 2 (host 0 logs in to both devices, logs out and vanishes, host 1
       logs in to device 0 and takes over the proxy)
   * - loop devices
     - 2 (device 1 also opens exchanges to host 0)
   * - pool proxies
     - 1, plus one static proxy
   * - tracker slots
     - 2
   * - ``AGE_LIMIT``
     - 2 passes (an epoch is two passes)
   * - OX_IDs
     - 0 for every exchange and ELS request, 0xFFFF for login entries
   * - frames in flight
     - 1 each way

The hosts send PLOGI, LOGO and the first frame of their exchanges, and answer
the devices' exchanges. The devices answer with LS_ACC or LS_RJT and close
the hosts' exchanges. An exchange has a first frame from its originator, any
number of middle frames and a last frame from the responder. The tracker index is replaced by a stand-in that
spreads the few keys over the two slots, so that a login of one device and
an exchange of the other can collide. What matters is that collisions
happen, not which keys collide in the real block.

Each endpoint checks what it receives. A frame that its state does not
expect is an error, and so is a frame of an open login or exchange that the
block drops (only a PLOGI that finds no free proxy may be dropped, and the
host then times out). The model also checks these properties:

* a proxy is never assigned or released while a live host or a device that
  talks to one still counts on it,
* a frame is rewritten with the entry of its own host, in both directions,
* no proxy is used by two hosts, and the forward and reverse entries agree,
* a free proxy has no forward, reverse or tracker entry and no hold,
* the static entry stays in place until firmware removes it,
* a vanished host's proxy can always still be freed (rumur ``liveness``,
  which holds when a state that satisfies it is reachable from every
  state),
* the default deadlock check of rumur.

Order within an exchange is checked by the endpoints, since a middle or last
frame that arrives before the first frame is unexpected.

What we had to decide
---------------------

Age-out only works if the endpoints are not idle for longer than the age
limit, and the model has to say so. We count walk reads since the last frame
of each host and device pair, and a walk read waits while a live pair has
gone a whole epoch (four reads) without a frame. The same count runs while
frames of a vanished host are still in flight, so a frame never waits in the
loop for longer than an epoch. Without this, the model finds the designed
timeout instead of a fault.

When a host vanishes, its devices drop their side of its logins and
exchanges, as they would after a state change notification from the fabric.
Frames already in flight still arrive. A walk read that finds an entry marks
its proxy as seen even when the read ages the entry out. A collision on the
login entry that an LS_ACC adds sets a hold, like a collision on an open.
Firmware writes the static entry in one step (see the findings below).

What it leaves out
------------------

PLOGI and LOGO sent by a device, more than one exchange between a host and a
device at a time, more than one pool proxy, traffic of the static host, AHB
access to ``XCHG``, resets, and every timing inside the block. Only OX_ID 0
is used, since a second value more than doubled the run time and the keys
still differ in proxy, device and originator.


Pipeline model
==============

This model runs the block cycle by cycle. Every register is updated from the
values at the start of the cycle, and the crossbar, the loop and the down
staging buffer choose their inputs anew in each cycle.

Down path
  A frame has four words. Its words pass the ``xbi`` register, where they
  are parsed, and enter the four-word queue in front of the decision. Word 0
  waits at the decision until word 3 has been parsed and the forward read
  has returned, two cycles after it was issued. ``xbi_ready`` falls only when
  the register and the queue are full. A decided word leaves when the
  staging buffer is ready, a dropped word leaves at once.

Up path
  Word 0 reads the reverse table, the decision follows two cycles later, and
  word 3, one or two cycles after the decision, gives the tracker its event.

Tables and proxy manager
  Both forward ways of one row, the reverse table of two pool proxies, the
  proxy state, the pending assignment and the release (mark, re-check,
  clear, free). Lookups win port 0, and the proxy manager writes in the
  cycles that they leave free, its assignment before a release clear. A
  lookup takes every write to its row that lands before its decision.

Tracker
  Two slots, one exchange per proxy, an event queue of two, and the
  sequencer that reads on port 1 and writes on port 0 two cycles later. It
  holds a read of a slot that the operation issued one cycle earlier may
  still write, or that the operation issued two cycles earlier writes in
  this cycle. The walk reads when no event waits, with ``WALK_INTERVAL`` 0
  and ``AGE_LIMIT`` 1.

The checks are: no frame is decided with a stale forward or reverse entry
(each decision is compared with one made from the tables as they are in that
cycle, with the pending assignment and the release mark), no tracker read
returns data that a write in flight replaces, port 0 never writes the slot
that port 1 reads in the same cycle, no proxy is assigned or freed while the
tracker has or will get an entry of it, no proxy is used by two hosts, a free
proxy has no entries, no frame is dropped for a release that is then
cancelled, the event queue never overflows, down words leave in order, and
rumur's deadlock check. Since the walk changes the state in every idle cycle,
that check alone would not see a stuck datapath, so the model also counts
cycles in which the down path holds words, the crossbar and staging are
ready, and nothing moves. Four such cycles in a row are an error. Rumur's
liveness check took too long on this model and is not used.

What we had to decide
---------------------

The forward read is issued when word 0 reaches the decision. Two down
decisions are then at least six cycles apart, and the proxy manager's two
writes of an assignment always complete before the next down decision. The
proxy manager writes a pending assignment before a release clear, and the
release re-checks in the cycle after its mark. The sequencer does not know
whether the operation issued one cycle earlier will write, so it holds
against that one in any case. A pass takes at least 512 cycles in the block but only a few in the model, so
a walk read that would end a pass waits while an up frame is between its
decision and its word 3. Loop frames arrive at most about once every ten core
cycles (the loop clock is slower and frames are separated by fill words), so
the model starts a loop frame only when the event queue is empty.

What it leaves out
------------------

Collisions and holds (each proxy's exchange has its own slot), login entries
and the LS_ACC that adds them, AHB access to the tables and to ``XCHG``,
frames shorter or longer than four words, a second forward row (so the
address compare of the forwarding is not exercised), the rewrite, CRC and
staging details behind the staging ready, and the clock crossings.


Results
=======

Both models pass with the rules below. These are the figures of
``make -C model`` on four threads, run on the models as committed in
``f61ee5e``, which have not changed since:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - seconds
   * - ``proxy_messages.m``
     - 5,364,540
     - 26,968,326
     - 136
   * - ``lookup_pipeline.m``
     - 8,504,858
     - 48,948,076
     - 74

About 90 of the 136 seconds of the message model are rumur's liveness proof.
Each model has cover statements for the cases it must reach (a collision
sets a hold, a hold ends with its epoch, a vanished host's proxy is released
and taken over by the other host, a forward or reverse write lands between a
lookup and its decision, an up frame hits the pending assignment, the
sequencer holds a read, ``xbi_ready`` falls), and rumur reports a cover that
is never reached as an error.

One cover failed and was removed: no down frame in the pipeline model ever
needs the comparison with the pending assignment, because of the six cycles
between down decisions. The up path does need it.


Findings
========

Each finding below is a counterexample that rumur printed. The model keeps
the rule that removed it behind a constant named in the table, and setting
that constant to false replays the counterexample. The figures are those of
our replay runs, which stop at the first error. With four threads the count
varies from run to run.

.. list-table::
   :header-rows: 1

   * - constant
     - model
     - failed check
     - states to the error
   * - ``LOGIN_AGE_TWO_PASSES``
     - message
     - proxy released while a conversation uses it
     - 695,451
   * - ``HOLD_CLEARS_BY_EPOCH_ONLY``
     - message
     - proxy released while a conversation uses it
     - 158,521
   * - ``CANDIDACY_ENDS_ON_DECISION``
     - message
     - frame of an open conversation dropped
     - 35,157
   * - ``STATIC_WRITES_WHILE_DISABLED``
     - message
     - static entry written over a live forward entry
     - 255
   * - ``MARK_IN_A_QUIET_CYCLE``
     - pipeline
     - frame dropped for a release that was then cancelled
     - 108,066
   * - ``READY_ONLY_WHEN_FULL``
     - pipeline
     - down path stalls with the crossbar and staging ready
     - 81
   * - ``SEQUENCER_HOLDS_READS``
     - pipeline
     - tracker read returns data that a pending write replaces
     - 256

Login age misses frames decided after the slot's read
-----------------------------------------------------

A login entry's age returns to 0 at a walk read only if a frame was decided
with its proxy in the current pass. A frame decided after the entry's slot
has been read in a pass is never counted. In the counterexample, host 0 logs
in to device 0 and opens an exchange whose first frame is decided just after
the login slot's read, and the device's last frame comes two passes later,
again just after that read. The login entry ages out before the exchange
entry that kept its proxy busy, the last frame closes the exchange, and
after one quiet pass the proxy is released while both ends are still logged
in. In the same way, a host that sends one frame in every pass, always just
after its login slot is read, loses its login after ``AGE_LIMIT`` + 1
passes. The fix counts frames decided in the
current or the previous pass.

A LOGO clears a hold that protects another login
------------------------------------------------

Host 0 logs in to device 0, and its PLOGI to device 1 collides with that
login entry, which sets a hold. Host 0 then logs out of device 0. The
accepted LOGO clears the hold, the proxy has no entries left, and the next
pass without frames releases it while device 1 still has the PLOGI to
answer. Had device 1 accepted first, host 0 would have been logged in to it
with no tracker entry, with the same result. The fix: a hold clears only at
the end of an epoch in which no frame was decided with the proxy.

A frame decided after the pass end meets the release mark
---------------------------------------------------------

Host 0's PLOGI to device 1 gets the proxy and is rejected, so the proxy has
no entries. A PLOGI of host 0 to device 0 waits in the crossbar until just
after the next pass end, which made the proxy a candidate. It hits the proxy
and is forwarded, and then the release marks the proxy. Device 0's LS_RJT
arrives while the proxy is marked and is dropped. The re-check would have
kept the proxy, but only after the frame was lost. In the block the mark and
the re-check are a few cycles apart, so a frame must come in those cycles,
and the pipeline model shows that one can. The fix: a frame decided with a
candidate ends its candidacy.

The pipeline model found the same fault inside one cycle. The pass end makes
the proxy a candidate, an up frame is decided with it in the cycle in which
the release marks it, and a down frame of its host is decided in the next
cycle, sees the mark and is dropped. The re-check then sees the up frame and
cancels the release. The fix: the release marks a candidate only in a cycle
in which no frame is decided with it and none has been since the pass ended.
The re-check can then no longer fail.

Firmware writes a static entry over an assignment
-------------------------------------------------

Firmware reads way 0 of a row, finds it empty and writes a static entry
there. Between the read and the write, a host whose S_ID hashes to that row
sends a PLOGI that gets a proxy in way 0. The firmware write replaces the
host's forward entry, and the host's frames are then dropped while its proxy
stays assigned. The model now lets firmware change static entries only with
``ENABLE`` clear, when no assignment can be made, so the read and the write
are one step.

A ready that falls while the decision waits deadlocks
-----------------------------------------------------

An earlier form of the word 3 rule lowered ``xbi_ready`` while word 0 waits
at the decision. Word 3 can then never enter. The counterexample is a frame whose words 0 and 1 are taken, with a
pause of one cycle on ``xbi_valid`` after word 1: word 0 then waits for word 3
and ``xbi_ready`` stays low. With ``xbi_ready`` low only when the queue and
the register are full, as in the specification, the pause only delays the
frame.

The sequencer needs its hold
----------------------------

Without the hold, an open event reads slot 1 and the walk reads slot 1 in
the next cycle, before the open has been written. The walk's write-back would
then remove the new entry. This is the case of the design review (R4), and
the hold of the specification removes it.

Event queue depth
-----------------

Before the loop frames were limited to their real rate, the pipeline model
overflowed the two-entry event queue. With a loop frame every four cycles, a
down and an up event of the same slot arrive while the head event waits for
the hold, because operations on one slot are three cycles apart. Once a loop
frame starts only when the event queue is empty (the loop sends a frame at
most every ten core cycles or so, and the queue has drained by then), the
queue of two does not overflow.


Where the RTL differs from the models
=====================================

The RTL differs from the models in three places, which the models do not
cover:

* The tracker's sequencer forwards the entry of an operation in flight to a
  later operation on the same slot instead of holding its read. This keeps
  one slot at one operation per cycle, which the hold could not (an exchange
  of minimum frames in both directions lost events to a full queue in a unit
  testbench). The model's property that no read returns replaced data
  carries over, but was not checked on the forwarding form.
* The down path issues the forward read at the parse stage, not when word 0
  reaches the decision, and forwards table writes that land before the
  decision. Two down decisions can then be four cycles apart.
* The release has no re-check. It marks a candidate only in a cycle in which
  no decision with the proxy is reported, and the mark reaches the paths in
  the same cycle, which is the model's fix in another form.
