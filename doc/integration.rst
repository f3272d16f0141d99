Integration
===========

Gembloux-PFP is delivered as one hard block, ``pfp_top``, of 613.98 by
135.54 um, with eight copies of the hardened slice ``pfp_slice`` in one row.
Two copies sit on the I/O die, one beside each 64-lane root complex. This
document gives what chip integration needs beyond the interface
specification.

The tables of pins, supply straps, port budgets, collars and chains are
generated from the final layouts, netlists and constraints of the release's
sign-off run (see Generated tables).

Hand-off
--------

``make views`` writes the hand-off views of the release from the final
layouts of the slice and the top into ``build/views``. It runs the layout
stages first where their outputs are missing or out of date, and reads every
view back once. The views are built, not committed.

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
   * - GDS
     - ``build/views/pfp_slice/pfp_slice.gds``
     - ``build/views/pfp_top/pfp_top.gds``
   * - Abstract (LEF)
     - ``build/views/pfp_slice/pfp_slice.lef``
     - ``build/views/pfp_top/pfp_top.lef``
   * - Timing views (Liberty, SS, TT and FF)
     - ``build/views/pfp_slice/pfp_slice_{ss,tt,ff}.lib``
     - ``build/views/pfp_top/pfp_top_{ss,tt,ff}.lib``
   * - Netlist
     - ``build/views/pfp_slice/pfp_slice.v``
     - ``build/views/pfp_top/pfp_top.v``
   * - Parasitics (SPEF, SS, TT and FF)
     - ``build/views/pfp_slice/pfp_slice_{ss,tt,ff}.spef``
     - ``build/views/pfp_top/pfp_top_{ss,tt,ff}.spef``
   * - Constraints (SDC, by mode)
     - ``build/views/pfp_slice/pfp_slice.{func,memtest,shift}.sdc``
     - ``build/views/pfp_top/pfp_top.{func,memtest,shift}.sdc``

The top's GDS already holds the slices' layouts. Each abstract shows the
signal pins as drawn. The slice's supply pins are the M5 rectangles at its
132 supply crossings per net (section Power grid), and the rest of its
straps lies under the M5 obstruction; the top's supply pins are its M9
straps as drawn, which end 9 nm past the top's north and south edges. The
short shapes that the top's supply pins also have on lower layers at the
edges (M1, M2, M6 and M8) are left out, because the level above joins the
supply on the strap layer alone. The obstructions of both abstracts are cut
back to the outline.

Each Liberty file is written in a session that loads that corner alone,
from the functional constraints without ``set_driving_cell``. The top's reads
the slices through their Liberty of the same corner. The model writer leaves
out path exceptions with ``-through`` or ``-to``, which at the top are the
APB crossings' bounds and the hold false paths between the two clocks, so the
top's model may be tighter than its layout on those paths.

The kit has one set of extraction rules for every corner. The three SPEF
files of a level are therefore copies of one extraction of the final layout,
with each via's resistance as the kit gives it, and carry no corner of their
own.

The constraint files are the project's constraints of each mode, read on the
final netlist with the clock tree built and written out resolved. The clocks
are propagated, each port budget names the register whose clock arrival is
nearest the mean as its ``-reference_pin``, and no file sources a script or
names a path. The functional and memory-test files hold the same constraints.

The fakeregfile macros have no layout in the kit. They are black boxes in the
GDS and in the decks, and their Liberty is typical only, so every figure that
involves their timing rests on that model with a 10% derate and is an
estimate.

What is read back
~~~~~~~~~~~~~~~~~

``make views`` ends with ``views-readback``, whose sessions see only the
written files and the kit. Its results are in ``build/views_readback``.

For each level and corner, OpenROAD reads the abstract with the kit's
technology LEF and the Liberty, and requires both to carry the same pins with
the same directions and the same supplies. It then times a wrapper that
instantiates the level with a port for each pin, under the project's
functional constraints with ideal clocks, and reports the worst setup and
hold slack at the ports. It fails when a file does not load, when a pin is in
one view only, or when a port is neither a clock, held constant, given a port
delay nor reached by a timed path. The top's ``scan_clk`` is left free,
because the functional constraints do not use it. The model holds one table
for each arc, and the timer sets its clock tree path against the clock pin,
so these slacks show that every port is timed and do not replace the level's
own reports.

