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
