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
     - First synthesis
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
     - Tile placement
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
     - Tile placement
   * - Two-row products, tree and global route
     - e9f58fa
     - tile
     - global route
     - -60.5 (after the tree and its repair)
     - --
     - --
     - 0
     - --
     - --
     - Tile placement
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

Other records: Update lane: area and timing rework (unplaced
estimates) and Mutants at the first passing bench (the survivors).
