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

**Release 1.3 is signed off** at commit cbf76c2 (run make-signoff-5 in
[runs/README.rst](runs/README.rst)). One `make signoff` on a fresh clone with
an empty build folder gives SIGNOFF PASS for the slice (29 checks) and the
top (30 checks), with every own check and flat timing passing; `make views`
passes, and `signoff run --release` passes on both levels. The testbench
gained a test at 1de3fe0, a burst of acks into one slice cut by a core reset
(runs/mutants.rst); `make signoff` on a fresh clone of that commit
(make-signoff-6) gave SIGNOFF PASS at both levels again, with the same
figures. Release 1.3 is
release 1.2's function with the entry of a core reset mended: descriptor
ready and the valids are low at every edge with `rst_n` low, and the APB
bridge neither ends an access inside a core reset nor serves one that an APB
reset abandoned. Both levels were laid out again from synthesis, with all
scan pins on the west edge and both dies at the outline fixed at RTL freeze
(section Release 1.3). The RTL carries release 1.2's stream hash, so the
layouts need no metal-only change.

## Targets and measured results

Slack is at SS, 0.63 V, 100 C with 5% OCV and 30 ps setup uncertainty; hold
at FF with 10 ps. Every figure is from run make-signoff-5 at cbf76c2, and
make-signoff-6 at 1de3fe0 gave each again.

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup, all three modes | 1.111 ns | slice +43.7 ps, top +46.1 ps; flat across both levels +43.5 ps |
| Hold, all three modes | 0 ps | slice +11.3 ps, top +4.9 ps; flat +4.8 ps |
| Flat timing with extracted parasitics, three modes | no negative slack | passes in func, memtest and shift at SS and FF |
| SLVT share of cells | at most 32% | slice 8.4%, top 14.0% |
| Slice starting utilization | 54% | 53.7% |
| Outline, fixed at RTL freeze | slice 63.45 x 108.54 um, top 613.98 x 135.54 um, each within 0.005 um | slice 63.45 x 108.54 um (6,886.9 um2), die 613.98 x 135.54 um (83,218.8 um2) |
| Channels between slices, die shape | at most 12 um, about 5:1 | 11.718 um, 4.53:1 |
| Pins | root-port groups on the north edge, acks on the south edge, APB, clocks, resets and test pins on the west edge | as planned, all 72 scan pins on the west edge (floorplan check) |
| Routing layers | slice M1 to M5; top to M7, M8 and M9 power | held by the floorplan check and sign-off's routing check |
| Static IR drop, functional and memory test | 1.0% slice, 2.0% top, 3% together | slice 0.82% VDD, 0.82% VSS (memory test 0.82% and 0.82%), fed at its supply crossings; top 1.10% VDD, 0.97% VSS (memory test 0.96% and 0.87%), fed along its M9 pins with each slice's power at the crossings; summed, 1.92% and 1.79% (memory test 1.78% and 1.69%) |
| Descriptor to tag grant | at most 10 cycles | 9 |
| Last ack to flush completion | at most 14 cycles | 11 |
| Sustained write rate | at least 1.99 a cycle | 2.0001 |
| Requester sets of the stream hash | 95% of 1.6842 for one endpoint per root port, 1.99 for the others | 1.618, 2.0004, 1.9992, 1.9992 |
| One stream | half a write a cycle | 0.500 |
| March C- over all 40 macros | at most 4,000 cycles | 1,451 |
| Collar delay into a macro pin (design review R9) | at most 35 ps | 33.8 ps worst, 32.0 ps median, 0 of 410 pins over |
| Scan chains | 36, lengths within 10% per level | 32 of 922 or 923, 4 of 1,351 or 1,352; all 36 shift on the final netlists |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.7% and 99.7% |
| Mutants | 26 of 30 and 14 of 20 | slice 26 of 30 and 18 of 20, top 26 of 30 and 14 of 20 |
| DRC, LVS | clean | clean at both levels (DRC on the windows that the sign-off draws: 36 of 77 at the slice, 174 of 868 at the top) |
| Power | none | slice 38.9 mW, top 327.5 mW (workload run, typical corner) |

