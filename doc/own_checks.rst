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

``make own-checks`` runs all four. Each target has a self-test, named
``scan-shift-selftest`` and so on, that gives the check a broken input in
``build/own_checks/selftest`` and passes only when the check fails on it.
``make own-checks-selftest`` runs the four self-tests.

Running
-------

The checks read the placed slice by default. ``CHECK_LEVEL=top`` selects the
top, and ``CHECK_STAGE`` the stage folder whose netlist and DEF are read, such
as ``route`` once the routed layouts exist. The collar delay always reads the
slice, with wires estimated from the placement, or with the extracted
parasitics of the file that ``COLLAR_SPEF`` names. Reports go to
``build/own_checks/<level>``.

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
     - empty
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
arrival at the functional input of the collar's first NAND2, on the worst
path of a rising and of a falling edge. It reads the slow Liberty of all
three thresholds, the macros' Liberty and the slice's functional constraints.
The derates are removed, because the update loop's budget counts them in a
step of their own. Clock pins, pins tied to a constant, such as the stream
banks' write masks, and bits whose functional input is a constant are left
out and counted. A macro input that is driven by anything else than its
collar's last gate is a miss.

Outline
-------

The slice's utilisation is the area of its cells and macros, without taps,
over the core, which is the box around the rows of the floorplan. At the top,
the channel between two neighbouring slices is the gap between their
outlines, and the slices must stand in one row.
