Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through one area:
ordinary operation, limits, errors and mode changes, and budgets. A second
review of the plan followed. Every finding below was fixed in the
specification before the affected unit was written. The last column names the
test or run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A stream has three closed epochs and an open one. One port sends flush F, write W and flush F2 in consecutive cycles. The full ring is only visible in the update stage, after later descriptors have been dispatched, so a hold or replay lets F2 overtake W, or lets a fifth flush name the head slot and complete while older slots still count writes.
     - No hold on a full ring. With four closed epochs a write joins the youngest closed epoch and a flush waits on that same epoch, decided in the update stage from the forwarded record.
     - pipeline model; bench ``full_ring`` (six flushes with interleaved writes on one stream within one ack latency, and across two aliased requesters)
   * - R2
     - high
     - Tags 4 and 5 are outstanding in tag-table row 1. The picker reads row 1 for the ack of tag 5 in the cycle in which the update stage writes the record of new tag 6 into row 1. The read is undefined, so the ack decrements an unknown stream and slot.
     - The picker masks the row written at that edge and takes another acked tag, or none, that cycle.
     - pipeline model; bench ``tag_row``; the macro model returns X on a read of the row being written
   * - R3
     - high
     - A grant is made, the core domain is reset, the tag is granted again, and the old ack drains the new epoch. A spurious ack to a free tag wraps a count from 0 to 4,095. An ack in the first cycle after reset reads an unwritten row.
     - An ack is accepted only for a granted, unacked tag and only after initialisation. Others are dropped and logged with their tag. No decrement below zero. A core reset is allowed only with the root ports' reset and when no ack of an earlier grant can still arrive.
     - bench ``ack_errors`` and ``core_reset``
   * - R4
     - high
     - Port 0 sends a0 to slice A then 256 writes to slice B; port 1 sends b0 to slice B then 256 writes to slice A. a0 and b0 wait, every tag goes to later writes, and root ports that keep posted writes in arrival order never send them.
     - Replaced by the fix of second-review case 1: each port reserves its tags per slice in arrival order, so a write waits only for acks of earlier writes of its own port.
     - message model; bench ``limits`` with PCIe-ordered root ports
   * - R5
     - medium
     - One device streams writes into one stream. Its slice spends one update on the increment and one on the ack, so it retires half a write per cycle. Two writes per cycle needs traffic over at least five evenly loaded slices.
     - The interface states the traffic condition and the single-stream rate. The workload spreads many requesters over all slices and ports, with flushes.
     - bench ``workload`` (``FIGURE write_rate``, at least 1.99); bench ``single_stream`` measures half a write per cycle
   * - R6
     - medium
     - The controller sees every slice idle and starts March C- while a descriptor taken at the north pins a cycle earlier is still in the crossbar. Under steady traffic the block may never become idle.
     - Fixed start sequence: ready low, wait for idle, then hand over; a start that times out is abandoned and flagged; tables initialised again afterwards.
     - bench ``memory_test`` (start under traffic, start that times out, traffic after the run)
   * - R7
     - high
     - Counting every register of the plan, including the slice's own edge registers, descriptor to grant is 11 cycles against 10.
     - Empty queues pass transfers straight through and a slice's edge register is the first entry of its queue. The latency tables name every register (9 and 11 cycles).
     - bench ``latency`` (``FIGURE grant_latency_max`` at most 10, ``FIGURE flush_latency_max`` at most 14)
   * - R8
     - high
     - A write increment and an ack decrement to one stream on consecutive cycles, draining two epochs in one update. The one-cycle loop around the macros was estimated at 1,245 ps with RVT and 1,051 ps with LVT cells against 1,111 ps.
     - Written stage budget, LVT and SLVT cells in the loop, collar output hold folded into the bank select, one-hot head and thermometer closed count, counts computed ahead of the late select.
     - placed timing of the loop at SS with scan, OCV and uncertainty, recorded in runs/
   * - R9
     - medium
     - The collar mux drives the macro's 5 fF input. An AO22 adds 53 ps (RVT) or 42 ps (LVT) against the limit of 35 ps, and hold repair on the pin net adds more.
     - One mux level per input: an SLVT AOI22x1 with the test gating in its legs and an SLVT INVx4 at the pin (a NAND-NAND pair read 45.2 ps routed), a sharp-edged feed beside each leg held as built, hold delay ahead of the feed, no repair buffer on the pin net.
     - own script measuring the added delay of every collar at SS on the placed and routed design
   * - R10
     - medium
     - One broadcast March C- over addresses 0 to 127 aliases address 64 of the 64-row tag table onto row 0 and reports a failure in every slice.
     - A collar ignores operations at or above its macro's depth.
     - bench ``memory_test`` passes on good macros; bench ``memory_faults`` reports the right macro and first failing address for faults in a 128x64 and a 64x64 macro

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - Requesters A and B sit behind one root port. A writes data, then B writes a flag, which PCIe forbids to pass A's write. A hashes to a slice with every tag outstanding, B to another slice, and B is granted first. The plan required the root port to send B's write at once, which breaks PCIe order; holding it instead could deadlock the block.
     - Each ingress reserves, in arrival order, the port queue entry, tag or flush-queue entry of its oldest descriptor in the target slice before any later descriptor moves on. Tags are partitioned by port (tag bits 7:6). Root ports may send granted writes in arrival order.
     - message model; bench ``limits`` (PCIe-ordered root port with one slice's tags exhausted)
   * - S2
     - high
     - The block is quiet when a memory test starts. As ready falls, port 3 accepts a write and two cycles later a flush. Both are still in the pin register and hash stage, where no budget is spent yet, so the controller sees everything idle and hands over the macros. The write's count is lost and the flush completes early or never.
     - Idle counts the ingress stages as busy and must hold for 16 consecutive cycles, longer than the trip from a port to a slice's status output, after ready is low at every port.
     - bench ``memory_test`` (start under traffic, with descriptors accepted in the cycles around the fall of ready)
   * - S3
     - medium
     - An APB read is sampling the core's read data when a core reset alone clears it, so the read returns a mix of old and cleared bits. A short reset that ends before the bridge drops its request makes the core serve the request twice, and the second acknowledge ends the next access early.
     - The core-side acknowledge and read data are outside the core reset; only a low request clears the acknowledge. Requests wait for the end of a core reset; new requests wait for the acknowledge to be low. Both single-domain resets are specified.
     - bench ``core_reset`` (APB access across a core reset, served once) and ``apb_reset``

Review of the test clock change
-------------------------------

The APB multiplexer's test input was moved from the ``scan_clk`` pin to the
core multiplexer's output after the top's first routed trial, and lockup
latches were added where the top's chains change clock. The change was
reviewed in the same way, against the statement of work and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - medium
     - Without case analysis on ``test_mode`` in the functional modes, the core clock reaches every APB register through the test input, and the bridge's crossings are timed and hold-repaired as 900 MHz paths.
     - None needed: the functional and memory-test constraints hold ``test_mode`` at 0 by case analysis, which stops the core clock at the multiplexer.
     - sign-off timing and crossings of the top in ``func`` and ``memtest``
   * - T2
     - medium
     - In the RTL alone the test input is the core tree's root, so the APB tree must match the whole core insertion delay with cells that scale differently over corners; in capture (``test_mode`` 1, ``scan_en`` 0) the bridge's crossings then see that skew.
     - The layout hangs the test input on the run west of the core trunk, ahead of the tap's own buffer, and sets the APB tree's delay buffers for the smaller worst skew at SS and FF. Capture is not one of the three timed modes; the skew is reported by the clock tree stage.
     - the top's clock tree report (APB registers against core registers at SS and FF); flat timing in ``shift``
   * - T3
     - low
     - ``test_mode`` falls while ``clk`` and ``pclk`` run; the and-or multiplexer can pass a runt pulse, which now reaches both trees.
     - The interface specification requires ``test_mode`` to change only under both resets, held 8 cycles of their own clocks after it falls.
     - interface specification, section Modes


Supply grid across the levels
-----------------------------

Release 1.0 left the top's static drop open: its analysis drew each slice's
current at the middles and ends of the slice's 0.12 um M5 straps, 7.5 um
from the nearest via at the strap ends, while the slice's own analysis took
those straps as ideal feeds. The plan's Power section was revised so that the
two levels' shares meet at the M5 to M6 via, and the revision was reviewed
against the statement of work, the plan and the release 1.0 records, working
against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - With the slice fed at the M5 to M6 vias and its abstract still giving each whole strap as a pin, the top's analysis also draws the slice's current at the strap's rectangle centres, so the M5 between a centre and its via is in both shares. In release 1.0 that stub carried 1.47 mA lumped at its end, 42.6 mV, nine times the 4.6 mV of the same current drawn along the strap.
     - The level boundary is the M5 to M6 via. The slice's abstract gives its supply pins as the M5 rectangles at the crossing points, the rest of each strap under the M5 obstruction; the slice's analysis is fed at those points. One committed set of points feeds the top's grid script, the abstract writer and the slice's sign-off configuration (plan, section Supply crossings).
     - slice sign-off drop fed at the crossings within 1.0% and top sign-off drop within 2.0%, in both workloads, their sum within 3% (runs make-signoff-2 and make-signoff-3); the record of the top's analysis with each slice's current entering at the vias (runs/top_ir.rst, section Supply grid across the levels)
   * - P2
     - high
     - The plan fed the top at points on M9 at a bump pitch that no document gives. Point feeds at a 100 um pitch add about 28 mV (4.0%) of sideways drop along M8 and M6 that no share covers.
     - The top is fed along its M9 supply pins, as the sign-off feeds a block. The integration notes state that the chip's grid above M9 holds the pins at the supply, with its own budget.
     - integration notes, section Power grid
   * - P3
     - medium
     - A via row at both ends of every strap at the 10.8 um M6 pitch needs 108.672 um against the slice's 108.54 um, so one net misses its row at the north end. One die-wide M6 pattern moved to fit the slices drops the south strip's rows.
     - M6 pitch over the slices 10.752 um (168 M6 tracks, within the 10.787 um that fits), the slice's straps all cut 0.156 um inside its north and south edges, and a separate M6 stripe set for the strips.
     - the top's floorplan check on the placed top: every slice strap has a via within 0.5 um of each end, the strips keep their rows (seen to fail on release 1.0's placed top, 384 misses, and in its self-test); the top's routing overflow before and after (runs/top_ir.rst)