For each level and mode, OpenSTA reads the written netlist, the SS and FF
parasitics and the written constraints alone. It fails on any warning while
these are read, such as an object that is not found, and when the worst setup
or hold slack at SS or FF differs from the flow's final stage report by more
than 5 ps. The top's shift mode is held to
25 ps, because its worst path runs
from a lockup latch on the falling edge to a flop, and on that pair of edges
OpenSTA credits 71 ps of clock reconvergence pessimism at SS where the
router's timer credits 49 ps.

``make views-readback-selftest`` sees each read-back fail on a slice Liberty
without the pin ``status_idle``, on a Liberty cut short, on constraints
without the reset's port delay, and on written constraints that name a
missing port or hold a command that the timer does not know.

The GDS is not read back by this target. It is a copy of the level's final
GDS, which the sign-off run's DRC and LVS checks read. The abstract's shapes
and obstructions are not compared with the layout, the TT parasitics are not
read, and the constraints are read back at SS and FF only.

Clocks, resets and modes
------------------------

``clk`` must reach the west edge with the die's clock latency. The block's
own tree runs from there to the middle of the north strip and fans out to the
slices. ``pclk`` and ``scan_clk`` enter at the west edge too. The clocks of
each mode are listed in the tables of Port budgets. ``clk`` and ``pclk`` are
asynchronous to each other, and ``scan_clk`` to both.

Both resets are active low and asynchronous at their pins. Each is
synchronised in its own domain, and into the other domain for the APB
bridge, always with asynchronous assertion. Either may be asserted alone at any time, and
is then held low for at least 8 cycles of its own clock. A core reset takes
effect within 8 cycles of the pin's fall and ends within 8 cycles of its
rise. What each reset clears and keeps, and when the descriptor ports open
again, is given in the interface specification, section Resets.

``rst_n`` may be asserted alone only together with the root ports' own reset
and when the fabric can no longer return an ack for a tag granted before it
(interface specification, section Root-port rules).

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 10 10 33 33

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Entry
     - Exit
   * - functional
     - 0
     - 0
     - release of ``rst_n`` and ``preset_n`` with ``test_mode`` at 0
     -
   * - memory test
     - 0
     - 0
     - write 1 to ``CONTROL.MBIST_START``
     - by itself, with ``STATUS.MBIST_DONE`` or ``STATUS.MBIST_ABANDONED`` set
   * - scan shift
     - 1
     - 1
     - ``test_mode`` to 1 while both resets are asserted, then ``scan_en`` to 1
     - ``scan_en`` to 0 for capture, and ``test_mode`` to 0 only while both resets are asserted

The test clock multiplexers are not glitch-free, so ``test_mode`` must change
only while ``rst_n`` and ``preset_n`` are asserted, and both resets stay
asserted for at least 8 cycles of their own clocks after it falls. While
``test_mode`` is 1, ``scan_clk`` drives both domains in shift and capture
alike, the reset synchronizers are bypassed so that the pins drive the
resets, every macro input is held at 0 and every macro output is seen as 0.

Port budgets
------------

Every signal port is registered just inside the edge. Outside delays count
from the mean clock arrival at the block's registers, by the sign-off
command's ``at_mean_arrival``, so they hold once the clock tree is built.
Each entry gives the max and the min delay in ps against the named clock.
The slice's 800 ps is the top's share of each port path, derived in the
document Slice port budgets. The top's resets have no port delay. Each is
bounded from its pin to every synchronizer by one period of its own domain,
``rst_n`` by 1111 ps and ``preset_n`` by 10000 ps, or by one scan period
while shifting, and has no hold check. The slice's ``rst_n``
is synchronous and is timed like its other ports. The memory-test
constraints read the functional ones unchanged, so the two modes share a
column.

