Interface
=========

Gembloux-PFP is seen by four root ports through descriptor, tag-grant and
completion ports, by the coherent fabric through two durability-ack ports, and
by software through an APB register file. This document gives everything
that can be observed at those ports. Every number that a testbench needs is
given here once.

All ports other than APB, the clocks, the resets and the test pins are
synchronous to the rising edge of ``clk`` (SDC clock ``core_clk``). A
transfer on a valid/ready port happens at a rising edge at which both valid
and ready are 1. A root port may lower valid, or change the descriptor,
before the edge at which the descriptor is taken. Tag grants, completions and
acks have no ready: the receiver takes one of each per cycle.

Top ports
---------

``N`` is the root port number, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rpN_desc_valid``
     - in
     - 1
     - descriptor offered
   * - ``rpN_desc_ready``
     - out
     - 1
     - the block takes the descriptor at this edge if valid is 1
   * - ``rpN_desc_data``
     - in
     - 64
     - descriptor, format below
   * - ``rpN_tag_valid``
     - out
     - 1
     - one posted write is granted a tag in this cycle
   * - ``rpN_tag``
     - out
     - 11
     - granted tag: slice number in bits 10:8, slice tag in bits 7:0
   * - ``rpN_tag_handle``
     - out
     - 12
     - handle of the granted write
   * - ``rpN_cpl_valid``
     - out
     - 1
     - one flush, zero-length read or malformed descriptor completes
   * - ``rpN_cpl_handle``
     - out
     - 12
     - handle of the completed request
   * - ``rpN_cpl_status``
     - out
     - 2
     - completion status, table below
   * - ``ack0_valid``, ``ack1_valid``
     - in
     - 1
     - the fabric reports one write as durable
   * - ``ack0_tag``, ``ack1_tag``
     - in
     - 11
     - tag of that write, as granted
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control, on ``pclk``
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata`` / ``apb_prdata``
     - in / out
     - 32
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - access end and error
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 100 MHz, asynchronous to both
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``preset_n``
     - in
     - 1
     - APB reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - scan test: clocks from ``scan_clk``, macros held
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - one bit per scan chain

The north edge carries the root-port groups in the order 0, 1, 2, 3 from west
to east, each group in the order descriptors, tags, completions. The ack ports
are on the south edge, and APB, clocks, resets and test pins on the west edge.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 3:0
     - opcode
     - 0 posted write, 1 zero-length read, 2 flush request; 3 to 15 are malformed
   * - 15:4
     - handle
     - returned unchanged with the tag grant or the completion
   * - 31:16
     - requester ID
     - bus in 15:8, device in 7:3, function in 2:0
   * - 63:32
     - reserved
     - must be zero

A zero-length read and a flush request behave identically. Both are called a
flush below.

A descriptor with an unknown opcode or a non-zero reserved field is
malformed. It is logged in ``DESC_ERROR``, gets no tag, and is completed as a
flush of the stream that its requester-ID field hashes to, with status 1. It
closes and drains an epoch exactly as a flush does, so with no outstanding
write on its stream it completes at once. No
requester therefore waits for ever, and nothing completes before the writes
that preceded it on that stream are durable.

Stream hash
~~~~~~~~~~~

The 16-bit requester ID ``rid``, with bus ``b`` in bits 15:8, device ``d`` in
bits 7:3 and function ``f`` in bits 2:0, maps to a 12-bit stream number::

   stream[11:9] = rid[10:8] ^ rid[5:3] ^ rid[2:0]
   stream[8]    = rid[12]   ^ rid[0]
   stream[7:0]  = rid[7:0]  ^ rid[15:8]

Stream bits 11:9 select the slice and bits 8:0 the stream within it. The
slice is thus ``b[2:0] ^ d[2:0] ^ f``, and no other bus or device bit reaches
it. Two requesters with the same stream number share one epoch ring. This can
delay a flush of either, and never completes one early.