## Cells against the estimate

Standard cells without fill and taps, with `FLUSH_QUEUE_DEPTH` at 64, from
run make-signoff-5. Spare cells are counted apart in the last row:

| Level | Planned | At synthesis | Placed | Routed |
|---|---|---|---|---|
| Slice, each | 24,000 | 18,836 | 21,544 | 22,011 |
| Top | 14,000 | 19,400 | 36,015 | 38,059 |
| Block: eight slices and the top | about 206,000 | 170,088 | 208,367 | 214,147 |
| Spare cells: slice / top / block | | | 686 / 1,791 / 7,279 | 686 / 1,791 / 7,279 |

Release 1.2 (make-signoff-4) had 21,950 routed cells in a slice and 36,883
in the top, 212,483 in the block. The top holds more cells than planned
because timing repair buffers its buses, which cross the die (18,570 of its
routed cells, spares included, are buffers); the slice fewer, since the
depth of 64 is the top of its range (doc/plan.rst, section Sizing parameter).

## Status

Closed:

- the specification, interface, review tables and protocol models (both
  models pass; eight rejected variants still give their counterexamples);
- the RTL of both levels at full size, with release 1.2's stream hash and the
  mended reset entry (doc/plan.rst, sections Clocks, resets and modes, and Stream hash change),
  and the testbench's twelve runs, which pass on the RTL and on the
  synthesized and final netlists of both levels; the reset entry's tests
  fail on the RTL before the mend (runs/reset_entry.rst), and the
  core_reset run's burst of acks cut by a core reset fails on a copy of the
  RTL without the reset of the tag tracker's acked set (runs/mutants.rst);
- the supply grid across both levels (doc/plan.rst, sections Power and
  Supply crossings; design review P1 to P3);
- the slice and the top from RTL to GDS, each SIGNOFF PASS, with the collar
  delay of design review R9 met and the outline of RTL freeze held in the
  flow, the floorplan check and the locked limits;
- every own check on the final layouts: scan shift through all 36 chains,
  SLVT share, collar delay, outline, spare cells, the floorplan checks with
  their self-tests, the four-state reset check and flat timing in every mode;
- the hand-off views (`make views`) read back on make-signoff-5's layouts,
  and the integration reference with its generated pin, supply, drop, collar
  and chain tables (doc/integration.rst).

Open: nothing that the release needs. signoff/pending holds no row, and no
item stands on an own check in place of the sign-off.

Thin margins and weaknesses, not open items: hold at the top is +4.9 ps at
FF in sign-off, near the 3 ps to which the top's ECO pads hold on the
extracted wires; the slice's die area is 6,886.9 um2 against its goal of
6,887 and the top's 83,218.8 against 83,219, both fixed by the outline of
RTL freeze; the set with one endpoint per root port reaches 1.618 writes a
cycle against its target of 1.600 (1.6144 to 1.6400 over seven seeds,
runs/stream_hash.rst); four of the top's mutants survive, each explained in
runs/mutants.rst; the scan inputs' path into the slices is listed as a
crossing on its reason alone, since the functional modes do not time it; the
sign-off's DRC runs on the windows that it draws; the four-state reset check
watches the block idle after its resets, so a register without reset whose
unknown shows only under traffic passes it, as it did on a copy without the
reset of the tag tracker's acked set (runs/mutants.rst).

## Release 1.3

