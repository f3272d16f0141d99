The sign-off of release 1.2, make-signoff-4
===========================================

A fresh clone of commit 8a859a9 with an empty build folder (a link to a new
folder under /var/cache) ran ``make signoff`` as its only command: exit 0,
88.2 minutes. The clone lay beside the project's checkout, so the sign-off's
lock check compared the locked limits and passed in each configuration. The
run built the base (release 1.1's function with spare cells) at both levels:
the slice from RTL to GDS and its views, then the slice's sign-off, its
memory-test drop run and own checks beside the top's build from synthesis to
GDS, then the top's sign-off, its memory-test drop run, own checks, the spare
cell check's self-test, the floorplan check's self-test, the four-state reset
check and flat timing. It then made release 1.2's stream hash as a metal-only
change of the base's final top (``make eco-top-hash``), ran that change's own
sign-off configuration (signoff/pfp_top_hash.toml), the own checks on the
changed top and the mask count with its self-test.

Two earlier tries of the same target did not give the release's record. One
from a fresh clone of b3ecad8 ended with exit 0 in 183 minutes, but the
machine was replaced before its views and release runs, and its build was
lost; one at 8a859a9 was stopped by a restart of the machine during the top's
sign-off, after the slice's had passed. Commits since b3ecad8 change only the
views target (the top's views from the changed top) and documents.

The recorded figures (runs/signoff.csv) were renewed by the sign-off command
with ``--record`` on the base's layouts (runs slice-record-4 and top-record-7)
and on the change's (hash-eco-2); the record check passed in all three
configurations of this run.

Verdicts
--------

Whole runs (functional workload)::

   SIGNOFF PASS pfp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pfp_top_hash: 31 passed; not applicable: antenna, rebuilt, faults

Drop under the memory-test workload (``-D activity=memory_test --only ir``)::

   pfp_slice  drop/VDD 0.821 % (at most 1), 5.75 mV at u_collar_4.u_ram.u_macro (35.812, 13.92)
   pfp_slice  drop/VSS 0.82071 % (at most 1), 5.75 mV at u_collar_4.u_ram.u_macro (35.812, 13.92)
   pfp_top    drop/VDD 0.93414 % (at most 2), 6.54 mV at clkbuf_2_3__f_clock_columns_0_1_0_net (185.004, 132.03)
   pfp_top    drop/VSS 1.0976 % (at most 2), 7.68 mV at clkbuf_leaf_29_clock_columns_0_1_0_net (196.884, 135.54)

Main figures of the whole runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - pfp_slice
     - pfp_top (base)
     - pfp_top_hash (changed top)
   * - setup at SS / hold at FF, worst of three modes (ps)
     - +27.7 / +10.9
     - +30.9 / +3.7
     - +31.0 / +3.6
   * - power, workload, typical corner (mW)
     - 38.86
     - 326.5
     - 326.5
   * - static drop VDD / VSS, functional
     - 0.82% / 0.82%
     - 1.08% / 0.97%
     - 1.08% / 0.97%
   * - coverage, lines / branches
     - 100% / 100%
     - 99.7% / 99.7%
     - 99.7% / 99.7%
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 14 of 20
     - 26 of 30 / 14 of 20
   * - cells placed / cell area
     - 22,636 / 2,963.3 um2
     - 38,659 / 5,200.9 um2
     - 38,659 / 5,200.9 um2

DRC (the top on 174 of its 868 windows, the slice on 36 of its 77, as the
sign-off draws them), LVS, electrical and routing are clean in all three.

The change's ``frozen`` check passed 11 of 11 items: ``base_layers``,
``clock_tree``, ``pins``, ``pin_order``, ``outline``, ``ports`` and the layers
V7, M8, V8, M9 and V9 with 0 changes each. Its figures: cells added 0, removed
0, resized 0, moved 0; nets rerouted 72. Its goals, the throughput targets
of the four requester sets from the patched workload run on the changed
design, passed 9 of 9::

   goals bench_root_port_endpoints_rate | 1.618 (at least 1.6)
   goals bench_endpoint_functions_rate  | 2.0004 (at least 1.99)
   goals bench_switch_endpoints_rate    | 1.9992 (at least 1.99)
   goals bench_ari_functions_rate       | 1.9992 (at least 1.99)

The bound that the workload run derives for the first set is 1.6842 writes a
cycle; 95% of it is 1.600.

Own checks on the final layouts
-------------------------------

The base::

   scan_shift slice: PASS, 4/4 chains shift, lengths 922 922 922 923
   vt_share slice: PASS, SLVT 12.5 % of 22636 cells (limit 32 %)
   collar_delay slice final: PASS, worst 33.8 ps at u_collar_4.u_ram.u_macro/wmask_in[38], median 32.1 ps, 0 of 410 pins over 35 ps
   outline slice: PASS, starting utilization 53.8 % of a core of 63.29 x 108.54 um (target 54 +- 1)
   spare_cells slice final: PASS, 0 misses over 686 planned spares
   scan_shift top: PASS, 36/36 chains shift, lengths 922 922 922 923 (eight times) 1351 1352 1352 1352
   vt_share top: PASS, SLVT 10.7 % of 38659 cells (limit 32 %)
   outline top: PASS, widest channel 11.880 um (limit 12), die 613.82 x 135.54 um, aspect ratio 4.53 (target 5 +- 0.5)
   spare_cells top final: PASS, 0 misses over 1776 planned spares
   spare_cells top final: FAIL, 2 misses over 1776 planned spares   (self-test: one spare moved, one untied)
   the spare cell check failed the moved and the untied spare, as it should
   the floorplan check failed the broken grid, as it should
   four-state reset check: PASS, every control output known for 400 cycles after both resets
   flat_timing: PASS

The changed top::

   scan_shift top: PASS, 36/36 chains shift, lengths as the base's
   vt_share top: PASS, SLVT 10.7 % of 38659 cells (limit 32 %)
   outline top: PASS, widest channel 11.880 um (limit 12), die 613.82 x 135.54 um, aspect ratio 4.53 (target 5 +- 0.5)
   spares 1776 in 132 groups, 208.0 um2; 12 used; 36883 logic cells
   spare_cells top final: PASS, 0 misses over 1776 planned spares
   four-state reset check: PASS, every control output known for 400 cycles after both resets
   flat_timing: PASS

The change's stage (``make eco-top-hash``) reported::

   48 of 12204 register, macro and port pins change their function
   the patched base equals the changed netlist at all 12204 points over 4096 new vectors
   derive_patch: PASS, 12 gates remapped onto 12 spares
   remap: 12 gates on spares, 72 nets changed
   route: M2 to M5, 0 router DRC violations left
   splice: 72 nets with the router's wiring: 3551 wires and vias added, 0 of those left to them taken away
   final: 0 dead ends on the stubs of changed nets, 0 router DRC violations
   wiring_check: PASS, 38227 nets as in the base, 72 changed, 735422 cells, 0 misses

Paths through the changed gates and their spares had 563.1 ps of setup slack
at SS and 63.9 ps of hold at FF on the changed top (649.5 and 63.7 ps through
the same gates in the base).

Masks
-----

``make masks-top-hash`` compared the base's GDS with the changed one::

   mask_count: 13 of 51 layers differ: M1 19/0, M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0, V4 45/0, M5 50/0, V5 55/0, M6 60/0, V6 65/0, M7 70/0

Its self-test found no layer between the base and itself, and only M3 in a
copy with one M3 shape moved by 100 nm. The reason for M6, M7, V5 and V6 is in
runs/hash_eco.rst: two changed nets run on M7 in the base, and their old wires
are taken away.

Final-netlist simulations
-------------------------

The sign-off's gate-level check (24 of 24 items in each configuration) runs
every bench run on the synthesized and on the final netlist of each level,
from three seeds and from all ones, the memory-test run among them; in the
change's configuration, on the patched copy's bench and the changed top.

Flat timing across both levels, with extracted parasitics (ps)
--------------------------------------------------------------

The base::

   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS  reg setup  reg hold  seconds
   func     SS           38.0        0.0      24.2       0.0       43.3      24.2        9
   func     FF          287.1        0.0       3.7       0.0      375.1       3.7        8
   memtest  SS           38.0        0.0      24.2       0.0       43.3      24.2        6
   memtest  FF          287.1        0.0       3.7       0.0      375.1       3.7        8
   shift    SS         4700.2        0.0      24.2       0.0     4700.2      24.2        6
   shift    FF         4835.1        0.0       3.7       0.0     4835.1       3.7        6

The changed top with the base's slices::

   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS  reg setup  reg hold  seconds
   func     SS           38.3        0.0      24.1       0.0       43.5      24.1        7
   func     FF          287.0        0.0       3.6       0.0      375.1       3.6        6
   memtest  SS           38.3        0.0      24.1       0.0       43.5      24.1        7
   memtest  FF          287.0        0.0       3.6       0.0      375.1       3.6        6
   shift    SS         4700.2        0.0      24.1       0.0     4700.2      24.1        6
   shift    FF         4835.1        0.0       3.6       0.0     4835.1       3.6        5

The worst hold path at FF in both is between two registers of the top's
return stage, ``g_column[2].u_return_stage.g_port[1]``, into a scan input; the
worst path inside a slice is the same flat and alone in every mode.

make-signoff-3 against make-signoff-4
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-3 (086b16b, release 1.1)
     - make-signoff-4 (8a859a9, release 1.2)
   * - verdicts
     - SIGNOFF PASS, slice and top
     - SIGNOFF PASS, slice, base top and changed top
   * - spare cells, slice / top
     - none
     - 686 in 49 groups / 1,776 in 132 groups, 12 used by the change
   * - slice setup SS / hold FF, sign-off (ps)
     - +6.1 / +12.4
     - +27.7 / +10.9
   * - top setup SS / hold FF, sign-off (ps)
     - +25.1 / +4.0
     - base +30.9 / +3.7, changed +31.0 / +3.6
   * - flat setup SS / hold FF (ps)
     - +30.0 / +3.9
     - base +38.0 / +3.7, changed +38.3 / +3.6
   * - slice drop VDD / VSS, functional
     - 0.82% / 0.82%
     - 0.82% / 0.82%
   * - top drop VDD / VSS, functional (memory test)
     - 1.14% / 1.01% (0.99% / 0.96%)
     - 1.08% / 0.97% (0.93% / 1.10%)
   * - collar delay, worst / median
     - 33.9 / 32.1 ps
     - 33.8 / 32.1 ps
   * - SLVT share, slice / top
     - 8.8% / 11.5%
     - 12.5% / 10.7%
   * - routed cells, slice / top
     - 21,926 / 36,644
     - 22,636 / 38,659, spares included
   * - power, slice / top (typical corner)
     - 38.8 / 325.8 mW
     - 38.9 / 326.5 mW
   * - one endpoint per root port on four consecutive buses
     - 0.4836 writes a cycle (release 1.1's hash)
     - 1.618 (target 1.600)
   * - make signoff, minutes
     - 101.4
     - 88.2

Hand-off views and release runs
-------------------------------

``make views THREADS=8`` followed on the same clone and passed in 8.3 minutes
(exit 0). It wrote the base's slice under build/views/pfp_slice and the top
with the stream-hash change under build/views/pfp_top_hash, each timing view
in a session with one corner loaded. Its read-back of the timing views
against the flow's routed reports (ps)::

   pfp_slice func SS setup 27.2 flow 27.2 hold 34.5 flow 34.5
   pfp_slice func FF setup 148.5 flow 148.5 hold 11.3 flow 11.3
   pfp_slice shift SS setup 4716.2 flow 4716.2 hold 34.5 flow 34.5
   pfp_slice shift FF setup 4837.5 flow 4837.5 hold 11.3 flow 11.3
   pfp_top_hash func SS setup 33.1 flow 34.3 hold 24.2 flow 24.1
   pfp_top_hash func FF setup 279.3 flow 279.6 hold 3.6 flow 3.6
   pfp_top_hash shift SS setup 4719.9 flow 4700.2 hold 24.2 flow 24.1
   pfp_top_hash shift FF setup 4847.6 flow 4835.1 hold 3.6 flow 3.6

(memtest reads as func at both levels), with 251 pins at the slice and 604 at
the top, and the supplies VDD and VSS, alike in LEF and Liberty at each corner.

Then ``signoff run --release`` ran on the slice, beside the views, and on the
change's configuration, each with its own output folder, on the same
layouts::

   SIGNOFF PASS pfp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfp_top_hash: 31 passed; not applicable: antenna, rebuilt, faults

The slice's took 10.9 minutes and the change's 33.5 minutes (exit 0 both).
Every figure of both equals that of the whole run above, but for the time of
the RTL simulation. A clean clone of 8a859a9 ran CI (.ci/run, with an empty
HOME) beside the change's release run and passed in 20.6 minutes (exit 0).

``make integration-tables`` on the same build wrote the tables of
doc/integration.rst again: only their headers changed (the run's name and the
checksums of the sign-off reports). The checksums of the final DEFs of both
levels equal those of runs slice-record-4 and top-record-7, so this run
rebuilt the base's layouts to the byte, and the pictures under runs/pictures
show these layouts.

What was not run, and weaknesses
--------------------------------

The top's DRC ran on 174 of its 868 windows and the slice's on 36 of 77, as
the sign-off draws them; the changed top's on the same 174.

Top hold at FF is +3.7 ps in the base and +3.6 ps on the changed top, under
release 1.1's +4.0 ps: the slice rebuilt with its spares drives its grant and
completion outputs up to 11 ps sooner at FF, and the top's ECO stage keeps 3
ps of hold in hand on its own extraction. The change cuts 13 masks, not the
fewest that its new wires need (M2 to M5 and their vias), for the reason under
Masks. The set with one endpoint per root port reaches 1.618 writes a cycle in
this run against its target of 1.600, and 1.6144 to 1.6400 over seven seeds
(runs/stream_hash.rst).
