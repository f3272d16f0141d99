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

**Release 1.1, not yet signed off.** The table below gives the figures of
one `make signoff` on a fresh clone with an empty build folder at a506cbc
(run make-signoff-2 in [runs/README.rst](runs/README.rst)), where the slice
was signed off and the top's DRC was open on a `tool:` row (274 markers of
rule M4.W.3 on the M4 enclosures of the vias to the macros' supply bars).
Since then the slice's grid gives those vias an M4 shape as tall as their
cuts (a3aaa21), and buffers beside the collar legs drive their select and
test inputs (c2b9d87), which kept the collar delay within 35 ps. On the
layouts of c2b9d87 both levels pass whole sign-off runs: the slice SIGNOFF
PASS, 28 checks, setup +6.1 ps, hold +12.4 ps (slice-record-3); the top
SIGNOFF PASS, 29 checks, setup +25.1 ps, hold +4.0 ps, DRC clean on its 174
windows (top-record-6). The closing `make signoff` of release 1.1
(make-signoff-3) and the release runs have not finished. The static drop,
open in release 1.0, is signed off at both levels. Release 1.0 is commit
1859488 (section Releases).

## Targets and measured results

Slack is at SS, 0.63 V, 100 C with 5% OCV and 30 ps setup uncertainty; hold
at FF with 10 ps. Every figure is from run make-signoff-2 at a506cbc.

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup, all three modes | 1.111 ns | slice +22.7 ps, top +11.2 ps; flat across both levels +33.9 ps |
| Hold, all three modes | 0 ps | slice +13.0 ps, top +3.2 ps; flat +3.1 ps |
| Flat timing with extracted parasitics, three modes | no negative slack | passes in func, memtest and shift at SS and FF |
| SLVT share of cells | at most 32% | slice 9.3%, top 11.3% |
| Slice starting utilization | 54% | 53.8% |
| Outline | slice at most 6,887 um2, top at most 83,219 um2 | slice 63.288 x 108.54 um (6,869 um2), die 613.818 x 135.54 um (83,197 um2) |
| Channels between slices, die shape | at most 12 um, about 5:1 | 11.88 um, 4.53:1 |
| Routing layers | slice M1 to M5; top to M7, M8 and M9 power | held by the floorplan check and sign-off's routing check |
| Static IR drop, functional and memory test | 1.0% slice, 2.0% top, 3% together | slice 0.82% VDD, 0.82% VSS, fed at its supply crossings; top 1.10% VDD, 0.95% VSS (memory test 0.99% and 0.89%), fed along its M9 pins with each slice's power at the crossings; 1.92% and 1.78% (memory test 1.81% and 1.72%) together |
| Descriptor to tag grant | at most 10 cycles | 9 |
| Last ack to flush completion | at most 14 cycles | 11 |
| Sustained write rate | at least 1.99 a cycle | 2.0001 |
| One stream | half a write a cycle | 0.500 |
| March C- over all 40 macros | at most 4,000 cycles | 1,451 |
| Collar delay into a macro pin (design review R9) | at most 35 ps | 34.8 ps worst, 32.9 ps median, 0 of 410 pins over |
| Scan chains | 36, lengths within 10% per level | 32 of 922 or 923, 4 of 1,351 or 1,352; all 36 shift on the final netlists |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.7% and 99.7% |
| Mutants | 26 of 30 and 14 of 20 | slice 26 of 30 and 18 of 20, top 26 of 30 and 14 of 20 |
| DRC, LVS | clean | slice clean; top LVS clean, DRC open on its tool row (274 M4.W.3 markers, each on a macro pin inside a slice) |
| Power | none | slice 38.8 mW, top 326.1 mW (workload run, typical corner) |

## Cells against the estimate

Standard cells without fill and taps, with `FLUSH_QUEUE_DEPTH` at 64:

| Level | Planned | At synthesis | Placed | Routed |
|---|---|---|---|---|
| Slice, each | 24,000 | 18,836 | 21,291 | 21,842 |
| Top | 14,000 | 19,215 | 34,748 | 36,988 |
| Block: eight slices and the top | about 206,000 | 169,903 | 205,076 | 211,724 |

