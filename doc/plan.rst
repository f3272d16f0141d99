Gembloux-PFP design plan
========================

Gembloux-PFP is the persistent flush point of one PCIe 5.0/CXL root complex.
It tracks every posted write that its four root ports send towards the
power-protected memory domain, and completes a zero-length read or flush
request only once the coherent fabric has acknowledged every earlier posted
write of the same requester as durable. It follows the epoch scheme of the
reference slides (Hands-Off Persistence System, sections "Intra-thread
Dependency (Epoch): Track" and "Self Dependency (Epoch): Enforce"): writes
join the open epoch of their stream, a flush closes that epoch, and epochs
drain in order. Here the per-thread timestamp becomes a per-stream ring of
four epoch slots, and the drain acknowledgement is the fabric's durability
ack.

The block is built in ASAP7 at 900 MHz (period 1.111 ns) as a top,
``pfp_top``, holding eight identical hardened slices, ``pfp_slice``.
Everything seen at the ports and registers is specified in the interface
document. This document gives the structure that produces that behaviour.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Cells at synthesis
     - Cells placed
     - Cells routed
     - Macros
   * - Top
     - ``pfp_top``
     - 1
     - 14,000
     - 18,901
     - 34,901
     - 36,935
     - none of its own
   * - Slice
     - ``pfp_slice``
     - 8 (``u_slice_0`` to ``u_slice_7``)
     - 24,000 each
     - 18,836
     - 21,141
     - 21,806
     - 4 ``fakeregfile_128x64``, 1 ``fakeregfile_64x64``

Measured cells are standard cells without fill and taps, from run
make-signoff-1 with ``FLUSH_QUEUE_DEPTH`` at 64. Placed cells include the
scan multiplexers, ties and placement buffers, routed ones the clock tree,
repair and hold buffers. The block as placed holds 204,029 cells (eight
slices and the top) against the planned 206,000, and 211,383 as routed. The
top holds more than planned because repair buffers its buses, which cross
the die: 14,985 of its routed cells are buffers that timing repair added.

Top units: root-port ingress with the hash and the slice budgets (four
copies), the request crossbar stage above each slice, ack routing, grant and
completion return with one arbiter per root port, the APB bridge and register
file, the memory-test controller, the reset synchronizers and reset tree, and
the clock multiplexers for test.

Slice units: four port queues, the descriptor arbiter, the tag allocator, the
granted and acked tag sets with the ack picker, the tag table, the stream
table (four banks), the count update pipeline, the flush queue, the grant and
completion output queues, the table initialiser, and five memory collars.

Stream and tag records
----------------------

A stream record is one 64-bit row of a stream-table bank. Bank ``stream[8:7]``,
row ``stream[6:0]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0, 23:12, 35:24, 47:36
     - outstanding-write count of slot 0, 1, 2, 3
   * - 51:48
     - head slot, one-hot; bit 48 is stored inverted
   * - 55:52
     - closed epochs, thermometer: bit 52+k is 1 when more than k epochs are closed
   * - 63:56
     - zero

Bit 48 is stored inverted so that the all-zero row reads as head slot 0 with
no closed epoch and no count: the empty stream. The open slot is the head
rotated by the number of closed epochs. A count cannot exceed 256, the number
of tags in a slice, so 12 bits never overflow.

A tag record is 16 bits: stream in bits 8:0, slot in bits 10:9, zero above.
The tag table holds four records a row: tag ``t`` is row ``t[7:2]``, lane
``t[1:0]``, written under the bit mask of its lane.

Epoch rules
-----------

Every update reads the stream's record, changes it and writes it back.

* Write: the open slot's count rises by one. With four closed epochs there is
  no open slot, and the youngest closed slot (head + 3) is used. The slot is
  stored in the write's tag record.
* Flush: with fewer than four closed epochs, the open slot is closed (the
  closed count rises) and the flush waits on it. With four closed, the record
  is unchanged and the flush waits on the youngest closed slot (design
  review R1).
* Ack: the count of the tag record's slot falls by one, never below zero.

After each update the drain cascade runs: while the head slot is closed and
its count is zero, the head moves on by one and the closed count falls by
one. One update can drain up to four epochs. The update reports the drained
slots as a mask, and the flush queue marks every waiting flush of that stream
and slot as complete. A flush whose own epoch drains in its own update is
complete at once.

Because the update stage decides from the record that it has just computed,
nothing is held, replayed or reordered when a ring is full.

Pipeline
--------

Every arrow in the tables below is one register. Slice edge registers count
as the first entry of their queue, and an empty queue passes a transfer
straight through.

.. list-table:: Descriptor to tag grant
   :header-rows: 1

   * - Register
     - Unit
     - Work before it
   * - 1 north pin register
     - top ingress
     - capture when valid and ready
   * - 2 ingress head
     - top ingress
     - hash, decode, malformed check; the head waits for its slice budgets
   * - 3 crossbar stage
     - top, above each slice
     - broadcast along the north strip, select by slice
   * - 4 port queue entry 0
     - slice edge
     - none
   * - 5 dispatch
     - slice arbiter
     - round robin over the port queues, tag allocation, update slot arbitration
   * - 6 stream-table read
     - macro
     - bank select and collar mux into the read address
   * - 7 grant queue entry 0
     - slice edge
     - update and forwarding; record, tag record and grant written together
   * - 8 return buffer
     - top, above each slice
     - none
   * - 9 north pin register
     - top port arbiter
     - round robin over eight slices

.. list-table:: Last ack to completion
   :header-rows: 1

   * - Register
     - Unit
     - Work before it
   * - 1 south pin register
     - top
     - capture
   * - 2 ack bus stage
     - top, above each slice
     - select by tag bits 10:8
   * - 3 ack edge register
     - slice edge
     - none
   * - 4 acked-tag set
     - slice
     - granted check, set the acked bit, clear the granted bit
   * - 5 tag-table read
     - macro
     - round-robin pick over 256 acked tags, excluding the row being written
   * - 6 stream-table read
     - macro
     - lane select, update slot arbitration, bank select
   * - 7 drain event
     - slice
     - update, forwarding and drain cascade
   * - 8 flush-queue ready bits
     - slice
     - match of stream and drained slots against every entry
   * - 9 completion queue entry 0
     - slice edge
     - round-robin pick of a ready entry with a completion credit
   * - 10 return buffer
     - top
     - none
   * - 11 north pin register
     - top port arbiter
     - round robin over eight slices

The descriptor path takes 9 cycles against a limit of 10, and the ack path
11 against 14 (design review R7).

Update loop and its budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice applies one update per cycle. When two updates of one stream follow
each other, the second reads the macro at the edge at which the first writes
it, which is undefined. The update stage therefore keeps the record that it
has just written, with its stream, in a forward register, and the next update
takes that record when the streams match. An update two cycles later reads
the macro, which by then holds the written row.

The loop from the stream-table clock through the update back to the write
pins must close in one period (design review R8). To shorten it, the
incremented and decremented counts and their zero flags are computed from
both the macro data and the forward register before the late select, the head
is one-hot and the closed count a thermometer, so the drain cascade is a
prefix AND over four slots and a rotate. Stage budget at SS, 0.63 V, 100 C:

.. list-table::
   :header-rows: 1

   * - Step
     - Budget (ps)
   * - macro clock to output, 10% derate
     - 250
   * - collar output hold and bank select
     - 60
   * - forward select
     - 30
   * - count update, zero flags and late select
     - 140
   * - drain cascade and head rotate
     - 90
   * - wire across the slice
     - 60
   * - collar write multiplexer
     - 35
   * - macro setup, 10% derate
     - 55
   * - clock uncertainty and 5% OCV on 900 ps
     - 75
   * - total
     - 795

Flops and clock buffers share one threshold, RVT, and the logic of the
loop between them uses LVT and SLVT cells. The loop stays within one
period with about 300 ps to spare on the estimate. The placed figure is
recorded in runs/.

Update slot and ack picker
~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter takes descriptors in the order in which they reached the slice.
Among those that arrived in one cycle it takes the writes first, round robin
over the ports. The dispatch stage chooses between the oldest pending ack
update and a descriptor, alternating when both wait. A write is dispatched
only while its grant can be queued (the four entries of the grant queue hold
the queued grants and the writes in flight). A flush is always dispatched, since its flush-queue entry was
reserved at the top.

The ack picker chooses from the acked-tag set with a rotating priority. The
tag table is written by the update stage at the edge at which the picker's
read address is taken. The picker therefore masks the four tags of the row
that the update stage writes in that cycle and takes another tag, or none
(design review R2). The model of the macro returns X on a read of the row
being written, so a fault of this rule shows in simulation.

Top
---

Ingress and crossbar
~~~~~~~~~~~~~~~~~~~~

Each root port has a north pin register and an ingress queue of four
entries. The hash and the malformed check are computed on entry. The oldest
entry holds the port's budgets for each slice (port queue 4, tags 64,
flush-queue entries 16) and is forwarded only when its slice has those that it
needs, which keeps the port's arrival order in every reservation (second
review, case 1). It then goes onto the port's broadcast bus along the north
strip, and the crossbar stage register above the slice takes it. Credits
return from the slice edge through a register in the north strip to the
budgets. ``rpN_desc_ready`` is registered and falls while fewer than two
entries would be free.