The hash is linear over GF(2). An ID ``x`` maps to stream 0 only when
``x[15:8] = x[7:0]``, ``x[12] = x[0]`` and
``x[10:8] ^ x[5:3] ^ x[2:0] = 0``. With the first condition the last becomes
``x[5:3] = 0``, so ``x[4]``, and with it ``x[12]`` and ``x[0]``, are 0. The
IDs of stream 0 are therefore those with bits 1, 2, 6 and 7 chosen freely and
repeated in bits 9, 10, 14 and 15. There are 16 of them, so the hash has rank
12: every one of the 4,096 streams is reached, by exactly 16 IDs that differ
from each other by an ID of stream 0 (``rid`` and ``rid ^ 0x0202`` share a
stream).

The slices of the usual requester sets follow from ``b[2:0] ^ d[2:0] ^ f``:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Requesters
     - Slices
     - Reason
   * - device 0, function 0 on any eight consecutive buses (one endpoint per
       root port, or the endpoints below a switch)
     - eight different
     - the slice is ``b[2:0]``, which takes all eight values on eight
       consecutive buses
   * - the eight functions of one device, on any bus
     - eight different
     - the slice is a constant XOR ``f``
   * - devices 0 to 7 of one bus, all with the same function
     - eight different
     - the slice is a constant XOR ``d[2:0]``
   * - the 256 functions of one bus with alternative routing-ID
       interpretation (function number in bits 7:0)
     - 32 in each
     - the slice is a constant XOR ``rid[5:3] ^ rid[2:0]``, and for each of
       the 32 values of ``rid[7:3]`` the eight values of ``rid[2:0]`` reach
       every slice once

The first row needs the slice to read bus bits 2:0 and no higher bus bit. A
hash that also had bus bit 3 in slice bit 2 would keep the other rows, but
with 16 buses per root port the endpoints on buses 18 to 25, the first eight
of the port that owns buses 18 to 33, would use six slices.

The ingress RTL and the layouts of both levels carry this hash.

Completion status
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Value
     - Meaning
   * - 0
     - every earlier posted write of the flush's stream is durable (see the completion rule)
   * - 1
     - malformed descriptor; the same durability holds
   * - 2, 3
     - never sent

Epochs and the completion rule
------------------------------

Every stream has a ring of four epoch slots. The open epoch is the one that
new writes join. A flush closes the open epoch, and the next slot becomes the
open epoch. A flush completes once its epoch and every older epoch of its
stream have no outstanding write. When four closed epochs are waiting, the
stream has no open epoch. A write then joins the youngest closed epoch, and a
flush waits on that same epoch. Such a flush completes together with the
flush that closed that epoch, or later.

Consequently a flush is completed only after every posted write that was
accepted on the same port for the same stream before the flush was accepted
has been acknowledged by the fabric. A requester sits behind exactly one root
port, so this covers every earlier write of the requester. Writes of the
stream accepted on other ports, or after the flush, may also be waited for,
which only delays the completion.

Tag grants
----------

Every accepted posted write gets exactly one tag grant on the port that
accepted it. The 11-bit tag is ``{slice, port, index}``: bits 10:8 are the
slice, bits 7:6 the root port number ``N`` and bits 5:0 an index. Each root
port therefore owns 64 tags in every slice, 512 in all. A tag is free again
once the fabric's ack for it has been applied. It can then be granted again.

Grants of one requester leave in the order of its descriptors. Grants of one
port to one slice also leave in the order of that port's descriptors. Grants
of requesters that map to different slices can leave in any order.

Root-port rules
~~~~~~~~~~~~~~~

The root port sends a granted write to the fabric with its tag, and must not
send a posted write before its grant. It may hold granted writes back to keep
PCIe posted-write order, that is, send them in the order in which it
presented their descriptors on that port. This cannot deadlock the block,
because each port reserves its write's tag and flush-queue entry in arrival
order before any later descriptor of that port moves on (see Flow control).
A write therefore waits only for acks of earlier writes of its own port.

A core reset discards all tracking. It is allowed only together with the
root ports' own reset and when the fabric can no longer return an ack for any
tag granted before the reset. The 11-bit tag has no room to tell such an ack
from one for a new grant.

