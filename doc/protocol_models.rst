Protocol models
===============

Ordering is the main job of Gembloux-PFP, so its protocol is model-checked
with two small Murphi models. The message model covers the root ports, the
ingress budgets, the slices and the fabric as exchanged messages. The
pipeline model covers one slice's update pipeline cycle by cycle. Both are
checked by rumur and run outside CI.

Running
-------

``make model``, with ``model/model.mk`` included in the top makefile, or
``make -f model/model.mk model`` from the repository root, writes each
model, its generated checker and its log under ``build/model/``. The target
fails if a check finds an error or a deadlock, or if a case listed under
"Cases reached" is never reached. Each check takes four threads, and the
checks run one after another.

``make model-counterexamples`` rebuilds every rejected alternative listed
under "Counterexamples" and passes only if each still fails with its own
error. Its trace is kept in ``build/model/NAME.trace``.

Message model
-------------

``model/messages.m`` holds two root ports and two slices with one stream
each. Both ports send writes and flushes to both streams, so each stream has
two requesters that hash to it, one behind each port. The ingress of each
port keeps the three budgets of the interface specification per slice and
reserves them in arrival order at its head. A slice takes a descriptor from
its port queue, allocates the lowest free tag of the port, updates the
epoch ring, and grants or queues the flush. Flushes complete when their
epoch drains.

The root ports run in one of two modes, chosen at the start. In PCIe order
a port sends its granted writes to the fabric in descriptor order. In
requester order it only keeps the order of each requester. The fabric acks
sent writes in any order, and it can send a stray ack for any tag that the
slice does not show as granted, which covers spurious acks and duplicates
that arrive before the tag is granted again. A received ack waits in the
acked state until the slice applies it, in any order with descriptors.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Root ports
     - 2
     - 4
   * - Slices
     - 2, one stream each
     - 8, 512 streams each
   * - Epoch slots
     - 4
     - 4
   * - Tags per port and slice
     - 2
     - 64
   * - Ingress queue entries per port
     - 2
     - 4
   * - Port-queue budget per port and slice
     - 1
     - 4
   * - Flush-queue budget per port and slice
     - 1
     - 12
   * - Open flushes per root port
     - 2
     - no limit
   * - Requests in the block per root port
     - 3
     - no limit

A request counts against the last limit from its acceptance until its
completion leaves the slice, or until the slice has applied the ack of its
write.

The model checks the following.

* A completion never leaves before every write that it must wait for has
  been acked by the fabric. A ghost mark on each write records the flushes
  that wait for it. A flush marks every write of its stream accepted earlier
  on its own port, and every write of the stream that its slice took before
  it.
* Each count equals the number of tags that hold a write of its slot, so a
  count neither falls below zero nor leaks, and no count is held by a slot
  beyond the open one.
* Every budget held at the ingress equals what the slice has not yet
  returned.
* Each undelivered write holds its tag exactly once, no tag is granted to a
  second write, and two writes are never in flight with one tag.
* Every message meets a state that expects it. A grant finds a waiting write
  at its root port, a completion finds an open flush, and a descriptor finds
  room in its port queue.
* From every reachable state, once the root ports stop offering descriptors,
  every path ends with the block idle. The ports may stop at any point, and
  after that nothing but the block and the fabric moves, so a deadlock shows
  as a state with no transition that is not idle.

The model leaves out the cycle timing, the return buffers and the credit
paths, which only add delay because root ports take every grant and
completion at once. A drained flush completes in the same step. It has one
stream per slice, so streams of one slice meet only in the pipeline model.
Malformed descriptors, resets, memory tests and APB are not modelled. With a
flush-queue budget of one entry per port and slice, no ring holds more than
two closed epochs, so the full-ring rule (design review R1) is checked only
in the pipeline model. Slots are numbered from the head slot, so that a
rotated ring is the same state, and the pipeline model checks the stored
head and its wrap-around.

Pipeline model
--------------

``model/pipeline.m`` is one slice clocked edge by edge, with one rule per
clock edge whose parameters are that cycle's inputs. Each edge moves every
register as the Pipeline section of the design plan describes.

.. list-table:: Pipeline model registers
   :header-rows: 1

   * - Model register
     - Register in the design plan
   * - ``queue``
     - 4, port queue entry 0
   * - ``arbiter``
     - 5, slice arbiter, and 5 of the ack path, tag-table read
   * - ``read``, ``read_data``
     - 6, stream-table read
   * - ``stream_table``, ``forward``, ``drain``
     - 7, update, forward register and drain event
   * - ``entries``
     - flush queue with its ready bits, 8 of the ack path
   * - ``ack_valid``, ``ack_tag``
     - 3, ack edge registers
   * - ``tags``
     - 4, granted and acked-tag sets

The arbiter takes either a descriptor or the picker's ack, alternating when
both wait. A write is taken only while its grant fits the grant queue
together with the writes in flight. The picker takes acked tags with a
rotating priority and skips the row that the update stage writes at the
same edge (design review R2). The update takes the forward register when the
previous update wrote the same stream and the macro data otherwise. A read
of the row written at the same edge, in the stream table or the tag table,
leaves the read register undefined. The drain event of each update is
matched against every flush-queue entry one cycle later, and the oldest
ready entry completes.