Return path
~~~~~~~~~~~

Above each slice the top has, for each root port, a buffer of two grants and
one of two completions. The port arbiter at each port group takes one grant
and one completion per cycle from the eight buffers by round robin, drives the
pin registers, and returns one credit to the slice.

Ack routing
~~~~~~~~~~~

Each ack port has a south pin register. Above each slice, a register in the
south strip takes the ack when tag bits 10:8 name that slice.

APB bridge and registers
~~~~~~~~~~~~~~~~~~~~~~~~

The registers live in the core domain. The bridge crosses by a four-phase
handshake: the APB side raises a request and holds address, data and
direction stable; the core side serves it once, raises the acknowledge and
holds the read data; the APB side completes the access and drops the
request; the core drops the acknowledge. A new request waits for the
acknowledge to be low.

The core-side acknowledge and read data are not reset by ``rst_n``; only a
low request clears the acknowledge. A core reset during an access therefore
neither corrupts read data that the APB side is sampling nor makes the core
serve the same request twice. A request that arrives during a core reset
waits until the reset ends (second review, case 3). The APB side's copy of
the acknowledge resets to 1 under ``preset_n``, so after an APB reset the
bridge waits until the core has seen the request fall before it starts a new
access.

Memory-test controller
~~~~~~~~~~~~~~~~~~~~~~