The top holds more cells than planned because timing repair buffers its
buses, which cross the die (17,612 of its routed cells are buffers); the
slice fewer, since the depth of 64 is the top of its range (doc/plan.rst,
section Sizing parameter).

## Status

Closed:

- the specification, interface, review tables and protocol models (both
  models pass; eight rejected variants still give their counterexamples);
- the RTL of both levels at full size, frozen as of f1fc417 with one later
  change, the collar multiplexer, made for the collar delay check's report
  (doc/plan.rst, section RTL freeze), and the testbench's twelve runs, which
  pass on the RTL and on the synthesized and final netlists of both levels;
- the supply grid across both levels (doc/plan.rst, sections Power and
  Supply crossings; design review P1 to P3): the slice's drop is measured fed
  at the 132 crossings per net where the top's M6 rows land on its 0.312 um
  M5 straps, its abstract gives those crossings as its supply pins, and the
  top is fed along its M9 pins with each slice's power drawn at its vias
  (runs/top_ir.rst);
- the slice from RTL to GDS: SIGNOFF PASS, with the collar delay of design
  review R9 met (runs/collar_delay.rst);
- the top from RTL to GDS: every sign-off check but DRC passes, its static
  drop among them, in the sign-off's own analysis;
- every own check on the final layouts: scan shift through all 36 chains,
  SLVT share, collar delay, outline, the top's floorplan check with its
  self-test, the four-state reset check and flat timing in every mode;
- the hand-off views of both levels (`make views`), whose read-back failed
  once on make-signoff-2's layouts and passed after its fix (section
  Releases), and the
  integration reference with its generated pin, supply, drop, collar and
  chain tables (doc/integration.rst).

Open: nothing is in signoff/pending. The closing make signoff and the
release runs of release 1.1 are still to run on the landed commit.

Thin margins, not open items: hold at the top is +3.2 ps at FF in sign-off
and +3.1 ps flat, and the ECO pads hold to 3 ps on the extracted wires
(runs/extraction.rst).

## Releases

Release 1.0 is commit 1859488. Its figures came from run make-signoff-1 at
f6bd424: the slice was signed off, and the top was SIGNOFF OPEN with its
static drop on a `tool:` row, the project's own check `top-drop` standing in
(7.56% VDD and 8.09% VSS in the sign-off's analysis, which drew each slice's
power at the ends of its 0.12 um straps). It is built by checking out that
commit and running `make signoff`, as make-signoff-1 did; that build has not
been repeated since.

Release 1.1 changes the supply grid of both levels, the feed of the slice's
drop in its sign-off configuration, the flow's extraction and the top's ECO,
and nothing in the RTL, the constraints or the testbench:

