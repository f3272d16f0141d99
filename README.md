# Gembloux-PFP

Gembloux-PFP is the persistent flush point of a server root complex: it tracks
every posted write that four PCIe 5.0/CXL root ports send towards the
power-protected memory domain, and completes a zero-length read or flush
request only once the coherent fabric has acknowledged every earlier posted
write of that requester as durable. Requester IDs hash to 4,096 streams with
a ring of four epochs each, in eight identical hardened slices of four
128x64 and one 64x64 register-file macros, under a top with the crossbar,
ack routing, completion return, APB registers and the memory-test
controller. It is built in ASAP7 at 900 MHz with memory BIST and 36 scan
chains.

![The routed top: eight slices in a row under the north strip](runs/pictures/pfp_top_routed.png)

**Status: not signed off.** Both levels are routed to GDS. The slice's whole
sign-off run passes (SIGNOFF PASS); the top's is SIGNOFF OPEN, with 28 checks
passed and only its IR drop open, on a limit of the drop analysis described
under Status. The figures come from the runs named in the table, at the
commits that runs/README.rst gives; the latest is a1c9df9.

## Targets and measured results

Slack is at SS, 0.63 V, 100 C with 5% OCV and 30 ps setup uncertainty; hold
at FF with 10 ps. Runs are named as in [runs/README.rst](runs/README.rst),
which gives their commits.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, all three modes | 1.111 ns | slice +38.9 ps, top +47.3 ps (sign-off); flat across both levels +20.5 ps | slice-signoff-4, top-signoff-2, top-route-5 |
| Hold, all three modes | 0 ps | slice +8.7 ps, top +6.0 ps (sign-off); flat +1.1 ps | slice-signoff-4, top-signoff-2, top-route-5 |
| Flat timing with extracted parasitics, three modes | no negative slack | passes in func, memtest and shift at SS and FF | top-route-5 |
| SLVT share of cells | at most 32% | slice 6.2%, top 12.9% (routed) | slice-signoff-4, top-route-5 |
| Slice starting utilization | 54% | 53.9% | slice-place-1 |
| Channels between slices, die | at most 12 um, about 5:1 | 11.718 um, die 613.98 x 135.54 um (4.53:1) | top-route-5 |
| Routing layers | slice M1 to M5; top to M7, M8 and M9 power | held by the floorplan check and sign-off's routing check | slice-signoff-4, top-signoff-2 |
| Static IR drop, functional | 1.0% slice, 2.0% top | slice VDD 0.66%, VSS 0.64%; top 7.9% and 7.3% as the sign-off analysis models the slices (open, see Status) | slice-signoff-4, top-signoff-2 |
| Static IR drop, memory test | 1.0% slice, 2.0% top | slice VDD 0.66%, VSS 0.64%; top 7.9% and 7.3% as the sign-off analysis models the slices (open) | slice-ir-memtest, top-ir-memtest |
| Descriptor to tag grant | at most 10 cycles | 9 | bench, latency run |
| Last ack to flush completion | at most 14 cycles | 11 | bench, latency run |
| Sustained write rate | at least 1.99 a cycle | 2.0001 | bench, workload run |
| One stream | half a write a cycle | 0.500 | bench, single_stream run |
| March C- over all 40 macros | at most 4,000 cycles | 1,451 | bench, memory_test run |
| Collar delay into a macro pin | at most 35 ps | 45.1 ps worst, 37.3 ps median on the routed slice (open) | slice-route-2 |
| Scan chains | 36, lengths within 10% per level | 32 of 922 or 923, 4 of 1,351 or 1,352; all 36 shift clean on the final netlists | top-route-5 |
| Coverage | 90% of lines and branches | 100% and 100% on the slice, 99.7% and 99.7% on the top | slice-signoff-4, top-signoff-2 |
| Mutants | 26 of 30 and 14 of 20 | slice 26 of 30 and 18 of 20; top 26 of 30 and 14 of 20 | slice-signoff-4, top-signoff-2 |
| Power | none | slice 38.7 mW, top 325.8 mW (workload run, typical corner) | slice-signoff-4, top-signoff-2 |

## Status

Closed:

- the specification, interface, review tables and protocol models (both
  models pass; eight rejected variants still give their counterexamples);
