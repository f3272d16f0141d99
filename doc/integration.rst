Integration notes
=================

Gembloux-PFP is delivered as one hard block, ``pfp_top``, with eight copies
of the hardened slice ``pfp_slice`` inside. Two copies sit on the I/O die, one
beside each 64-lane root complex. This document lists what chip integration
needs beyond the interface specification.

Hand-off
--------

``make signoff`` rebuilds both levels from a clean checkout. The views are
built, not committed.

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
   * - Layout database (DEF)
     - ``build/pfp_slice/final/pfp_slice.def``
     - ``build/pfp_top/final/pfp_top.def``
   * - GDS
     - ``build/pfp_slice/final/pfp_slice.gds``
     - ``build/pfp_top/final/pfp_top.gds``
   * - Netlist
     - ``build/pfp_slice/final/pfp_slice.v``
     - ``build/pfp_top/final/pfp_top.v``
   * - Parasitics (SPEF)
     - ``build/pfp_slice/final/pfp_slice.spef``
     - ``build/pfp_top/final/pfp_top.spef``
   * - Abstract (LEF)
     - ``build/pfp_slice/views/pfp_slice_routed.lef``
     - ``build/pfp_top/views/pfp_top.lef``
   * - Timing views (Liberty, SS, TT and FF)
     - ``build/pfp_slice/views/pfp_slice_routed_{ss,tt,ff}.lib``
     - ``build/pfp_top/views/pfp_top_{ss,tt,ff}.lib``
   * - Constraints (SDC, by mode)
     - ``constraints/pfp_slice.{func,memtest,shift}.sdc``
     - ``constraints/pfp_top.{func,memtest,shift}.sdc``

The fakeregfile macros have no layout in the kit. They are black boxes in the
GDS and in the decks, and their Liberty is typical only, so every figure that
involves their timing rests on that model with a 10% derate and is an
estimate.

Clocks and resets
-----------------

``clk`` must reach the west edge with the die's clock latency; the block's
own tree runs from there to the middle of the north strip and fans out to the
slices. ``pclk`` and ``scan_clk`` enter at the west edge too. ``rst_n`` may be
asserted alone only together with the root ports' own reset and when the
fabric holds no ack for a tag granted before it (interface specification,
section Tag grants).

Port timing
-----------

Outside delays count from the mean clock arrival at the block's port
registers: 445 ps on the root-port ports, 555 ps on the ack ports and 5 ns on
APB. Every signal port is registered just inside the edge.

Pin order
---------

The north edge carries the root-port groups 0, 1, 2 and 3 from west to east,
each in the order descriptors, tags, completions, with each bus in bit order.
The ack ports sit in the middle of the south edge. APB, then clocks and
resets, then ``test_mode``, ``scan_en`` and the top's own scan pins
``scan_in[35:32]`` and ``scan_out[35:32]`` run along the west edge from north
to south. Each slice's scan pins, ``scan_in[4s+3:4s]`` then
``scan_out[4s+3:4s]``, stand on the north edge just east of slice ``s``. Each
slice has its descriptor, credit, grant, completion, status, clock, reset and
test pins on its north edge, and its ack and memory-test pins on its south
edge, as the flow's slice notes list.

Memory collars
--------------

.. list-table::
   :header-rows: 1

   * - Macro number
     - Instance in each slice
     - Macro
     - Contents
   * - 0 to 3
     - ``u_collar_0`` to ``u_collar_3`` (``.u_ram.u_macro``)
     - ``fakeregfile_128x64``
     - stream-table banks 0 to 3 (stream bits 8:7)
   * - 4
     - ``u_collar_4`` (``.u_ram.u_macro``)
     - ``fakeregfile_64x64``
     - tag table

Results of a memory test are read from ``MBIST_FAIL[s]``,
``MBIST_ADDR_LO[s]`` and ``MBIST_ADDR_HI[s]`` for slice ``s``.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chains
     - Pins
     - Level
     - Flops per chain
   * - 0 to 31
     - ``scan_in[4s+3:4s]``, ``scan_out[4s+3:4s]``
     - slice ``s``, on its own ``scan_in[3:0]`` and ``scan_out[3:0]``
     - 922 or 923
   * - 32 to 35
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - top
     - 1,351 or 1,352

Chains shift on ``scan_clk`` with ``test_mode`` and ``scan_en`` at 1. The
scan flops have only an inverted output, so a chain may invert its data; the
scan shift check derives each chain's polarity from the netlist. Each slice's
scan pins stand on the top's north edge over the channel east of the slice;
the top's own chains start and end on the west edge, and each passes two
lockup latches (``scan_lockup_<chain>_<n>``, DLLx1) where it enters and
leaves the APB flops. Figures are from the final netlists of run
top-route-5, where the scan shift check shifted all 36 chains.
