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
   * - Spare cells
     - every planned spare present, fixed at its planned place and orientation, its inputs on a spare tie cell
       within the fanout limit, its outputs open, no scan flop, and each spare flop's clock pin on a leaf of the
       core clock tree; with a list of the spares that a metal-only change used, those are held present and
       placed and let drive logic. It also prints, for each kind, the count, area and the largest distance from a
       logic cell to the nearest unused spare of that kind
     - no miss
     - ``spare-cells``
   * - Flat timing
     - setup and hold of the routed top with the eight routed slices in place, in every mode at SS and FF
     - no negative slack, and parasitics on every net that has a load
     - ``flat-timing``
   * - Floorplan
     - on the placed level, the die against the outline fixed at RTL freeze, each pin's edge, the macros' places,
       keep-outs and orientation, the routing layers and the scan chains' lengths
     - die within 0.005 um of 63.45 x 108.54 um (slice) or 613.98 x 135.54 um (top); pins on the edges of the
       design plan, scan pins on the top's west edge
     - ``place-slice``, ``place-top`` (report ``floorplan_targets.txt``)
   * - Supply crossings
     - on the placed top, the distance from each end of every M5 strap of every slice to the nearest M5 to M6 via
       of its net, and the top's M6 rows in the south and north strips (part of the floorplan check of the placed
       top, design review P3)
     - at most 0.5 um at both ends, and at least one row of each net in each strip
     - ``place-top`` (report ``floorplan_targets.txt``)

   * - Stream hash
     - release 1.2's stream hash, read from the ingress RTL, over all 65,536 requester IDs (interface
       specification, section Stream hash)
     - the four properties of that section
     - ``stream-hash``

``make own-checks`` runs the first five; the stream hash check reads only the
RTL and runs in CI with its self-test. Each target has a self-test, named
``scan-shift-selftest`` and so on, that gives the check a broken input in
``build/own_checks/selftest`` and passes only when the check fails on it.
``make own-checks-selftest`` runs the five self-tests. The spare cell check's
self-test moves one spare a row up in the layout and puts another's input on a
net that no tie cell drives, and passes when both are reported. The flat timing reads
the final layouts of both levels and runs on its own, with its self-test
``flat-timing-selftest``. The supply crossings are part of the floorplan
check of the placed top; its self-test ``floorplan-targets-top-selftest``
runs in ``make signoff``.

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

Supply crossings
----------------

The floorplan check of the placed top (``checks/floorplan_targets/check.py``
with ``--slice-def``) reads the M5 straps of the slice's final DEF and places
them at every slice instance, and the M5 to M6 vias of the top's placed DEF
with the boxes of their cuts from the DEF's via definitions. For each strap
it takes the vias of the strap's net whose cuts lie on the strap, and
measures from each end of the strap to the nearest cut; each distance must be
at most ``--strap-end-distance`` (0.5 um). A strap with no via misses too. It
then sorts the top's M6 stripes of each net into the south strip, the band
of the slices and the north strip, and each strip must keep one row of each
net. The result lines give the largest end distances and the rows in each
part.

The self-test ``floorplan-targets-top-selftest`` writes a copy of the placed
DEF (``checks/floorplan_targets/break_grid.py``) without the VDD vias of the
lowest row over the slices and without the M6 rows of the south strip, and
passes only when the check misses the south ends of the VDD straps and both
nets' south rows. It then moves ``scan_in[0]`` to the north edge in another
copy (``checks/floorplan_targets/move_pin.py``), which the check must fail on
that pin's edge. The slice's self-test ``floorplan-targets-selftest`` turns a
west-bank macro a quarter, and narrows the die by 0.324 um in another copy,
which the check must fail on the outline.

Stream hash
-----------

``make stream-hash`` reads the hash out of the ingress RTL: the ``assign`` lines of ``stream``, whose terms must
be requester bit ranges, concatenations of them with zeros, and XORs of those,
together with the lines that take the requester ID from descriptor bits 31:16
and the slice from stream bits 11:9. Any other assignment to ``stream``, a bit
assigned twice or never, or an unread term fails the check. The check then
computes the stream of every one of the 65,536 requester IDs and tests:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Property
     - Holds when
   * - 1
     - every stream is reached by exactly 16 IDs (rank 12)
   * - 2
     - device 0, function 0 on buses ``s`` to ``s + 7`` use eight slices, for every ``s`` from 0 to 248
   * - 3
     - the eight functions of every device of every bus use eight slices, and so do devices 0 to 7 of every
       bus with each function
   * - 4
     - the 256 functions of every bus (alternative routing-ID interpretation) give 32 to each slice

It prints the hash it read, the requester bits that reach the slice, one line
per property and a result line, and exits non-zero when a property fails or
the hash cannot be read. The self-test ``stream-hash-selftest`` runs it on a
copy of the ingress with release 1.1's hash put back, which must break
properties 2 and 3 alone, and on a copy with bus bit 3 added to slice bit 2,
which must break property 2 alone. It passes only when both fail that way.

Macro pin markers, retired
--------------------------

The top's sign-off DRC once counted 274 markers of rule M4.W.3 (an M4
shape's height may not be an even multiple of 24 nm) on the M4 enclosures of
the vias that join the macros' 96 nm M4 supply bars to the slice's M5 straps.
The slice's DRC takes such markers as the black-box macros' own, and the
top's did not, so an own check, ``macro-pin-markers``, held each marker to a
macro pin while the item stood open. The vias' M4 shape is now as tall as
their cuts (24 nm, inside the bar), the top's DRC has no such marker, and the
check was retired. Its figures stay in runs/extraction.rst.

Top drop, retired
-----------------

Release 1.0 had an own check, ``top-drop``, that stood in for the top's
sign-off drop analysis, which then drew each slice's power at the middles and
ends of the slice's M5 pin straps. Since the slice's abstract gives its
supply pins at the supply crossings (design plan, section Supply crossings),
the sign-off analysis draws each slice's power at the top's vias itself, and
the check was retired. Its method and figures stay in runs/top_ir.rst.

