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

**Release 1.0 (tag `v1.0`).** The figures below come from
one `make signoff` on a fresh clone at f6bd424 (run make-signoff-1 in
[runs/README.rst](runs/README.rst)). The slice is signed off: SIGNOFF PASS,
29 checks. The top is SIGNOFF OPEN: 29 checks pass and only its
IR drop is open, on a row whose reason starts with `tool:`, because the
sign-off's drop analysis draws each slice's power at one node; the project's
own check `top-drop` stands in for it and passes. The release runs
(`signoff run --release`) pass for the slice and fail for the top on that
same IR item alone, since a release run allows nothing open.

## Targets and measured results

Slack is at SS, 0.63 V, 100 C with 5% OCV and 30 ps setup uncertainty; hold
at FF with 10 ps. Every figure is from run make-signoff-1 at f6bd424.

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup, all three modes | 1.111 ns | slice +37.8 ps, top +58.5 ps; flat across both levels +47.5 ps |
| Hold, all three modes | 0 ps | slice +12.3 ps, top +3.0 ps; flat +4.2 ps |
| Flat timing with extracted parasitics, three modes | no negative slack | passes in func, memtest and shift at SS and FF |
| SLVT share of cells | at most 32% | slice 9.3%, top 13.0% |
| Slice starting utilization | 54% | 53.8% |
| Outline | slice at most 6,887 um2, top at most 83,219 um2 | slice 63.288 x 108.54 um (6,869 um2), die 613.818 x 135.54 um (83,197 um2) |
| Channels between slices, die shape | at most 12 um, about 5:1 | 11.88 um, 4.53:1 |
| Routing layers | slice M1 to M5; top to M7, M8 and M9 power | held by the floorplan check and sign-off's routing check |
| Static IR drop, functional and memory test | 1.0% slice, 2.0% top, 3% together | slice 0.66% VDD, 0.62% VSS; top's share 1.44% and 1.30%, 2.11% and 1.96% together (own check `top-drop`, standing in); the sign-off's analysis reads 7.56% and 8.09% at the top (open, tool row) |
| Descriptor to tag grant | at most 10 cycles | 9 |
| Last ack to flush completion | at most 14 cycles | 11 |
| Sustained write rate | at least 1.99 a cycle | 2.0001 |
| One stream | half a write a cycle | 0.500 |
| March C- over all 40 macros | at most 4,000 cycles | 1,451 |
| Collar delay into a macro pin (design review R9) | at most 35 ps | 34.7 ps worst, 32.8 ps median, 0 of 410 pins over |
| Scan chains | 36, lengths within 10% per level | 32 of 922 or 923, 4 of 1,351 or 1,352; all 36 shift on the final netlists |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.7% and 99.7% |
| Mutants | 26 of 30 and 14 of 20 | slice 26 of 30 and 18 of 20, top 26 of 30 and 14 of 20 |
| DRC, LVS | clean | clean at both levels |
| Power | none | slice 38.9 mW, top 326.8 mW (workload run, typical corner) |

## Cells against the estimate

Standard cells without fill and taps, with `FLUSH_QUEUE_DEPTH` at 64:

| Level | Planned | At synthesis | Placed | Routed |
|---|---|---|---|---|
| Slice, each | 24,000 | 18,836 | 21,141 | 21,806 |
| Top | 14,000 | 18,901 | 34,901 | 36,935 |
| Block: eight slices and the top | about 206,000 | 169,589 | 204,029 | 211,383 |

The top holds more cells than planned because timing repair buffers its
buses, which cross the die (14,985 of its routed cells); the slice fewer,
since the depth of 64 is the top of its range (doc/plan.rst, section Sizing
parameter).

## Status

Closed:

- the specification, interface, review tables and protocol models (both
  models pass; eight rejected variants still give their counterexamples);
- the RTL of both levels at full size, frozen as of f1fc417 with one later
  change, the collar multiplexer, made for the collar delay check's report
  (doc/plan.rst, section RTL freeze), and the testbench's twelve runs, which
  pass on the RTL and on the synthesized and final netlists of both levels;
- the slice from RTL to GDS: SIGNOFF PASS, 29 checks, with the collar delay
  of design review R9 met (runs/collar_delay.rst);
- the top from RTL to GDS: SIGNOFF OPEN with 29 checks passed and only its IR
  drop open, on a row whose reason starts with `tool:`; hold repair pads only
  the ends that miss it, so the top carries 1,419 hold buffers at routing
  where it carried 4,605 (runs/top_route.rst);
- every own check on the final layouts: scan shift through all 36 chains,
  SLVT share, collar delay, outline, the top's drop stand-in in both
  workloads, the four-state reset check and flat timing in every mode;
- the hand-off views of both levels, each read back once (`make views`), and
  the integration reference with its generated pin, supply, collar and chain
  tables (doc/integration.rst).

Open, in [signoff/pending](signoff/pending):

