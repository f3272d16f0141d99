The sign-off of release 1.3, make-signoff-5
===========================================

A fresh clone of commit cbf76c2 with an empty build folder (a link to a new
folder under /var/cache) ran ``make signoff`` as its only command: exit 0,
47.9 minutes. The clone lay beside the project's checkout, so the sign-off's
lock check compared the locked limits, with the outline goals, and passed in
both configurations. The run built the slice from RTL to GDS and its views,
then the slice's sign-off, its memory-test drop run and own checks beside the
top's build from synthesis to GDS, then the top's sign-off, its memory-test
drop run, own checks, the spare cell check's self-test, the floorplan check's
self-test, the four-state reset check and flat timing. The stream hash is in
the RTL, so no metal-only change followed.

The recorded figures (runs/signoff.csv) were renewed by the sign-off command
with ``--record`` on layouts built from the same commits' flow (runs
slice-record-5 and top-record-8); the record check passed in both
configurations of this run. The final DEFs of both levels equal those of the
record runs to the byte.

Verdicts
--------

Whole runs (functional workload)::

   SIGNOFF PASS pfp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Drop under the memory-test workload (``-D activity=memory_test --only ir``)::

   pfp_slice  drop/VDD 0.82014 % (at most 1), 5.74 mV at u_collar_4.u_ram.u_macro (35.908, 13.92)
   pfp_slice  drop/VSS 0.81671 % (at most 1), 5.72 mV at u_collar_4.u_ram.u_macro (35.908, 13.92)
   pfp_top    drop/VDD 0.95657 % (at most 2), 6.7 mV at clkbuf_0_clock_columns_1_1_0_net (469.746, 59.67)
   pfp_top    drop/VSS 0.86929 % (at most 2), 6.08 mV at clkbuf_0_clock_columns_1_1_1_net (544.914, 84.78)

Main figures of the whole runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - pfp_slice
     - pfp_top
   * - setup at SS / hold at FF, worst of three modes (ps)
     - +43.7 / +11.3
     - +46.1 / +4.9
   * - die (um), area (um2)
     - 63.45 x 108.54, 6,886.9 (goal at most 6,887)
     - 613.98 x 135.54, 83,218.8 (goal at most 83,219)
   * - power, workload, typical corner (mW)
     - 38.89
     - 327.5
   * - static drop VDD / VSS, functional
     - 0.82% / 0.82%
     - 1.10% / 0.97%
   * - coverage, lines / branches
     - 100% / 100%
     - 99.7% / 99.7%
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 14 of 20
   * - cells placed / cell area
     - 22,697 / 2,989.0 um2
     - 39,850 / 5,520.7 um2
   * - requester sets (goals)
     - 1.618, 2.0004, 1.9992, 1.9992
     - 1.618, 2.0004, 1.9992, 1.9992

DRC (the top on 174 of its 868 windows, the slice on 36 of its 77, as the
sign-off draws them), LVS, electrical, crossings and routing are clean in
both. The top's crossings list the scan inputs into the slices on their
reason alone, and bit 1 of the slices' completion status as static.

Own checks on the final layouts
-------------------------------

::

   scan_shift slice: PASS, 4/4 chains shift, lengths 922 922 922 923
   vt_share slice: PASS, SLVT 8.4 % of 22697 cells (limit 32 %)
   collar_delay slice final: PASS, worst 33.8 ps at u_collar_4.u_ram.u_macro/wmask_in[2], median 32.0 ps, 0 of 410 pins over 35 ps
   outline slice: PASS, starting utilization 53.7 % of a core of 63.45 x 108.54 um (target 54 +- 1)
   spare_cells slice final: PASS, 0 misses over 686 planned spares
   scan_shift top: PASS, 36/36 chains shift, lengths 922 922 922 923 (eight times) 1351 1352 1352 1352
   vt_share top: PASS, SLVT 14.0 % of 39850 cells (limit 32 %)
   outline top: PASS, widest channel 11.718 um (limit 12), die 613.98 x 135.54 um, aspect ratio 4.53 (target 5 +- 0.5)
   spare_cells top final: PASS, 0 misses over 1791 planned spares
   spare_cells top final: FAIL, 2 misses over 1791 planned spares   (self-test: one spare moved, one untied)
   the spare cell check failed the moved and the untied spare, as it should
   the floorplan check failed the broken grid, as it should
   the floorplan check failed the scan pin on the north edge, as it should
   four-state reset check: PASS, every control output known for 400 cycles after both resets
   flat_timing: PASS

