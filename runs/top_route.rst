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
