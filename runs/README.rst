Runs
====

Each row is one run of the flow that decided something. Slack is at SS, 0.63 V,
100 C with the constraints of the functional mode, 5% OCV and 30 ps setup
uncertainty; "ideal" marks runs before the clock tree. Commits name the state
of the repository that the run used. Records of the runs that changed the
design follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2 of cells)
   * - slice-place-1
     - 7ab82bf
     - slice
     - global placement, ideal
     - +49.9
     - 0
     - +18.9
     - not run
     - not run
     - 2,285 (synthesis)
   * - top-place-1
     - 7053ad7
     - top
     - global placement, ideal
     - +79.8
     - 0
     - +18.8
     - not run
     - not run
     - not recorded
   * - slice-route-1
     - 899bcea
     - slice
     - detailed route, fill, GDS
     - +22.4
     - 0
     - +24.8 (SS), +10.2 (FF)
     - 0
     - 0
     - 2,828
   * - slice-place-2
     - 7e4cf9b
     - slice
     - global placement, own checks
     - as slice-place-1
     - 0
     - as slice-place-1
     - not run
     - not run
     - SLVT 10.4% of 20,503 cells; collar delay 158.8 ps
   * - collar-4
     - ff4fe0b
     - slice
     - global placement, collar check
     - +49.0
     - 0
     - +17.5
     - not run
     - not run
     - collar delay 39.9 ps worst (runs/collar_delay.rst)
   * - slice-signoff-1
     - a45d23f
     - slice
     - whole sign-off
     - +17.6
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 2,866
   * - slice-signoff-2
     - ad37c15
     - slice
     - whole sign-off
     - +38.7
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 2,860
   * - slice-route-2
     - ffec7ad
     - slice
     - detailed route, fill, GDS, views
     - +28.1
     - 0
     - +12.1 (FF)
     - 33 gcell edges over the adjusted capacity
     - 0
     - 2,869.9
   * - slice-signoff-3
     - ffec7ad
     - slice
     - whole sign-off (27 passed, record open)
     - +38.9
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 2,869.9
   * - top-route-1
     - before 3760679
     - top
     - detailed route, fill, GDS
     - -344.5
     - -10,386.7
     - -89.4 (shift, SS)
     - 19 gcell edges
     - 0
     - 5,193.8
   * - top-route-2
     - bd1b9d6
     - top
     - detailed route, fill, GDS, flat timing
     - +8.9
     - 0
     - +7.1 (FF)
     - 19 gcell edges
     - 0
     - 5,258.0
   * - top-route-3
     - fa7cf0c
     - top
     - global route, stopped
     - -137.4
     - -3,473.5
     - +1.6 (FF)
     - 22 gcell edges
     - not run
     - not recorded
   * - top-route-4
     - cec63a3
     - top
     - detailed route, fill, GDS, flat timing
     - +39.2
     - 0
     - +3.5 (FF)
     - 22 gcell edges
     - 0
     - 5,300.2
   * - top-signoff-1
     - cec63a3
     - top
     - whole sign-off (23 passed)
     - +47.3
     - 0
     - +2.7 (FF)
     - 0
     - DRC not finished
     - 5,300.2
   * - top-route-5
     - 8193d52
     - top
     - detailed route, ECO, fill, GDS, flat timing
     - +21.7
     - 0
     - +5.9 (FF)
     - 22 gcell edges
     - 0
     - 5,333.2
   * - slice-signoff-4
     - 9015ad0
     - slice
     - whole sign-off, SIGNOFF PASS (28 checks)
     - +38.9
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 2,869.9
   * - slice-ir-memtest
     - 9015ad0
     - slice
     - sign-off's drop check under the memory-test run
     - IR drop VDD 0.660%, VSS 0.643% (limit 1.0%)
     -
     -
     -
     -
     -
   * - top-signoff-2
     - 7f7df09
     - top
     - whole sign-off, SIGNOFF OPEN (28 passed, IR drop open)
     - +47.3
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 5,333.2
   * - top-ir-memtest
     - 7f7df09
     - top
     - sign-off's drop check under the memory-test run
     - IR drop VDD 7.93%, VSS 7.34% (open, tool limit)
     -
     -
     -
     -
     -
   * - slice-route-3
     - 5bfee64 (same slice inputs as f6bd424)
     - slice
     - detailed route, fill, GDS, views, in a fresh clone by make ci
     - +29.5
     - 0
     - +40.8 (SS), +13.4 (FF)
     - 31 gcell edges over the adjusted capacity
     - 0
     - 2,876.3
   * - top-route-6
     - f6bd424
     - top
     - detailed route, ECO, fill, GDS, by make signoff
     - +35.3
     - 0
     - +4.2 (FF)
     - 20 gcell edges over the adjusted capacity
     - 0
     - 5,146.4
   * - make-signoff-1
     - f6bd424
     - both
     - make signoff whole: slice SIGNOFF PASS (29), top SIGNOFF OPEN (29 passed, IR drop open on its tool row), own checks, flat timing all pass
     - slice +37.8, top +58.5, flat +47.5
     - 0
     - slice +12.3, top +3.0, flat +4.2 (FF)
     - 0
     - 0
     - slice 2,876.3, top 5,146.4
   * - slice-release-1
     - 0aafeec (layouts of make-signoff-1)
     - slice
     - sign-off with --release, SIGNOFF PASS (29 checks)
     - +37.8
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 2,876.3
   * - top-release-1
     - 0aafeec (layouts of make-signoff-1)
     - top
     - sign-off with --release, SIGNOFF FAIL on ir alone (29 passed), its tool row
     - +58.5
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 5,146.4
   * - grid-slice-1
     - 09f7cdc
     - slice
     - routed from its grid on with 0.12 um straps, sign-off drop only, fed at the supply crossings: 1.33% VDD, 1.35% VSS (over 1.0%)
     - not recorded
     - 0
     - not recorded
     - not recorded
     - 0
     - not recorded
   * - grid-slice-2
     - a55e02a
     - slice
     - as grid-slice-1 with 0.312 um straps, 5 threads: 0.82% VDD and VSS
     - not recorded
     - 0
     - not recorded
     - 32 gcell edges at global route
     - 0
     - not recorded
   * - grid-slice-3
     - a55e02a with 0.408 um straps (not landed)
     - slice
     - as grid-slice-2 with 0.408 um straps: 0.74% VDD and VSS
     - +9.3 at global route
     - 0
     - +13.5 (FF) at global route
     - 79 gcell edges at global route
     - 0
     - not recorded
   * - grid-slice-4
     - 362fc9c
     - slice
     - 0.312 um straps with two-cut rail via stacks, 8 threads: routed, collar delay 34.9 ps worst, drop 0.82% VDD and VSS
     - +25.5 (own report)
     - 0
     - +13.4 (FF, own report)
     - 20 gcell edges at global route
     - 0
     - 2,877.7
   * - grid-top-1
     - d43b707 on grid-slice-1's abstract
     - top
     - placed, floorplan check passes (strap ends 0.394 um VDD, 0.410 um VSS from a via); global route stopped, its timing repair taken back
     - +71.3 placed, -109.8 at global route
     - not recorded
     - +18.5 placed
     - 51 gcell edges at global route
     - not run
     - not recorded
   * - grid-top-2
     - a55e02a
     - top
     - detailed route, ECO, fill, GDS; sign-off drop only, slices at 38.85 mW: 1.09% VDD, 0.93% VSS
     - +41.5 (own report)
     - 0
     - +4.8 (FF, own report)
     - 11 gcell edges over the adjusted capacity
     - 0
     - 5,100.5
   * - grid-top-3
     - 362fc9c on grid-slice-4
     - top
     - detailed route, ECO, fill, GDS at 8 threads; sign-off failed setup by 7.7 ps at one end and slew by 0.8 ps at one pin, on wires whose vias its extraction counts (runs/extraction.rst)
     - +13.3 (own report), -7.7 (sign-off)
     - 0 (own), -0.008 (sign-off)
     - +0.2 (own), +1.5 (sign-off, FF)
     - 18 gcell edges after repair
     - not run
     - 5,156.0
   * - slice-record-2
     - d7e03cb (layout of grid-slice-4)
     - slice
     - whole sign-off with --record on 7 threads, SIGNOFF PASS (28 checks); drop 0.82% VDD and VSS, memory test 0.82% and 0.82%
     - +22.7
     - 0
     - +13.0 (FF)
     - 27 gcell edges at global route
     - 0
     - 2,877.7
   * - extract-top-1
     - 0bc76df
     - top
     - rebuilt from synthesis on the slice's views with the vias' resistance; routed, hold missed by 6.7 ps at FF on the extracted wires, stopped
     - +16.1 (own report)
     - 0
     - -6.7 (FF, own report)
     - 22 gcell edges after repair
     - 0
     - 5,134.0
   * - extract-top-2
     - a4647e0
     - top
     - as extract-top-1 with the ECO's hold repair; sign-off failed setup by 7.3 ps at two input port ends, whose budget the ECO counted from another register (runs/extraction.rst)
     - +16.2 (own report), -7.3 (sign-off)
     - -0.010 (sign-off)
     - +3.1 (FF, own report)
     - 22 gcell edges after repair
     - 0
     - 5,134.2
   * - extract-top-3
     - 9c54361
     - top
     - as extract-top-2 with the constraints read again on the extracted wires in the ECO; whole sign-off (top-record-2): SIGNOFF FAIL, 28 passed, failed drc on 274 M4.W.3 markers at the slices' macro pins (runs/extraction.rst); figures recorded with --record on its size, placement, routing, power, slack, constraint, exception and bench checks
     - +12.4 (own report), +11.2 (sign-off)
     - 0
     - +3.1 (FF, own report), +3.2 (sign-off)
     - 22 gcell edges after repair
     - 274 M4.W.3 markers, on macro pins (tool row)
     - 5,134.1
   * - make-signoff-2
     - a506cbc
     - both
     - make signoff on a fresh clone with an empty build folder, the only command: slice SIGNOFF PASS (28), top SIGNOFF OPEN (28 passed, DRC open on its tool row), own checks, the macro pin check and flat timing pass (runs/make_signoff_2.rst)
     - slice +22.7, top +11.2, flat +33.9
     - 0
     - slice +13.0, top +3.2, flat +3.1 (FF)
     - slice 27, top 22 gcell edges at global route
     - slice 0; top 274 M4.W.3 markers on macro pins (tool row)
     - slice 2,877.7, top 5,134.1
   * - via-trial-1
     - a506cbc with thin macro pin vias (not landed)
     - both
     - the slice's 600 macro pin vias with an M4 shape as tall as their cuts; top DRC passes on the same 174 windows, slice collar delay 35.1 ps at one pin (over 35 ps); other checks not run (runs/extraction.rst)
     - slice +12.8 (own report)
     - 0
     - slice +13.9 (FF, own report)
     - 29 gcell edges at the slice's global route
     - top drc passes
     - 2,882.9
   * - collar-trial-1
     - a3aaa21 with the nets into the collar legs' select and test inputs kept from the tree on (not landed)
     - slice
     - routed; collar delay 34.8 ps worst, 0 of 410 pins over 35 ps (runs/collar_delay.rst)
     - +16.5 (own report)
     - 0
     - +13.4 (FF, own report)
     - 25 gcell edges at global route
     - 0 (router)
     - 2,876.5
   * - collar-trial-2
     - as collar-trial-1 with select buffers on the nets into more than eight legs (not landed)
     - slice
     - routed; collar delay 34.3 ps worst
     - +29.2 (own report)
     - 0
     - +13.7 (FF, own report)
     - 29 gcell edges at global route
     - 0 (router)
     - 2,915.6
   * - collar-trial-3
     - c2b9d87
     - both
     - select buffers on every net into the legs' select and test inputs; collar delay 33.9 ps worst. Whole sign-off of the slice (slice-record-3): SIGNOFF PASS, 28 checks; of the top (top-record-6): SIGNOFF PASS, 29 checks, DRC clean on its 174 windows; both recorded with --record
     - slice +7.4 (own report), +6.1 (sign-off); top +26.3 (ECO), +25.1 (sign-off)
     - 0
     - slice +12.4 (sign-off), top +3.9 (ECO), +4.0 (sign-off)
     - slice 31, top 33 gcell edges at global route
     - 0
     - slice 2,878.6, top 5,153.5
   * - make-signoff-3
     - 086b16b
     - both
     - make signoff on a fresh clone with an empty build folder, the only command: SIGNOFF PASS at both levels (slice 29, top 30 checks), own checks and flat timing pass; make views passes; release runs SIGNOFF PASS at both levels (runs/make_signoff_3.rst)
     - slice +6.1, top +25.1, flat +30.0
     - 0
     - slice +12.4, top +4.0, flat +3.9 (FF)
     - slice 31, top 33 gcell edges at global route
     - 0
     - slice 2,878.6, top 5,153.5

   * - hash-sets-1
     - fdc7ee8
     - top, RTL
     - release 1.2's stream hash as a patched copy: lock, design, bench, coverage and mutants of its configuration pass at the base's bars (26 of 30, 14 of 20); requester sets on both hashes, one endpoint per root port 0.4836 on release 1.1 and 1.6180 on release 1.2 (runs/stream_hash.rst)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

   * - spares-slice-1
     - 8bc2492 (draft)
     - slice
     - placement: three XOR2x1 spares refused under the grid's M3 wire (DPL-0010); with M2 cells kept clear of M3 shapes, 17 groups at 15 um and a spare 24.7 um from the farthest cell (runs/spare_cells.rst)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - spares-top-1
     - 8bc2492 (draft)
     - top
     - global route stopped at its floor: 322 groups at 10 um with a flop in each, the registers' clock 95 ps later (runs/spare_cells.rst)
     - -154.5 (global route)
     - -7,309
     - not run
     - 52 gcell edges
     - not run
     - not run
   * - spares-top-2
     - 8bc2492 (draft)
     - top
     - routed at 20 um with flops near registers only, but no group in the channels, whose via pads refuse the x1 exclusive-ors (runs/spare_cells.rst)
     - +35.1 (route stage)
     - 0
     - +5.1 (FF, route stage, against a stale view of the slice)
     - not recorded
     - not run
     - 5,248.0
   * - slice-record-4
     - 8bc2492
     - slice
     - the base with 49 spare groups: whole sign-off with --record, SIGNOFF PASS, 28 checks (runs/spare_cells.rst)
     - +27.7
     - 0
     - +10.9 (FF)
     - not recorded
     - 0
     - 2,963.3
   * - top-record-7
     - bef9f4e
     - top
     - the base with 132 spare groups: whole sign-off with --record, SIGNOFF PASS, 29 checks; flat +38.0 / +3.7 ps (runs/spare_cells.rst)
     - +30.9
     - 0
     - +3.7 (FF)
     - 18 gcell edges at global route
     - 0
     - 5,201.0
   * - hash-eco-1
     - 5ed896d
     - top, change
     - the change routed on M2 to M7; its sign-off was stopped after five checks when the route on M2 to M5 closed, which keeps the hold path's clock as in the base (runs/hash_eco.rst)
     - +33.7 (flow)
     - 0
     - +3.0 (FF, flow)
     - not run
     - 0
     - 5,201.0
   * - hash-eco-2
     - 182f5c3
     - top, change
     - release 1.2's stream hash on the base's final top, new wires on M2 to M5: whole sign-off of signoff/pfp_top_hash.toml with --record, SIGNOFF PASS, 30 checks; 0 cells added, removed, resized or moved, 13 masks changed (runs/hash_eco.rst)
     - +31.0
     - 0
     - +3.6 (FF)
     - none: only the 72 changed nets routed
     - 0
     - 5,201.0
   * - make-signoff-4
     - 8a859a9
     - both, change
     - make signoff on a fresh clone with an empty build folder, the only command: SIGNOFF PASS for pfp_slice (29 checks), pfp_top (30) and pfp_top_hash (31; 0 cells added, removed, resized or moved, 72 nets rerouted), own checks, flat timing and mask count pass; make views passes; release runs SIGNOFF PASS on the slice and the change (runs/make_signoff_4.rst)
     - slice +27.7, top +30.9, changed top +31.0, flat +38.0 / +38.3
     - 0
     - slice +10.9, top +3.7, changed top +3.6, flat +3.7 / +3.6 (FF)
     - slice 45, top 18 gcell edges at global route
     - 0
     - slice 2,963.3, top 5,200.9
   * - reset-bench-1
     - 0c90d96
     - testbench
     - the core_reset and apb_reset runs with the reset entry's new tests, on the RTL before the mend (rtl/top of b087aed): both fail, ready or a valid at 1 at 15 edges with rst_n low, apb_pready 19.5 to 27.5 core cycles into a core reset, a write cut by preset_n applied; on 0c90d96's RTL all twelve runs pass (runs/reset_entry.rst)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - top-route-8
     - 650f8da
     - top
     - the top laid out again with the reset entry's gates, all scan pins on the west edge and the frozen die of 613.98 x 135.54 um; a trial sign-off failed electrical at two pins of a driver that the ECO skipped, mended in 6981ad2 (runs/reset_entry.rst)
     - +46.1 (flow)
     - 0
     - +4.8 (FF, flow)
     - 66 gcell edges at global route, by 2 tracks
     - 0
     - 5,520.7
   * - slice-record-5
     - 0031e07
     - slice
     - the slice on the frozen die of 63.45 x 108.54 um: whole sign-off with --record, SIGNOFF PASS, 28 checks; mutants 26 of 30 and 18 of 20
     - +43.7
     - 0
     - +11.3 (FF)
     - 61 gcell edges at global route
     - 0
     - 2,989.0
   * - top-record-8
     - 650f8da
     - top
     - the new top: whole sign-off with --record, 28 checks passed, failed mutants (25 of 30, bar 26), which 0031e07's capture-mode test took (26 of 30, 14 of 20 with --record --only design,bench,coverage,mutants at 0031e07; runs/mutants.rst)
     - +46.1
     - 0
     - +4.9 (FF)
     - 66 gcell edges at global route, by 2 tracks
     - 0
     - 5,520.7
   * - make-signoff-5
     - cbf76c2
     - both
     - make signoff on a fresh clone with an empty build folder, the only command: SIGNOFF PASS for pfp_slice (29 checks) and pfp_top (30), own checks and flat timing pass; make views passes; release runs SIGNOFF PASS on both levels (runs/make_signoff_5.rst)
     - slice +43.7, top +46.1, flat +43.5
     - 0
     - slice +11.3, top +4.9, flat +4.8 (FF)
     - slice 61, top 66 gcell edges at global route
     - 0
     - slice 2,989.0, top 5,520.7
   * - ack-reset-bench-1
     - 1de3fe0
     - testbench
     - the core_reset run's burst of acks into slice 5 cut by a core reset, then a memory test: on a copy of the RTL without the reset of the tag tracker's acked set the run fails (test abandoned, STATUS 0x11); on the RTL all twelve runs pass; the CI's function checks catch 26 of 30 and 18 of 20 mutants on the slice, 26 of 30 and 14 of 20 on the top (runs/mutants.rst)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - make-signoff-6
     - 1de3fe0
     - both
     - make signoff on a fresh clone with an empty build folder, the only command, with the core_reset run's cut burst of acks: SIGNOFF PASS for pfp_slice (29 checks) and pfp_top (30), own checks and flat timing pass, every figure that of make-signoff-5; 105.4 minutes (runs/make_signoff_6.rst)
     - slice +43.7, top +46.1, flat +43.5
     - 0
     - slice +11.3, top +4.9, flat +4.8 (FF)
     - slice 61, top 66 gcell edges at global route
     - 0
     - slice 2,989.0, top 5,520.7

