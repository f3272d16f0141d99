The sign-off tool draws 30 mutants over all modules and 20 more in control
logic, and the bench's twelve runs must catch 26 and 14 of them. The slice's
draw (its RTL, simulated in the top's bench with the mutant in every slice)
was first measured in its second whole sign-off run on commit ad37c15, and
again with ``--only design,bench,mutants`` after the limits and tag-row runs
were sharpened (b691b2f). The top's draw mutates single instances. Both
draws were measured again on the RTL of 4778c9b, which is that of b691b2f,
after the ack-errors run was given a repeated ack for every tag.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - General draw
     - Control draw
   * - slice
     - ad37c15
     - 22 of 30 (bar 26)
     - passed
   * - slice
     - b691b2f
     - 26 of 30, passed
     - passed
   * - top
     - b691b2f
     - 23 of 30 (bar 26), open
     - passed
   * - slice
     - 4778c9b
     - 26 of 30, passed
     - passed
   * - top
     - 4778c9b
     - 24 of 30 (bar 26), open
     - passed

The slice's first survivors and what took them:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Why the first runs missed it
   * - ``pfp_flush_queue.sv:95``, the error bit of one flush-queue entry stuck at 0
     - malformed descriptors never reach the high entries of a slice's flush queue
   * - ``pfp_flush_queue.sv:116``, the clear of one entry's written bit
     - the same entries are never used
   * - ``pfp_arrival_order.sv:34``, the 13th arrival-order entry
     - the four port queues of a slice are never full together
   * - ``pfp_round_robin.sv:18``, picker request 65 stuck at 0
     - tag 65 is also found by the picker's second pass, so only the order of acks changes, which is free
   * - ``pfp_tag_ram.sv:12``, tag-table mask bit 51 stuck at 1
     - the tags that share a tag-table row in the runs belong to streams that agree in stream bit 3
   * - ``pfp_tag_tracker.sv:115``, the row compare of design review R2 off by one row
     - the two-state simulator turns the macro model's X into a value that the runs then do not notice
   * - ``pfp_slice.sv:528``, flushes counted as writes in flight
     - it only delays writes while flushes are in flight, which the limits do not bound
   * - ``pfp_stream_ram.sv:11``, bank 3's write clock inverted
     - in a zero-delay simulation a write on the falling edge is seen by the next read as well

The flush-queue, arrival-order and tag-table mask mutants are caught since
b691b2f: the limits run fills every flush-queue entry of every slice with
malformed descriptors and floods one slice from all four ports, and the
tag-row run holds each lane of a row while the other three are rewritten for
another stream. The other four still survive.

The top's general draw at b691b2f left seven survivors. The ack-errors run
now takes the first of them. It acknowledges every tag of every slice once on
each ack port, in two rounds, and then sends each ack again, which the slice
must drop and log. With the mutant, the ack0 ack of tag 0x76 in slice 5 also
clears the granted bit of tag 0x77, so the fabric's ack for tag 0x77 is
dropped and shows in ``ACK_ERROR``. The other six change nothing that the
interface specification defines, or nothing that the bench can produce.
Each was also simulated in all twelve runs, and no printed line differed from
the run without a mutant except where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no run sees it
   * - ``pfp_slice.sv:134`` in slice 5, bit 3 of the registered memory-test
       address inverted
     - The collars use the inverted address for reads, writes and the logged
       failing row alike, so the March visits the rows in another order and
       logs the row that failed. With one stuck cell the result is the same.
       Two failing rows in one macro that differ in bit 3 would show another
       first failing address, but the macro models' fault hook holds one cell.
   * - ``pfp_round_robin.sv:18`` in slice 1, bit 2 of ``last`` inverted in the
       compare for picker request 248
     - Equivalent. ``248 > last`` depends only on bits 7:3 of ``last``.
   * - ``pfp_ingress.sv:140`` in port 1, the ingress idle flag held at 1
     - The memory-test controller still needs 16 idle cycles of the crossbar
       stages and the slices. A descriptor leaves the ingress within two
       cycles unless a budget holds it, and a missing budget keeps its slice
       busy. ``MBIST_CYCLES`` read the same in every run.
   * - ``pfp_record_prepare.sv:16`` in slice 1, bit 10 of the incremented count
       of slot 2 stuck at 0
     - Unreachable. A count never exceeds 256, the tags of a slice, so bit 10
       of the count plus one is always 0.
   * - ``pfp_tag_collar.sv:104`` in slice 6, the clearing data of the tag table
     - The initialiser then writes the update stage's record instead of zeros.
       Only acked tags are picked, and the grant of a tag writes its lane
       before it can be acked, so no lane is read before it is written.
   * - ``pfp_reset_sync.sv:19``, the APB reset synchronizer bypassed
     - The bridge leaves the APB reset at the rise of ``preset_n`` instead of
       two ``pclk`` edges later. In simulation that only removes wait states
       after an APB reset, which the interface specification does not bound.
       The apb-reset run ended 54 core cycles sooner and passed.

The RTL of the core reset entry's mend (0c90d96) moved the top's general
draw: one of its 30 mutants now sits in the new synchronizer of ``preset_n``
in the core domain. In the first whole sign-off of that RTL the draw caught
25 of 30 (bar 26), control 14 of 20. Four survivors are those of the table
above: the picker compare of slice 1, the ingress idle flag of port 1, bit 10
of slot 2's count in slice 1, and the tag table's clearing data in slice 6.
The fifth was new:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no run saw it, and what takes it
   * - ``pfp_reset_sync.sv:27``, the test bypass input of
       ``u_core_apb_reset_sync`` (``preset_n`` into the core domain) stuck at
       0
     - In test mode the core side then never serves an APB access; no run
       used test mode. The apb-reset run now ends with an access in capture
       mode, where ``scan_clk`` runs both domains and the pins drive the
       resets: with the mutant in a copy of the RTL the read of ``ID`` is not
       ended after 40 wait states.

With that run (0031e07's testbench) ``signoff run signoff/pfp_top.toml --only
design,bench,coverage,mutants`` caught 26 of 30, control 14 of 20, and the
slice's whole sign-off 26 of 30 and 18 of 20. The other four survivors stand
as the table above gives them.

A lost reset of the tag tracker's acked set
-------------------------------------------

One fault outside the draws passed every run: ``pfp_tag_tracker.sv`` line
75, the reset of ``acked`` (the tags whose ack a slice has taken and not yet
applied) removed. The bench starts from zeros, and no run pulled ``rst_n``
low while a slice held such a tag: a slice applies one a cycle, so it holds
them only for a cycle or two after acks into it arrive on both ports. Read
from the RTL, not traced: each tag that keeps its bit through the reset is
applied after it and returns a tag credit to the top's budget for its port,
which then stands above its full count, so the ingress is never idle again.

The ``core_reset`` run now ends with such a reset (1de3fe0). It grants 128
writes in slice 5 over the four ports, sends their acks two a cycle, pulls
``rst_n`` low about two cycles after the last, and then starts a memory
test, which must pass. On a copy of the RTL with the fault, built with
``make bench``'s sources and options, the run fails: the test is abandoned,
STATUS reading 0x11, and the ports reopen 1,033 cycles after its start, with
``MBIST_TIMEOUT`` at 1,024. On the RTL all twelve runs pass.

The four-state reset check passed on the same copy: with ``acked`` at X from
the start, no control output was unknown in the 400 cycles that it watches,
in which no descriptor or ack arrives.

At 1de3fe0, ``signoff run --only lock,design,bench,coverage,mutants`` (the
CI's function checks, side by side with 7 threads each) caught 26 of 30 and
18 of 20 on the slice and 26 of 30 and 14 of 20 on the top. The four
general survivors of each level are those named above.
