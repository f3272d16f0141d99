Drop at the top's slice connections
===================================

The sign-off drop analysis of the top read 7.93% on VDD and 7.34% on VSS
against the top's 2.0% limit, in both workloads, at one node per slice. The
runs below read the build of commit 3e604ca, with the top's final layout, the
sign-off's database of it and the sign-off's power tables and reports.

One node per slice
------------------

An OpenROAD session on the sign-off's database of the top repeated its VDD
analysis, with the sign-off's layer resistances, the power of the top's cells
from its power table, 38.73 mW per slice and the 28 M9 straps of VDD as feeds.
It read the same figure::

   Worstcase IR drop: 5.55e-02 V
   Percentage drop  : 7.93 %
   u_slice_7,VDD,M1,574.5120,43.0990,0.644463

Each slice is one node of the voltage file. A SPICE deck that
``write_pg_spice`` wrote of the same grid shows 1 mOhm resistors that join
the node to the centre of each of the 20 rectangles of the slice's VDD pin,
which are the middle of each of its 12 M5 straps and eight strap ends. None
of these points lies on a via. In the session's current file the M5 segments
that leave these 20 points carry 55.33 mA at every slice, which is 38.73 mW
at 0.7 V, so each slice's whole current enters the grid there.
From the bottom end of the west VDD strap of ``u_slice_7``, 1.47 mA flows
7.5 um along the 0.12 um M5 strap (3.86 ohm/um) to the first via, a drop of
43 mV on that segment alone.

The current then rises to the top's M6 straps through 120 M5 to M6 via pairs
per slice. Every pair carries some current, six to nine of them per slice
less than 0.01 mA, and few carry much of it. An even share would be 0.46 mA.

.. list-table::
   :header-rows: 1

   * - Slice
     - Via pairs
     - Least (mA)
     - Median (mA)
     - Most (mA)
     - Share of the 20 largest
   * - u_slice_0
     - 120
     - 0.001
     - 0.176
     - 2.505
     - 58%
   * - u_slice_1
     - 120
     - 0.000
     - 0.177
     - 2.505
     - 58%
   * - u_slice_2
     - 120
     - 0.000
     - 0.175
     - 2.460
     - 58%
   * - u_slice_3
     - 120
     - 0.000
     - 0.170
     - 2.447
     - 58%
   * - u_slice_4
     - 120
     - 0.000
     - 0.157
     - 2.420
     - 59%
   * - u_slice_5
     - 120
     - 0.000
     - 0.156
     - 2.433
     - 59%
   * - u_slice_6
     - 120
     - 0.001
     - 0.175
     - 2.405
     - 58%
   * - u_slice_7
     - 120
     - 0.003
     - 0.178
     - 2.496
     - 58%

The magnitudes of the via currents sum to 56.2 to 56.3 mA per slice, a little
more than the slice draws, so some current flows back down at the vias far
from the feeding points.

In the same session the slices were then given an abstract whose VDD and VSS
are split into one pin per strap (``VDD_0`` to ``VDD_11``, each joined to net
VDD in the database), with the same 38.73 mW each. The analysis kept one node
per pin, 12 per slice and 96 in all, and the drop grew::

   Worstcase IR drop: 7.29e-02 V
   Percentage drop  : 10.41 %
   u_slice_7,VDD_10,M1,600.9720,59.4000,0.627124

Each pin's twelfth of the current still enters at the centres of its
rectangles. A strap with one rectangle takes it at its middle, 3.5 um and
7.3 um from the two nearest vias. An earlier abstract with each strap as its
own port of one pin read exactly 7.93% with one node per slice, so no
abstract of either kind spreads the current to the vias.

The same runs also show the top's own cells beyond the 4.4 mV that the
pending row of the drop states. In the sign-off's own voltage files the cells
that draw power reach 14.6 mV on VDD and 12.8 mV on VSS, both at
``rebuffer37051`` in the channel between ``u_slice_3`` and ``u_slice_4``
(319.1, 56.4 um), and fillers reach 18.3 mV on VDD. The slice current that
enters at the middle of the straps pulls down the M6 straps that also feed
the channels.

Own check
---------