The floorplan check of the placed top (report floorplan_targets.txt) read
pins north 420, south 24, west 160, with 0 misses.

Flat timing across both levels, with extracted parasitics (ps)
--------------------------------------------------------------

::

   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS  reg setup  reg hold  seconds
   func     SS           43.5        0.0      27.3       0.0       43.5      27.3        5
   func     FF          289.7        0.0       4.8       0.0      342.6       4.8        5
   memtest  SS           43.5        0.0      27.3       0.0       43.5      27.3        5
   memtest  FF          289.7        0.0       4.8       0.0      342.6       4.8        5
   shift    SS         4462.6        0.0      26.8       0.0     4639.9      26.8        4
   shift    FF         4812.2        0.0       4.8       0.0     4812.2       4.8        4

make-signoff-4 against make-signoff-5
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-4 (8a859a9, release 1.2)
     - make-signoff-5 (cbf76c2, release 1.3)
   * - verdicts
     - SIGNOFF PASS, slice, base top and changed top
     - SIGNOFF PASS, slice and top
   * - slice setup SS / hold FF, sign-off (ps)
     - +27.7 / +10.9
     - +43.7 / +11.3
   * - top setup SS / hold FF, sign-off (ps)
     - changed +31.0 / +3.6
     - +46.1 / +4.9
   * - flat setup SS / hold FF (ps)
     - changed +38.3 / +3.6
     - +43.5 / +4.8
   * - dies (um)
     - 63.288 x 108.54, 613.818 x 135.54
     - 63.45 x 108.54, 613.98 x 135.54
   * - top drop VDD / VSS, functional (memory test)
     - 1.08% / 0.97% (0.93% / 1.10%)
     - 1.10% / 0.97% (0.96% / 0.87%)
   * - SLVT share, slice / top
     - 12.5% / 10.7%
     - 8.4% / 14.0%
   * - routed cells with spares, slice / top
     - 22,636 / 38,659
     - 22,697 / 39,850
   * - power, slice / top (typical corner)
     - 38.9 / 326.5 mW
     - 38.9 / 327.5 mW
   * - make signoff, minutes
     - 88.2
     - 47.9

Hand-off views and release runs
-------------------------------

``make views THREADS=8`` followed on the same clone and passed in 6.1 minutes
(exit 0), writing the slice's views under build/views/pfp_slice and the top's
under build/views/pfp_top, each timing view in a session with one corner
loaded. Its read-back of the timing views against the flow's routed reports
(ps)::

   pfp_slice func SS setup 43.7 flow 43.8 hold 30.1 flow 30.1
   pfp_slice func FF setup 155.4 flow 155.4 hold 11.4 flow 11.4
   pfp_slice shift SS setup 4735.2 flow 4732.8 hold 30.1 flow 30.1
   pfp_slice shift FF setup 4844.4 flow 4844.4 hold 11.4 flow 11.4
   pfp_top func SS setup 46.1 flow 46.1 hold 27.4 flow 27.3
   pfp_top func FF setup 301.3 flow 301.5 hold 4.9 flow 4.8
   pfp_top shift SS setup 4474.4 flow 4475.6 hold 26.4 flow 26.8
   pfp_top shift FF setup 4824.4 flow 4812.2 hold 4.9 flow 4.8

(memtest reads as func at both levels), with 251 pins at the slice and 604 at
the top, and the supplies VDD and VSS, alike in LEF and Liberty at each corner.

Then ``signoff run --release`` ran on each level, each with its own output
folder, on the same layouts::

   SIGNOFF PASS pfp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's took 9.4 minutes, beside the views, and the top's 24.8 minutes
(exit 0 both). Every figure of both equals that of the whole run above, but
for the time of the RTL simulation. A clean clone of f18f93c ran CI
(.ci/run, with an empty HOME) beside the top's release run and passed in
12.1 minutes (exit 0).

``make integration-tables INTEGRATION_RUNS=make-signoff-5`` on the same
build wrote the tables of doc/integration.rst. It first stopped on the top's
functional constraints, whose scan-port delay sets both bounds in one
command; the budget generator now reads that form (f18f93c).

What was not run, and weaknesses
--------------------------------

The top's DRC ran on 174 of its 868 windows and the slice's on 36 of 77, as
the sign-off draws them. Top hold at FF is +4.9 ps, near the 3 ps that the
top's ECO stage keeps in hand on its own extraction. Both dies sit within
0.2 um2 of their area goals, since the outline fixed at RTL freeze sets them.
Four of the top's 30 drawn mutants survive (runs/mutants.rst).
