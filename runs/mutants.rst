The sign-off tool draws 30 mutants over all modules and 20 more in control
logic, and the bench's twelve runs must catch 26 and 14 of them. The slice's
draw (its RTL, simulated in the top's bench with the mutant in every slice)
was first measured in its second whole sign-off run on commit ad37c15, and
again with ``--only design,bench,mutants`` after the limits and tag-row runs
were sharpened (b691b2f). The top's draw mutates single instances.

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

Survivors of the top's general draw at b691b2f, each still owed a sharper
test:

* ``pfp_tag_tracker.sv:86`` in slice 5, bit 0 of the ack0 tag compare in the
  granted check;
* ``pfp_slice.sv:134`` in slice 5, bit 3 of the registered memory-test address;
* ``pfp_round_robin.sv:18`` in slice 1, the ack picker's rotation;
* ``pfp_ingress.sv:140`` in port 1, the ingress idle term under reset;
* ``pfp_record_prepare.sv:16`` in slice 1, bit 10 of an incremented count,
  above the 256 that the tags allow;
* ``pfp_tag_collar.sv:104`` in slice 6, the clearing data of the tag table;
* ``pfp_reset_sync.sv:19``, the test-mode bypass of the APB acknowledge
  synchronizer's reset.
