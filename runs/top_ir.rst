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

Supply grid across the levels
-----------------------------

Release 1.1 moves the boundary between the two levels' shares of the drop to
the M5 to M6 via where a top M6 row crosses a slice M5 strap (design plan,
section Supply crossings; design review P1 to P3). The runs below judged the
grid on routed layouts with ``signoff run ... --only ir`` (own ``--out``)
before the rebuild of run make-signoff-2. They ran in a scratch clone whose
files equalled the commits named, except the slice's strap width where a row
says so.

Slice, fed at the crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice was routed again from its grid at each strap width, at 5 threads,
and judged in the functional workload (the memory-test workload read within 0.01% of it at
0.12 um). The global route's overflow is the count of gcell edges over the
adjusted capacity, after the first route and after the repair; setup and
hold are the worst at SS and FF after global routing. Release 1.0's row is
from make-signoff-1, where the straps were ideal feeds.

.. list-table::
   :header-rows: 1

   * - Straps
     - Fed at
     - Drop VDD
     - Drop VSS
     - Worst point
     - Overflow at global route
     - Setup SS / hold FF at global route (ps)
   * - 0.12 um (release 1.0)
     - every strap, ideal
     - 0.66%
     - 0.62%
     - tag table macro, 4.65 mV
     - 15 / 35 edges
     - +12.2 / +13.4
   * - 0.12 um (09f7cdc)
     - 132 crossings per net
     - 1.33%
     - 1.35%
     - tag table macro, 9.31 mV
     - not recorded
     - not recorded
   * - 0.312 um (a55e02a)
     - 132 crossings per net
     - 0.82%
     - 0.82%
     - tag table macro, 5.76 mV
     - 32 / 51 edges
     - +15.2 / +13.5
   * - 0.408 um (trial, not landed)
     - 132 crossings per net
     - 0.74%
     - 0.74%
     - tag table macro, 5.17 mV
     - 79 / 123 edges
     - +9.3 / +13.5

The macros carry most of the slice's power in the analysis: 6.5 mW for each
128x64 and 6.0 mW for the 64x64, 31.9 of the slice's 38.9 mW. Each macro's
power is drawn at the middles of its M4 supply bars. At 0.12 um the tag
table's 8.6 mA reached the two VDD straps over it along its bars (up to
0.41 mA on a 2.5 um half bar, about 5 mV) and then along the straps to the
rows, which was the rest of its 9.3 mV; the worst standard cell read
4.35 mV. Widening the straps to 0.312 um cut the strap part and brought the
worst point to 5.76 mV. Every width routed with no router violation, and
0.312 um was kept.

Routed from synthesis at 8 threads, as ``make signoff`` builds it, the
0.312 um slice then missed its collar delay: 36.1 ps worst against 35 ps, at
18 of the tag table's write-data pins, and its sign-off setup read +24.5 ps
against release 1.0's +37.8 ps. The grid had drawn the rails' via stacks as
wide as the straps, 8, 6 and 5 cuts from M2 to M5 with M3 and M4 landings of
0.27 to 0.30 um at every rail, against 3, 2 and 2 cuts before, so each strap
took about eight M3 tracks at every rail beside it. Kept at two cuts
(362fc9c), the stacks gave the table's last row:

.. list-table::
   :header-rows: 1

   * - Slice, 0.312 um straps, 8 threads
     - Rail via stacks as wide as the strap (a55e02a)
     - Two cuts (362fc9c)
     - Release 1.0, 0.12 um straps
   * - overflow at global route, first / after repair
     - 32 / 51 edges
     - 20 / 32 edges
     - 15 / 35 edges
   * - routed setup SS / hold FF, own report (ps)
     - +27.6 / +13.4
     - +25.5 / +13.4
     - +29.5 / +13.4
   * - collar delay, worst and pins over 35 ps
     - 36.1 ps, 18 of 410
     - 34.9 ps, 0 of 410
     - 34.7 ps, 0 of 410
   * - drop fed at the crossings, VDD / VSS
     - 0.82% / 0.82%
     - 0.82% / 0.82%
     - 1.33% / 1.35% (0.66% / 0.62% with ideal straps)

