The sign-off of release 1.1, make-signoff-2
===========================================

A fresh clone of commit a506cbc with an empty build folder (a link to a new
folder under /var/cache) ran ``make signoff`` as its only command: exit
0, 107.9 minutes. A first such run at acd8acb was stopped after 5
minutes, when the top's DRC failed in top-record-2 (runs/extraction.rst), and
restarted at a506cbc with the DRC item on its ``tool:`` row. It built the slice from RTL to GDS and its views,
then the slice's sign-off, its memory-test drop run and own checks beside the
top's build from synthesis to GDS, then the top's sign-off, its memory-test
drop run, own checks, the floorplan check's self-test, the four-state reset
check and flat timing, and the own check that holds the top's M4.W.3
markers to the macros' pins, with its self-test. The clone lay outside the
folder that holds the locked limits, so the sign-off's lock check had
nothing to compare and gave N/A; ``signoff lock`` passes in the project's
own checkout at the same commit.

The recorded sign-off figures (runs/signoff.csv) had been renewed before, by
the sign-off command with ``--record`` on layouts built from the same
commits at the same thread count (runs slice-record-2 and extract-top-3),
and the record check passed at both levels.

``make views THREADS=8`` followed on the same clone and failed its
read-back after 14 minutes (exit 2)::

   error: slack off by more than 5 ps: SS setup 33.9 against 12.4 in the flow; FF setup 289.2 against 271.0 in the flow

The hand-off constraints had resolved the port budgets' reference register
before the extracted wires were read, and the flow's routed report, since
9c54361, after. 35cbc37 reads the wires first; ``make views`` then ran again
on the same layouts with that one script changed, and passed in 13.4
minutes (exit 0).

Verdicts
--------

Whole runs (functional workload)::

   SIGNOFF PASS pfp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pfp_top (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
           fail rule/M4.W.3: 274 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (208.97, 7.53) in pfp_top, (209.28, 7.53) in pfp_top, (208.58, 8.30) in pfp_top and 271 more; stock blocks have none [open: tool: ...]

Drop under the memory-test workload (``-D activity=memory_test --only ir``)::

   pfp_slice  drop/VDD 0.821 % (at most 1), 5.75 mV at u_collar_4.u_ram.u_macro (35.812, 13.92)
   pfp_slice  drop/VSS 0.82071 % (at most 1), 5.75 mV at u_collar_4.u_ram.u_macro (35.812, 13.92)
   pfp_top    drop/VDD 0.99086 % (at most 2), 6.94 mV at clkbuf_leaf_23_clock_columns_0_1_0_net (187.164, 133.65)
   pfp_top    drop/VSS 0.89429 % (at most 2), 6.26 mV at clkbuf_0_clock_columns_1_1_1_net (544.914, 95.04)

Main figures of the whole runs: slice setup +22.7 ps, hold +13.0 ps,
38.8 mW, drop 0.82% VDD and 0.82% VSS, coverage 100% of lines and branches,
mutants 26 of 30 and 18 of 20; top setup +11.2 ps, hold +3.2 ps, 326.1 mW,
drop 1.10% VDD and 0.95% VSS, coverage 99.7% of lines and branches, mutants
26 of 30 and 14 of 20. LVS is clean at both levels, DRC at the slice; the
record check passed at both.

Own checks on the final layouts
-------------------------------

::

   scan_shift slice: PASS, 4/4 chains shift, lengths 922 922 922 923
   vt_share slice: PASS, SLVT 9.3 % of 21842 cells (limit 32 %)
   collar_delay slice final: PASS, worst 34.8 ps at u_collar_2.u_ram.u_macro/wdata_in[22], median 32.9 ps, 0 of 410 pins over 35 ps
   outline slice: PASS, starting utilization 53.8 % of a core of 63.29 x 108.54 um (target 54 +- 1)
   macro_pin_markers top: PASS, all 274 markers of M4.W.3 lie on the M4 pins of the macros inside the 8 slices
   the macro pin check failed the moved marker, as it should
   scan_shift top: PASS, 36/36 chains shift, lengths 922 922 922 923 (eight times) 1351 1352 1352 1352
   vt_share top: PASS, SLVT 11.3 % of 36988 cells (limit 32 %)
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

   pfp_slice gatesim final/test=memory_test: passes from seed1, seed2, seed3, ones
   pfp_top   gatesim final/test=memory_test: passes from seed1, seed2, seed3, ones

Flat timing across both levels, with extracted parasitics (ps):

::

   flat, all paths and between registers only (ps)
   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS  reg setup  reg hold  seconds
   func     SS           33.9        0.0      29.5       0.0       49.9      29.5       13
   func     FF          289.4        0.0       3.1       0.0      368.5       3.1       13
   memtest  SS           33.9        0.0      29.5       0.0       49.9      29.5       13
   memtest  FF          289.4        0.0       3.1       0.0      368.5       3.1       14
   shift    SS         4595.7        0.0      29.5       0.0     4595.7      29.5       10
   shift    FF         4781.4        0.0       3.1       0.0     4781.4       3.1       10

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-1 (release 1.0, f6bd424)
     - make-signoff-2 (release 1.1)
   * - slice setup SS / hold FF, sign-off (ps)
     - +37.8 / +12.3
     - +22.7 / +13.0
   * - top setup SS / hold FF, sign-off (ps)
     - +58.5 / +3.0
     - +11.2 / +3.2
   * - flat setup SS / hold FF (ps)
     - +47.5 / +4.2
     - +33.9 / +3.1
   * - slice drop VDD / VSS, functional
     - 0.66% / 0.62% (straps as ideal feeds)
     - 0.82% / 0.82% (fed at the crossings)
   * - top drop VDD / VSS, functional
     - 7.56% / 8.09% (open, tool row)
     - 1.10% / 0.95% (fed along the M9 pins)
   * - electrical, DRC, LVS, routing
     - pass at both levels
     - electrical, LVS and routing pass at both levels; DRC passes at the slice and is open at the top on its tool row (274 M4.W.3 markers on macro pins)
   * - collar delay, worst
     - 34.7 ps
     - 34.8 ps
   * - SLVT share, slice / top
     - 9.3% / 13.0%
     - 9.3% / 11.3%
   * - scan shift, four-state reset, outline
     - pass
     - pass
   * - routed cells, slice / top
     - 21,806 / 36,935
     - 21,842 / 36,988
   * - power, slice / top (typical corner)
     - 38.9 / 326.8 mW
     - 38.8 / 326.1 mW

Release runs
------------

The release runs (``signoff run --release``) on these layouts were not run in this session. With the DRC item open, the top's would fail on it.

What was not run
----------------

The release runs were not run (above). The top's DRC ran on 174 of its 868
windows, as the sign-off draws them; its 274 M4.W.3 markers are on the
pending row, and the trial that removes them (via-trial-1) was not rebuilt
through sign-off. The top's hold is +3.2 ps at FF and +3.1 ps flat, the
ECO's 3 ps margin. The lock check was N/A in the clone, as said above.
