The closing sign-off, make-signoff-1
====================================

A fresh clone of commit 5bfee64 with an empty build folder ran ``make ci``
(17.2 minutes, exit 0). ``make ci`` built the slice from RTL to GDS (run
slice-route-3). A first ``make signoff`` was stopped after 11 minutes, because
the record of sign-off figures still held those from before the collar and
hold changes, and the top's cell area had fallen by 3.6%, more than the
record check's 2%.
The top's ECO stage then stopped on two cells that it had grown too wide,
and the sign-off's electrical check found slew misses that the ECO had not
seen: long wires and the scan enable tree (runs/top_route.rst). With those
fixed, the recorded figures were renewed on this clone's layouts (the
sign-off command with ``--record`` on its size, placement, routing, power,
slack, constraint and exception checks; the top's power stayed as recorded,
since that run had no slice power to read), and the clone was brought to
commit f6bd424. There ``make signoff`` ran whole as one command, exit 0, in
113.9 minutes: it found the slice's stages up to date, built the top from
synthesis to GDS (run top-route-6) beside the slice's sign-off, then ran the
top's sign-off, the memory-test drop runs, the own checks, the four-state
reset check and flat timing. ``make views`` followed (18.4 minutes, exit 0).

Verdicts
--------

Whole runs (functional workload)::

   SIGNOFF PASS pfp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pfp_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Drop under the memory-test workload (``-D activity=memory_test --only ir``)::

   pfp_slice  drop/VDD 0.66214 % (at most 1), 4.63 mV at u_collar_4.u_ram.u_macro
   pfp_slice  drop/VSS 0.62214 % (at most 1), 4.36 mV at u_collar_4.u_ram.u_macro
   pfp_top    drop/VDD 7.5621 % (at most 2), 52.9 mV at u_slice_7   (open, tool row)
   pfp_top    drop/VSS 8.0943 % (at most 2), 56.7 mV at u_slice_1   (open, tool row)

Main figures of the whole runs: slice setup +37.8 ps, hold +12.3 ps,
38.9 mW, coverage 100% of lines and branches, mutants 26 of 30 and 18 of 20;
top setup +58.5 ps, hold +3.0 ps, 326.8 mW, coverage 99.7% of lines and
branches, mutants 26 of 30 and 14 of 20, DRC and LVS clean at both levels.

Own checks on the final layouts
-------------------------------

::

   scan_shift slice: PASS, 4/4 chains shift, lengths 922 922 922 923
   vt_share slice: PASS, SLVT 9.3 % of 21806 cells (limit 32 %)
   collar_delay slice final: PASS, worst 34.7 ps at u_collar_4.u_ram.u_macro/wmask_in[7], median 32.8 ps, 0 of 410 pins over 35 ps
   outline slice: PASS, starting utilization 53.8 % of a core of 63.29 x 108.54 um (target 54 +- 1)
   scan_shift top: PASS, 36/36 chains shift, lengths 922 922 922 923 922 922 922 923 922 922 922 923 922 922 922 923 922 922 922 923 922 922 922 923 922 922 922 923 922 922 922 923 1351 1352 1352 1352
   vt_share top: PASS, SLVT 13.0 % of 36935 cells (limit 32 %)
   outline top: PASS, widest channel 11.880 um (limit 12), die 613.82 x 135.54 um, aspect ratio 4.53 (target 5 +- 0.5)
   top_drop VDD func: PASS, top 1.44 % (limit 2): slice connections 1.44 % (10.1 mV at u_slice_7 600.972, 55.884), top cells 1.12 % (7.8 mV at clock_slices_0_1_0); with the slice's own 0.66 %: 2.11 % (limit 3)
   top_drop VDD memtest: PASS, top 1.44 % (limit 2): slice connections 1.44 % (10.1 mV at u_slice_7 600.972, 55.884), top cells 1.10 % (7.7 mV at clkbuf_0_clock_columns_0_1_1_net); with the slice's own 0.66 %: 2.11 % (limit 3)
   top_drop VDD single node: PASS, 7.50 % (52.5 mV at u_slice_7) with func power at one node of each slice, against the sign-off's 7.56 %, 0.8 % apart (at most 5 %); top cells 1.97 %
   top_drop VSS func: PASS, top 1.30 % (limit 2): slice connections 1.30 % (9.1 mV at u_slice_3 278.508, 77.100), top cells 0.99 % (7.0 mV at clkbuf_0_clock_columns_0_1_1_net); with the slice's own 0.66 %: 1.96 % (limit 3)
   top_drop VSS memtest: PASS, top 1.29 % (limit 2): slice connections 1.29 % (9.1 mV at u_slice_3 278.508, 77.100), top cells 0.99 % (7.0 mV at clkbuf_0_clock_columns_0_1_1_net); with the slice's own 0.66 %: 1.96 % (limit 3)
   top_drop VSS single node: PASS, 8.04 % (56.3 mV at u_slice_1) with func power at one node of each slice, against the sign-off's 8.09 %, 0.7 % apart (at most 5 %); top cells 2.03 %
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

