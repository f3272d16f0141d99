Core reset entry, scan pins and the fixed outline
=================================================

Release 1.2's RTL let two outputs through at the entry of a core reset, and
its layout had three weaknesses against the statement of work. All were
mended in the RTL, constraints, flow and sign-off configuration, and both
levels were laid out again from synthesis (run make-signoff-5).

Descriptor ready and the valids
-------------------------------

The west column's stage of the core reset tree registers the synchronizer's
output without a reset of its own, so ``core_rst_n`` fell at the first
``clk`` edge after ``rst_n`` and the port registers, which reset
synchronously, one edge later. ``rpN_desc_ready`` was therefore 1 at the
first two edges with ``rst_n`` low, and a descriptor offered there was taken
into the north pin register and cleared by the reset, with neither a grant
nor a completion. The same held for ``rpN_tag_valid`` and ``rpN_cpl_valid``.
The synchronizer's output falls with the pin, so it now gates all twelve
outputs at the ports.

APB ready in a core reset
-------------------------

The bridge learned of a core reset only from ``core_rst_n`` through two
``apb_clk`` flops, 2 to 3 ``pclk`` cycles (18 to 27 core cycles) after the
pin. The core side keeps its acknowledge through the reset, so an access
that it had served just before the reset ended inside it. A synchronizer of
``rst_n`` in the APB domain, asserted with the pin, now holds back the
bridge's finish. The mirror case stood too: the core side learned of an APB
reset only when the synchronized request fell, and could serve an access
that ``preset_n`` had abandoned for two core cycles after its fall. A
synchronizer of ``preset_n`` in the core domain now gates the core side's
access.

Tests
-----

The testbench's ``core_reset`` run gained two parts and ``apb_reset`` one,
written from the interface specification (section Resets and section
Registers):

* eight core resets in traffic, falling at a random point of a ``clk``
  cycle and held 8 to 20 cycles, with descriptors offered throughout; ready
  and both valids of all four ports are checked at every ``clk`` edge with
  ``rst_n`` low;
* an APB read of ``ID`` with ``rst_n`` falling 2 to 42 core cycles after its
  setup phase and held 60 cycles, ``apb_pready`` checked at every ``pclk``
  edge from 8 core cycles after the fall to 8 after the rise, and the access
  counted once with its data, then the same for a write;
* a write of ``MBIST_TIMEOUT`` with ``preset_n`` falling 0.555 to 1.667 ns
  after the setup edge, the register read back after the APB reset.

Run on the mended testbench with the RTL before the mend (``rtl/top`` of
b087aed, all else of 0c90d96), ``make bench BENCH_RUNS="core_reset
apb_reset" THREADS=4`` failed both runs. Excerpt::

   core_reset       FAIL      0.417
       ERROR edge 5797: rising edge 5797 with rst_n low, port 0: ready 1, tag valid 0, completion valid 0
       ERROR edge 3708: apb_pready 1 at 4118.700 ns, 27.5 core cycles into a core reset of 60 with the read falling 14 cycles after its setup
       ERROR edge 5562: write across a core reset, 20 cycles after its setup, ended at edge 5481, the reset at 5519
   apb_reset        FAIL      0.322
       ERROR edge 3420: MBIST_TIMEOUT, after a write cut by preset_n 1.000 ns after its setup edge, reads 0x00000879, expected 0x00000789

With the mended RTL (0c90d96) all twelve runs pass; ``core_reset`` takes
9,927 core cycles against its watchdog of 16,000. With only the output gates
mended, the ready test passes and the two APB tests fail; with only the
bridge mended, the reverse (both seen in a scratch copy of the RTL).

.. list-table::
   :header-rows: 1

   * - Check
     - Before the mend
     - After
   * - ready or a valid at 1 with ``rst_n`` low
     - 15 edges (run stopped at its error limit)
     - none in 8 resets
   * - ``apb_pready`` inside a core reset
     - 19.5 to 27.5 core cycles into it, 4 accesses
     - never
   * - write cut by ``preset_n`` 0.555 to 1.667 ns after setup
     - applied, 3 of 3
     - not applied

Scan pins, outline and the crossing entry
-----------------------------------------

The slices' 64 scan pins stood on the north edge in the channel east of each
slice, because the functional constraints gave the scan ports a 500 ps
budget. They now stand on the west edge with the other test pins; in the
functional modes the scan ports keep a hold check and have no setup check,
which made the sign-off's crossing search take the scan inputs as
asynchronous into the slices (32 unlisted crossings in a trial run), now
listed with their reason.

The slice's die had followed its synthesized area (63.288 um wide after the
collar change) and the top's the slice. Both flows now set the outline fixed
at RTL freeze, 63.45 x 108.54 um and 613.98 x 135.54 um, and the floorplan
check holds it. The slice starts at 53.7% utilization on that die.

The crossing entry that named every bit of the slices' ``cpl_status`` as
static now names bit 1, the constant, alone.

Top ECO on the new layout
-------------------------

A trial sign-off of the first routed top failed ``electrical`` at two pins
of one net in the north strip (slew 0.330 and 0.327 ns against 0.32 at SS):
an ``O2A1O1Ixp5`` driving a hold buffer 20 um away. The routed-layout ECO had
listed both pins and then skipped the driver, since its master's name gives
no drive family to resize within. Such a driver now gets a buffer beside it,
as a cell at its largest does, and a hardened block's pin is left alone.