The controller sits in the west column. On a start it lowers descriptor ready
at all ports, then waits until the block has been idle for 16 consecutive
cycles: every ingress pin register and queue empty, every crossbar stage and
return buffer empty, every budget back at its initial value, and every
slice's ``status_idle`` high. Counting the ingress stages as busy and holding
idle for longer than the 10-cycle round trip from a port to a slice's status
output closes the window in which a descriptor taken just before ready fell
could reach a slice after the handover (design review R6, second review case
2). A start that does not reach idle within ``MBIST_TIMEOUT`` cycles is
abandoned and flagged.

The controller then raises ``mbist_enable`` and broadcasts March C- over
addresses 0 to 127 with the same pipeline delay to every slice:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0). The
broadcast carries one address, so a row is read in one cycle and written in
the next, and no row is read while it is written. The march takes 1,280
cycles. Each collar compares its read data with the expected value one cycle
later, and keeps a sticky fail flag and the first failing row. The 64-row tag
table's collar ignores rows 64 to 127 (design review R10). At the end the
controller lowers ``mbist_enable``. The slices initialise their tables again,
and ready rises once all have done so.

Slice
-----

Tag allocation
~~~~~~~~~~~~~~

Tag bits 7:6 are the root port, so each port owns 64 tags in the slice, which
matches the top's tag budget. The allocator takes the lowest free tag of the
port's 64. A tag leaves the free set when the dispatch stage takes its write,
is set granted in the update stage of that write, set acked when its ack is
accepted, and freed, with a tag credit to its port, in the update stage of
that ack. The picker clears the acked bit of the tag that it takes, so one ack
is applied once.

Flush queue
~~~~~~~~~~~

``FLUSH_QUEUE_DEPTH`` entries (64, a multiple of 4 from 32 to 64), shared by
the four ports; the top's budget of 16 per port keeps them from overflowing.
An entry holds the stream, the slot, the port, the handle, the status and a
ready bit. The drain event of each update is matched in the following cycle
against every entry written before that cycle, so a flush that the same
update placed on a full ring is not marked by a drain that came before it.

Table initialisation
~~~~~~~~~~~~~~~~~~~~

After a reset and after every memory test, the initialiser writes zeros to
rows 0 to 127 of the four banks and rows 0 to 63 of the tag table, in 128
cycles, and then raises ``status_init_done``.

Memory collars
~~~~~~~~~~~~~~

Each macro sits in a wrapper, and each wrapper in a collar. The collar adds
exactly one multiplexer level to every functional input: an SLVT AOI22x1 that
merges the functional and the test leg, each gated by its select, and an SLVT
INVx4 placed at the pin that drives its 5 fF. With ``test_mode`` 1 both legs
are off, so
every macro input is 0 and no macro is written. Read data passes an AND with
not ``test_mode``, so macro outputs are known in scan. Hold delay, where
needed, is added ahead of the multiplexer, and the pin net gets no repair
buffer (design review R9). Each functional leg is driven by an SLVT BUFx3
beside it, and a feed more than 15 um from its driver gets a repeater halfway,
so that the leg sees a sharp edge. The stream-table banks' write masks are tied
high.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``clk``
     - 1.111 ns
     - slices and the top's datapath and registers
   * - ``apb_clk``
     - ``pclk``
     - 10 ns
     - APB side of the bridge
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - every scan flop while shifting

