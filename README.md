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

![The placed top: eight slices in a row under the north strip](runs/pictures/pfp_top_placed.png)

**Status: not signed off.** The figures below come from the runs named in
the table, at the commits that runs/README.rst gives. What is closed and what
is open is listed under Status.

## Targets and measured results

Slack is at SS, 0.63 V, 100 C with 5% OCV and 30 ps setup uncertainty; hold
at FF with 10 ps. Runs are named as in [runs/README.rst](runs/README.rst),
which gives their commits.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, all three modes | 1.111 ns | slice +38.7 ps routed and extracted (sign-off slack passed); top +79.8 ps placed, ideal clocks | slice-signoff-2, top-place-1 |
| Hold at FF | 0 ps | slice +4.3 ps | slice-signoff-2 |
| SLVT share of cells | at most 32% | slice 10.4%, top 10.5% (placed) | slice-place-2, top-place-1 |
| Slice starting utilization | 54% | 53.9% | slice-place-1 |
| Channels between slices | at most 12 um | 11.88 um, die 610.4 x 126.9 um (4.8:1) | top-place-1 |
| Routing layers | slice M1 to M5; top to M7, M8 and M9 power | held by the floorplan check at both levels | slice-place-1, top-place-1 |
| Static IR drop, functional | 1.0% slice, 2.0% top | slice VDD 0.66%, VSS 0.64%; top not measured | slice-signoff-2 |
| Static IR drop, memory test | 1.0% slice, 2.0% top | not measured | |
| Descriptor to tag grant | at most 10 cycles | 9 | bench, latency run |
| Last ack to flush completion | at most 14 cycles | 11 | bench, latency run |
| Sustained write rate | at least 1.99 a cycle | 2.0001 | bench, workload run |
| One stream | half a write a cycle | 0.500 | bench, single_stream run |
| March C- over all 40 macros | at most 4,000 cycles | 1,451 | bench, memory_test run |
| Collar delay into a macro pin | at most 35 ps | 39.9 ps worst, 37.6 ps median (open) | collar-4 |
| Scan chains | 36, lengths within 10% per level | 32 of 922 or 923, 4 of 1,367 or 1,368; all shift clean | slice-place-2, top-place-1 |
| Cells at synthesis | plan 24,000 a slice, 14,000 top | 18,754 a slice (flush queue at its largest, 64), 18,707 top | slice-signoff-2, top-place-1 |

## Status

Closed:

- the specification, interface, review table and protocol models (both models
  pass; eight rejected variants still give their counterexamples);
- the RTL of both levels at full size, and the testbench with its twelve runs,
  which all pass, with coverage of 99.7% of lines and 99.4% of branches;
- the slice from RTL to GDS: its whole sign-off run passed 25 checks,
  timing in all three modes at SS and FF, IR drop, DRC, LVS, equivalence and
  crossings among them;
- the top through global placement, with its early constraint check passing.

Open (each stands in [signoff/pending](signoff/pending) with its figure):

- the top's mutant bar: the bench catches 23 of 30 in its general draw
  against 26 (the slice's draw passes at 26); the survivors are in
  [runs/mutants.rst](runs/mutants.rst);
- the collar delay of design review R9: 39.9 ps against 35 ps;
- the top's clock tree, routing, GDS and its whole sign-off run, flat timing
  across both levels, IR drop under memory-test activity, and the record of
  the sign-off figures;
- RTL freeze has not been declared.

The figures come from the commits named in runs/README.rst; the latest is
b691b2f.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off tool's lock, design, bench and mutant checks on both
levels, the slice through placement with its equivalence proof and floorplan
check, and the early constraint checks of both levels. Other targets:

| Target | Result |
|---|---|
| `make place-slice`, `make route-slice`, `make views-slice` | the slice through placement, through routing and GDS, and its hand-off views |
| `make place-top` | the top through placement |
| `make bench` | the testbench's twelve runs on the RTL |
| `make four-state-reset` | the four-state reset check, with its self-test `four-state-reset-selftest` |
| `make model` | the two protocol models (outside CI) |
| `make own-checks` | scan shift, SLVT share, collar delay and outline, each with a self-test |
| `make runs-pictures` | the small pictures under runs/ |

The top's clock tree, routing and GDS, flat timing across both levels and a
`make signoff` that rebuilds every level and runs the sign-off command are not
in place yet. The slice's whole sign-off is run as
`signoff run signoff/pfp_slice.toml`, and the memory-test power variant with
`-D activity=memory_test`.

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
| [doc/plan.rst](doc/plan.rst) | the specification: units, pipeline, records, floorplan, clocks |
| [doc/interface.rst](doc/interface.rst) | everything seen at the ports and registers |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the tests that cover them |
| [doc/protocol_models.rst](doc/protocol_models.rst) | the protocol models and what they found |
| [doc/budgets.rst](doc/budgets.rst) | the slice's port budgets |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pin order, collars and chains |
| [doc/own_checks.rst](doc/own_checks.rst) | the project's own checks |
| [runs/README.rst](runs/README.rst) | the table of runs and their records |
