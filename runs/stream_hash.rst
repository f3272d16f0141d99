Stream hash of release 1.2
==========================

Release 1.1's hash takes the slice from requester bits 15:13 XOR 3:1, so the
single-function endpoints of a small system, one per root port on buses 1 to
4, all land in slice 0, which retires at most half a write per cycle. The
workload run spreads its requesters slice by slice and never showed it.
Release 1.2's hash takes the slice from bus bits 2:0, device bits 2:0 and the
function number (interface specification, section Stream hash). It is held as
``eco/stream_hash.patch`` on the base RTL and testbench, and
``make eco-copy`` applies it in ``build/eco/hash``.

The patched testbench's workload run measures four requester sets after its
own window. ``make hash-sets`` runs it on the patched RTL, and
``make hash-sets-base`` runs the same testbench with ``+hash=base`` on the
base RTL, where the reference model and the requester functions use release
1.1's hash and the targets are only printed. Both ran at fdc7ee8, with
identical figures at 83a5bfc:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1 (base RTL)
     - Release 1.2 (patched)
   * - ``write_rate`` (the workload's own window)
     - 1.99
     - 2.0001
     - 2.0001
   * - ``root_port_endpoints_rate``
     - 95% of 1.6842
     - 0.4836, slice 0 alone
     - 1.6180, slices 1 to 4
   * - ``endpoint_functions_rate``
     - 1.99
     - 1.8432, slices 0 to 3
     - 2.0004, eight slices
   * - ``switch_endpoints_rate``
     - 1.99
     - 0.9608, slices 0 and 1
     - 1.9992, eight slices
   * - ``ari_functions_rate``
     - 1.99
     - 2.0004, eight slices
     - 1.9992, eight slices

Lines from the patched run::

   FIGURE root_port_endpoints_bound 1.6842
   root_port_endpoints_rate: 4 slices, writes per cycle in slices 0 to 7: 0.000 0.402 0.406 0.403 0.406 0.000 0.000 0.000
   FIGURE root_port_endpoints_rate 1.6180
   switch_endpoints_rate: 8 slices, writes per cycle in slices 0 to 7: 0.249 0.252 0.254 0.260 0.242 0.252 0.245 0.245

The bound of 1.6842 writes per cycle is that of the tag budgets, 256 tags
over a mean round trip of 152 cycles (interface specification, section
Throughput). The measured 1.6180 means a mean round trip of 158 cycles, so
an ack waits about 6 cycles on average for an ack port, the ack picker and an
update slot. Seeds 2 to 7 gave 1.6144 to 1.6400 against the target of 1.6000.
The other three sets, seeds 1 to 7, gave 1.9992 to 2.0012.

The exhaustive check passes on the copy's ingress and fails release 1.1's
hash on properties 2 and 3, and a hash with bus bit 3 on property 2::

   stream_hash release 1.2: PASS, properties 1 to 4 over all 65536 requester IDs
   property 2: FAIL, 249 of 249 windows of 8 buses use fewer than 8 slices; buses 0 to 7 use 1
   stream_hash release 1.1: FAIL, properties 2, 3 broken
   property 2: FAIL, 217 of 249 windows of 8 buses use fewer than 8 slices; buses 4 to 11 use 4
   stream_hash bus bit 3: FAIL, property 2 broken

Function checks
---------------

The sign-off tool's function checks ran with ``--only`` on four threads, on
the base configuration, whose RTL and testbench are those of 47bd147, and on
release 1.2's configuration
(``signoff/pfp_top_hash.toml``) at fdc7ee8. The mutant draw comes from each
expression's text, and the changed hash lines were not drawn, so both drew
the same mutants and left the same ten survivors.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Release 1.2
   * - lock, design, bench
     - pass (12 runs)
     - pass (12 runs)
   * - coverage, lines
     - 99.737%, 758 of 760
     - 99.737%, 758 of 760
   * - coverage, branches
     - 99.679%, 311 of 312
     - 99.679%, 311 of 312
   * - mutants, general draw (bar 26 of 30)
     - 26 of 30
     - 26 of 30
   * - mutants, control draw (bar 14 of 20)
     - 14 of 20
     - 14 of 20
   * - wall time of coverage and mutants
     - 20.0 minutes
     - 20.6 minutes

The workload run grows from 10,071 to 23,208 cycles. The machine was shared
with other work, so the times scatter. Run one after the other, twice each,
the twelve runs took 10.9 and 11.6 seconds on the base and 11.0 and 11.6
seconds on release 1.2, the workload run 1.0 and 1.5 seconds against 2.3 and
2.5. Inside the sign-off's bench check, with four runs at a time, the base
took 8.7 seconds on a quieter machine and release 1.2 11.5. All are well
within the 40 seconds that the sign-off allows.

Not checked
-----------

Nothing here is built beyond the RTL. The sign-off configuration's
``[files]`` name the patched top's synthesis and layout, which do not exist
yet, so gate-level simulation, the power window on the workload's traffic and
every layout check of release 1.2 are still to run, as is the memory-test
drop variant, whose run now prints its own ``power_end_ns``. The metal-only
remap of the ingress gates and spare cells is described in the design plan
and has not been made.