.. include:: generated/budgets.rst

Pins
----

The north edge carries the root-port groups 0, 1, 2 and 3 from west to east,
over slices 2 to 5, each in the order descriptors, tags, completions, with
every bus in bit order. The ack ports sit in the middle of the south edge.
APB, then clocks and resets, then ``test_mode``, ``scan_en``,
``scan_in[35:0]`` and ``scan_out[35:0]`` run along the west edge from north
to south.

Each slice has its descriptor, credit, grant, completion, status, clock,
reset and test pins on its north edge, and its memory-test and ack pins on
its south edge. The slices stand unrotated at the places in the table of
blocks, so a slice pin's place in the top is the slice's corner plus its
place in the slice.

In the tables below a position is the pin's centre along its edge, in um
from the die's south-west corner: x on the north and south edges, y on the
west and east edges. The north and south edges are listed from west to east,
the west and east edges from north to south. Bits of one bus that stand next
to each other on one edge and layer share a row, written from the bit at the
first position to the bit at the last, so ``rp0_desc_data[0:63]`` starts with
bit 0.

.. include:: generated/pins_top.rst

.. include:: generated/pins_slice.rst

Power grid
----------

The top's supply pins are its M9 straps, which run the full height of the
die. The pins also carry short shapes where the rails and the horizontal
straps end at the west and east edges. M8 straps cross the die from west to
east under the M9 straps, and M7 straps and M6 rows carry the supply down to
the strips, the channels, the west column and the slices. Signals use M2 to
M7 at the top, so M8 and M9 hold the supply alone.

The top is fed along its M9 supply pins, as the sign-off's drop analysis
feeds a block: it takes every M9 pin shape at the ideal supply and nothing
else. That sets a condition on the chip. The chip's grid above M9 must hold
each of the top's M9 straps at the supply along its whole length, for
example with a top-metal mesh or redistribution layer strapped to every M9
pin over the die, and its own drop from the package to those pins is the
chip's to budget, outside this block's 3%. No feed pitch above M9 is assumed
by the block's figures; where the chip feeds the pins at points instead, the
drop along M9 and M8 between those points adds to the figures below and is
the chip's to account for.

The levels meet at the M5 to M6 vias where the top's M6 rows cross the
slices' M5 straps (design plan, section Supply crossings). Each slice's
supply pins in its abstract and its hand-off LEF are the M5 rectangles at
those 132 crossings per net, each the strap's width by the M6 row's height;
the rest of each strap lies under the abstract's M5 obstruction. The
crossings are listed in ``signoff/pfp_slice.crossings.toml`` in the slice's
own coordinates, and the slice's drop is measured with its supplies fed
there. A chip that places the slice without this top must land a via on
every one of those rectangles.

.. include:: generated/supply.rst

Static drop is budgeted at 3% of the 0.7 V supply on each rail, 1.0% inside
a slice and 2.0% at the top, under both functional and memory-test activity.
The slice's share runs from the crossings down to its cells and macros; the
top's share runs from its M9 pins down to the crossings and to its own
cells, with each slice's power drawn at the crossings.

.. include:: generated/drop.rst

Memory collars
--------------

Each slice holds four ``fakeregfile_128x64`` macros for the stream-table
banks 0 to 3 (stream bits 8:7) and one ``fakeregfile_64x64`` for the tag
table. Every macro sits in a collar, whose test registers keep a sticky fail
flag and the first failing row. The slice registers both at its edge on
``mbist_fail[m]`` and ``mbist_fail_address[7m+6:7m]`` for macro ``m``, and the
top reads them through the register map.

The slice, macro, instance and test registers in the table below, and the
bit of ``mbist_fail`` and ``mbist_fail_address`` that each collar drives, are
traced in the final netlists. The register addresses follow from that bit by
the register map of the interface specification (section Registers).

.. include:: generated/collars.rst

Running the memory test
-----------------------