| Change | Before (release 1.2) | Release 1.3 |
|---|---|---|
| `rpN_desc_ready`, `rpN_tag_valid`, `rpN_cpl_valid` at `clk` edges with `rst_n` low | ready 1 at the first two edges after the fall, valids likewise | 0 at every such edge: the core reset synchronizer's output, which falls with the pin, gates them at the ports |
| `apb_pready` in a core reset | rose 19.5 to 27.5 core cycles into it for an access that the core had served | never from the reset's effect to its end: a synchronizer of `rst_n` in the APB domain holds back the finish |
| Access cut by `preset_n` before the core served it | served up to two core cycles after the fall | never served: a synchronizer of `preset_n` in the core domain gates the core side |
| Scan pins of the slices | north edge, in the channels east of the slices, with a 500 ps functional budget | west edge with the other test pins; no setup check in the functional modes, timed in shift |
| Outline | slice 63.288 x 108.54 um, die 613.818 x 135.54 um, from the synthesized area | 63.45 x 108.54 um and 613.98 x 135.54 um, set in the flow and held by the floorplan check and the limits |
| Crossing entry of the slices' `cpl_status` | both bits static | bit 1 alone |
| Stream hash | a metal-only change of the base | in the RTL |
| Slice setup / hold | +27.7 / +10.9 ps | +43.7 / +11.3 ps |
| Top setup / hold | +31.0 / +3.6 ps (changed top) | +46.1 / +4.9 ps |
| Flat setup / hold | +38.3 / +3.6 ps | +43.5 / +4.8 ps |
| Routed cells, slice / top | 21,950 / 36,883 | 22,011 / 38,059 |
| Power, slice / top | 38.9 / 326.5 mW | 38.9 / 327.5 mW |

The faults, their tests before and after the mend, and the layout changes
that came with them are recorded in
[runs/reset_entry.rst](runs/reset_entry.rst).

## Release 1.2

Release 1.1's hash gives the slice from requester bits 15:13 XOR 3:1, so
four single-function endpoints, one per root port on buses 1 to 4, all fall in
slice 0, and the block retires about half a write per cycle instead of two.
Release 1.2's hash takes the slice from bus bits 2:0, device bits 2:0 and
function bits 2:0 (doc/interface.rst, section Stream hash); stream bits 8:0
stay as they were, so the slices see nothing new. Release 1.2 made the change
on the base's final top by re-wiring the three hash gates of each ingress and
twelve spare XNOR2 cells (doc/plan.rst, sections Spare cells and Metal-only
changes); release 1.3 carries the hash in its RTL. The figures of this
section are release 1.2's.

| Target | Limit | Measured |
|---|---|---|
| One endpoint per root port on four consecutive buses | 95% of the 1.6842 writes a cycle that 64 tags a port in a slice allow at the workload's latency | 1.6180 (release 1.1's hash: 0.4836) |
| Eight functions per endpoint | at least 1.99 writes a cycle | 2.0004 (1.8432) |
| A switch with eight device-0 endpoints below each root port | at least 1.99 | 1.9992 (0.9608) |
| 64 functions per endpoint, alternative routing-ID interpretation | at least 1.99 | 1.9992 (2.0004) |
| Hash properties over all 65,536 requester IDs | the four of the specification | all four (the stream hash check) |
| Cells added, removed, resized, moved by the change | 0 | 0, 0, 0, 0; 72 nets routed again (sign-off `frozen`) |
| Masks that the change cuts | as few as the change allows | 13 of the 51 layers of the GDS: M1 to M7 and V1 to V6 |
| Setup / hold of the changed top, sign-off, three modes | 0 | +31.0 ps at SS / +3.6 ps at FF; SIGNOFF PASS pfp_top_hash, 31 checks |
| Flat timing of the changed top with the base's slices | no negative slack | +38.3 ps setup, +3.6 ps hold, every mode |

The throughput figures are from the patched workload run at fdc7ee8, release
1.1's in parentheses from the same bench on the base RTL with `+hash=base`
(runs/stream_hash.rst); the patched workload run in make-signoff-4, on the
changed top's bench, gave the same four figures. The change's own figures are
from make-signoff-4 at 8a859a9, and equal those of run hash-eco-2 at 182f5c3.