Top, fed along its M9 pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was rebuilt from its floorplan on each slice abstract. With the
0.12 um slice's abstract and the new M6 rows, the placed top met its
floorplan check (largest distance from a strap end to its nearest via
0.394 um on VDD and 0.410 um on VSS) and setup by +71.3 ps, but the global
route stage stopped: its timing repair reached +14.7 ps by its own count and
was then taken back as a whole, because timed in full the result read
-332.8 ps, and the stage ended at the -109.8 ps it began with. Eight runs
that each left one kind of the repair's steps out, and one without the input
ports' extra hold, were taken back the same way (-220 to -339 ps timed in
full); release 1.0's database repaired to +0.1 ps with the same script. With the
0.312 um slice's abstract the same flow repaired to +25.1 ps and routed:

.. list-table::
   :header-rows: 1

   * - Top (routed, SS setup / FF hold)
     - Release 1.0, make-signoff-1
     - Release 1.1 trial (a55e02a)
   * - setup, worst, ps
     - +36.2
     - +41.5
   * - setup into the slices' pins (the buses over the slices), ps
     - +80.3
     - +75.2
   * - hold, worst, ps
     - +4.2
     - +4.8
   * - global route overflow, first route / after repair
     - 47 / 20 edges
     - 19 / 11 edges
   * - overflow left after detailed routing
     - 20 edges
     - 11 edges
   * - cells
     - 36,935
     - 37,097

A ``--only ir`` run reads each slice's power from the slice's whole sign-off
run on the same layout. The trial's first top run had none for the rebuilt
slice, and the analysis then gave each slice 0 W without a note (total power
15.6 mW, 0.87%): that run was discarded. The figures below come from a
scratch configuration that sets ``macro_mw.pfp_slice = 38.85``, the slice's
power in make-signoff-1:

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop (functional)
     - Worst point
     - With the slice's 0.82%
   * - VDD
     - 1.09% (7.61 mV)
     - ``clock_slices_1_repeater_1`` in the north strip (434.8, 115.3)
     - 1.91%
   * - VSS
     - 0.93% (6.52 mV)
     - the same cell
     - 1.75%

The worst point lies 5 um below the north strip's first M6 row and 1.6 um
above the slices' band, where the top's own M5 straps reach no row; the slice
nodes read 4.4 to 5.8 mV.

The ir check's own files show where each slice's current enters the top's
grid. ``runs/scripts/slice_entry.py`` reads ``ir/VDD.current.csv`` and sums
the current of the M5 to M6 via at every committed crossing::

   VDD: 132 crossings per slice, 55.50 mA per slice at 38.85 mW and 0.7 V
   slice at x 20.304: 132 vias carry current, 55.50 mA in all, least 0.193, median 0.384, most 0.872 mA; M5 wires inside the outline: 0
   slice at x 95.472: 132 vias carry current, 55.50 mA in all, least 0.167, median 0.341, most 0.943 mA; M5 wires inside the outline: 0
   slice at x 170.640: 132 vias carry current, 55.50 mA in all, least 0.128, median 0.350, most 1.051 mA; M5 wires inside the outline: 0
   slice at x 245.808: 132 vias carry current, 55.50 mA in all, least 0.093, median 0.371, most 1.071 mA; M5 wires inside the outline: 0
   slice at x 320.976: 132 vias carry current, 55.50 mA in all, least 0.057, median 0.374, most 1.220 mA; M5 wires inside the outline: 0
   slice at x 396.144: 132 vias carry current, 55.50 mA in all, least 0.029, median 0.367, most 1.242 mA; M5 wires inside the outline: 0
   slice at x 471.312: 132 vias carry current, 55.50 mA in all, least 0.065, median 0.377, most 1.172 mA; M5 wires inside the outline: 0
   slice at x 546.480: 132 vias carry current, 55.50 mA in all, least 0.098, median 0.379, most 1.009 mA; M5 wires inside the outline: 0