The stored record is kept as the design plan's Stream and tag records
section gives it, with a one-hot head whose bit 0 is stored inverted and a
thermometer of closed epochs. The update computes the drain cascade as a
prefix AND over the four positions from the head and a rotate.

Each cycle the environment may deliver one descriptor within the top's
budgets, an ack on ``ack0`` for any write that the fabric holds, and an ack
on ``ack1`` for another held write, for the same tag as ``ack0``, or for any
tag that the fabric does not hold. The top may also refuse the grant queue's
head and the completion in that cycle.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - ``pipeline``
     - ``pipeline_ring``
     - Design
   * - Streams, all in one bank
     - 2
     - 1
     - 512
   * - Epoch slots
     - 4
     - 4
     - 4
   * - Tags, all in one tag-table row
     - 2
     - 2
     - 256, four to a row
   * - Flush-queue entries
     - 2
     - 5
     - 48
   * - Grant-queue entries
     - 2
     - 2
     - not given
   * - Port queues
     - 1, one entry
     - 1, one entry
     - 4, four entries each

The two runs are needed because a full ring takes five flush entries. Two
streams with three flush entries had passed 5.7 million states, with 0.8
million still queued, after five minutes on one thread.

The model checks the following.

* After every update the stored record, the chosen slot and the drained
  slots equal those of a reference that applies the epoch rules atomically
  in update order.
* No completion leaves while a write of its stream that was updated before
  the flush has not been accepted into the acked-tag set.
* No count is decremented below zero and no count overflows.
* No undefined value is ever used. rumur stops on any read of an undefined
  value, which is stronger than trying every possible value of a read during
  a write.
* A write updates only a tag that it reserved, an ack updates only the tag
  that it picked, and no tag is reserved twice.
* The slice never holds a write for a missing tag, and the grant queue never
  overflows.
* Once the top stops sending and the fabric acks every held write, the slice
  drains to idle. The top may stop at any point and restart once the slice is
  idle, so a state that can only repeat itself is a deadlock.

The model leaves out the round robin between port queues, because the
environment already offers descriptors in any order. It also leaves out the
top's return buffers and credits, which appear as the stall input, the
initialiser, the collars, the memory test and malformed descriptors. The
fabric may ack a write in the cycle after its grant, earlier than the return
path allows, which only adds cases.

Results
-------

Measured with rumur 2025.02.02 and ``cc -O2 -mcx16``, on four threads of
the shared machine. Times vary with the load of the machine. A clean
``make model`` took 4.5 minutes with ``-j4`` and 5.5 minutes without, of
which compiling the generated checkers took one to two minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Bytes a state
     - Time
     - Result
   * - ``messages``
     - 10,377,924
     - 85,253,068
     - 56
     - 190 to 220 s
     - no error
   * - ``pipeline``
     - 2,462,400
     - 10,100,064
     - 31
     - 40 s
     - no error
   * - ``pipeline_ring``
     - 1,503,128
     - 6,067,980
     - 29
     - 24 to 30 s
     - no error

Cases reached
~~~~~~~~~~~~~

Each run also fails if one of its cover properties is never reached. The
message model reaches two PCIe-ordered ports whose granted writes cross
between the slices behind ungranted ones (design review R4), a flush that
waits at the ingress head for its budget, a write that waits there for a
tag, and an accepted ack that waits for its update.

The pipeline model reaches an update that takes the forward register, a
stream-table read during the write of its row, an update after another
stream's update, an acked tag in the row that the update writes, one tag on
both ack ports, a descriptor and an ack waiting together, and a full flush
queue. The ``pipeline_ring`` run also reaches a write that joins a full ring
and a flush that waits on a full ring. A cover that the sizes of a run
cannot reach is written as always reached there, namely the second stream in
``pipeline_ring`` and the full ring in ``pipeline``.

Decisions
---------

The following had to be decided while writing the models.

* The environments are bounded by the requests in the block rather than by
  a fixed number of descriptors, and a write counts until its tag is free
  again. Counted only until the fabric's ack, acked writes piled up in the
  slices, and the message model passed 24 million states in five minutes
  without finishing.
* Liveness properties were tried first. rumur's proof of them took far
  longer than the search itself, so the models let the environment stop at
  any point and then require the block to drain.
* A read during a write is an undefined value rather than a value chosen by
  the checker, as explained above.
* A tag is reserved when the arbiter takes its write and set granted in the
  update stage. The design plan does not say how a tag stops being free
  before its grant is written, and counterexample 6 shows that it must.
* The picker clears the acked bit of the tag that it takes, and the tag is
  free again only after the update of its ack. Counterexample 7 shows the
  alternative.
* A flush-queue entry written by an update is matched only against the drain
  events of later updates. Counterexample 8 shows the alternative.
