Routing the top
===============

The top was first taken through its clock tree, routing and GDS on the routed
slice's views, with the flow that 3760679 landed in an earlier form.

First route
-----------

Run top-route-1 routed with no router violation, but missed setup at SS by
344.5 ps in ``func`` and by 825.3 ps in ``shift``, and hold in ``shift`` by
89.4 ps. All 55 setup misses in ``func`` were on scan ports::

   -344.5 scan_in[24] -> u_slice_6/scan_in[0]
   -325.0 u_slice_5/scan_out[0] -> scan_out[20]
   -276.1 scan_in[35] -> g_port[3].u_ingress.g_budget[7].u_budget.tag_q[4]/SI

Every scan port stood on the west edge, up to 550 um from the slice it
serves, and the functional modes keep a port's budget of 500 ps on them. In
``shift`` the one setup miss was ``preset_n`` through the reset bypass to
``apb_pready``, which 5 ns of input and 5 ns of output delay left no time
for. The hold misses ran from core registers into the APB bridge: the APB
tree, balanced by a delay line of its own, met the core registers at SS but
came 65 ps early at FF.

Fixes, each in its own commit:

* each slice's scan ports on the north edge beside the slice's scan pins,
  and the top's chains as loops from the west edge and back (3760679);
* the APB multiplexer's test input taken from the core clock's run west, so
  that both trees share the trunk (224c1cd, 3760679);
* 4 ns on each side of the top's ports in ``shift`` (bd1b9d6), and the
  resets asynchronous in ``shift`` as in the functional modes (c8d3d05);
* a lockup latch at each change of clock in a chain (3760679).

Second route
------------

Run top-route-2, on those fixes, met every mode at the top's own report::

   Mode  Corner  Setup WNS  Hold WNS  Skew
   func      SS        8.9      37.7  119.3
   func      FF      296.8       7.1   55.6
   shift     SS     1030.6      37.7  119.3
   shift     FF     1512.8       7.1   55.6

with 40,848 cells, 21,333 of them buffers (4,582 for hold), and no router
violation. Flat timing across both levels passed in every mode, with
+3.6 ps of setup at SS (a scan port) and +7.1 ps of hold at FF; inside the
slices the worst paths read the same flat as alone, to 0.1 ps. A first
sign-off of the timing and logic groups on it then found the crossings of
the APB bridge unlisted, the reset bypass folded by synthesis into the logic
that the reset gates, so that ``preset_n`` reached 37 read-data flops in the
functional modes, and 2,760 spacing and short markers where the top's wires
meet the slice's abstract, whose layers reach 23 nm past the outline. The
bypass became a kept and-or cell (f1fc417), the crossings were listed
(fa7cf0c), and the slice's view was cut back to its outline (cec63a3).

Third route
-----------

Run top-route-3, the same flow after the bypass change, stopped after global
routing at -137.4 ps, against +80.0 ps at the clock tree::

   g_column[1].u_return_stage.g_port[3].u_grant_buffer.count_q[1]
     -> g_port[3].u_grant_arbiter.out_data[8]                        -137.4