The memory test runs over APB on the functional clocks, with ``test_mode``
and ``scan_en`` at 0. All 40 macros are tested at once by one March C-
sequence over rows 0 to 127, and the tag table's collar skips rows 64 to 127.
The accesses below follow in order.

.. list-table::
   :header-rows: 1
   :widths: 6 22 14 58

   * - Step
     - Access
     - Address
     - Data and effect
   * - 1
     - write ``MBIST_TIMEOUT`` (optional)
     - 0x00C
     - time-out of the wait for idle (interface specification, section Registers), 1,024 after reset
   * - 2
     - write ``CONTROL``
     - 0x004
     - 0x0000_0001 (``MBIST_START``), which closes the descriptor ports (interface specification, section Memory test)
   * - 3
     - read ``STATUS`` until bit 2 or bit 4 is 1
     - 0x008
     - 0x0000_0002 (``MBIST_BUSY``) while the test runs
   * - 4
     - read ``STATUS``
     - 0x008
     - bit 2 ``MBIST_DONE`` with bit 3 ``MBIST_PASS`` if every macro passed, or bit 4 ``MBIST_ABANDONED`` alone if the block did not reach idle in time. Bit 0 ``READY`` follows once the tables are initialised again.
   * - 5
     - read ``MBIST_CYCLES``
     - 0x010
     - length of the test in core cycles (interface specification, section Memory test)
   * - 6
     - read ``MBIST_FAIL[s]`` for ``s`` 0 to 7
     - 0x020 + 4s
     - bit ``m`` is 1 if macro ``m`` failed
   * - 7
     - read ``MBIST_ADDR_LO[s]`` and ``MBIST_ADDR_HI[s]``
     - 0x040 + 8s, 0x044 + 8s
     - first failing row of macros 0 to 3 in bits 6:0, 14:8, 22:16 and 30:24, and of macro 4 in bits 6:0
   * - 8
     - read ``ACK_ERROR``, then write ``CONTROL``
     - 0x014, 0x004
     - acks received during the test are dropped and logged, and 0x0000_0002 (``CLEAR_ERRORS``) clears the log

After the start the block waits until it has been idle for 16 cycles, which
needs every granted write to be acked. If that does not happen within
``MBIST_TIMEOUT`` cycles, the test is abandoned, the ports open again and no
macro is touched. Otherwise the march takes 1,280 cycles, and the slices then
initialise their tables again in 128 cycles before ready rises. The whole
test took 1,451 core cycles in the testbench, about 1.6 us at 900 MHz,
within the limit given in the interface specification, section Memory test.

The results are valid once ``MBIST_DONE`` is 1 and stay until the next start
or a core reset. A macro that passed reads a failing address of 0. The first
failing address is the row of the first read in the March C- sequence that
returned a wrong value, so of two rows stuck at 1 it is the lower one. The
testbench's runs memory_test and memory_faults check these registers for
clean macros, single stuck cells in each kind of macro and two stuck rows in
one macro.

Scan chains
-----------

The block has 36 chains. Chains 0 to 31 are the slices' own, four in each
slice on its ``scan_in[3:0]`` and ``scan_out[3:0]``, which the top connects to
``scan_in[4s+3:4s]`` and ``scan_out[4s+3:4s]``. Chains 32 to 35 are the top's.
Every scan flop is an ``SDFH`` cell with only an inverted output, so a chain
may invert its data, as the last column shows.

Each top chain runs as a loop that starts and ends on the west edge. Its
first flop is on the core clock, its APB flops follow, and a ``DLLx1`` lockup
latch on the launching flop's clock stands at each change of clock, so the
skew between the two trees cannot break hold while shifting. The segments
below name the functional clock of each run of flops (``core_clk`` on
``clk``, ``apb_clk`` on ``pclk``). While shifting, every flop and latch of
every chain hangs on ``scan_clk``, which the generator checks.

The generator traces each chain from its ``scan_in`` bit through buffers,
inverters, scan flops, lockup latches and the slices' chains to its
``scan_out`` bit, and fails unless every length and inversion agrees with the
scan shift check's report of the same netlists. The lengths are 922 or 923
flops in the slices and 1,351 or 1,352 at the top, and the scan shift check
shifted a pattern through all 36 chains of these netlists.