Stream hash change
------------------

Release 1.1's hash puts every single-function endpoint on buses 0 to 31 into
slice 0, so one endpoint per root port on buses 1 to 4 is retired at half a
write per cycle instead of two, and the functions of one device, the devices
of one bus or the endpoints below a switch use one to four slices. The workload run picks its
requesters slice by slice and never met such a set. Release 1.2's hash
(interface specification, section Stream hash) was first applied as a
metal-only change of release 1.1's layouts (design plan, section Metal-only
changes), signed off at 8a859a9, and the layouts since carry it in their RTL.
The findings below concern that change.

The weakness itself is covered by the workload run of the testbench on both
hashes at 8a859a9: with ``+hash=base`` on release 1.1's RTL, one endpoint per
root port reaches 0.48 writes per cycle in one slice and the switch set 0.96
in two; with release 1.2's hash they reach 1.62 and 2.00
(runs/stream_hash.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The sets must be measured, but the testbench may have at most twelve runs and 40 seconds for all of them
       together, and it already has twelve. A run per set would break the design check, and measuring the sets on
       release 1.2's hash alone gives nothing to compare them with.
     - The four sets are measured inside the workload run, after its own window, whose ``write_rate`` figure
       stays as it was, in windows of 2,500 cycles. The power window ends where the workload's own traffic ends
       (``FIGURE power_end_ns``). Release 1.1's figures come from the same testbench on the base RTL with
       ``+hash=base``, outside the configuration's runs, where the targets are only printed.
     - sign-off design, bench and goals checks of the top's configuration (twelve runs); ``make hash-sets-base``
       and ``make hash-sets`` at 8a859a9 (runs/stream_hash.rst)
   * - E2
     - medium
     - A hash with bus bit 3 in the slice bits has rank 12 and spreads the functions of a device and devices 0 to
       7 of a bus over eight slices, yet with 16 buses per root port the endpoints on buses 18 to 25, the first
       eight of the port that owns buses 18 to 33, use six slices.
     - The slice bits are bus bits 2:0 (requester bits 10:8), device bits 2:0 (requester bits 5:3) and function
       bits 2:0, and no other requester bit.
     - the stream hash check's property 2, whose self-test fails a hash with bus bit 3; the workload run's switch
       set (``switch_endpoints_rate`` at least 1.99, root port 1 on buses 18 to 25)
   * - E3
     - medium
     - Spare flip-flops made dont_touch with the other spares stop the clock tree builder, so the base does not
       build at either level.
     - Only the combinational spares and the tie cells are dont_touch. The spare flops are fixed but free, are
       connected to the core clock before the tree is built, and the tree takes them as leaves (design plan,
       section Spare cells).
     - the base built and signed off at both levels (slice-record-4, top-record-7, and again in make-signoff-4; the layouts of release 1.3 in make-signoff-5); the spare cell check on both
       final layouts, which holds every spare flop's clock pin on a leaf of the core clock tree; the sign-off's
       clock checks
   * - E4
     - medium
     - The change started from the base's routed database, before its own ECO stage and fill, lacks the
       repeaters, resized drivers, hold buffers and fill of the final layout that the frozen table names, so
       ``base_layers`` fails.
     - The change starts from the base's final database, written after its ECO stage and fill, and the frozen
       table names that layout's DEF.
     - the change's ``frozen`` check (``base_layers``, ``placement``), with no cell added, removed, resized or
       moved (runs hash-eco-2 and make-signoff-4)
   * - E5
     - medium
     - An incremental route moves neighbouring wires and the clock trunk in the north strip, where top hold is
       thin, and a frozen table that held only M8 and M9 would pass it with most masks changed.
     - Only the changed nets are routed, in a session where every other net is held as special wiring, and
       their new wiring is spliced back. The frozen table keeps ``clock_tree`` and lists every layer that the
       change is not meant to cut.
     - the unchanged-wiring check (every other net's wiring the base's); the ``frozen`` layer items; flat hold at
       FF in all three modes on the changed layout; the count of changed masks (runs hash-eco-2 and make-signoff-4)