Completions
-----------

Every accepted flush and malformed descriptor gets exactly one completion on
the port that accepted it. Completions can leave in any order, also within
one requester.

Acks
----

The fabric returns each granted tag once, on either ack port, in any order.
Both ack ports can carry acks to the same slice in the same cycle. A slice
accepts an ack only for a tag that it shows as granted and not yet acked.
Every other ack is dropped and logged in ``ACK_ERROR``:

* an ack for a tag that was never granted or has already been acked
  (duplicate), where an ack on ``ack0`` counts before one on ``ack1`` in the
  same cycle;
* an ack in any cycle before the tables are initialised, which includes the
  first cycles after every core reset and after every memory test.

An ack sampled up to 5 cycles before the edge at which ``rpN_tag_valid``
grants a write's tag is applied to that write. One sampled 6 or more cycles
before that edge is dropped as an ack for a tag that was never granted. A
duplicate ack is dropped only while its tag has not been granted again, so
the fabric must never repeat an ack that may already have been applied.

Acks that arrive while ``rst_n`` is asserted, and those of the 8 cycles
after its release, may be dropped without a log entry; later dropped acks are
logged. The core reset is synchronised and
then spread over the die by a pipelined tree, so the logic leaves reset a few
cycles after the pin.
A count is never decremented below zero.

Flow control
------------

Each root port's ingress accepts one descriptor per cycle while
``rpN_desc_ready`` is 1. The ingress keeps for every slice three budgets for
its port:

.. list-table::
   :header-rows: 1

   * - Budget
     - Size per port and slice
     - Spent by
     - Returned when
   * - port queue entry
     - 4
     - any descriptor
     - the slice takes the descriptor from its port queue
   * - tag
     - 64
     - posted write
     - the ack of that write has been applied
   * - flush-queue entry
     - ``FLUSH_QUEUE_DEPTH`` / 4 = 16
     - flush or malformed descriptor
     - its completion leaves the slice

The ingress forwards descriptors in arrival order. The oldest waits until
its slice has the budgets that it needs, and holds every later descriptor of
the port behind it. A slice thus never holds a descriptor for a missing tag
or flush-queue entry. It holds one only while its grant or completion path
to the top has no room, which clears within a few cycles because root ports
take every grant and completion at once.

``rpN_desc_ready`` is 0 at every ``clk`` edge at which ``rst_n`` is low,
until every slice has initialised its tables, while a memory test is starting
or running, and while the port's ingress queue is nearly full.

Throughput
~~~~~~~~~~

A slice applies one count update per cycle, and every write costs two (the
increment at the descriptor and the decrement at the ack). A flush costs one.
A single stream, or any traffic that goes to one slice, is therefore retired
at most at half a write per cycle. The block sustains two writes per cycle,
the rate of its two ack ports, when:

* the traffic spreads over at least five slices with no slice above half a
  write per cycle including its flushes;
* descriptors arrive on at least three ports, since each port takes one per
  cycle;