The scan shift check shifted every chain of the final netlists, the top's
with the slices' netlists in place:

::

   chain scan_in[0] to scan_out[0]: 922 flops, not inverting
   chain scan_in[1] to scan_out[1]: 922 flops, not inverting
   chain scan_in[2] to scan_out[2]: 922 flops, not inverting
   chain scan_in[3] to scan_out[3]: 923 flops, inverting
   chain scan_in[4] to scan_out[4]: 922 flops, not inverting
   chain scan_in[5] to scan_out[5]: 922 flops, not inverting
   chain scan_in[6] to scan_out[6]: 922 flops, not inverting
   chain scan_in[7] to scan_out[7]: 923 flops, inverting
   chain scan_in[8] to scan_out[8]: 922 flops, not inverting
   chain scan_in[9] to scan_out[9]: 922 flops, not inverting
   chain scan_in[10] to scan_out[10]: 922 flops, not inverting
   chain scan_in[11] to scan_out[11]: 923 flops, inverting
   chain scan_in[12] to scan_out[12]: 922 flops, not inverting
   chain scan_in[13] to scan_out[13]: 922 flops, not inverting
   chain scan_in[14] to scan_out[14]: 922 flops, not inverting
   chain scan_in[15] to scan_out[15]: 923 flops, inverting
   chain scan_in[16] to scan_out[16]: 922 flops, not inverting
   chain scan_in[17] to scan_out[17]: 922 flops, not inverting
   chain scan_in[18] to scan_out[18]: 922 flops, not inverting
   chain scan_in[19] to scan_out[19]: 923 flops, inverting
   chain scan_in[20] to scan_out[20]: 922 flops, not inverting
   chain scan_in[21] to scan_out[21]: 922 flops, not inverting
   chain scan_in[22] to scan_out[22]: 922 flops, not inverting
   chain scan_in[23] to scan_out[23]: 923 flops, inverting
   chain scan_in[24] to scan_out[24]: 922 flops, not inverting
   chain scan_in[25] to scan_out[25]: 922 flops, not inverting
   chain scan_in[26] to scan_out[26]: 922 flops, not inverting
   chain scan_in[27] to scan_out[27]: 923 flops, inverting
   chain scan_in[28] to scan_out[28]: 922 flops, not inverting
   chain scan_in[29] to scan_out[29]: 922 flops, not inverting
   chain scan_in[30] to scan_out[30]: 922 flops, not inverting
   chain scan_in[31] to scan_out[31]: 923 flops, inverting
   chain scan_in[32] to scan_out[32]: 1351 flops, inverting
   chain scan_in[33] to scan_out[33]: 1352 flops, not inverting
   chain scan_in[34] to scan_out[34]: 1352 flops, not inverting
   chain scan_in[35] to scan_out[35]: 1352 flops, not inverting
   scan flops: 34919, on the chains: 34919

Flat timing across both levels, with extracted parasitics (ps):

::

   flat, all paths and between registers only (ps)
   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS  reg setup  reg hold  seconds
   func     SS           47.5        0.0      24.3       0.0       47.5      24.3       23
   func     FF          308.3        0.0       4.2       0.0      359.5       4.2       18
   memtest  SS           47.5        0.0      24.3       0.0       47.5      24.3       21
   memtest  FF          308.3        0.0       4.2       0.0      359.5       4.2       17
   shift    SS         4633.7        0.0      24.3       0.0     4633.7      24.3       12
   shift    FF         4793.3        0.0       4.2       0.0     4793.3       4.2       13

What was not run
----------------

The release runs (``signoff run --release``) on each level followed, on the
same layouts with the pending list of 0aafeec::

   SIGNOFF PASS pfp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL pfp_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

A release run allows nothing open, so the top's fails on its IR drop, the
item open on its ``tool:`` row. The GDS of either level was not read back by
anything but the sign-off's DRC and LVS. The drop stand-in spreads each
slice's power evenly over its via pairs, which the slice's own grid decides
in truth (runs/top_ir.rst).
