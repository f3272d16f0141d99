The sign-off of release 1.1, make-signoff-3
===========================================

A fresh clone of commit 086b16b with an empty build folder (a link to a new
folder under /var/cache) ran ``make signoff`` as its only command: exit 0,
101.4 minutes. The clone lay beside the project's checkout, so the sign-off's
lock check compared the locked limits and passed at both levels. The run
built the slice from RTL to GDS and its views, then the slice's sign-off, its
memory-test drop run and own checks beside the top's build from synthesis to
GDS, then the top's sign-off, its memory-test drop run, own checks, the
floorplan check's self-test, the four-state reset check and flat timing.

Since make-signoff-2 (a506cbc), the slice's grid gives the vias from the
macros' M4 supply bars to its M5 straps an M4 shape as tall as their cuts
(a3aaa21, runs/extraction.rst), and buffers beside the collar legs drive their
select and test inputs (c2b9d87, runs/collar_delay.rst). The recorded figures
(runs/signoff.csv) were renewed before (69cb1d2), by the sign-off command with
``--record`` on layouts built from c2b9d87 at the same thread count (runs
slice-record-3 and top-record-6 under collar-trial-3 in runs/README.rst). The
final netlists of make-signoff-3 equal those of that build, and the record
check passed at both levels.

Verdicts
--------

Whole runs (functional workload)::

   SIGNOFF PASS pfp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Drop under the memory-test workload (``-D activity=memory_test --only ir``)::

   pfp_slice  drop/VDD 0.82114 % (at most 1), 5.75 mV at u_collar_4.u_ram.u_macro (35.812, 13.92)
   pfp_slice  drop/VSS 0.82086 % (at most 1), 5.75 mV at u_collar_4.u_ram.u_macro (35.812, 13.92)
   pfp_top    drop/VDD 0.99229 % (at most 2), 6.95 mV at clkbuf_0_clock_columns_1_1_0_net (544.914, 88.29)
   pfp_top    drop/VSS 0.96257 % (at most 2), 6.74 mV at clkbuf_0_clock_columns_1_1_0_net (544.914, 88.56)

Main figures of the whole runs: slice setup +6.1 ps, hold +12.4 ps, 38.8 mW,
drop 0.82% VDD and 0.82% VSS, coverage 100% of lines and branches, mutants
26 of 30 and 18 of 20; top setup +25.1 ps, hold +4.0 ps, 325.8 mW, drop
1.14% VDD and 1.01% VSS, coverage 99.7% of lines and branches, mutants 26 of
30 and 14 of 20. DRC (the top on 174 of its 868 windows, the slice on 36 of
77, as the sign-off draws them), LVS, electrical and routing are clean at both
levels.

Own checks on the final layouts
-------------------------------

::

   scan_shift slice: PASS, 4/4 chains shift, lengths 922 922 922 923
   vt_share slice: PASS, SLVT 8.8 % of 21926 cells (limit 32 %)
   collar_delay slice final: PASS, worst 33.9 ps at u_collar_4.u_ram.u_macro/wmask_in[61], median 32.1 ps, 0 of 410 pins over 35 ps
   outline slice: PASS, starting utilization 53.8 % of a core of 63.29 x 108.54 um (target 54 +- 1)
   scan_shift top: PASS, 36/36 chains shift, lengths 922 922 922 923 (eight times) 1351 1352 1352 1352
   vt_share top: PASS, SLVT 11.5 % of 36644 cells (limit 32 %)
   outline top: PASS, widest channel 11.880 um (limit 12), die 613.82 x 135.54 um, aspect ratio 4.53 (target 5 +- 0.5)
   the floorplan check failed the broken grid, as it should
   four-state reset check: PASS, every control output known for 400 cycles after both resets
   flat_timing: PASS

Final-netlist simulations
-------------------------

The sign-off's gate-level check runs every bench run on the synthesized and
on the final netlist of each level, from three seeds and from all ones; the
memory-test run's lines:

::

   pfp_slice final/test=memory_test passes from seed1, seed2, seed3, ones
   pfp_top final/test=memory_test passes from seed1, seed2, seed3, ones

Flat timing across both levels, with extracted parasitics (ps):

::

   flat, all paths and between registers only (ps)
   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS  reg setup  reg hold  seconds
   func     SS           30.0        0.0      31.7       0.0       30.0      31.7       15
   func     FF          303.1        0.0       3.9       0.0      333.7       3.9       15
   memtest  SS           30.0        0.0      31.7       0.0       30.0      31.7       15
   memtest  FF          303.1        0.0       3.9       0.0      333.7       3.9       16
   shift    SS         4612.5        0.0      31.7       0.0     4612.5      31.7       11
   shift    FF         4786.7        0.0       3.9       0.0     4786.7       3.9        9

make-signoff-2 against make-signoff-3
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-2 (a506cbc)
     - make-signoff-3 (086b16b)
   * - verdicts
     - slice SIGNOFF PASS, top SIGNOFF OPEN (DRC on a tool row)
     - SIGNOFF PASS at both levels
   * - top DRC, rule M4.W.3
     - 274 markers on the macro pin vias
     - none
   * - slice setup SS / hold FF, sign-off (ps)
     - +22.7 / +13.0
     - +6.1 / +12.4
   * - top setup SS / hold FF, sign-off (ps)
     - +11.2 / +3.2
     - +25.1 / +4.0
   * - flat setup SS / hold FF (ps)
     - +33.9 / +3.1
     - +30.0 / +3.9
   * - slice drop VDD / VSS, functional
     - 0.82% / 0.82%
     - 0.82% / 0.82%
   * - top drop VDD / VSS, functional
     - 1.10% / 0.95%
     - 1.14% / 1.01%
   * - collar delay, worst / median
     - 34.8 / 32.9 ps
     - 33.9 / 32.1 ps
   * - SLVT share, slice / top
     - 9.3% / 11.3%
     - 8.8% / 11.5%
   * - routed cells, slice / top
     - 21,842 / 36,988
     - 21,926 / 36,644
   * - power, slice / top (typical corner)
     - 38.8 / 326.1 mW
     - 38.8 / 325.8 mW

The slice's setup slack fell from +22.7 to +6.1 ps. Its worst path in both
runs is an input port path through the hold delay that the port budgets ask
for (``ack0_tag[1]`` through five delay cells in this run), and it moves with
where hold repair puts that delay, not with the collars.

Hand-off views and release runs
-------------------------------

``make views THREADS=8`` followed on the same clone and passed in 14.8
minutes (exit 0). Its read-back of the timing views against the flow's
routed reports::

   pfp_slice func SS setup 7.4 flow 7.4 hold 38.6 flow 38.7
   pfp_slice func FF setup 143.1 flow 143.0 hold 12.4 flow 12.4
   pfp_top func SS setup 25.5 flow 26.3 hold 31.7 flow 31.7
   pfp_top func FF setup 285.8 flow 286.1 hold 4.0 flow 3.9

Then ``signoff run --release`` ran on each level in turn, each with its own
output folder, on the same layouts::

   SIGNOFF PASS pfp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's took 19.3 minutes and the top's 43.5 minutes (exit 0 both), with
the same figures as the whole runs above. A clean clone of b45a735 ran CI
(.ci/run) beside the slice's release run and passed in 15.8 minutes.

What was not run
----------------

The top's DRC ran on 174 of its 868 windows and the slice's on 36 of 77, as
the sign-off draws them. The top's hold is +4.0 ps at FF in sign-off and +3.9
ps flat, near the ECO's 3 ps margin.