The path runs from the grant buffer over slice 1 to the grant arbiter of
port 3 over slice 5. Placement priced signal wires on M6 and M7, but the
global route laid much of this path on M4 (125 um of one net's 250), and a
BUFx2 drove 80 um in 168 ps. The repair at global routing reached -43.8 ps,
then ended worse in full timing and was taken back. Placement now prices
signals on M4 to M7 (cec63a3).

Fourth and fifth routes
-----------------------

Run top-route-4, with signals priced on M4 to M7, went through global
routing at +28.2 ps and routed with no router violation: +39.2 ps of setup
at SS and +3.5 ps of hold at FF in every mode, 39,971 cells, 72.9% of the
core. Flat timing passed in every mode. Its whole sign-off is
runs/top_signoff.rst.

Run top-route-5 added the ECO stage on the routed layout and kept lockup
latches away from synchronizer first stages. The ECO found two pins over the
slew limit on one net, the long wire behind a hold cell, and put a BUFx6f
beside the hold cell; two nets were routed again. The top's report::

   Mode  Corner  Setup WNS  Hold WNS  Skew
   func      SS       21.7      27.7  98.9
   func      FF      280.5       5.9  55.1
   shift     SS     4643.9      27.7  98.9
   shift     FF     4800.9       5.9  55.1

with 41,560 cells (22,007 buffers, 4,605 for hold) and no router violation.
Flat timing across both levels passed in every mode: setup +20.5 ps at SS,
hold +1.1 ps at FF (a port path; +5.9 ps between registers), and the slices'
own paths read the same flat as alone. The scan shift check shifted all 36
chains of the final netlists, through the eight lockup latches.

Hold buffers at their cause
---------------------------

Of the 4,605 hold buffers of top-route-5, 1,262 came behind the clock tree
and 3,343 at global routing. There the repair found three ends that missed
hold at FF, by 0.1 ps at most, and still added 3,268 buffers. Its default
also pads ends that meet the hold margin narrowly: before that repair, 1,729
ends lay between -5 and +20 ps at FF, and the buffers went mostly to the bus
and port stages (``g_column``, ``g_port``), where 17 ends sampled on the
routed layout read +66 to +114 ps of hold at FF. The clocks were not the cause: behind the
tree the slices' registers and the top's stood at 504.8 and 507.0 ps at FF.
The repair now pads only the ends that miss its margin (5 ps), behind the
tree and at global routing; on the same placement that added 15 buffers at
global routing for the 3,268.

Flat timing then missed hold on an ack input, -1.4 ps at FF
(``ack1_tag[0]`` to ``ack_tag_q[11]``), and -4.9 ps with a 10 ps margin at
global routing. Flat timing counts the port budgets from the mean clock
arrival over every register of the chip, and its reference register, inside
a slice, has its early edge near 432 ps, while ``ack_tag_q[11]`` is clocked
at 528 ps from a tap held back by two delay buffers. The top alone counts
from its own registers' mean, where the path met hold by far more, so the
repair never saw it. The input ports now keep 30 ps more hold in repair.

Each row is the top built by the same synthesis and placement settings on
the slices of slice-route-2; flat hold is the worst of the three modes.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - Cells
     - Setup SS (ps)
     - Hold FF (ps)
     - Skew SS / FF (ps)
     - Flat hold FF (ps)
   * - top-route-5 (padding near-met ends)
     - 4,605
     - 41,560
     - +21.7
     - +5.9
     - 98.9 / 55.1
     - +1.1 (port), +5.9 (registers)
   * - only missing ends, 5 ps margin
     - 1,064
     - 37,999
     - +28.7
     - +5.9
     - 95.7 / 46.0
     - -1.4 (port), +5.9 (registers)
   * - as above, input ports 30 ps more (landed)
     - 1,555
     - 38,557
     - +7.6
     - +3.0
     - 98.1 / 41.4
     - +3.0 (registers, worst overall)

The last row's worst setup path is an ack input, whose 555 ps budget now
carries the added hold delay (two HB4xp67 cells, 218 ps at SS), since
``ack_tag_q`` hangs on a tap held back for the slices' insertion delay. A
tap plan that clocks the ack port registers nearer the mean would save both;
it was not tried. The sign-off figures of the landed flow are in the README.

ECO of top-route-6
------------------

The top of run make-signoff-1 (top-route-6), on the slices with the new
collars, came out of detailed routing with 22 pins over the 320 ps slew
limit on its extracted wires. The ECO grew their drivers to the strongest
size, and a BUFx6f grown to a BUFx24 found no room in the full strips:
legalization left two cells overlapping and the stage stopped (DPL-0033).
With growth held to twice a cell's width the stage passed, but the
sign-off's electrical check still found a load 188 um from its driver at
432 ps, and ten scan enable pins at SS up to 380 ps. The ECO had not seen
the scan enable tree at all, because the functional constraints hold
``scan_en`` by case analysis and the timer then skips its slew. The ECO now
judges slew and load with ``test_mode`` and ``scan_en`` free, and gives a
load more than 60 um from its driver a BUFx12f halfway. On top-route-6 it
found 40 pins, added 25 repeaters and grew one driver, and the sign-off's
electrical check passed, 28 of 28 items, as in the whole run.

.. list-table::
   :header-rows: 1

   * - ECO
     - Pins over a limit, sign-off
     - Result
   * - strongest size
     - 22 (the ECO's own count)
     - stage stopped, two overlaps
   * - at most twice as wide
     - 15 at SS, 4 at TT, 3 at FF
     - electrical check failed
   * - repeaters halfway, test ports held
     - 10 at SS, all on the scan enable tree
     - electrical check failed
   * - repeaters, test ports free (landed)
     - 0
     - electrical check passed
