Slice port budgets
==================

Every signal port of ``pfp_slice`` is registered at both ends, by an edge
register inside the slice and by a register in the top's strip above the
slice. Each port therefore carries one register-to-register path of one core
period, and the two levels share it. The slice's constraints give the top's
share as the port delay. It counts from the mean clock arrival at the
registers, so it holds unchanged once the clock tree is built.

The top's share covers its register, its wire of 70 to 600 um between the
strip and the slice pin, and a margin for the derates, the skew between the
strip registers and detours. The slice keeps what is left for the port buffer,
its own wire to the edge register and that register's setup time. The same
split holds in both directions.

The wire figures come from a probe layout at the slow corner: two RVT flops
at the given distance, wired on M6 and buffered by the placer's repair. The
slice figures are the budget less the worst slack of the placed slice's port
paths.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Step
     - Level
     - Budget (ps)
     - Measured (ps)
   * - Core clock period
     - both
     - 1111
     -
   * - Setup uncertainty
     - both
     - 30
     -
   * - Strip register and wire of 70 um
     - top
     -
     - 166
   * - Strip register and wire of 300 um
     - top
     -
     - 313
   * - Strip register and wire of 600 um
     - top
     -
     - 436
   * - Top's share, the input delay of the slice
     - top
     - 800
     -
   * - Port buffer, wire and edge register setup
     - slice
     - 281
     - 194

Outputs
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Level
     - Budget (ps)
     - Measured (ps)
   * - Core clock period
     - both
     - 1111
     -
   * - Setup uncertainty
     - both
     - 30
     -
   * - Edge register, wire and port buffer
     - slice
     - 281
     - 204
   * - Wire of 600 um and strip register setup
     - top
     -
     - 412
   * - Top's share, the output delay of the slice
     - top
     - 800
     -

Hold and the other modes
------------------------

The least port delay is 0 ps at both levels, which leaves the whole hold
check to the level that receives the data. In the shift mode every port of the
slice gets half of the 10 ns scan clock period on each side. At the top,
every port gets 4 ns on each side, which leaves 2 ns to the paths that test
mode opens straight from a pin to a pin, such as ``preset_n`` through the
reset bypass to ``apb_pready``.