Records
-------

* runs/collar_delay.rst: the collar delay of design review R9, from 158.8 ps
  to 39.9 ps.
* runs/slice_signoff_1.rst: the first whole sign-off of the slice, its
  failures and their fixes.
* runs/mutants.rst: the mutants that the bench does not catch, and the
  faults outside the draws that it missed and the tests that take them.
* runs/top_route.rst: the top's routes, what each found and what followed.
* runs/top_signoff.rst: the top's whole sign-off runs.
* runs/make_signoff.rst: the closing make signoff, its verdicts, own checks,
  final-netlist simulations and flat timing.
* runs/extraction.rst: the vias' resistance in the flow's extraction, the
  reference of the port budgets, and the top's last misses.
* runs/make_signoff_2.rst: the first make signoff of release 1.1, with the
  top open on its DRC row, and its figures against release 1.0.
* runs/make_signoff_3.rst: the make signoff of release 1.1, both levels
  signed off, with the views and the release runs.
* runs/stream_hash.rst: release 1.2's stream hash, its requester sets on
  both hashes and the function checks of its configuration.
* runs/spare_cells.rst: the spare cells of release 1.2's base, their trials
  and the base's sign-off against make-signoff-3.
* runs/hash_eco.rst: the stream hash as a metal-only change of the base's
  final top, and its sign-off.