The base's figures against release 1.1 (runs/spare_cells.rst, runs
slice-record-4 and top-record-7 on the layouts of bef9f4e; make-signoff-4
rebuilt the same figures at 8a859a9):

| | Release 1.1 (make-signoff-3) | Base of release 1.2 |
|---|---|---|
| Spare cells, slice / top | none | 686 in 49 groups (85.0 um2) / 1,776 in 132 groups (208.0 um2) |
| Farthest logic cell from a spare of each kind, slice / top | none | 15.7 um / 28.2 um (99.9% of the top's cells within 18 um) |
| Slice setup / hold | +6.1 / +12.4 ps | +27.7 / +10.9 ps |
| Top setup / hold | +25.1 / +4.0 ps | +30.9 / +3.7 ps |
| Flat setup / hold | +30.0 / +3.9 ps | +38.0 / +3.7 ps |
| Slice utilization at sign-off | 62.2% | 63.4% |
| Leakage at TT, slice / top | 0.671 / 0.122 mW | 0.677 / 0.110 mW |
| Power, slice / top | 38.8 / 325.8 mW | 38.9 / 326.5 mW |
| Static drop, slice / top (memory test) | 0.82% / 1.14% (0.82% / 0.99%) | 0.82% / 1.08% (0.82% / 1.10%) |
| SLVT share, slice / top | 8.8% / 11.5% | 12.5% / 10.7% |

Top hold at FF is 0.3 ps under release 1.1's +4.0 ps: the slice rebuilt with
its spares drives its grant and completion outputs up to 11 ps sooner at FF,
and the top's ECO stage keeps 3 ps of hold in hand on its own extraction.

## Releases

Release 1.0 is commit 1859488. Its figures came from run make-signoff-1 at
f6bd424: the slice was signed off, and the top was SIGNOFF OPEN with its
static drop on a `tool:` row, the project's own check `top-drop` standing in
(7.56% VDD and 8.09% VSS in the sign-off's analysis, which drew each slice's
power at the ends of its 0.12 um straps). It is built by checking out that
commit and running `make signoff`, as make-signoff-1 did; that build has not
been repeated since.

Release 1.1 is commit 086b16b, the commit of make-signoff-3. It changes the
supply grid of both levels, the feed of the slice's drop in its sign-off
configuration, the flow's extraction and the top's ECO, the M4 shape of the
vias from the macros' supply bars to the slice's straps, and the buffers that
drive the collar legs' select and test inputs. Nothing changed in the RTL,
the constraints or the testbench:

| | Release 1.0 (make-signoff-1) | Release 1.1 (make-signoff-3) |
|---|---|---|
| Slice straps | 0.12 um M5, whole straps as pins | 0.312 um M5, cut 0.156 um inside the north and south edges, pins at the 132 crossings per net |
| Top M6 rows over the slices | 10.8 um apart, strap ends up to 7.5 um from a via | 10.752 um apart, a via within 0.5 um of every strap end; the strips keep rows of their own |
| Macro pin vias | M4 shape as tall as the macro's 96 nm bar | M4 shape as tall as the cuts, inside the bar |
| Slice drop | 0.66% VDD, 0.62% VSS, straps as ideal feeds | 0.82% VDD, 0.82% VSS, fed at the crossings |
| Top drop | 7.56% VDD, 8.09% VSS (open, tool row) | 1.14% VDD, 1.01% VSS (memory test 0.99% and 0.96%) |
| Extraction in the flow | vias as shorts | the kit's via resistance, as sign-off extracts |
| Slice setup / hold | +37.8 / +12.3 ps | +6.1 / +12.4 ps |
| Top setup / hold | +58.5 / +3.0 ps | +25.1 / +4.0 ps |
| Flat setup / hold | +47.5 / +4.2 ps | +30.0 / +3.9 ps |
| Collar delay, worst | 34.7 ps | 33.9 ps |
| Routed cells, slice / top | 21,806 / 36,935 | 21,926 / 36,644 |
| Top verdict | SIGNOFF OPEN, drop on a tool row | SIGNOFF PASS |

The record of the grid's trials is [runs/top_ir.rst](runs/top_ir.rst), that
of the extraction and the macro pin vias
[runs/extraction.rst](runs/extraction.rst), and that of the collar's select
buffers [runs/collar_delay.rst](runs/collar_delay.rst). An earlier `make
signoff` of release 1.1 at a506cbc (make-signoff-2) left the top open on a
DRC row, since removed; its record is
[runs/make_signoff_2.rst](runs/make_signoff_2.rst).

On the fresh clone at 086b16b, `make signoff` ran whole as the only command,
exit 0, in 101.4 minutes, and `make views THREADS=8` then passed in 14.8
minutes (exit 0). The release runs followed on the same layouts, one at a
time: SIGNOFF PASS for the slice (29 checks, 19.3 minutes) and for the top
(30 checks, 43.5 minutes). The record, with the final-netlist
simulations and flat timing, is
[runs/make_signoff_3.rst](runs/make_signoff_3.rst).

Release 1.2 is commit 8a859a9, the commit of make-signoff-4. It adds spare
cells to both levels as a new base (rtl/ and tb/ unchanged, release 1.1's
function) and ships the new stream hash as a metal-only change of the base's
final top, whose RTL and testbench are eco/stream_hash.patch (section
Release 1.2). On the fresh clone at 8a859a9, `make signoff` ran whole as the
only command, exit 0, in 88.2 minutes, and `make views THREADS=8` then
passed in 8.3 minutes (exit 0). The release runs followed on the same
layouts: SIGNOFF PASS for the slice (29 checks, 10.9 minutes, beside the
views) and then for the change's configuration pfp_top_hash (31 checks, 33.5
minutes).
The record, with the frozen figures, the mask count, the own checks and
flat timing of the base and of the changed top, is
[runs/make_signoff_4.rst](runs/make_signoff_4.rst). The metal-only change's
scripts, patch and configuration (flow/eco, eco, checks/masks and
signoff/pfp_top_hash.toml) stay in the tree outside the build and CI, and run
at 8a859a9, where `make eco-top-hash`, `make masks-top-hash` and `make
own-checks-top-hash` are part of the build.