With ``test_mode`` 1, in shift and in capture, the test clock multiplexers
drive both domains from ``scan_clk``. The APB multiplexer's test
input is the core multiplexer's output, so that while shifting the APB tree
hangs on the core clock's trunk. Balanced with a delay line of its own from
the pin, the APB tree matched the core registers at the slow corner but came
65 ps early at the fast one, since cells and wires share the two paths'
delays differently, and hold repair while shifting then lengthened the
bridge's crossings past their functional bound. In ``memtest`` the
controller owns the collars and ``core_clk`` runs at 900 MHz.

``rst_n`` and ``preset_n`` are synchronised in their own domains by two-stage
synchronizers with asynchronous assertion. The core logic uses synchronous
reset from a pipelined reset tree, because no ASAP7 scan flop has an
asynchronous reset: one register stage in the west column and one above each
slice, which drives the slice's ``rst_n`` pin, registered again inside. With
``test_mode`` 1 the synchronizers are bypassed and the pins drive the resets.

The tree reaches the port registers two edges after the pin falls, so the
core synchronizer's output, which falls with the pin, gates
``rpN_desc_ready``, ``rpN_tag_valid`` and ``rpN_cpl_valid`` at the ports.
The APB bridge takes each reset into the other domain by a synchronizer of
its own from the pin, also with asynchronous assertion: ``rst_n`` in the APB
domain holds back ``apb_pready`` from the moment the pin falls, and
``preset_n`` in the core domain stops the core side from serving an access
that the APB reset has abandoned. A synchronizer of the core reset alone
would tell the other side two or three of its cycles late. The release still
passes through the two-flop synchronizers of the handshake, so an access
completes only once both sides have left reset.

Scan
----

36 chains: four in each slice on the slice's own ``scan_in[3:0]`` and
``scan_out[3:0]``, which the top connects to ``scan_in[4s+3:4s]`` and
``scan_out[4s+3:4s]``, and four in the top on bits 35:32. Flops are replaced
by scan flops after the floorplan and stitched by location after a first
global placement, with chain lengths at each level within 10% of each other.
No chain ends on a synchronizer's first stage.

All 72 scan pins stand on the top's west edge with the other test pins. They
are timed in the shift mode, at 100 MHz, and have no setup check in the
functional modes, where ``scan_en`` holds every chain still. The top's four
chains each take a quarter of its flops by height and run east and back west
as a loop, so that both ends lie at the west edge beside their pins. A
chain's APB flops follow its first flop, and a lockup latch stands at each
change between the core and the APB clock, so that the skew between the two
trees cannot break hold while shifting.

Floorplan
---------

The slices stand in one row from west to east, under a north strip of about
14 um for the ingress, crossbar stages, return buffers and port arbiters, above a south
strip for the ack bus and the memory-test broadcast, and east of a west
column for the APB bridge, the memory-test controller, the clock
multiplexers and the reset synchronizers.

The first estimate of a slice is 3,200 um2 of standard cells and 1,360 um2
of macros (four 8.36 x 33.6 um and one 8.36 x 28.0 um), which at the starting
utilisation of 54% gives about 8,450 um2, a slice of about 70 x 120 um. With
channels of 12 um the eight slices span 644 um; a west column of 20 um gives
a die of about 670 x 134 um, close to 5:1. The outline is fixed at RTL freeze
from the measured slice area.

In each slice, banks 0 and 1 stand on the west edge with their pins facing
east, and banks 2 and 3 on the east edge with their pins facing west; the
update pipeline lies between them. The tag table stands upright at the south
edge with its pins facing west, next to the ack pins. Macros touch the slice
edge, because rows narrower than 14 um beside a macro get no taps, and keep
2 um clear around them. The slice's descriptor, credit, grant, completion and
status pins, its clock, reset and test pins are on the north edge; the ack and
memory-test pins are on the south edge. The flow's slice notes list the order.

The first synthesis at full size measured 2,285 um2 of standard cells, so the
slice outline at 54% is 62.9 x 107.5 um (placed run of the first landing,
recorded in runs/). A north strip of 10 um left the port logic too far from
its pins and missed timing by 170 to 660 ps at placement, and one of 14 um
overflowed the global route around the port groups by some thousand tracks,
because the buses that cross the slices need the strip's horizontal tracks.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