``make top-drop`` (doc/own_checks.rst, section Top drop) spreads each slice's
power evenly over its 120 connections per rail, 0.323 mW each, with the kit's
resistances, so M8 and M9 read 0.338 and 0.356 ohm/sq where the sign-off
took 0.401. At 4 threads it ran in 3 minutes 7 to 9 seconds on the shared
machine, at load averages of 4 to 14, and read the same figures each time::

   top_drop VDD func: PASS, top 1.44 % (limit 2): slice connections 1.44 % (10.1 mV at u_slice_7 600.972, 55.884), top cells 1.35 % (9.4 mV at clkbuf_0_clock_columns_1_1_1_net); with the slice's own 0.66 %: 2.10 % (limit 3)
   top_drop VDD single node: PASS, 7.86 % (55.0 mV at u_slice_7) with func power at one node of each slice, against the sign-off's 7.93 %, 0.9 % apart (at most 5 %); top cells 2.04 %
   top_drop VSS func: PASS, top 1.29 % (limit 2): slice connections 1.29 % (9.0 mV at u_slice_3 278.508, 77.100), top cells 0.99 % (6.9 mV at clkbuf_3_0__f_clock_columns_0_1_1_net); with the slice's own 0.66 %: 1.95 % (limit 3)
   top_drop VSS single node: PASS, 7.29 % (51.0 mV at u_slice_1) with func power at one node of each slice, against the sign-off's 7.34 %, 0.6 % apart (at most 5 %); top cells 1.78 %

.. list-table::
   :header-rows: 1

   * - Rail
     - Workload
     - Slice connections
     - Top cells
     - Top share (limit 2%)
     - Slice's own
     - Total (limit 3%)
   * - VDD
     - functional
     - 1.44%
     - 1.35%
     - 1.44%
     - 0.66%
     - 2.10%
   * - VDD
     - memory test
     - 1.44%
     - 1.35%
     - 1.44%
     - 0.66%
     - 2.10%
   * - VSS
     - functional
     - 1.29%
     - 0.99%
     - 1.29%
     - 0.66%
     - 1.95%
   * - VSS
     - memory test
     - 1.29%
     - 0.99%
     - 1.29%
     - 0.66%
     - 1.95%

The slice draws 38.73 mW in both workloads. Under the memory test that is the
figure of the top's memory-test drop analysis, larger than the 31.10 mW of the
slice's memory-test instance table. The memory test lowers the top's cells
from 15.9 to 13.3 mW, which moves the worst cell by less than 0.01 mV. With
the slices at one node the check reads 7.86% against 7.93% on VDD and 7.29%
against 7.34% on VSS. The difference comes from the kit's lower M8 and M9
resistances, because the check's setup with the sign-off's 0.401 ohm/sq for
both read 7.93%.

The self-test kept one of the 28 M9 straps of VDD, and the check failed on it
as it should, in 1 minute 31 to 40 seconds::

   top_drop VDD func: FAIL, top 449.85 % (limit 2): slice connections 449.85 % (3149.0 mV at u_slice_0 26.196, 55.884), top cells 449.55 % (3146.9 mV at clkbuf_0_clock_west_net); with the slice's own 0.66 %: 450.51 % (limit 3)

On the closing run
------------------

In run make-signoff-1 (f6bd424), on the top rebuilt with the new collars and
the changed hold repair, the sign-off's analysis read 7.56% on VDD and 8.09%
on VSS in both workloads, and the check read::

   top_drop VDD func: PASS, top 1.44 % (limit 2): slice connections 1.44 % (10.1 mV at u_slice_7 600.972, 55.884), top cells 1.12 % (7.8 mV at clock_slices_0_1_0); with the slice's own 0.66 %: 2.11 % (limit 3)
   top_drop VSS func: PASS, top 1.30 % (limit 2): slice connections 1.30 % (9.1 mV at u_slice_3 278.508, 77.100), top cells 0.99 % (7.0 mV at clkbuf_0_clock_columns_0_1_1_net); with the slice's own 0.66 %: 1.96 % (limit 3)
   top_drop VDD single node: PASS, 7.50 % (52.5 mV at u_slice_7) with func power at one node of each slice, against the sign-off's 7.56 %, 0.8 % apart (at most 5 %); top cells 1.97 %
   top_drop VSS single node: PASS, 8.04 % (56.3 mV at u_slice_1) with func power at one node of each slice, against the sign-off's 8.09 %, 0.7 % apart (at most 5 %); top cells 2.03 %

The memory-test workload read the same to 0.01%.

Not checked
-----------

The even spread over the vias is an assumption. The slice's own grid sets
the real share of each via, and the slice's own analysis feeds its pins as
ideal supplies, so the two shares are added at their worst points even where
these lie apart. The comparison at one node per slice ran in the functional
workload only. The sign-off's ``drop/VDD`` and ``drop/VSS`` items stay open,
and the M5 pin straps of the slice carry no current in the check, because
the analysis drops them with the slice's terminal.