- the top's IR drop as the sign-off's analysis models it: 7.56% on VDD and
  8.09% on VSS against 2%. The analysis draws each slice's power at one node,
  joined to the centres of the slice's supply pin rectangles, none of which
  lies on a via, so each slice's 55 mA flows along its thin M5 straps to the
  vias; abstracts with a port or a pin per strap read the same or worse
  (runs/top_ir.rst). The own check `top-drop` stands in for it: with each
  slice's power spread over the 120 via pairs of each rail that join it to
  the top's grid, the top's share is 1.44% and 1.30%, and 2.11% and 1.96%
  with the slice's own drop, against 2% and 3%. The spread is even over the
  via pairs, which the slice's own grid decides in truth.

Thin margins, not open items: hold at the top is +3.0 ps at FF in sign-off
and +4.2 ps flat, and the top's worst setup path in its own report is an ack
input that carries the input ports' added hold delay (runs/top_route.rst).

## Release 1.0

Release 1.0 is the commit that the tag `v1.0` names. Its design and flow
are those of run make-signoff-1 at f6bd424; the commits after it change the
records, documents, the pending list and this README only.

Release runs on the layouts of make-signoff-1 (`signoff run --release`):

    SIGNOFF PASS pfp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL pfp_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The top's release run fails on its IR drop only, the item that stays open on
its `tool:` row with `top-drop` standing in. The slice is released signed
off; the top is released with that one item open. The slice's release run
took 25 minutes and the top's 58.

Tried as a new user would, on a fresh clone with an empty build folder:
`make ci` took 17.2 minutes (exit 0, at 5bfee64), `make signoff` 113.9
minutes (exit 0, at f6bd424, on the slice that `make ci` had built) and
`make views` 18.4 minutes (exit 0). A first `make signoff` in that clone was
stopped, and the recorded sign-off figures renewed, before the one that ran
whole; the record of the run, with the final-netlist simulations, is
[runs/make_signoff.rst](runs/make_signoff.rst).

## Hand-off views

`make views` writes the views of both levels under `build/views/pfp_slice`
and `build/views/pfp_top` from the final databases, and reads each back once:

| View | Files |
|---|---|
| Layout | `LEVEL.gds` (the top's merged with the slices' layouts) |
| Abstract | `LEVEL.lef`, supply pins as drawn (the slice's M5 straps, the top's M9 straps) |
| Timing | `LEVEL_ss.lib`, `LEVEL_tt.lib`, `LEVEL_ff.lib`, each written with one corner loaded, from constraints without a driving cell |
| Netlist | `LEVEL.v`, the final netlist |
| Parasitics | `LEVEL_ss.spef`, `LEVEL_tt.spef`, `LEVEL_ff.spef`, extracted with the kit's one set of rules |
| Constraints | `LEVEL.func.sdc`, `LEVEL.memtest.sdc`, `LEVEL.shift.sdc`, resolved and written out, reading alone |

Run it after `make signoff` with `THREADS=8`, the thread count of that
target's builds: the top's synthesis stamp holds the thread count, so at
another count the top is synthesized again (with the same netlist, in the
trial above). The stage databases stay under `build/LEVEL/STAGE/`. What is read back and
what is not is in [doc/integration.rst](doc/integration.rst), section
Hand-off, with the pin, budget, supply, collar and chain tables.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutant checks
on both levels, side by side with the slice through placement with its
equivalence proof and floorplan check, the slice's routing and views, the
top's synthesis, and the early constraint checks of both levels. A clean
clone on this machine passed it in 15.8 minutes at 4dccc2d, and in 19.0
minutes at 0aafeec while a sign-off ran beside it.
Other targets:

| Target | Result |
|---|---|
| `make place-slice`, `make route-slice`, `make views-slice` | the slice through placement, through routing and GDS, and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF) |
| `make place-top`, `make route-top` | the top through placement, and through its clock tree, routing, ECO, fill and GDS |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, the memory-test IR variant of each, and the own checks, the top's drop stand-in `top-drop`, four-state reset and flat timing on the final layouts |
| `make views` | the hand-off views of both levels under build/views, each read back once, with its self-test `views-readback-selftest` |
| `make flat-timing` | the routed top timed flat with its eight routed slices in every mode, with its self-test `flat-timing-selftest` |
| `make bench` | the testbench's twelve runs on the RTL |
| `make four-state-reset` | the four-state reset check, with its self-test `four-state-reset-selftest` |
| `make own-checks` | scan shift, SLVT share, collar delay and outline (`CHECK_LEVEL=slice` or `top`, `CHECK_STAGE=place` or `final`), each with a self-test |
| `make top-drop` | the top's drop to its slices' supply connections, standing in for the sign-off's drop analysis, with its self-test `top-drop-selftest` |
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
only its verdict SIGNOFF PASS counts as signed off. Where the command cannot
judge the design, the item stays open in signoff/pending with a reason that
starts with `tool:`, and an own check stands in: at present only the top's IR
drop, for which `make top-drop` stands in. Synthesis, layout, simulation and
equivalence run on the team's tools, whose versions and steps are in
[tools/README.rst](tools/README.rst); open tools (OpenROAD, KLayout,
Verilator, Yosys) draw pictures, merge GDS, write and read back the hand-off
SDC and run the own drop check. rumur, from Debian's packages, compiles the
protocol models.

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
| [runs/make_signoff.rst](runs/make_signoff.rst) | the closing make signoff: verdicts, own checks, final-netlist simulations, flat timing |
