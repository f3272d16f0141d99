Spare cells: the base of release 1.2
=====================================

Release 1.2 starts from release 1.1 with spare cell groups at both levels
(doc/plan.rst, section Spare cells). The groups are placed by
flow/common/spare_cells.tcl inside the placement stage, after the second
global placement and before repair. The trials below chose the group's cells,
the pitch at each level and where a group takes a flop. Each ran from the
placement stage on with the same RTL, constraints and settings as release
1.1 otherwise.

Trials
------

spares-slice-1: a group every 15 um in the slice, with XOR2x1 and XNOR2x1.
The placement check refused three groups::

   [WARNING DPL-0010] Blocked layers check failed (3).
    spare_6_xor2x1_9
    spare_10_xor2x1_9
    spare_18_xor2x1_9

All three stood under the slice's full-height M3 wire at x = 13.8 um. The
XOR2x1, XNOR2x1 and DFFHQNx1 layouts carry M2 shapes, and the check refuses
them under the grid's M3 wires and via pads. The script then kept such cells
clear of every M3 shape of the grid. With that rule only 17 groups found a
place, and the farthest logic cell lay 24.7 um from a spare.

spares-slice-2: a group every 10 um: 39 groups, the farthest cell 22 um from
a tie cell and 17 to 21 um from the others, the collar legs beside the east
bank's pins among them. The slice routed with no violation at the router.

spares-top-1: the slice's 10 um pitch at the top, a flop in every group. The
top took 322 groups (4,508 cells, 12% of its cells), and global route stopped
at its slack floor::

   worst max slack at SS: -154.5
   Error: global_route.tcl, 52 worst max slack at SS is -154.45330810546875, too far from met to route

The worst path crossed from the north strip over slice 5 to port 0's
completion arbiter. At global route the registers' mean clock arrival at SS
was 1,025 ps against 930 ps in make-signoff-3: the spare flops in the
channels, where no register of the design stands, drew each column tap's
tree down the channels, and the late launch at column 5 against port 0's
capture cost the path its margin.

spares-top-2: the top's pitch 20 um, and a group takes its flop only where a
register of the design stands within 10 um. Global route passed (+0.2 ps at
SS, mean clock arrival 927 ps), but the channels between the slices held no
group: the via pads of the channels' M5 straps stand every 2.7 um along each
row, and the three M2 cells of a group (XOR2x1 and two XNOR2x1) and the flop
found no stretch clear of them. Repeaters in the channels lay up to 64 um
from a spare.

spares-3, the base: XOR2x2 and XNOR2x2, which have no M2 shapes, in place of
the x1 sizes, and the flop decided at the lattice point. The slice takes 49
groups at 10 um (686 cells, 85.0 um2), the top 132 groups at 20 um (1,776
cells, 60 of the groups with a flop, 208.0 um2). The own check
``spare-cells`` on the final layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spares
     - Area (um2)
     - Farthest logic cell from a spare (um), by kind
     - Farthest from a spare flop (um)
   * - slice
     - 49
     - 686
     - 85.0
     - 11.2 (XNOR2x2) to 15.7 (tie cell)
     - 12.2
   * - top
     - 132
     - 1,776
     - 208.0
     - 24.4 (XNOR2x2) to 28.2 (tie cell); 99.9% of cells within 18
     - 80.8

At the top the farthest cells are repeaters in the 4 um margin east of the
last slice, where no group fits. Spare flops stand only near registers, so
the channels and the ack bus have none within reach.

Sign-off of the base
--------------------

Both levels were rebuilt from the placement stage with the groups and signed
off in whole runs with ``--record``, which renewed runs/signoff.csv:
slice-record-4 (SIGNOFF PASS, 28 checks) and top-record-7 (SIGNOFF PASS, 29
checks), on the layouts of commit bef9f4e. The memory-test drop ran as its
own ``--only ir`` run at each level. Flat timing, the own checks and the
four-state reset check passed on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, make-signoff-3
     - Slice, base
     - Top, make-signoff-3
     - Top, base
   * - Setup at SS (ps)
     - +6.1
     - +27.7
     - +25.1
     - +30.9
   * - Hold at FF (ps)
     - +12.4
     - +10.9
     - +4.0
     - +3.7
   * - Cells in the final layout, spares among them
     - 21,926
     - 22,636 (686)
     - 36,644
     - 38,659 (1,776)
   * - Cell area (um2), spares among them
     - 2,878.6
     - 2,963.3 (85.0)
     - 5,153.5
     - 5,201.0 (208.0)
   * - Utilization at sign-off
     - 62.2%
     - 63.4%
     - 72.55%
     - 72.61%
   * - Wire length (um)
     - 141,906
     - 144,852
     - 663,733
     - 681,269
   * - Power, workload (mW)
     - 38.77
     - 38.86
     - 325.83
     - 326.52
   * - Leakage at TT (mW)
     - 0.671
     - 0.677
     - 0.122
     - 0.110
   * - Static drop, functional
     - 0.82%
     - 0.82%
     - 1.14%
     - 1.08%
   * - Static drop, memory test
     - 0.82%
     - 0.82%
     - 0.99%
     - 1.10%
   * - SLVT share
     - 8.8%
     - 12.5%
     - 11.5%
     - 10.7%
   * - Flat timing, setup / hold (ps)
     - both levels together
     - both levels together
     - +30.0 / +3.9
     - +38.0 / +3.7

The spares cost the slice 1.2 points of utilization and 1% of its leakage;
the top's leakage fell, since its repairs took fewer SLVT cells. Setup gained
at both levels, as every rebuild moves it by some tens of picoseconds.

Top hold at FF is +3.7 ps, 0.3 ps under release 1.1's +4.0 ps. The slice
rebuilt with its spares drives its grant and completion outputs up to 11 ps
sooner at FF (its timing view against make-signoff-3's), so the top's hold
repair redid those paths, and the top's ECO stage keeps 3 ps of hold in hand
on its own extraction. Holding +4.0 ps would take a larger margin in the ECO
and another closure of the top; it was not run.

Two faults of the flow came out of these runs and were mended:

* The top's back-end stages read the slice's fast timing view by content but
  did not wait for it, so after the slice was rebuilt the top was repaired
  against a view of an earlier slice. Its route stage read +5.1 ps of hold at
  FF; with the view made again it read -6.7 ps, and sign-off -6.8 ps.
* The top's ECO stage gave each far load over the slew limit a repeater of
  its own. 27 loads of one return-stage bus put 27 repeater inputs on their
  driver, whose edge then read 0.41 ns at every one of them (sign-off: 29 pins
  over 0.32 ns). The far loads of one net now share a repeater for each
  cluster within the repeat distance.

At global route the top's setup repair, which sizes every cell together before
detailed routing, ended 300 ps worse when timed in full and was taken back,
leaving -87 ps against the stage's floor of -20 ps; this happened with the
slice's fast view of release 1.1 too. A first pass that changes only the
cells of failing paths, then the whole repair, left +6.8 ps.