* runs/make_signoff_4.rst: the make signoff of release 1.2, the base at both
  levels and the stream-hash change signed off, with the frozen figures, the
  mask count, the views and the release runs.
* runs/make_signoff_5.rst: the make signoff of release 1.3, both levels laid
  out again with the mended reset entry and signed off, with the views and the
  release runs.
* runs/make_signoff_6.rst: make signoff again on release 1.3's RTL and
  flow, with the core_reset run's cut burst of acks in the testbench.
* runs/reset_entry.rst: the core reset entry's faults, their tests before and
  after the mend, and the scan pins, outline and crossing entry that were
  laid out with them.
* runs/top_ir.rst: the sign-off's drop at one node per slice, the top's drop
  to the slices' supply connections that stood in for it in release 1.0, and
  the supply grid across the levels of release 1.1 with its judging runs.

slice-signoff-2 followed the fix of the slice's edge ground rails (M3 straps
tying the half-outside VSS rails to the grid): IR drop on VSS went from 2.57%
to 0.64% against 1.0%, with routing clean. It passed 25 checks and failed only
the mutant bar (22 of 30 against 26) and the record. Excerpt::

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught
   figures: setup_slack_ns=0.038725 hold_slack_ns=0.004323 power_mw=38.658 cell_area_um2=2860.1

The hold slack at FF fell from 12 ps to 4.3 ps with the new placement that
the grid change brought; flat timing across both levels, which may read a few
picoseconds worse, has not run yet.

slice-signoff-4 repeated the whole run after the pending row of the record
was removed, on 7 cores in 23 minutes, and passed. Excerpt::

   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  slack        54 of 54 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS pfp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The pictures in runs/pictures are made by ``make runs-pictures`` from the
layouts of the run named in their file name.