Release 1.3 is commit cbf76c2, the commit of make-signoff-5 (section
Release 1.3). On the fresh clone at cbf76c2, `make signoff` ran whole as the
only command, exit 0, in 47.9 minutes, and `make views THREADS=8` then
passed in 6.1 minutes (exit 0). The release runs followed on the same
layouts: SIGNOFF PASS for the slice (29 checks, 9.4 minutes, beside the
views) and for the top (30 checks, 24.8 minutes). The record is
[runs/make_signoff_5.rst](runs/make_signoff_5.rst). Commits since cbf76c2
change the integration tables' generator, the generated tables, documents,
records and, at 1de3fe0, the testbench's core_reset run; none changes an
input of the layouts. At 1de3fe0, `make signoff` ran whole on a fresh clone
as the only command, exit 0, in 105.4 minutes, with SIGNOFF PASS for the
slice (29 checks) and the top (30) and every figure of make-signoff-5
([runs/make_signoff_6.rst](runs/make_signoff_6.rst)). The views and the
release runs were not run again.

## Hand-off views

`make views` writes the release's views from the final databases, the
slice's under `build/views/pfp_slice` and the top's under
`build/views/pfp_top`, and reads each back once:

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
another count the top is synthesized again (with the same netlist). The
stage databases stay under `build/LEVEL/STAGE/`. What is read back and what
is not is in [doc/integration.rst](doc/integration.rst), section Hand-off,
with the pin, budget, supply, collar and chain tables.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the stream hash check with its self-test, then the sign-off tool's
lock, design, bench, coverage and mutant checks on both levels, side by side
with the slice through placement, spare cells included, with its equivalence
proof and floorplan check with its self-test, the slice's routing and views,
the top's synthesis, and the early constraint checks of both levels. A
clean clone at 12bbeef passed `.ci/run` in 15.2 minutes (exit 0) with an
empty HOME and nothing beside it; the top's function checks, whose mutants
end 15 minutes after their start, are the longest step. The commits since
change documents only.

