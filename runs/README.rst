Runs
====

Each row is one run of the flow that decided something. Slack is at SS, 0.63 V,
100 C with the constraints of the functional mode, 5% OCV and 30 ps setup
uncertainty; "ideal" marks runs before the clock tree. Commits name the state
of the repository that the run used. Records of the runs that changed the
design follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2 of cells)
   * - slice-place-1
     - 7ab82bf
     - slice
     - global placement, ideal
     - +49.9
     - 0
     - +18.9
     - not run
     - not run
     - 2,285 (synthesis)
   * - top-place-1
     - 7053ad7
     - top
     - global placement, ideal
     - +79.8
     - 0
     - +18.8
     - not run
     - not run
     - not recorded
   * - slice-route-1
     - 899bcea
     - slice
     - detailed route, fill, GDS
     - +22.4
     - 0
     - +24.8 (SS), +10.2 (FF)
     - 0
     - 0
     - 2,828