* The oldest ready flush-queue entry completes first, instead of a round
  robin, so that the entries stay in order and the state space stays small.
  The order of completions is free, and no check depends on it.
* The ordering check of the message model holds a flush to the earlier
  writes of its own port and to the writes that its slice took before it.
  Counterexample 1 shows that the planned structure does not order writes
  and flushes of one stream that arrive on different ports.
* Stray acks name only tags that the slice does not show as granted.
  Counterexample 3 shows why the block cannot do better.

Counterexamples
---------------

Each case below is a sequence of events for the testbench. The name is the
run under ``make model-counterexamples``, and the last column of the table
gives the error that the alternative shows. With the design as planned, all
checks pass.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Alternative
     - States
     - Error
   * - 1
     - ``accept_order``
     - order held across ports at acceptance
     - 351
     - completion before an earlier write is durable
   * - 2
     - ``shared_tags``
     - one tag pool per slice, allocated at the slice
     - 3,041,046
     - deadlock
   * - 3
     - ``stray_ack``
     - stray ack for a granted tag
     - 16,274
     - tag granted to a second write
   * - 4
     - ``no_forward``
     - no forward register
     - 18,115
     - update uses an undefined stream-table read
   * - 5
     - ``picker_row``
     - picker may take a tag in the row being written
     - 7,026
     - read of an undefined tag record
   * - 6
     - ``early_allocation``
     - tag free until its grant is written
     - 44
     - tag owned by two writes
   * - 7
     - ``repeated_pick``
     - acked bit kept until the ack's update
     - 18,047
     - read of a freed tag's record
   * - 8
     - ``new_entry_match``
     - drain event also matched against a new entry
     - 211,143
     - completion before its writes are acked

1. Port 1 accepts a write W of stream S. Port 0 then accepts a flush F of S.
   F reaches the slice first, because the ingress head of port 1 waits for a
   tag or because the slice takes port 0's queue first. F closes the open
   epoch before W joins the next one, and F completes at once while W is not
   acked. The interface specification, section Epochs and the completion
   rule, promises that F waits for W. The bench can hold the block to the
   order within a port and within the slice, but it fails on this sequence
   if it holds the block to the order across ports.
2. This is design review R4 with tags shared by the ports of a slice and a
   write that waits in its port queue for a free tag. Both root ports keep
   PCIe order. Port 0 sends a0 to slice 0 and then a1 and a2 to slice 1, and
   port 1 sends b0 to slice 1 and then b1 and b2 to slice 0. Slice 1 grants
   its two tags to a1 and a2 and slice 0 its two tags to b1 and b2 before a0
   and b0 are taken. Port 0 holds a1 and a2 behind a0, port 1 holds b1 and
   b2 behind b0, and a0 and b0 wait for tags that are never freed. With the
   planned budgets per port and slice the same sequence completes. The bench
   should run it with PCIe-ordered root ports and a tag budget run dry on
   both slices.
3. A write takes tag T and is granted. Before the root port sends it, the
   fabric acks T, as a stray or as a late duplicate of T's previous use. The
   slice accepts the ack because it shows T as granted, applies it and frees
   T, and the port's next write is granted T while the first still holds
   it. No slice can tell this ack from the real one, so the bench's fabric
   must not send it. A duplicate ack is dropped only while its tag has not
   been granted again.
4. A write W1 of stream S reaches its update one cycle before the update of
   the ack of an earlier write W0 of S. The second update reads the stream
   table at the edge at which the first writes that row and must take the
   forward register. The bench should follow a write or flush of a stream
   by an update of the same stream in the next cycle, with every mix of
   write, flush and ack, and check the counts against its own model.
5. Write W0 takes tag 0 and is granted. Write W1 takes tag 1 of the same
   tag-table row. W0's ack is accepted so that the picker would take tag 0
   at the edge at which W1's update writes that row. The picker must skip
   tag 0 in that cycle. In simulation the macro model returns X on such a
   read, so the bench only has to time the ack to that cycle.
6. Two writes of one port arrive on consecutive cycles. If the allocator
   treats a tag as free until the update stage sets its granted bit, both
   writes take tag 0. The bench should send back-to-back writes of one port
   to one slice and check that their grants carry different tags.
7. A write is acked on both ack ports in one cycle. The ack on ``ack1`` is
   dropped as a duplicate. If the acked bit stays set until the ack's
   update, the picker takes the same tag again in the next cycle and the
   ack is applied twice. The bench should send a single acked tag with no
   other traffic and check that its count falls once and its tag is granted
   again.
8. One stream. Write W0 joins slot 0 and flush F1 closes it. Write W1 joins
   slot 1 and flush F2 closes it. Flushes F3 and F4 close slots 2 and 3, so
   the ring is full. W0's ack drains slot 0, and a fifth flush F5 updates in
   the next cycle and closes slot 0 again. If the drain event of slot 0 is
   also matched against the entry that F5 writes in that cycle, F5 completes
   before W1 is acked. The bench should send this sequence with the ack of
   W0 timed so that F5's update directly follows the ack's update.