Each slice's whole current enters at its vias, and the top's analysis holds
no slice wire. The analysis still joins a slice's pin rectangles at one node,
as the slice's own analysis feeds all of them at one ideal supply, so the
current divides among the vias by the top's grid alone. The own check
``top-drop`` had spread it evenly; it is retired.

The rebuilt top in make-signoff-2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In make-signoff-2 (a506cbc) the top's own sign-off run read each slice's
38.8 mW from the slice's whole run on the same layout (326.1 mW in all), and
the drop passed in both workloads:

.. list-table::
   :header-rows: 1

   * - Rail
     - Slice, fed at the crossings
     - Top, functional
     - Top, memory test
     - Slice and top, functional
   * - VDD
     - 0.82%
     - 1.10% (7.68 mV, north strip)
     - 0.99%
     - 1.92%
   * - VSS
     - 0.82%
     - 0.95% (6.67 mV, north strip)
     - 0.89%
     - 1.78%

``runs/scripts/slice_entry.py`` on that run's ``ir`` files, for both
rails::

   VDD: 132 crossings per slice, 55.43 mA per slice at 38.8 mW and 0.7 V
   slice at x 20.304: 132 vias carry current, 55.43 mA in all, least 0.193, median 0.384, most 0.873 mA; M5 wires inside the outline: 0
   slice at x 95.472: 132 vias carry current, 55.43 mA in all, least 0.167, median 0.340, most 0.939 mA; M5 wires inside the outline: 0
   slice at x 170.640: 132 vias carry current, 55.43 mA in all, least 0.128, median 0.350, most 1.050 mA; M5 wires inside the outline: 0
   slice at x 245.808: 132 vias carry current, 55.43 mA in all, least 0.093, median 0.371, most 1.069 mA; M5 wires inside the outline: 0
   slice at x 320.976: 132 vias carry current, 55.43 mA in all, least 0.057, median 0.373, most 1.222 mA; M5 wires inside the outline: 0
   slice at x 396.144: 132 vias carry current, 55.43 mA in all, least 0.029, median 0.367, most 1.242 mA; M5 wires inside the outline: 0
   slice at x 471.312: 132 vias carry current, 55.43 mA in all, least 0.065, median 0.377, most 1.172 mA; M5 wires inside the outline: 0
   slice at x 546.480: 132 vias carry current, 55.43 mA in all, least 0.098, median 0.379, most 1.006 mA; M5 wires inside the outline: 0
   VSS: 132 crossings per slice, 55.43 mA per slice at 38.8 mW and 0.7 V
   slice at x 20.304: 132 vias carry current, 55.43 mA in all, least 0.217, median 0.415, most 0.869 mA; M5 wires inside the outline: 0
   slice at x 95.472: 132 vias carry current, 55.43 mA in all, least 0.190, median 0.376, most 0.871 mA; M5 wires inside the outline: 0
   slice at x 170.640: 132 vias carry current, 55.43 mA in all, least 0.154, median 0.371, most 0.895 mA; M5 wires inside the outline: 0
   slice at x 245.808: 132 vias carry current, 55.43 mA in all, least 0.118, median 0.364, most 1.042 mA; M5 wires inside the outline: 0
   slice at x 320.976: 132 vias carry current, 55.43 mA in all, least 0.082, median 0.374, most 1.023 mA; M5 wires inside the outline: 0
   slice at x 396.144: 132 vias carry current, 55.43 mA in all, least 0.031, median 0.375, most 1.240 mA; M5 wires inside the outline: 0
   slice at x 471.312: 132 vias carry current, 55.43 mA in all, least 0.031, median 0.367, most 1.223 mA; M5 wires inside the outline: 0
   slice at x 546.480: 132 vias carry current, 55.43 mA in all, least 0.079, median 0.384, most 1.114 mA; M5 wires inside the outline: 0

Each slice's whole current on each rail enters at its 132 crossing vias, and
the top's analysis holds no M5 wire inside a slice's outline.
