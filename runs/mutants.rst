Mutants
=======

The sign-off tool draws 30 mutants over all modules and 20 more in control
logic, and the bench's twelve runs must catch 26 and 14 of them. The slice's
draw (its RTL, simulated in the top's bench with the mutant in every slice)
was measured in its second whole sign-off run on commit ad37c15; the top's
draw was measured while the bench was written.

.. list-table::
   :header-rows: 1

   * - Level
     - General draw
     - Control draw
   * - slice
     - 22 of 30 (bar 26)
     - passed
   * - top
     - 23 of 30 (bar 26)
     - passed

Survivors of the slice's general draw, each of which still needs a sharper
test from the ports:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Why no run sees it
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

The bench's own notes list the top's seven survivors: a count bit above the
256-tag maximum, the March row order, the picker's order, the idle term of
port 1's ingress, the tag table's clearing data, the APB acknowledge
synchronizer's test-mode bypass, and one bit of slice 5's granted-tag logic.
