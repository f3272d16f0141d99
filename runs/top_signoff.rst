Sign-off of the top
===================

First whole run
---------------

Run top-signoff-1 took the layout of top-route-4 (cec63a3) through a whole
``signoff run signoff/pfp_top.toml`` on 8 cores, with ``--record``. Twenty
three checks passed, among them slack in all three modes at SS and FF, clocks,
SDC, constraints, exceptions, equivalence, routing, LVS, gate-level
simulation, coverage and power (325.9 mW). The figures::

   setup_slack_ns=0.047292 hold_slack_ns=0.002653 cell_area_um2=5300.2 power_mw=325.91
   synth_cells=19273 wire_length_um=6.4732e+05 timed_endpoints=36538 exceptions=14

Failures, and what followed:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Report
     - Fix
   * - crossings
     - the first stage of the APB acknowledge synchronizer also drove a lockup latch
     - no lockup latch is launched from a first stage (ee33e4d)
   * - electrical
     - one pin over the 320 ps slew limit, ``remap48703/C`` at 424 ps
     - the ECO stage on the routed layout (8193d52)
   * - ir
     - 7.93% on VDD and 7.34% on VSS against 2%, at the slices
     - none in the layout: the analysis draws each slice's 38.7 mW at one node of its abstract, 51 to 55 mV below the straps above it, while the top's own cells see at most 4.4 mV; open with a reason that starts with ``tool:``
   * - drc
     - the deck's run on one window was stopped at its time limit
     - the top's configuration allows twice the time (patience 12)
   * - levels
     - the slice's last report was a failure, on its stale pending row for the record
     - the slice's whole run is repeated
   * - mutants
     - 25 of 30 caught (one other proved equivalent) against 26
     - the memory-faults run puts two stuck rows in one macro (9015ad0)

Second whole run
----------------

Run top-signoff-2 took the layout of top-route-5 (the commits up to 7f7df09,
with the slice of slice-signoff-4) through a whole run on 8 cores in 57
minutes, with ``--record``. Its verdict was SIGNOFF OPEN: 28 checks passed,
and only the IR drop stands open on its pending row. Excerpt::

   PASS  crossings    10 of 10 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 7.9339 % (at most 2), 55.5 mV at u_slice_7 (574.512, 43.099)
           fail drop/VSS: 7.336 % (at most 2), 51.4 mV at u_slice_1 (123.8, 51.637)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   figures: setup_slack_ns=0.047295 hold_slack_ns=0.006018 cell_area_um2=5333.2 power_mw=325.78

The mutant draw caught 26 of 30 and 14 of 20 in control logic, coverage
reached 99.7% of lines and branches, and the slice's last report, which the
levels check reads, was SIGNOFF PASS (slice-signoff-4). Under the
memory-test workload (``-D activity=memory_test --only ir``) the drop read the
same, 7.93% and 7.34%, at the same slice nodes.