Other targets:

| Target | Result |
|---|---|
| `make place-slice`, `make route-slice`, `make views-slice` | the slice through placement, through routing and GDS, and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF) |
| `make place-top`, `make route-top` | the top through placement, and through its clock tree, routing, ECO, fill and GDS |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, the memory-test IR variant of each, and the own checks, the top's floorplan check self-test, four-state reset and flat timing on the final layouts |
| `make views` | the release's hand-off views under build/views, each read back once, with its self-test `views-readback-selftest` |
| `make flat-timing` | the routed top timed flat with its eight routed slices in every mode, with its self-test `flat-timing-selftest` |
| `make bench` | the testbench's twelve runs on the RTL |
| `make four-state-reset` | the four-state reset check, with its self-test `four-state-reset-selftest` |
| `make own-checks` | scan shift, SLVT share, collar delay, outline and spare cells (`CHECK_LEVEL=slice` or `top`, `CHECK_STAGE=place` or `final`), each with a self-test |
| `make floorplan-targets-selftest`, `make floorplan-targets-top-selftest` | the floorplan check failed on a rotated macro and a narrowed die (slice), and on a broken grid and a scan pin on the north edge (top) |
| `make stream-hash` | the stream hash checked over all 65,536 requester IDs, with its self-test `stream-hash-selftest` |
| `make spare-cells` | the spare cell check (`CHECK_LEVEL`, `CHECK_STAGE` as for the own checks), with its self-test `spare-cells-selftest` |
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
| [runs/make_signoff_6.rst](runs/make_signoff_6.rst) | make signoff again at 1de3fe0, with the core_reset run's cut burst of acks: verdicts, mutants and figures |
| [runs/make_signoff_5.rst](runs/make_signoff_5.rst) | the make signoff of release 1.3: verdicts, own checks, flat timing, views and release runs |
| [runs/reset_entry.rst](runs/reset_entry.rst) | the core reset entry's faults, their tests before and after the mend, the scan pins, the outline and the crossing entry |
| [runs/mutants.rst](runs/mutants.rst) | the mutants that the bench does not catch, and why; the faults outside the draws that it missed, and their tests |
| [runs/spare_cells.rst](runs/spare_cells.rst) | the spare cells of release 1.2's base: trials, and the base's sign-off against make-signoff-3 |
| [runs/stream_hash.rst](runs/stream_hash.rst) | release 1.2's stream hash: the requester sets on both hashes and the function checks of its configuration |
| [runs/hash_eco.rst](runs/hash_eco.rst) | the stream hash as a metal-only change of release 1.2's base, and its sign-off |
| [runs/make_signoff_4.rst](runs/make_signoff_4.rst) | the make signoff of release 1.2: verdicts at both levels and of the change, frozen figures, mask count, own checks, flat timing, views and release runs |
| [runs/make_signoff_3.rst](runs/make_signoff_3.rst) | the make signoff of release 1.1: verdicts, own checks, final-netlist simulations, flat timing, views and release runs |
| [runs/make_signoff_2.rst](runs/make_signoff_2.rst) | the earlier make signoff at a506cbc, with the top open on its DRC row, and the figures against release 1.0 |
| [runs/extraction.rst](runs/extraction.rst) | the vias' resistance in the flow's extraction, the top's last misses and the macro pin vias |
| [runs/top_ir.rst](runs/top_ir.rst) | the supply grid across the levels and its judging runs |
| [runs/make_signoff.rst](runs/make_signoff.rst) | the make signoff of release 1.0 (make-signoff-1) |
