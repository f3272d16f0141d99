Own checks
==========

The sign-off run measures most of the design's targets. The checks here
cover a scan shift through every chain and the targets that the sign-off run
does not measure. Each one reads a level's build, prints its figure in one
result line, and exits with a non-zero status on a miss. A missing or
unreadable input, a run that ends early and a time-out count as misses.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 26

   * - Check
     - Measures
     - Limit
     - Make target
   * - Scan shift
     - a known pattern shifted through every chain of the level's netlist, compared at the scan outputs
     - every chain, with its length and inversion as the netlist gives them
     - ``scan-shift``
   * - SLVT share
     - SLVT cells among the logic cells of the level's layout
     - at most 32%
     - ``vt-share``
   * - Collar delay
     - delay from each collar multiplexer's functional input to its macro pin at the slow corner (design review R9)
     - at most 35 ps at every pin
     - ``collar-delay``
   * - Outline
     - the slice's utilisation at the starting floorplan, and the top's channels between slices and die aspect ratio
     - 54% within 1 point at the slice, channels of at most 12 um and an aspect ratio of 5 within 0.5 at the top
     - ``outline``
   * - Flat timing
     - setup and hold of the routed top with the eight routed slices in place, in every mode at SS and FF
     - no negative slack, and parasitics on every net that has a load
     - ``flat-timing``
   * - Top drop
     - the top's static drop from its M9 straps to each slice's supply connections and to its own cells, with each
       slice's power spread evenly over its connections, in both workloads. It stands in for the sign-off drop
       analysis at the top, because that analysis draws each slice's power at one node.
     - at most 2% of 0.7 V in the top, and at most 3% with the slice's own drop added
     - ``top-drop``

``make own-checks`` runs the first four. Each target has a self-test, named
``scan-shift-selftest`` and so on, that gives the check a broken input in
``build/own_checks/selftest`` and passes only when the check fails on it.
``make own-checks-selftest`` runs the four self-tests. The flat timing reads
the final layouts of both levels and runs on its own, with its self-test
``flat-timing-selftest``. The top drop reads the top's final layout and the
sign-off results of both levels, and also runs on its own, with its
self-test ``top-drop-selftest``.

Running
-------

The checks read the placed slice by default. ``CHECK_LEVEL=top`` selects the
top, and ``CHECK_STAGE`` the stage folder whose netlist and DEF are read, such
as ``final`` once the routed layouts exist. At the top, the scan shift reads
the slice's netlist of the same stage. The final netlists leave out taps and
fillers, and the final DEFs hold them, where the SLVT share and the outline
skip them. The collar delay always reads the slice. It estimates wires from
the placement, and at the final stage it reads the extracted parasitics of the
routed slice, unless ``COLLAR_SPEF`` names another file. The outline reads the
slice's starting floorplan at every stage, and the top's layout of the stage
under check. Reports go to ``build/own_checks/<level>``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``CHECK_LEVEL``
     - ``slice``
     - ``slice`` or ``top``
   * - ``CHECK_STAGE``
     - ``place``
     - stage folder of the netlist and DEF
   * - ``COLLAR_SPEF``
     - the routed slice's at ``final``, else empty
     - extracted parasitics of the slice
   * - ``THREADS``
     - 4
     - threads of the simulator and the timer

Scan shift
----------

The chains are traced in the netlist from each scan input through buffers,
inverters and scan flops to the scan output of the same number. At the top the
trace enters the slices through their own scan ports. Each scan flop's
inversion follows from its Liberty functions, from the next state with the
scan enable at 1 and from the output's function of the state. ASAP7's scan
flops have only an inverted output, so a chain of an odd length inverts.

The bench holds ``test_mode`` and ``scan_en`` at 1 and the resets inactive,
and every other input at 0. It clocks 128 random bits into each scan input,
after as many cycles as the longest chain, at the scan clock's 10 ns period.
Each scan output must repeat its pattern exactly, with the chain's
inversion, from the cycle that equals the chain's length. The run starts
from unknown states in all four values, so a flop that misses a shift shows
as a wrong or unknown bit. The kit cells are modelled from the slow Liberty
files at each run, and the macros by the project's models.

SLVT share
----------

Logic cells are the layout's cells without taps, fillers, decaps and blocks.
The threshold follows from the cell name's suffix. The top counts its own
cells and leaves the slices out.

Collar delay
------------

For every macro input, the timer takes the arrival at the macro pin less the
arrival at the functional input of the collar's AOI22, on the worst
path of a rising and of a falling edge. It reads the slow Liberty of all
three thresholds, the macros' Liberty and the slice's functional constraints.
The derates are removed, because the update loop's budget counts them in a
step of their own. Clock pins, pins tied to a constant, such as the stream
banks' write masks, and bits whose functional input is a constant are left
out and counted. A functional input counts as constant also when buffers
stand between it and its tie cell. A macro input that is driven by anything
else than its collar's last gate is a miss. The result line gives the worst and
the median pin.

Outline
-------

The slice's utilisation is the area of its cells and macros, without taps,
over the core, which is the box around the rows of the floorplan. At the top,
the channel between two neighbouring slices is the gap between their
outlines, and the slices must stand in one row.

Flat timing
-----------

``make flat-timing`` times the routed top with the slice's final netlist in
place of each of the eight instances. Each mode and corner runs in a session
of its own, so that the slow and the fast corner never mix. A session reads
the cells of its corner and the macros' typical view, links both netlists,
reads the top's parasitics and then the slice's for each instance under its
path. It reads the top's constraints of the mode after the clock tree, with
the clocks propagated, and the macro derates that the slice's constraints
set. The port budgets then count from the mean clock arrival over every
register of the chip, the slices' included. A second session times the slice
alone under its own constraints of the mode. Each session takes under half a
minute at four threads.