.. include:: generated/chains.rst

Running a scan shift
--------------------

The pins are ``test_mode``, ``scan_en``, ``scan_clk``, ``rst_n``,
``preset_n``, ``scan_in[35:0]`` and ``scan_out[35:0]``. The steps follow in
order.

1. Assert ``rst_n`` and ``preset_n``, then set ``test_mode`` to 1.
2. Set ``scan_en`` to 1 and release both resets. The scan shift check holds
   ``test_mode``, ``scan_en`` and both resets at 1 while it shifts.
3. Clock ``scan_clk`` at up to 100 MHz. Each chain's ``scan_in`` bit is
   taken at the rising edge, and the shift constraints leave 4 ns of the
   10 ns period outside the pins on either side. A bit reaches ``scan_out``
   after as many edges as its chain has flops, so loading or unloading every
   chain takes 1,352 edges, 13.5 us at 10 ns. The lockup latches add no
   cycle.
4. For capture, set ``scan_en`` to 0 for the capture edges with
   ``test_mode`` still at 1. No check of the project covers capture.
5. To leave test mode, assert both resets, set ``test_mode`` to 0, run
   ``clk`` and ``pclk``, and release the resets no sooner than 8 cycles of
   each one's clock later.

After a shift the scan flops hold the pattern shifted in, each bit inverted
once for every inverting stage between ``scan_in`` and its flop. The four
flops of the four reset synchronizers are not on a chain. The macros are not
written while ``test_mode`` is 1, so they keep their contents through the
shift. Leaving test mode needs both resets, and these clear every register of
the register map, all tracking and the memory-test results. The core reset
then makes the slices write zeros to every table row, so nothing that was
shifted in or held in the macros survives into the functional mode.

Stream hash
-----------

Release 1.2 hashes the 16-bit requester ID r (bus 15:8, device 7:3,
function 2:0) into its stream as

* stream bits 11:9, the slice: r[10:8] ^ r[5:3] ^ r[2:0];
* stream bit 8: r[12] ^ r[0];
* stream bits 7:0: r[7:0] ^ r[15:8],

a linear map onto all 4,096 streams (interface specification, section Stream
hash). Release 1.1 took the slice from r[15:13] ^ r[3:1]. An enumerated system's requesters reach these slices:

.. list-table::
   :header-rows: 1

   * - Requesters
     - Release 1.2
     - Release 1.1
   * - one single-function endpoint per root port on buses b to b+3 (device 0,
       function 0)
     - four slices, (b to b+3) mod 8
     - one slice
   * - device-0 endpoints below a switch on any eight consecutive buses
     - all eight slices
     - one slice, or two where the buses cross a multiple of 32
   * - the eight functions of one device
     - all eight slices
     - slices 0, 0, 1, 1, 2, 2, 3, 3
   * - devices 0 to 7 of one bus, function 0
     - all eight slices
     - slices 0 and 4
   * - the 256 functions of one bus (alternative routing-ID interpretation)
     - 32 in each slice
     - 32 in each slice

A slice retires at most half a write a cycle, so requesters that share a
slice share that rate. With one endpoint per root port the block reaches
1.62 writes a cycle under the workload's mix, bounded by the 64 tags a port
holds in a slice over the round trip of its acks (runs/stream_hash.rst).

Metal-only changes
------------------

Both levels hold spare cells, so that a later change of function can be made
in metal alone. The spares stand in groups in one row each, a group near
every point of a square lattice over the core, of 10 um in the slice and
20 um at the top, where a row has room for it (design plan, section Spare
cells). Every
input of a group is held low by the group's own tie cell, and the spare flop
is clocked from the core clock tree. Combinational spares and tie cells are
fixed and dont_touch, so no repair takes them.