* the fabric returns acks on both ports, and each port's writes to a slice
  are acked within 64 / (that port's writes per cycle to that slice) cycles,
  so that no tag budget runs dry. At two writes per cycle spread evenly
  over four ports and eight slices that is 1,024 cycles.

Traffic that reaches only some slices is bounded by their updates and by the
tag budgets of the ports that use them. A unit of a port's tag budget for a
slice is spent at the edge at which the crossbar stage takes the write, and
can be spent again 16 cycles plus the fabric's ack latency later: 7 cycles to
the grant at the root port, the ack latency, 6 cycles from the ack pin to the
update that frees the tag, and 3 through the slice's credit register, the
north-strip register and the budget. A wait for an ack port or an update slot
adds to this. A port whose writes all go to one slice therefore sustains at
most 64 / (16 + mean ack latency) writes per cycle, and a slice at most
1 / (2 + 1 / g) writes per cycle, where g is the mean number of writes
between two flushes.

The testbench's workload has ack latencies spread evenly over 16 to 256
cycles (mean 136, so the budget's mean round trip is 152 cycles) and 4 to 28
writes between two flushes of a requester (mean 16). With one single-function
endpoint behind each root port, the four in four different slices, the block
is bounded by:

.. list-table::
   :header-rows: 1

   * - Limit
     - Each port or slice
     - Four together
   * - tag budget, 64 / 152
     - 0.421
     - 1.684
   * - updates, 1 / (2 + 1/16)
     - 0.485
     - 1.939

The bound of that set is the smaller, 1.684 writes per cycle.

Latency
~~~~~~~

Without contention, that is with no other descriptor of the port within 4
cycles and no other request to the slice on the path:

.. list-table::
   :header-rows: 1

   * - Path
     - Measured from
     - Measured to
     - Cycles
   * - Tag grant
     - edge that accepts the descriptor
     - edge at which ``rpN_tag_valid`` is 1
     - 9 (limit 10)
   * - Flush completion
     - edge that samples the last needed ack
     - edge at which ``rpN_cpl_valid`` is 1
     - 11 (limit 14)
   * - Flush with no outstanding write on its stream
     - edge that accepts the flush
     - edge at which ``rpN_cpl_valid`` is 1
     - 11

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write and flush of one stream accepted in the same cycle on two ports
     - the flush may complete before the write is acked; the write belongs to another requester
   * - Two descriptors for one slice in the same cycle on different ports
     - the slice takes them in any order; each port's own order is kept
   * - Flush with no outstanding write on its stream
     - completes without waiting for any ack
   * - Five or more flushes of one stream waiting
     - the fifth and later wait on the youngest closed epoch (see above)
   * - Two acks for one tag in one cycle
     - the ``ack0`` one is applied, the ``ack1`` one is dropped and logged
   * - Ack for one tag-table row while a grant writes that row
     - the ack is applied one or more cycles later; the order of acks is free
   * - Two flushes that become complete in the same cycle
     - their completions leave in any order
   * - Grant and completion for one port from different slices in one cycle
     - each is sent once, in any order
   * - APB access during a core reset
     - waits (``apb_pready`` 0) until the reset has ended, then completes

Resets
------

``rst_n`` and ``preset_n`` are independent. Each is asynchronous at its pin
and is synchronised in its own domain, and also in the other domain for the
APB bridge. Each may be asserted alone at any
time, and is held low for at least 8 cycles of its own clock. A core reset
takes effect in the logic within 8 cycles of the pin's fall and ends within
8 cycles of its rise.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n`` alone
     - all tracking: counts, tags, flush queues, grants and completions in flight, every register in the register map, the memory-test state and results; tables are initialised again before ``rpN_desc_ready`` rises
     - an APB access in progress, which is served exactly once and ends only after the reset has ended. An access that the core served before the reset took effect keeps what it was served. The value of a write is then cleared by the reset with the other registers, and a read returns the value from before the reset. An access not yet served is served after the reset has ended.
   * - ``preset_n`` alone
     - the APB bridge. An access in progress is abandoned, and one that the core has not served when ``preset_n`` falls is never served.
     - every register and all tracking

``rpN_desc_ready``, ``rpN_tag_valid`` and ``rpN_cpl_valid`` are 0 on all four
ports at every ``clk`` edge at which ``rst_n`` is low. Descriptor ready rises
on all four ports in the same cycle, 130 to 140 core cycles after ``rst_n`` is
released (136 as built), once all slices have initialised their tables.
After either reset the first access is served normally, including an access
in the first cycle after the reset ends.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk``, ``pclk``
   * - memory test
     - 0
     - 0
     - ``clk``, ``pclk``; the collars own the macros
   * - scan shift
     - 1
     - 1
     - ``scan_clk`` drives both domains

While ``test_mode`` is 1 every macro input is held at 0, so no macro is
written, and every macro output is seen as 0. Both domains run on
``scan_clk`` whenever ``test_mode`` is 1, in shift and in capture alike. The
test clock multiplexers are not glitch-free, so ``test_mode`` changes only
while ``rst_n`` and ``preset_n`` are asserted, and both resets stay asserted
for at least 8 cycles of their own clocks after it falls.

Memory test
-----------

A memory test is started by writing 1 to ``CONTROL.MBIST_START``. The block
then:

1. lowers ``rpN_desc_ready``, which is 0 on all four ports by the end of the
   write of ``MBIST_START``;
2. waits until ready is low at every port and the whole block is idle (no
   descriptor in any ingress stage, every budget returned, no granted tag,
   every slice queue empty), continuously for 16 cycles, which is longer
   than the trip from a port to a slice and back to the controller;
3. if that has not happened within ``MBIST_TIMEOUT`` cycles of the start,
   abandons the test, sets ``STATUS.MBIST_ABANDONED`` and opens the ports
   again;
4. otherwise hands all 40 macros to their collars and runs one March C-
   sequence on addresses 0 to 127 of all of them at once (a collar ignores
   addresses at or above its macro's depth), then records each macro's
   pass or fail and first failing address;
5. initialises the tables again and raises ready.

Acks received during the test are dropped and logged. ``MBIST_CYCLES`` gives
the core cycles from the write of ``MBIST_START`` to the setting of
``STATUS.MBIST_DONE``, including the wait for idle. The limit is 4,000 for a
test started on an idle block.

Macro numbers within a slice: 0 to 3 are the stream-table banks (stream bits
8:7), 4 is the tag table. A macro's first failing address is the row of the
first read in the March C- sequence that returned a wrong value, so of two
rows stuck at 1 it is the lower one, found by the first ascending element.

Registers
---------

Registers are 32 bits wide and live in the core domain. An access takes at
most 4 ``pclk`` cycles of wait states while it crosses, at the rated clocks
and away from resets. The first access after every APB reset may take up to
6 cycles of wait states, and an access that meets a core reset waits until
the reset has ended. An access to an address not listed ends with
``apb_pslverr`` 1 and read data 0. A write to a read-only register is ignored
and ends without an error. Unlisted bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5046_5001
   * - 0x004
     - ``CONTROL``
     - WO
     - bit 0 ``MBIST_START``: 1 starts a memory test (ignored while one is running); bit 1 ``CLEAR_ERRORS``: 1 clears ``ACK_ERROR`` and ``DESC_ERROR``; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``READY`` (tables initialised, no test running); bit 1 ``MBIST_BUSY``; bit 2 ``MBIST_DONE``; bit 3 ``MBIST_PASS`` (every macro passed); bit 4 ``MBIST_ABANDONED``. Bits 2 to 4 hold until the next start.
   * - 0x00C
     - ``MBIST_TIMEOUT``
     - RW
     - bits 15:0, core cycles from the start within which the block must have been idle for 16 cycles; reset value 1,024
   * - 0x010
     - ``MBIST_CYCLES``
     - RO
     - bits 15:0, cycles of the last completed test, saturating at 65,535
   * - 0x014
     - ``ACK_ERROR``
     - RO
     - bit 31 a dropped ack was seen; bits 10:0 the tag of the first one; bits 27:16 number dropped, saturating at 4,095
   * - 0x018
     - ``DESC_ERROR``
     - RO
     - bit 31 a malformed descriptor was seen; bits 17:16 the port and bits 15:4 the handle of the first one; bits 27:20 number seen, saturating at 255. Of two malformed descriptors in one cycle, the first is the lower port's.
   * - 0x020 + 4s
     - ``MBIST_FAIL[s]``
     - RO
     - slice ``s`` (0 to 7): bit ``m`` is 1 if macro ``m`` (0 to 4) failed
   * - 0x040 + 8s
     - ``MBIST_ADDR_LO[s]``
     - RO
     - first failing address of macros 0, 1, 2, 3 in bits 6:0, 14:8, 22:16, 30:24
   * - 0x044 + 8s
     - ``MBIST_ADDR_HI[s]``
     - RO
     - first failing address of macro 4 in bits 6:0

The failure registers are valid once ``STATUS.MBIST_DONE`` is 1; a failing
address is 0 for a macro that passed.

APB transfers follow the AMBA APB protocol with wait states. ``apb_pready``
is 0 while ``preset_n`` is asserted and while the core domain is in reset.
It does not rise from the point at which a core reset takes effect until the
reset has ended, and an access whose ``apb_pready`` rose before that point
ends at the next ``pclk`` edge.
``apb_pslverr`` and ``apb_prdata`` are 0 after an APB reset and change only
at the end of an access.

Slice ports
-----------

The slice ``pfp_slice`` is hardened once and placed eight times. It has no
slice-number pin. Every signal port is registered at the slice edge. ``P`` is
the root port number, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``reqP_valid``
     - in
     - 1
     - descriptor for this slice from root port ``P``
   * - ``reqP_flush``
     - in
     - 1
     - 1 for a flush or malformed descriptor, 0 for a posted write
   * - ``reqP_error``
     - in
     - 1
     - malformed descriptor (completion status 1)
   * - ``reqP_stream``
     - in
     - 9
     - stream within the slice
   * - ``reqP_handle``
     - in
     - 12
     - handle
   * - ``reqP_queue_credit``
     - out
     - 1
     - a port-queue entry of port ``P`` was freed
   * - ``reqP_tag_credit``
     - out
     - 1
     - a tag of port ``P`` was freed
   * - ``reqP_flush_credit``
     - out
     - 1
     - a flush-queue entry of port ``P`` was freed
   * - ``ack0_valid``, ``ack1_valid``
     - in
     - 1
     - ack for this slice
   * - ``ack0_tag``, ``ack1_tag``
     - in
     - 8
     - slice tag
   * - ``grant_valid``
     - out
     - 1
     - tag grant
   * - ``grant_port``
     - out
     - 2
     - root port of the grant
   * - ``grant_tag``
     - out
     - 8
     - slice tag
   * - ``grant_handle``
     - out
     - 12
     - handle
   * - ``grant_credit``
     - in
     - 4
     - bit ``P``: one grant entry for port ``P`` freed at the top
   * - ``cpl_valid``
     - out
     - 1
     - completion
   * - ``cpl_port``
     - out
     - 2
     - root port of the completion
   * - ``cpl_handle``
     - out
     - 12
     - handle
   * - ``cpl_status``
     - out
     - 2
     - completion status
   * - ``cpl_credit``
     - in
     - 4
     - bit ``P``: one completion entry for port ``P`` freed at the top
   * - ``mbist_enable``
     - in
     - 1
     - collars own the macros
   * - ``mbist_clear``
     - in
     - 1
     - clears the results
   * - ``mbist_write``
     - in
     - 1
     - write ``mbist_data`` to every bit of row ``mbist_address``
   * - ``mbist_read``
     - in
     - 1
     - read row ``mbist_address`` and compare every bit with ``mbist_expect``
   * - ``mbist_address``
     - in
     - 7
     - row
   * - ``mbist_data``, ``mbist_expect``
     - in
     - 1
     - write value and expected read value
   * - ``mbist_fail``
     - out
     - 5
     - bit ``m``: macro ``m`` failed
   * - ``mbist_fail_address``
     - out
     - 35
     - first failing row of macro ``m`` in bits 7m+6:7m
   * - ``status_init_done``
     - out
     - 1
     - tables initialised
   * - ``status_idle``
     - out
     - 1
     - no descriptor, update, granted tag, flush or output in the slice
   * - ``status_ack_drop``
     - out
     - 2
     - bit ``k``: the ack on ``ackk`` was dropped in this cycle
   * - ``status_ack_drop_tag``
     - out
     - 8
     - its slice tag (the ``ack0`` one if both were dropped)
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the slice's four scan chains

The top holds, for every slice and port, a return buffer of two grants and
two completions. A slice starts with two grant credits and two completion
credits for each port.
