Stream hash as a metal-only change
==================================

Release 1.2's stream hash was made on the final top of the base with spare
cells (top-record-7) by ``make eco-top-hash`` at 5ed896d, and signed off with
its own configuration, signoff/pfp_top_hash.toml, in run hash-eco-2. The
method is in doc/plan.rst, section Metal-only changes.

Derivation and mapping
----------------------

Of 12,204 register, macro and port pins, 48 change function: bits 23 to 25 of
the four ingress queue entries of each port, the slice field. Each comes from
one XNOR2xp5 of the base, which takes the spare's output on its A pin and
the QN of ``pin_data_q[16+j]`` on its B pin; the spare XNOR2x2 takes the QN
of ``pin_data_q[19+j]`` and ``pin_data_q[24+j]``. The patched base matched the
changed synthesis at every point on 4,096 fresh random vectors.

.. list-table::
   :header-rows: 1

   * - Port
     - Gates of bits 9, 10, 11
     - Spares
     - Distance, gate to spare (um)
   * - 0
     - ``_23175_``, ``_23178_``, ``_23181_``
     - ``spare_110_xnor2x2_11``, ``spare_110_xnor2x2_10``, ``spare_109_xnor2x2_11``
     - 9.6, 7.3, 5.4
   * - 1
     - ``_23291_``, ``_23294_``, ``_23297_``
     - ``spare_112_xnor2x2_11``, ``spare_113_xnor2x2_11``, ``spare_113_xnor2x2_10``
     - 18.1, 10.5, 8.1
   * - 2
     - ``_23384_``, ``_23387_``, ``_23390_``
     - ``spare_120_xnor2x2_10``, ``spare_119_xnor2x2_11``, ``spare_119_xnor2x2_10``
     - 8.6, 12.3, 9.1
   * - 3
     - ``_23455_``, ``_23458_``, ``_23461_``
     - ``spare_122_xnor2x2_11``, ``spare_122_xnor2x2_10``, ``spare_92_xnor2x2_11``
     - 7.8, 9.6, 21.7

Routing
-------

72 nets changed: 28 gained a pin, 16 lost one, 8 did both, and there are the
8 tie nets and the 12 new spare outputs. They were routed in a session of
their own with every other net held as special wiring, on M2 to M5; with M3,
M4 and M6 as top layer the router left 3, 1 and 1 violations after four
rounds, and M7 closed too but put new wires beside the clock tree, which made
the worst hold path's clock 0.4 to 1.1 ps later. The wiring check found
38,227 nets as in the base and 72 changed, and the router's check over the
whole layout 0 violations.

The mask count (``make masks-top-hash``) found 13 of the GDS's 51 layers
changed: M1 to M7 and V1 to V6. Two changed nets run on M7 in the base, and
their old wires are taken away, so M6, M7, V5 and V6 change where old wires
were deleted (M7: 12 polygons, 0.03 um2). Keeping the wires of nets that only
lost pins above M4 closed the route too but changed the same 13 layers,
because the router rips up every net that it has to extend. The count's
self-test reports exactly M3 on a copy with one M3 shape moved, and 0 layers
for the base against itself.

Timing
------

On the flow's extraction, against the base (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Paths through the changed gates, setup at SS
   * - func, memtest
     - +34.4 to +34.3
     - +24.2 to +24.1
     - +3.7 to +3.6
     - +649.5 to +563.1
   * - shift
     - +4,700.2 to +4,700.2
     - +24.2 to +24.1
     - +3.7 to +3.6
     - +9,538.5 to +9,452.1

No path missed, so no spare buffer was needed. Flat timing of the changed top
with the base's slices: +38.3 ps setup at SS and +3.6 ps hold at FF in func
and memtest, +24.1 ps hold at SS, and shift as wide as in the base.

Sign-off
--------

hash-eco-2 ran the change's configuration whole with ``--record``, which added
its rows to runs/signoff.csv, on 8 threads in 66 minutes, on the configuration of 182f5c3::

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS pfp_top_hash: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` gave cells_added, cells_removed, cells_resized and cells_moved 0
and nets_rerouted 72, with the base's final DEF as start and base_layers,
clock_tree, pins, pin_order, outline, ports and the layers V7, M8, V8, M9 and
V9 kept. ``equiv`` compared the changed top with the patched copy's
synthesis. Setup is +31.0 ps at SS and hold +3.6 ps at FF, against +30.9 and
+3.7 ps for the base (top-record-7); power 326.5 mW and drop 1.08%, as the
base's. The goals hold the four requester sets: 1.618, 2.0004, 1.9992 and
1.9992 writes a cycle.

Own checks on the changed top: scan shift 36 of 36 chains, SLVT share 10.7%,
outline, the spare cell check with the 12 used spares (0 misses over 1,776
planned spares), the four-state reset check on the patched copy's RTL, and
flat timing, all passing.

Not run on the change: hand-off views of the changed top, and ``signoff run
--release`` on its configuration.
