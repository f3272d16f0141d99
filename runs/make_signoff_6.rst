The sign-off with the cut burst of acks, make-signoff-6
=======================================================

A fresh clone of commit 1de3fe0 with an empty build folder (a link to a new
folder under /var/cache), beside the project's checkout, ran ``make
signoff`` as its only command: exit 0, 105.4 minutes. Its RTL, constraints
and flow are those of make-signoff-5 (cbf76c2); its testbench's
``core_reset`` run ends with a burst of acks into one slice cut by a core
reset and a memory test after it (runs/mutants.rst). The run built both
levels from RTL to GDS and ran the sign-off of each, the memory-test drop
runs, the own checks, the self-tests of the spare cell and floorplan checks,
the four-state reset check and flat timing.

Verdicts
--------

Whole runs (functional workload)::

   SIGNOFF PASS pfp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bench, gate-level and mutant checks of both whole runs::

   pfp_slice  PASS  bench        17 of 17 items passed
   pfp_slice  PASS  gatesim      24 of 24 items passed
   pfp_slice  PASS  mutants      2 of 2 items passed    (26 of 30, 18 of 20)
   pfp_top    PASS  bench        15 of 15 items passed
   pfp_top    PASS  gatesim      24 of 24 items passed
   pfp_top    PASS  mutants      2 of 2 items passed    (26 of 30, 14 of 20)

The survivors are those of runs/mutants.rst: the slice's four general ones
and two in control logic, the top's four general ones and six in control
logic.

Figures
-------

Every figure below equals make-signoff-5's. The layouts of that run were not
on this machine, so the DEFs were not compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup slack, SS (ps)
     - +43.7
     - +46.1
   * - hold slack, FF (ps)
     - +11.3
     - +4.9
   * - drop VDD / VSS, functional workload
     - 0.82286% / 0.81943%
     - 1.0959% / 0.97086%
   * - drop VDD / VSS, memory-test workload
     - 0.82014% / 0.81671%
     - 0.95657% / 0.86929%
   * - cell area (um2)
     - 2,989
     - 5,520.7
   * - power (mW)
     - 38.893
     - 327.48

Own checks: scan shift (4 and 36 chains), SLVT share (8.4% and 14.0%),
collar delay (worst 33.8 ps), outline, spare cells (0 misses over 686 and
1,791) pass; the spare cell check's self-test fails the moved and the untied
spare, and the floorplan check's fails the broken grid and the scan pin
moved to the north edge, as they must; the four-state reset check passes. Flat timing passes in
every mode, worst +43.5 ps setup at SS and +4.8 ps hold at FF.
