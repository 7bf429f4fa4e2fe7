Runs
====

Each row is one run that decided something. Timing is at the slow corner
with the 5% derates and 27 ps setup uncertainty. Dashes mark figures that
the stage does not give yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - First netlist
     - 7ee1dd4
     - tile
     - clock tree
     - -445.8
     - -262.8
     - --
     - --
     - --
     - 29,181 (synthesis)
     - first_synthesis.rst
   * - Time-shared lanes
     - 9eb6bc7
     - tile
     - placement
     - -305.4
     - -78.2
     - --
     - --
     - --
     - 22,483
     - tile_placement.rst
   * - Two-row products
     - e9f58fa
     - tile
     - placement
     - -218.1
     - -76.8
     - --
     - --
     - --
     - 22,232
     - tile_placement.rst
   * - Two-row products, tree and global route
     - e9f58fa
     - tile
     - global route
     - -287.4 (after the tree)
     - -187.1
     - --
     - 0
     - --
     - --
     - tile_placement.rst
   * - Top on the placed tile abstract
     - 9eb6bc7
     - top
     - placement
     - 0.0
     - 0.0
     - --
     - --
     - --
     - 263,345 (tiles included)
     - --

Other records: lane_area_timing.rst (the update lane's rework, unplaced
estimates), mutants.rst (survivors of the first mutant run).