| | Release 1.0 (make-signoff-1) | Release 1.1 (make-signoff-2) |
|---|---|---|
| Slice straps | 0.12 um M5, whole straps as pins | 0.312 um M5, cut 0.156 um inside the north and south edges, pins at the 132 crossings per net |
| Top M6 rows over the slices | 10.8 um apart, strap ends up to 7.5 um from a via | 10.752 um apart, a via within 0.5 um of every strap end; the strips keep rows of their own |
| Slice drop | 0.66% VDD, 0.62% VSS, straps as ideal feeds | 0.82% VDD, 0.82% VSS, fed at the crossings |
| Top drop | 7.56% VDD, 8.09% VSS (open, tool row) | 1.10% VDD, 0.95% VSS (memory test 0.99% and 0.89%) |
| Extraction in the flow | vias as shorts | the kit's via resistance, as sign-off extracts |
| Slice setup / hold | +37.8 / +12.3 ps | +22.7 / +13.0 ps |
| Top setup / hold | +58.5 / +3.0 ps | +11.2 / +3.2 ps |
| Flat setup / hold | +47.5 / +4.2 ps | +33.9 / +3.1 ps |
| Routed cells, slice / top | 21,806 / 36,935 | 21,842 / 36,988 |
| Top verdict | SIGNOFF OPEN, drop on a tool row | SIGNOFF OPEN, DRC on a tool row (M4.W.3 on the macros' pins inside the slices) |

The record of the grid's trials is [runs/top_ir.rst](runs/top_ir.rst), and
that of the extraction [runs/extraction.rst](runs/extraction.rst). The
release runs (`signoff run --release`) on the layouts of make-signoff-2 have
not run yet; with the DRC item open, the top's would fail on it.

On the fresh clone, `make signoff` ran whole as the only command, exit
0, in 107.9 minutes. `make views` then failed its read-back after 14
minutes: the hand-off constraints gave the top +33.9 ps of setup against
+12.4 ps in the routed report, since they chose the port budgets' reference
register before the wires were read. That was fixed in the commit after
make-signoff-2, and `make views` then passed on its layouts in 13.4
minutes (exit 0) with that script changed; the
record of the run, with the final-netlist simulations and flat timing, is
[runs/make_signoff_2.rst](runs/make_signoff_2.rst).

## Hand-off views

`make views` writes the views of both levels under `build/views/pfp_slice`
and `build/views/pfp_top` from the final databases, and reads each back once:

| View | Files |
|---|---|
| Layout | `LEVEL.gds` (the top's merged with the slices' layouts) |
| Abstract | `LEVEL.lef`; the slice's supply pins are the M5 rectangles at its supply crossings, the top's its M9 straps |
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
clone on this machine passed it in 15.3 minutes at 5511dad, and in 21.5
minutes at c60764e while a sign-off ran beside it.
Other targets:

| Target | Result |
|---|---|
| `make place-slice`, `make route-slice`, `make views-slice` | the slice through placement, through routing and GDS, and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF) |
| `make place-top`, `make route-top` | the top through placement, and through its clock tree, routing, ECO, fill and GDS |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, the memory-test IR variant of each, and the own checks, the top's floorplan check self-test, four-state reset and flat timing on the final layouts |
| `make views` | the hand-off views of both levels under build/views, each read back once, with its self-test `views-readback-selftest` |
| `make flat-timing` | the routed top timed flat with its eight routed slices in every mode, with its self-test `flat-timing-selftest` |
| `make bench` | the testbench's twelve runs on the RTL |
| `make four-state-reset` | the four-state reset check, with its self-test `four-state-reset-selftest` |
| `make own-checks` | scan shift, SLVT share, collar delay and outline (`CHECK_LEVEL=slice` or `top`, `CHECK_STAGE=place` or `final`), each with a self-test |
| `make floorplan-targets-top-selftest` | the top's floorplan check, which also holds a via within 0.5 um of every slice strap end, failed on a broken grid |
| `make model` | the two protocol models (outside CI) |
| `make runs-pictures` | the small pictures under runs/ |
| `make integration-tables` | the generated tables of doc/integration.rst, from the final layouts, netlists and constraints |

The memory-test simulation on the final netlist is the sign-off tool's
gate-level check, which runs every bench run, the memory-test run among
them, on the final netlist of each level.

`build/` is made by the flow; a link to a folder outside the checkout works
too. `THREADS` sets the threads of each run. The top's synthesis stamp holds
the thread count, so a call at another count than the one that built the top
synthesizes it again (with the same netlist).

## Tools

The project needs the machine's `signoff` command, which is the sign-off:
only its verdict SIGNOFF PASS counts as signed off. Where the command cannot
judge the design, the item stays open in signoff/pending with a reason that
starts with `tool:`, and an own check stands in. No item is on such a row
now: the top's DRC item M4.W.3 had one until the vias' M4 shapes were made
legal (a3aaa21). The own checks `top-drop` of release 1.0 and
`macro-pin-markers` are retired. Synthesis, layout,
simulation and equivalence run on the team's tools, whose versions and steps
are in [tools/README.rst](tools/README.rst); open tools (OpenROAD, KLayout,
Verilator, Yosys) extract the routed layouts' parasitics, draw pictures,
merge GDS, and write and read back the hand-off SDC. rumur, from Debian's
packages, compiles the protocol models.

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
| [runs/make_signoff_2.rst](runs/make_signoff_2.rst) | the make signoff of release 1.1: verdicts, own checks, final-netlist simulations, flat timing, and the figures against release 1.0 |
| [runs/extraction.rst](runs/extraction.rst) | the vias' resistance in the flow's extraction, and the top's last misses |
| [runs/top_ir.rst](runs/top_ir.rst) | the supply grid across the levels and its judging runs |
| [runs/make_signoff.rst](runs/make_signoff.rst) | the make signoff of release 1.0 (make-signoff-1) |