The check fails on any negative slack, setup or hold, on a missing input, on
a cell without a Liberty view, and on a driver without parasitics whose net
has a load. Drivers on nets without a load, such as the unused carry outputs
of full adders, have no parasitics in the extracted files and are counted.

.. list-table::
   :header-rows: 1

   * - File in ``build/pfp_top/flat_timing``
     - Contents
   * - ``summary.txt``
     - worst and total negative slack of each mode and corner, the worst
       paths between registers, and the worst paths inside one slice
       against the same paths in the slice alone
   * - ``MODE.CORNER.setup.txt``, ``MODE.CORNER.hold.txt``
     - the five worst paths of each path group
   * - ``MODE.CORNER.annotation.txt``
     - the drivers without parasitics
   * - ``slice/``
     - the same files for the slice alone

The self-test cuts the core clock to 700 ps, leaves ``u_slice_7`` without
parasitics, and names a missing parasitics file. It passes only when the
check fails on each of the three.

Top drop
--------

The sign-off drop analysis of the top draws each slice's whole power at one
node, which it joins to the centre of every rectangle of the slice's supply
pin. The slice's current then reaches the top's M5 to M6 vias along several
microns of the slice's M5 pin straps, and the slice nodes read about 55 mV
below the supply. ``make top-drop`` measures the top's share of the drop
instead, with the same analysis in OpenROAD on the top's final DEF.

A slice's supply connections are the top's M5 to M6 vias that lie inside the
slice's outline on its pin of the rail. At each connection a generated block
with a single supply pin on M5 draws the slice's power divided by the number
of connections, and the slice's own terminal is taken off the net. The
current of each connection then flows through its own via. The top's cells
draw the power of the top's sign-off power table of the workload. Spacers and
taps draw nothing and are left out, which raises the drop at a powered cell
by at most 0.24 mV. The rail is fed at every one of the top's M9 straps over
its whole length, as in the sign-off drop analysis, since the top's sign-off
configuration names no sources.

For each rail and workload the check prints one result line. The top's share
is the worst drop at a slice connection or at a top cell. The total adds the
slice's own drop to the worst drop at a slice connection. The slice's own
drop is ``ir_drop_pct`` of the slice's sign-off of the same workload, the
larger of its two rails, which the slice's analysis takes with ideal supplies
at its pins.

Each rail also runs once with the first workload's slice power at one node of
each slice, as the sign-off analysis draws it. The worst slice node must then
read within 5% of the figure that the top's sign-off report gives for the
rail (``drop/VDD`` and ``drop/VSS``). A missing input, an analysis that fails
or ends early, a layer without a resistance and a slice without connections
fail the check.

The layer resistances are the kit's. A metal's resistance per micron is
multiplied by the width that it holds for, which gives ohms per square.

.. list-table::
   :header-rows: 1

   * - Layers
     - Resistance
     - Source
   * - M1 to M7
     - 1.268, 0.832, 0.654, 0.487, 0.463, 0.380 and 0.401 ohm/sq
     - ``setRC.tcl`` of the platform, at the minimum width of the technology LEF
   * - M8, M9
     - 0.338 and 0.356 ohm/sq (8.447 and 8.895 ohm/um at 0.04 um)
     - ``rcx_patterns.rules``, the ``RESOVER`` table of each metal
   * - V1 to V8
     - 17.2 ohm per cut for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7, and 6.3 for V8
     - ``setRC.tcl`` of the platform

The platform's ``setRC.tcl`` gives M8 and M9 no resistance. The slice's
memory-test sign-off gives no power figure, and its instance table leaves out
the 7.0 mW by which the slice's functional figure exceeds its own table
(38.73 against 31.73 mW). Under the memory test the check therefore takes the
larger of that table's total and the slice power of the top's memory-test
drop analysis.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``TOP_DROP_DEF``
     - ``build/pfp_top/final/pfp_top.def``
     - the top's layout
   * - ``TOP_DROP_SLICE_LEF``
     - the slice's routed abstract
     - the slice's pins
   * - ``TOP_DROP_SIGNOFF``
     - ``build/signoff``
     - the folder of the sign-off results that the power inputs below are read from
   * - ``TOP_DROP_SLICE_POWER_func``
     - ``pfp_slice/report.json``
     - the slice's power, ``power_mw``
   * - ``TOP_DROP_SLICE_POWER_memtest``
     - ``pfp_top.memory_test/ir/VDD.tcl`` and ``pfp_slice.memory_test/power/instances.tsv``
     - the slice's power, the larger of the two
   * - ``TOP_DROP_CELL_POWER_func``, ``TOP_DROP_CELL_POWER_memtest``
     - ``pfp_top/power/instances.tsv``, ``pfp_top.memory_test/power/instances.tsv``
     - the power of each of the top's cells
   * - ``TOP_DROP_SLICE_DROP_func``, ``TOP_DROP_SLICE_DROP_memtest``
     - ``pfp_slice/report.json``, ``pfp_slice.memory_test/report.json``
     - the slice's own drop
   * - ``TOP_DROP_REFERENCE``
     - ``pfp_top/report.json``
     - the sign-off's drop at one node per slice
   * - ``TOP_DROP_WORKLOADS``, ``TOP_DROP_RAILS``
     - ``func memtest``, ``VDD VSS``
     - the workloads and rails, the first workload also for the comparison at one node

The check runs three analyses per rail, at most ``THREADS`` of them at once
and each on one thread, in about 1.5 minutes each. Its files go to
``build/own_checks/top/top_drop``, one folder per rail and case with the
voltage of every node.

The self-test keeps only the first of the 28 M9 straps of VDD, the one at the
east edge, in a copy of the DEF, and runs VDD in the functional workload. It
passes only when the check fails on the measured drop of that rail.
