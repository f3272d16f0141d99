First whole sign-off of the slice
=================================

The routed slice of commit a45d23f (with the collar feeds, the hold-check
derate on the macros and the router's last-violation repair) went through a
whole ``signoff run signoff/pfp_slice.toml``, on 6 cores in 29 minutes.

Result
------

Twenty checks passed: placement, grid, size, design, LVS, routing, crossings,
equivalence, electrical, parasitics, slack (54 items), corners, power,
macros, RTL, DRC, exceptions, constrained, clocks and SDC. The figures::

   setup_slack_ns=0.017622 hold_slack_ns=0.012 cell_area_um2=2865.8 power_mw=38.735
   bench_write_rate=2.0001 bench_grant_latency_max=9 bench_flush_latency_max=11
   bench_mbist_cycles=1451 synth_cells=18754

Failures::

   FAIL structure  constant_output: cpl_status[1]
   FAIL bench      run/test=ack_errors, run/test=core_reset, run/test=limits
   FAIL ir         drop/VSS: 2.5701 % (at most 1), 18 mV at grant_credit_q[2]$_SDFF_PP0_ (45.387, 108.54)
   ERROR coverage, mutants, gatesim   (they need every bench run to pass)
   ERROR record    runs/signoff.csv has no row for pfp_slice

Diagnosis and fixes
-------------------

``cpl_status[1]`` is constant because status 2 and 3 are never sent; it is
listed under ``[[allow]]`` with that reason. The three bench runs failed on
the bench's older reading of two rules that the specification has since
settled: acks within 8 cycles of a core reset's release are dropped without
a log entry, and each port has 16 flush-queue entries per slice. The VSS drop
of 2.57% against the slice's share of 1.0% comes from the grid and is worked
on in the power grid; VDD passed.