.. list-table:: Cells of a spare group, in the row from west to east
   :header-rows: 1

   * - Cells
     - Name
   * - ``TIELOx1``
     - ``spare_<group>_tie``, driving ``spare_<group>_tie_net``
   * - two ``INVx2``, two ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``,
       ``OAI22x1``, ``XOR2x2``, two ``XNOR2x2``, ``AO22x1``
     - ``spare_<group>_<master>_<n>``, numbered from 1 in the row, such as
       ``spare_12_xnor2x2_10``
   * - ``DFFHQNx1``, only in a group with a register of the design nearby, so
       that the clock tree need not stretch to reach it
     - ``spare_<group>_dffhqnx1_13``

Each level's plan is ``build/LEVEL/place/spares.csv``, a line for each cell
with its name, master, place in um, orientation and group. The top holds 132
groups, 60 of them with a flop, and the slice 49.

A change is made on the level's signed-off final database, as release 1.2's
stream hash first was on release 1.1's layouts (design plan, section
Metal-only changes):

#. Change a copy of the RTL, never ``rtl/`` itself, and synthesize it with
   the level's own settings, as ``make synth-top-hash`` does for the top.
#. Derive the patch from the base's synthesized netlist and the new one
   (``flow/eco/derive_patch.py``). It names each gate whose function changes,
   its old and new function and the spare master that completes it, and it
   fails on a change that the gate and one two-input spare cannot take.
#. Give each changed gate the nearest free spare of that master, nearest
   pairs first, by the distance between cell centres. A spare is free while
   its output drives nothing and all its inputs are on its group's tie net,
   so spares used by an earlier change are passed over. Each new input of a
   spare or a gate taps the net with a pin nearest to it among the source's
   output net and the nets behind buffers on it.
#. Reconnect only the pins whose nets change. The database refuses to
   connect a pin of a dont_touch cell or net, so lift the flag for the edit
   and set it again.
#. Route the changed nets in a session of their own, read from the patched
   DEF with every other net held as special wiring, on the lowest top layer
   that lets the route close, and splice their wiring back into the patched
   DEF. Check that every other net's wiring and every
   cell's place are the base's, run the router's checker over the whole
   layout, then extract, stream the GDS and time every mode at SS and FF.
#. List the used spares, one name a line, for the spare cell check, and sign
   the change off with its own configuration: equivalence against the new
   synthesis, and the frozen checks with the base's final layout as start.

The scripts of these steps stand in ``flow/eco``, ``eco`` and
``checks/masks``, outside the build, since the layouts now carry the hash in
their RTL. At commit 8a859a9 the build includes them: there ``make
eco-top-hash`` runs the steps for the top, and ``make masks-top-hash`` names
the layers on which its GDS differs from the base's. A later change of the
top includes ``flow/eco/eco.mk``, ``eco/eco.mk`` and ``checks/masks/masks.mk``
again and points ``HASH_COPY`` at its changed copy; a change of the slice
needs the same scripts with the slice's files.

Generated tables
----------------

``make integration-tables`` writes the included tables under
``doc/generated`` with three scripts in ``doc/generate``. The layout script
reads the final DEF of both levels for the pins and the supply straps, the
budget script reads the constraints of every mode, and the netlist script
traces the collars and the chains in the final netlists with the kit's slow
Liberty. Each file begins with a comment that names its script, the runs
and the checksums of its inputs. The target fails on a missing input, an
unread constraint, a pin off the edge, a collar bit that cannot be traced, or
a chain that stops, forks or disagrees with the scan shift check.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``INTEGRATION_BUILD``
     - ``build``
   * - ``INTEGRATION_TOP_DEF``, ``INTEGRATION_SLICE_DEF``
     - the final DEF of each level
   * - ``INTEGRATION_TOP_NETLIST``, ``INTEGRATION_SLICE_NETLIST``
     - the final netlist of each level
   * - ``INTEGRATION_TOP_CHAINS``, ``INTEGRATION_SLICE_CHAINS``
     - the scan shift check's chain list of each level on the final netlists
   * - ``INTEGRATION_RUNS``
     - empty, so that no run is named