With the frozen RTL the slice's starting utilization is 53.9% of a core of
62.86 x 107.46 um, in a slice of 63.45 x 108.54 um (own outline check on
slice-signoff-3's floorplan). Eight slices at a pitch of 75.168 um leave
channels of 11.718 um. A west column of 20.304 um, an east margin of 4 um, a
south strip of 5.13 um and a north strip of 21.8 um give a die of
613.98 x 135.54 um, an aspect ratio of 4.53. These figures were fixed at
RTL freeze.

The flow sets both dies to these outlines, and the top's floorplan stops if
the slice row that it computes from the slice's abstract needs another die.
The floorplan check holds each die to its outline within 0.005 um, the
starting utilisation to 54% within one point, channels to at most 12 um and
the die's aspect ratio to 5 within 0.5.

Slices route on M1 to M5, with supply pins on M5. The top routes signals up
to M7 and uses M8 and M9 for power only. The top's long buses run over the
slices on M6, with M7 for the drops to the strips.

Power
-----

Static IR drop is at most 3% per rail, shared as 1.0% inside a slice and
2.0% at the top, under both functional and memory-test activity, taking
1.5 mW for each 128x64 macro and 1.0 mW for each 64x64.

Each slice has M1 and M2 rails, the macros' M4 supply bars and vertical M5
straps. The top has rails in its strips, channels and west column, its own
M5 straps there, horizontal M6 rows that cross the slices and land vias on
the slices' straps, vertical M7 straps, and M8 and M9 straps for the supply
alone; its supply pins are the M9 straps, where the chip's grid feeds it.

Supply crossings
~~~~~~~~~~~~~~~~

The two shares of the drop meet at the M5 to M6 via where a top M6 row
crosses a slice M5 strap of the same net. The slice's share is measured
with its supplies fed at exactly those points, so it holds the slice's own
straps; the slice's abstract gives its supply pins as the M5 rectangles at
those points, with the rest of each strap under the abstract's M5
obstruction, so the top's analysis draws each slice's current at the vias and
holds no slice wire. No wire is then counted twice and none is left out.

The points are written once, by ``flow/common/supply_crossings.py`` into
``signoff/pfp_slice.crossings.toml`` (committed; the script's ``check``
fails when the file differs from what it writes). The slice's sign-off
configuration includes that file as its ``[power] sources``, the slice's
abstract writer draws the supply pins there, and the top's grid script
places its M6 rows over the slices at the points' heights above the slices'
placed south edge.

*Straps.* A slice is 63.288 x 108.54 um. Its M5 straps are 0.312 um wide
(see below), a VSS strap every 5.4 um from x = 0.3 um and a VDD strap
0.072 um east of it, 12 of each. The signal pins on the north and south
edges cut the first straps 0.156 um inside the die, so every strap is cut
there (``flow/slice/strap_ends.tcl``) and runs from y = 0.156 to 108.384 um.

*Rows.* A row is a 0.288 um VDD strap with a 0.288 um VSS strap 0.096 um
above it, 0.672 um in all. A via row at both ends of every strap, with ten
segments between, needs ten pitches plus one row within the slice's height:
10 P + 0.672 <= 108.54, so P <= 10.787 um. 10.752 um is 168 M6 tracks of
0.064 um, so every row stays on the track grid and each blocks 12 tracks;
eleven rows block 132 of the 1,696 M6 tracks over a slice (7.8%). The first
VDD row's centre is 0.326 um above the slice's south edge, which puts it on
an M6 track at the slices' placement (5.13 + 0.326 = 5.456 = 0.016 + 85 x
0.064 um); the last VSS row's centre is 108.230 um. The VDD rows' vias thus
reach the strap's south end and stop 0.394 um short of its north end, and
the VSS rows' the other way round, 0.410 um (own floorplan check on the
placed top). Eleven rows of twelve straps give 132 crossings per net.

*Strips.* The south and north strips keep M6 rows of their own, a separate
stripe set on the same tracks: VDD centres at 1.488 um in the south strip
and at 120.336 and 131.088 um in the north strip, VSS 0.384 um above each.