- the RTL of both levels at full size, frozen as of f1fc417 with the
  outline (doc/plan.rst, sections Outline at RTL freeze and RTL freeze), and
  the testbench with its twelve runs, which all pass with coverage of 100% of
  lines and branches on the slice and 99.7% of each on the top, checked in CI
  at every landing;
- the slice from RTL to GDS and its hand-off views: its whole sign-off run
  passes (SIGNOFF PASS, 28 checks, slice-signoff-4), with its figures in
  runs/signoff.csv, and its drop under the memory-test workload passes too;
- the top from RTL to GDS: clock tree, routing, ECO and GDS with the slices'
  layouts; flat timing across both levels with extracted parasitics passes in
  all three modes; the scan shift check shifts all 36 chains of the final
  netlists; the mutant bars of both levels are met.

Open (each stands in [signoff/pending](signoff/pending) with its figure):

- the top's IR drop, 7.9% on VDD and 7.3% on VSS against 2%, in the
  functional and in the memory-test workload. The sign-off's drop analysis
  draws each slice's power at one node of the slice's abstract, 51 to 55 mV
  below the top's straps above it, while the top's own cells in the same run
  see at most 4.4 mV (0.63%). This is listed as a limit of the tool; no own
  check stands in for it yet, so the top's share of the drop to the slice
  pins is not measured;
- the collar delay of design review R9: 45.1 ps worst and 37.3 ps median on
  the routed slice against 35 ps (runs/collar_delay.rst).

Also open, outside signoff/pending: `make signoff` holds every step above but
has not yet run end to end as one command, since its steps were run one by
one for the runs named here; and the hold margin of the routed top is thin
(+6.0 ps at FF in sign-off, +1.1 ps on a port path in flat timing).

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off tool's lock, design, bench and coverage checks on both
levels, the slice through placement with its equivalence proof and floorplan
check, the slice's routing and views, the top's synthesis, and the early
constraint checks of both levels. A clean clone on this machine passed it in
9.6 minutes at 33878e5. The mutant draws take about 25 minutes and run with
the whole sign-off. Other targets:

| Target | Result |
|---|---|
| `make place-slice`, `make route-slice`, `make views-slice` | the slice through placement, through routing and GDS, and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF) |
| `make place-top`, `make route-top` | the top through placement, and through its clock tree, routing, ECO, fill and GDS |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, the memory-test IR variant of each, and the own checks, four-state reset and flat timing on the final layouts |
| `make flat-timing` | the routed top timed flat with its eight routed slices in every mode, with its self-test `flat-timing-selftest` |
| `make bench` | the testbench's twelve runs on the RTL |
| `make four-state-reset` | the four-state reset check, with its self-test `four-state-reset-selftest` |
| `make own-checks` | scan shift, SLVT share, collar delay and outline (`CHECK_LEVEL=slice` or `top`, `CHECK_STAGE=place` or `final`), each with a self-test |
| `make model` | the two protocol models (outside CI) |
| `make runs-pictures` | the small pictures under runs/ |
| `make integration-tables` | the generated tables of doc/integration.rst, from the final layouts, netlists and constraints |

The memory-test simulation on the final netlist is the sign-off tool's
gate-level check, which runs every bench run, the memory-test run among
them, on the final netlist of each level.

`build/` is made by the flow; a link to a folder outside the checkout works
too. `THREADS` sets the threads of each run.

## Tools

The project needs the machine's `signoff` command, which is the sign-off:
only its verdict SIGNOFF PASS counts as signed off. Synthesis, layout,
simulation and equivalence run on the team's tools, whose versions and
steps are in [tools/README.rst](tools/README.rst); open tools (OpenROAD,
KLayout, Verilator, Yosys) draw pictures, merge GDS and run the protocol
models' compiler. rumur, from Debian's packages, compiles the protocol
models.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: units, pipeline, records, floorplan, clocks, the outline and RTL freeze |
| [doc/interface.rst](doc/interface.rst) | everything seen at the ports and registers |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the tests that cover them |
| [doc/protocol_models.rst](doc/protocol_models.rst) | the protocol models and what they found |
| [doc/budgets.rst](doc/budgets.rst) | the port budgets of the slice and the top |
| [doc/integration.rst](doc/integration.rst) | hand-off views, clocks, resets and modes, port budgets, pins, supply grid, collars, chains, and how to run the memory test and a scan shift |
| [doc/own_checks.rst](doc/own_checks.rst) | the project's own checks |
| [runs/README.rst](runs/README.rst) | the table of runs and their records |
