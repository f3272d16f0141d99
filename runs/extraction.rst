Vias in the extracted wires
===========================

The top rebuilt on the slice of 362fc9c (run grid-top-3, 8 threads, as
``make signoff`` builds it) met timing in its own routed report, +13.3 ps
setup at SS and +0.2 ps hold at FF, and flat timing passed with +9.2 ps and
+0.2 ps. Its whole sign-off run failed two items::

   FAIL  electrical   25 of 28 items passed
           fail slew/func/SS: 1 pins over; worst remap46762/C 0.3208 ns (at most 0.32)
   FAIL  slack        61 of 63 items passed
           fail setup/func/SS: -0.007653 ns (at least 0), g_column[6].u_return_stage.g_port[0].u_grant_buffer.count_q[0]$_SDFF_PP0_/QN to g_port[0].u_grant_arbiter.out_data[18]$_DFF_P_/D; 1 of 11946 endpoints miss, by 0.007653 ns in all

Sign-off's hold at FF read +1.5 ps. The run was stopped after its routing
check, so its DRC, drop and mutant checks did not run on that layout.

Cause
-----

Timed in one session on the same final layout, the failing endpoint read:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Slack at the endpoint (ps)
   * - the flow's SPEF, from the layout tool's extraction
     - +13.5
   * - sign-off's SPEF
     - -7.7
   * - the open extractor with the same rules, each cut layer given the kit's via resistance
     - -7.7

Sign-off's extraction sets each cut layer's resistance (V1 to V3 17.2 ohm,
V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3) before it extracts; the
technology LEF gives the cuts none, and the flow's extraction had counted
every via as a short. The path holds 1.03 ns of data through 26 cells after
the launching flop, 18 of them buffers. The ECO had
judged slew and load on the same short-via wires, so it left the one pin at
320.8 ps.

Fix
---

Every extraction of the flow now runs in the open extractor on the routed
DEF with the kit's via values (``flow/common/extract.tcl``,
``CUT_RESISTANCE``): the final layouts of both levels, the slice's and the
top's timing views, which copy the final SPEF, and the routed top that the
ECO reads. The ECO then repairs setup misses below 5 ps by resizing or
swapping thresholds in place, with no buffer, and hold misses below 3 ps with
delay buffers at the ends.

The slice's layout did not move, since no stage before the final one
extracts, and its sign-off figures stayed those of slice-record-2. Its
timing views did, so the top was rebuilt from synthesis.