*Expected drop along a strap.* The drop analysis' corner runs the slice's
38.9 mW at 0.7 V, 55.5 mA per rail, of which 45.6 mA feeds the five macros
(6.5 mW for each 128x64 and 6.0 mW for the 64x64 by their models and the
specification's additions). Spread evenly over twelve straps of 108.2 um,
that would be 0.043 mA per micron, and a segment of length L at r ohm per
micron drops about i r L^2 / 8 at its middle (a free end of length L four
times that): 2.4 mV for 10.75 um segments of a 0.12 um strap
(3.86 ohm/um), against 4.6 mV for the 7.5 um free ends of release 1.0. The
macros, though, draw their current at the middles of their M4 supply bars,
two straps' width from the nearest straps, which concentrates it on the
straps above them.

*Measured, and the strap width.* Fed at the crossings, the slice with 0.12 um
straps read 1.33% on VDD and 1.35% on VSS, worst at the tag table's
macro (9.3 mV, of which about 5 mV lies in the macro's M4 bars from their
middles to the straps and the rest along the straps). With 0.312 um straps
(2.6 times the width) it read 0.82%, and with 0.408 um straps 0.74%
(runs/top_ir.rst, section Supply grid across the levels). The slices keep
0.312 um: the wider straps cost the slice's global route 79 gcell edges over
capacity against 32, and 6 ps of setup at global route. The rails' via stacks
to the straps stay two cuts wide, as on 0.12 um straps: drawn as wide as a
0.312 um strap they took about eight M3 tracks at every rail beside each
strap, and the collar delay into the tag table's pins rose over its 35 ps.

Spare cells
-----------

Both levels carry spare cells, so that a fix after release can be made in the
metal layers alone. They stand in groups, each a single row of these cells
with a tie cell at its west end:

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Use
   * - ``INVx2``
     - 2
     - inversion, a multiplexer's select
   * - ``BUFx4``
     - 2
     - a repeater, a hold delay
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - gating
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - two-level logic
   * - ``XOR2x2``, ``XNOR2x2``
     - 1 and 2
     - parity and hashing
   * - ``AO22x1``
     - 1
     - a two-input multiplexer with a spare inverter on its select; the kit
       has no multiplexer cell
   * - ``DFFHQNx1``
     - 1, where a register of the design stands within 10 um
     - a register on the core clock
   * - ``TIELOx1``
     - 1
     - holds every input of the group low

The exclusive-or cells are the x2 sizes because the x1 sizes and the flop
carry second-metal shapes, which the placement check refuses under the
grid's third-metal via pads; those pads stand every 2.7 um along each row, so
a group with three such cells in a row found no place in the top's channels.

The groups are placed after global placement on a square lattice over the
core. Each lattice point takes a group in the nearest free stretch of a row
within half a pitch, clear of fixed cells, macros and their 2 um (slice) or
1 um (top) clearance, and is left out where there is none. The groups are
fixed. The combinational spares and the tie cells are dont_touch, so no repair
resizes, buffers or removes them. The spare flops are fixed but not
dont_touch, because the clock tree builder stops on a dont_touch sink; they
are connected to the core clock before the tree is built (the slice's ``clk``,
the top's core clock multiplexer output), and the tree takes them as leaves.
A group far from every register of the design takes no flop, since its flop
would draw its tap's tree out to it: with a flop in every group, the top's
spare flops in the channels made the registers' clock 95 ps later at global
route. The scan chains are stitched before the spares exist, and the spare
flops are not scan flops, so no spare is in a chain.

The pitch comes from the delay that a detour to a spare may add at SS. A
function moved into a spare at a Manhattan distance D from the logic it
serves adds a wire of 2D, out and back. With the flow's wire estimate
(32.3 ohm and 0.173 fF per um) and an XNOR2x1's 3.2 ps per fF at SS, that is
about 1.1 D + 0.011 D\ :sup:`2` ps: 19 ps at 15 um, 27 ps at 20 um and 35 ps
at 25 um. The budget is 30 ps at SS, about 3% of the period, so every cell
should have a spare of each kind within about 22 um. A lattice point lies
within one pitch of any point, and a group may stand up to half a pitch from
its point:

* in the slice, the macros' clearance and the collar legs beside their pins
  leave no room for a group at many lattice points, so the pitch is 10 um.
  49 groups (686 cells, 85 um2) leave every cell within 15.7 um of a spare of
  each kind, and within 12.2 um of a spare flop.
* at the top, the strips, channels and west column are long and narrow and
  take a group at most lattice points, so the pitch is 20 um. 132 groups
  (1,776 cells, 60 of the groups with a flop, 208 um2) leave 99.9% of the
  cells within 18 um of a spare of each kind; the farthest, the repeaters in
  the 4 um margin east of the last slice, lie 28 um from a tie cell and 24 to
  27 um from the others. At the slice's pitch the top took 322 groups
  (4,500 cells, 12% of its cells).

The figures are those of the own check ``spare-cells`` on the final layouts
of the base (doc/own_checks.rst), which also holds every planned spare
present, fixed where planned, tied, open, out of the chains and, for a flop,
clocked from a leaf of the core clock tree. Spares are counted apart from the
design's cells. The outline, the die and the slice's starting utilization are
those of release 1.1, since the core is sized from the synthesized netlist
before the spares are placed.

Thresholds
----------

At each level at most 32% of the cells are SLVT. Synthesis maps to RVT, LVT
and SLVT together and takes SLVT only where a path needs it.

Sizing parameter
----------------

``FLUSH_QUEUE_DEPTH`` (range 32 to 64, a multiple of 4) was planned at 48 and
is set after the first synthesis to bring the slice nearest 24,000 cells. The
first synthesis gave 17,152 cells at 48 entries, so the depth is 64, the top
of the range, and the planned slice size is corrected to the measured one
(see the README's figures).

RTL freeze
----------

The RTL of both levels is frozen as of commit f1fc417, after the first routed
runs of both levels and their whole sign-off runs had called for the last
changes: the APB domain's test clock taken from the core clock multiplexer,
and each reset synchronizer's test bypass kept as one cell. The outline above
is fixed with it. From here an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI at every landing.

Three changes were made after the freeze. The first was for the collar delay
check's report (design review R9): the NAND2 pair of each collar multiplexer read 45.2 ps at
worst on the routed slice against 35 ps, and its pin gate alone took 24 to
32 ps into the macro pin. The collar is now an AOI22 and an inverter, with its
feeds held as built and repeaters ahead of distant feeds (runs/collar_delay.rst).
It computes the same function from the same inputs; the testbench passes on
it unchanged, and the equivalence proof holds between the new RTL and the
rebuilt slice (run make-signoff-1).

The second is release 1.2's stream hash (section Stream hash change). The
third mends the entry of a core reset, for failing tests of the interface
specification's section Resets: the port gates of ready and the valids, and
the bridge's synchronizers of each reset in the other domain (section Clocks,
resets and modes; runs/reset_entry.rst). The outline stays as fixed at the freeze.

Stream hash change
------------------

Release 1.2 changes the ingress hash (interface specification, section Stream
hash). It was first made as a metal-only change of the release 1.1 layouts
(section Metal-only changes), and the layouts since are built from RTL that
carries it. Release 1.1's hash
puts every single-function endpoint on buses 0 to 31 into slice 0, so one
endpoint per root port on buses 1 to 4 is retired at half a write per cycle
instead of two. The workload run picks its requesters slice by slice and
never met such a set. The hash only decides which requesters share an epoch
ring, so correctness does not depend on it.

Only the three slice bits change. Each is now a three-input XOR of requester
bits 10:8, 5:3 and 2:0 where it was a two-input XOR of bits 15:13 and 3:1.
Stream bits 8:0 are unchanged, and the slices, the crossbar's stream bus and
everything below it see nothing new. An exhaustive check (``make
stream-hash``) reads the hash from the ingress and confirms every property of
the interface specification's section Stream hash over all 65,536 requester
IDs.

The testbench's workload run measures four requester sets after its own
window, each with the workload's mix of writes, flushes and reads and its ack
latencies:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Requesters
     - Target
   * - ``root_port_endpoints_rate``
     - one single-function endpoint per root port, root port ``p`` on bus
       ``1 + p``
     - 95% of the bound in the interface specification, section Throughput
       (``root_port_endpoints_bound``)
   * - ``endpoint_functions_rate``
     - one endpoint per root port on bus ``1 + p``, functions 0 to 7
     - 1.99
   * - ``switch_endpoints_rate``
     - a switch below each root port, which owns buses ``16p + 2`` to
       ``16p + 17``; device 0 on the first eight of them
     - 1.99
   * - ``ari_functions_rate``
     - one endpoint per root port on bus ``1 + p``, with alternative routing-ID
       interpretation, functions 0 to 63
     - 1.99

The workload's own traffic ends before the sets start, at the time that the
run prints as ``power_end_ns``, and both levels' sign-off configurations end
their power windows there. The run fails when a set misses its target. With
``+hash=base`` the testbench's reference model and requester functions use
release 1.1's hash, so that the same testbench measures the sets on release
1.1's RTL (at 8a859a9); the targets are then printed and not enforced.

Metal-only changes
------------------

A change of function after the base is signed off is made on the top's final
database as a metal-only change: no cell is added, removed, resized or moved,
fill and taps included. The changed logic goes onto gates that stay in place
and onto spare cells, and only the nets whose pins change are routed again.
Release 1.2's stream hash was built so on release 1.1's layouts, by ``make
eco-top-hash`` into ``build/pfp_top_hash`` at 8a859a9, where the hash was a
patch of the RTL and the testbench (``eco/stream_hash.patch``) and the
changed top had its own sign-off configuration
(``signoff/pfp_top_hash.toml``). The scripts stay in ``flow/eco``, ``eco``
and ``checks/masks``, outside the build. In each of the four ingress copies
the gates of the old slice bits were reconnected and one spare XNOR cell per
slice bit added, twelve in all.

*Derivation.* The changed RTL is synthesized with the top's own settings, and
that netlist is the reference of the change's equivalence check. Both
synthesized netlists are simulated on 4,096 random vectors over the outputs of
registers, macros and input ports, which pair by name. The points whose next
state differs are the slice field of the four entries of each ingress queue,
48 register inputs. Each is reached from one base net whose new function
alone gives the new netlist's values, the output of one XNOR2 for each port
and slice bit. Its old and new functions are tabulated over the registers
that they read and mapped onto the gate kept as it is and one spare two-input
gate. The whole patched base is then compared with the new netlist on fresh
vectors. The derivation fails on a change of any other form.

.. list-table:: Hash gate of slice bit 9 + j (j = 0 to 2) of each port, over the QN outputs q of ``pin_data_q``
   :header-rows: 1

   * - Gate
     - Function
   * - Base
     - 1 ^ q[29+j] ^ q[17+j]
   * - Changed
     - q[24+j] ^ q[19+j] ^ q[16+j]
   * - Spare
     - XNOR2 of q[24+j] and q[19+j], into one input of the gate
   * - Kept gate
     - XNOR2 of the spare and q[16+j]

*Mapping.* Each gate takes the nearest free spare of the mapped master,
nearest pairs first, by the distance between cell centres. A spare is free
while its output drives nothing and every input is on its group's tie net.
Every other new input taps the register's output net or a net behind buffers
on it, whichever has a pin nearest the new load. The twelve spares stand 5.4
to 21.7 um from their gates.

*Routing.* The changed nets are the gates' old input nets, the tapped nets,
the spares' tie nets and the spares' new output nets, 72 in all. They lose
their wires and are routed in a session of their own, read from the patched
DEF, where every other net is held as special wiring. The router moves the
wires of plain nets beside those that it routes, whatever their wire type, so
the held nets keep exactly the base's wiring. A tapped net with wires above M3
counts 20 um farther, so that the taps favour nets on the lower layers.

Two of the changed nets run on M7 in the base, among them the old input net of
a hash gate, so the masks up to M7 change whatever layers the new wires take.
The top layer of the new wires is the lowest that lets the route close, tried
in turn from M5 to M7 by ``ECO_TOP_LAYERS``:

.. list-table:: Top layer of the new wires
   :header-rows: 1

   * - Top layer
     - Violations left after four rounds
     - Setup at SS, all paths (ps)
     - Hold at FF, all paths (ps)
   * - M3
     - 3
     - not timed
     - not timed
   * - M4
     - 1
     - not timed
     - not timed
   * - M5
     - 0
     - 34.3
     - 3.6
   * - M6
     - 1
     - not timed
     - not timed
   * - M7
     - 0
     - 33.7
     - 3.0

With M7 the new wires ran on M6 and M7 beside the clock tree's wires, which
made the clock of the worst hold path's registers 0.4 and 1.1 ps later; with
M5 these arrivals stay the base's. M3 and M4 are left out of the list to save
the two routes that fail for this change, and a change whose nets stay low
should start from M3.

Where a violation lies at a changed gate, the gate's two inputs may trade
nets, since the mapped gates are symmetric. On an earlier build of the base,
the spare's net reached one gate's pin beside a held wire only after the
trade.

Cutting a net that only lost pins back to its last junction and keeping its
wires above the top layer, so as to leave the upper masks, was tried
(``ECO_CUT = branches``). A held stub that lies over a pin that changes its
net shuts that pin off from the router, so such a net is routed anew all the
same, and here one of them runs on M7: with M4 as top layer the route closed
and changed the same masks. Extending a net that gained pins from its base
wires does not serve either, because the router rips up and lays anew a plain
net that it has to extend.

*Splice and checks.* The routed nets' wiring is put back into the patched
DEF, which the final database is read from. Every other net's wiring, the
supply wiring and every cell's place are compared with the base's DEF, the
router's checker runs over the whole layout, and no net may be open. The
change differs from the base on 13 layers: M1 to M7 and V1 to V6.

.. list-table:: Slack on the extracted wires, ps, in every mode
   :header-rows: 1

   * - Paths
     - Setup at SS, base
     - Setup at SS, changed
     - Hold at FF, base
     - Hold at FF, changed
   * - All
     - 34.4
     - 34.3
     - 3.7
     - 3.6
   * - Through the hash gates, and the spares when changed
     - 649.5
     - 563.1
     - 63.7
     - 63.9