.. list-table::
   :header-rows: 1

   * - Top
     - grid-top-3 (362fc9c)
     - extract-top-1 (0bc76df)
     - extract-top-2 (a4647e0)
   * - global route, setup SS / hold FF (ps)
     - -0.6 / +5.2
     - +0.9 / +2.8
     - as extract-top-1
   * - routed, before the ECO's timing repair, setup / hold (ps)
     - +13.3 / +0.2 (the layout tool's extraction)
     - +16.2 / -6.6
     - +16.2 / -6.6
   * - after the ECO, own report, setup / hold (ps)
     - +13.3 / +0.2
     - +16.1 / -6.7 (no hold repair yet)
     - +16.2 / +3.1
   * - sign-off setup / hold (ps)
     - -7.7 / +1.5
     - not run
     - -7.3 / not read (stopped)
   * - cells
     - 37,424
     - 36,984
     - 36,988
   * - global route overflow after repair
     - 18 gcell edges
     - 22 gcell edges
     - 22 gcell edges

extract-top-1's hold misses were scan-in paths between the columns' flops,
launched on one column branch of the tree and captured on the next, 85 ps
later; its global route had met them by 2.8 ps on estimated wires. The ECO's
hold repair mended them with four delay buffers.

The reference of the port budgets
---------------------------------

extract-top-2's sign-off run failed setup at two ends, by 7.3 ps at
``rp2_desc_data[47]`` to ``g_port[2].u_ingress.pin_data_q[47]``, while the
ECO and the routed report had read that path at +16.2 ps on the same SPEF.
The input port's budget counts from the register whose clock arrives nearest
the tree's mean (``at_mean_arrival``), chosen when the constraints are read.
The flow's sessions read the constraints before the wires, and chose
``g_column[1].u_request_stage.tag_credit[2]``, whose clock arrives at 873.0 ps
at SS; sign-off reads its SPEF first and chose
``g_port[1].u_ingress.entry_q[6]``, at 896.3 ps. Timed in OpenSTA and in the
layout tool with the SPEF read first, the path read -7.3 ps and -6.0 ps.
The path carries six hold buffers, 514 ps at SS, which the hold repair of
the earlier stages put there.

The ECO and the stage reports now read the constraints again once the
extracted wires are in (9c54361). The ECO then saw -11.5 ps at 7 ends and
mended them with 9 cells resized or given a faster threshold, and the same 4
hold buffers (run extract-top-3):

.. list-table::
   :header-rows: 1

   * - Top
     - extract-top-2 (a4647e0)
     - extract-top-3 (9c54361)
   * - ECO, setup / hold before its repair (ps)
     - +16.2 / -6.6
     - -11.5 / -6.6
   * - ECO, setup / hold after its repair (ps)
     - +16.2 / +3.1
     - +7.4 / +3.1
   * - routed report, setup SS / hold FF (ps)
     - +16.2 / +3.1
     - +12.4 / +3.1
   * - sign-off setup / hold (ps)
     - -7.3 / not read
     - +11.2 / +3.2

The stages before the ECO (placement, clock tree and global route) still
choose the reference before their wires are estimated, so their repair
counts the port budgets from another register than sign-off does; the ECO
is where this is mended.

extract-top-3's whole sign-off run (top-record-2) passed every check but
one::

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M4.W.3: 274 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (208.97, 7.53) in pfp_top, (209.28, 7.53) in pfp_top, (208.58, 8.30) in pfp_top and 271 more; stock blocks have none
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL pfp_top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Each marker lies on the M4 enclosure of a via that joins a macro's 96 nm M4
supply bar to one of the slice's 0.312 um M5 straps; the enclosure is the
bar's height by the strap's width. At the slice the macros are black boxes,
and its DRC takes markers on their pins as the macros' own; at the top they
sit inside the hardened slice and are counted. The item is on a ``tool:`` row
with the own check ``macro-pin-markers`` standing in (a506cbc), which finds
all 274 markers on macro pins. A via whose M4 shape is one minimum width
tall, inside the bar, leaves no marker (below).

A trial of thin vias at the macro pins
--------------------------------------

After the grid, a script gave each of the 600 vias that join a macro's M4
bar to an M5 strap an M4 shape as tall as its cuts (24 nm), keeping its five
cuts and its M5 shape (run via-trial-1, on a506cbc with the script added, not
landed). The slice and the top were rebuilt at 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - extract-top-3 (bar-tall vias)
     - via-trial-1 (cut-tall vias)
   * - top sign-off DRC on the same 174 windows
     - FAIL, 274 M4.W.3 markers
     - PASS
   * - slice routed, setup SS / hold FF, own report (ps)
     - +27.4 / +13.0
     - +12.8 / +13.9
   * - slice collar delay, worst
     - 34.8 ps, 0 of 410 pins over 35 ps
     - 35.1 ps, 1 of 410 pins over
   * - top ECO, setup / hold after its repair (ps)
     - +7.4 / +3.1
     - +27.8 / +4.2

The change moved the slice's routing, and one collar pin (``u_collar_2``,
``wdata_in[22]``) then missed its 35 ps by 0.1 ps. The slice's sign-off, its
drop with the thinner M4 and the top's other checks were not run on the
trial.

The signoff command of version 1.6d judged extract-top-3's layouts the same
way when the item was tried again (274 M4.W.3 markers on the same 174
windows). The thin vias landed at a3aaa21, with the collar's select buffers
of c2b9d87 for the collar pin (runs/collar_delay.rst, section Select and test
inputs), and the row and its own check were removed.
