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
   * - Reworked RTL, placement
     - 624cf2a
     - tile
     - placement
     - -11.5
     - -0.04
     - --
     - --
     - --
     - 21,506 (52%)
     - Tile timing from clock tree to global route
   * - Reworked RTL, tree and global route
     - 624cf2a
     - tile
     - global route (hold repair stopped)
     - +0.8 after the tree, -592.5 at global route
     - 0.0, -184.2
     - -8.2 after the tree, -229.0 at global route
     - 0
     - --
     - --
     - Tile timing from clock tree to global route
   * - Clock gates moved, M3 estimate (not kept)
     - 624cf2a and a scratch change
     - tile
     - global route
     - +0.1 after the tree, -588.5 at global route
     - 0.0, -232.2
     - -20.3 after the tree, -257.7 at global route
     - 0
     - --
     - --
     - Tile timing from clock tree to global route
   * - 12.96 um gap in each column (not kept)
     - 624cf2a and a scratch change
     - tile
     - global route
     - -54.2 placed, -300.7 at global route
     - -0.24, -33.4
     - -96.4 at global route
     - not read
     - --
     - --
     - Tile timing from clock tree to global route
   * - H-tree on the tile's clock-tree views
     - 85b35a0 (tile views of e9f58fa)
     - top
     - global route
     - +3.7
     - 0.0
     - +29.8 (SS), +10.0 (FF)
     - 0
     - --
     - --
     - Top clock tree on the tile's clock-tree views
   * - H-tree, grid halo, tile views of 624cf2a
     - 403dc11, constraints of 873dc13
     - top
     - detailed route
     - +47.2 (sign-off slack, all corners)
     - 0.0
     - +1.2 (sign-off slack, all corners)
     - 0
     - 0 (router)
     - --
     - Top clock tree on the tile's clock-tree views
   * - 29.28 um gap, channels at 20 um (trial, kept)
     - 624cf2a and a scratch change
     - tile
     - global route (judged before repair)
     - -30.7 placed, -286.0 at global route
     - -0.22, -27.4
     - -62.5 at global route
     - not read
     - --
     - --
     - Tile column gap and repair at global route
   * - Macros on the north and south core edges (not kept)
     - 624cf2a and a scratch change
     - tile
     - global route (judged before repair)
     - 0.0 placed, -340.4 at global route
     - 0.0, -36.3
     - -92.6 after the tree, -95.8 at global route
     - not read
     - --
     - --
     - Tile column gap and repair at global route
   * - 29.28 um column gap, stitch by clock net, repair at global route
     - f6bfa75
     - tile
     - global route
     - -236.7 before repair, -31.3 after
     - -31.0, -0.30
     - -56.2, -38.5
     - 0
     - --
     - 14,293 (55.3%, routed)
     - Tile column gap and repair at global route
   * - Routed tile, whole sign-off
     - f6bfa75
     - tile
     - GDS and views
     - -48.9 (sign-off, SS)
     - -0.87
     - -22.2 (sign-off, FF)
     - 0
     - 0 (router and sign-off DRC)
     - 14,293 (55.3%)
     - Tile column gap and repair at global route
   * - Tile ECO on the routed database
     - 616a451
     - tile
     - ECO, route again, views
     - +6.9 (flow); func setup met, output -15.3 (sign-off, SS)
     - -0.02
     - -14.3 (sign-off, FF)
     - 0
     - 0 (router and sign-off DRC)
     - 14,373
     - Tile ECO on the routed database
   * - Top on the ECO tile's views
     - e20bcef
     - top
     - route, sign-off but drc, flat timing
     - +13.0 (flow); met (sign-off)
     - 0
     - -7.3 (sign-off, FF)
     - 0
     - 0 (router); drc not run
     - 4,130
     - Top on the ECO tile's views
   * - Top power grid on the bump feed
     - d8f8098
     - top
     - placement, drop estimate 1.17% VDD, 1.16% VSS
     - --
     - --
     - --
     - --
     - --
     - --
     - Top power grid and bump feed
   * - Rebuild from an empty build, tile
     - f9811f1
     - tile
     - ECO, route again, views, whole sign-off (SIGNOFF OPEN on size)
     - +3.0 (sign-off, SS)
     - 0.0
     - +7.3 (sign-off, FF)
     - 0
     - 0 (router and sign-off DRC)
     - 13,986 (54.5%)
     - Both levels rebuilt from an empty build
   * - Rebuild from an empty build, top
     - 9caa346 (tile views of f9811f1)
     - top
     - detailed route, sign-off but drc
     - +6.7 (sign-off, SS)
     - 0.0
     - +0.6 (sign-off, FF)
     - 0
     - 0 (router); drc not finished
     - 3,953
     - Both levels rebuilt from an empty build
   * - Early flops and far clock pins, tile ECO
     - 6982b7e
     - tile
     - ECO route, views, sign-off stopped before drc
     - -8.1 (sign-off, SS)
     - -0.015
     - +5.7 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc not reached
     - --
     - Clock skew, far clock pins and the top's flop balance
   * - Setup misses to a later leaf, tile ECO
     - 5c23d24
     - tile
     - ECO route: 1 violation left, stage failed
     - -1.1 (ECO estimate after repair)
     - --
     - --
     - 0
     - 1 (router)
     - --
     - Clock skew, far clock pins and the top's flop balance
   * - Top balanced to the tiles' late mean
     - 6982b7e (tile views of 6982b7e)
     - top
     - detailed route, sign-off but drc
     - +26.8 (sign-off, SS)
     - 0.0
     - +2.1 (sign-off, FF)
     - 0
     - 0 (router); drc not run
     - 3,940
     - Clock skew, far clock pins and the top's flop balance
   * - Slot data misses, ECO route violation check
     - 30c7024
     - tile
     - ECO route (1 router violation without a wire, uncounted), views, whole sign-off (SIGNOFF OPEN on size and slack)
     - -10.7 (sign-off, SS)
     - -0.017
     - +5.0 (sign-off, FF)
     - 0
     - 0 counted (router); sign-off routing and DRC pass
     - 13,987 (54.5%)
     - Tile ECO on the routed database
   * - Top on the views of the slot data ECO
     - 30c7024 (tile views of 30c7024)
     - top
     - detailed route, sign-off but drc (fails slack and clocks)
     - +33.6 (sign-off, SS)
     - 0.0
     - -0.025 (sign-off, FF)
     - 0
     - 0 (router); drc of the run before: M6.W.3, 4 markers
     - 3,929
     - Tile ECO on the routed database
   * - Split nets, early captures under the margin
     - 039edd6
     - tile
     - ECO route (0 violations), views, whole sign-off (SIGNOFF OPEN on size and slack)
     - -1.5 (sign-off, SS)
     - -0.003
     - +2.2 (sign-off, FF)
     - 0
     - 0 (router); sign-off routing and DRC pass
     - 13,989 (54.5%)
     - Tile ECO on the routed database
   * - Top with the H-tree's wide rule after global route
     - 039edd6 (tile views of 039edd6)
     - top
     - detailed route, whole sign-off in two runs (open on levels)
     - +28.2 (sign-off, SS)
     - 0.0
     - +3.0 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc passes
     - 4,025
     - Tile ECO on the routed database
   * - Split nets chosen before the clock edits
     - 6e5d744
     - tile
     - ECO route (0 violations), views, whole sign-off (slack passes; open on size)
     - +3.5 (sign-off, SS)
     - 0.0
     - +1.8 (sign-off, FF)
     - 0
     - 0 (router); sign-off routing and DRC pass
     - 13,995 (54.6%)
     - Tile ECO on the routed database
   * - Top flop latency adjust 80 ps
     - 6e5d744 (tile views of 6e5d744)
     - top
     - detailed route, whole sign-off in two runs (open on levels), flat timing met at SS and FF
     - +37.9 (sign-off, SS)
     - 0.0
     - +1.6 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc passes
     - 4,066
     - Tile ECO on the routed database
   * - Gate-level frames, random and targeted preloads
     - 039edd6 top, 6e5d744 tile (copies of the routed databases)
     - both
     - gate-level smoke frame, 23 seeds and 8 targeted runs pass; each targeted run fails on its gate's mutant
     - --
     - --
     - --
     - --
     - --
     - --
     - Gate-level frames with targeted preloads
   * - Synthesis settings against the size limit (ten variants)
     - ace5a8a (RTL of 624cf2a)
     - tile
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 18,366 to 20,419 (synthesis); logic cells 83,961 at best
     - Tile size under synthesis settings
   * - Rebuild on a new machine, tile
     - a2a2c0b
     - tile
     - detailed route and ECO, whole sign-off (open on size), same figures as 6e5d744
     - +3.5 (sign-off, SS)
     - 0.0
     - +1.8 (sign-off, FF)
     - 0
     - 0 (router); sign-off routing and DRC pass
     - 13,995 (54.6%)
     - Both levels rebuilt from an empty build
   * - Rebuild on a new machine, top with six reset copies
     - a2a2c0b (tile views of a2a2c0b)
     - top
     - detailed route, sign-off in two runs (fails electrical on one slew pin, open on levels), flat timing met at SS and FF
     - +38.5 (sign-off, SS)
     - 0.0
     - +4.0 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc passes
     - 4,093
     - Both levels rebuilt from an empty build
   * - Tile whole sign-off on the locked limits of this revision
     - 2d4dc13 (tile database of a2a2c0b)
     - tile
     - whole sign-off, SIGNOFF PASS (29 checks)
     - +3.5 (sign-off, SS)
     - 0.0
     - +1.8 (sign-off, FF)
     - 0
     - 0 (router); sign-off routing and DRC pass
     - 13,995 (54.6%)
     - Sign-off closure of both levels
   * - Bench with the compressor rows split for Verilator
     - 8d477a0
     - both
     - bench, mutants and coverage
     - --
     - --
     - --
     - --
     - --
     - --
     - Bench run time
   * - Top with the tree at its rule, wire cut and ECO stage
     - 46011b7 (tile views of a2a2c0b)
     - top
     - detailed route, ECO and reroute, whole sign-off with drc (SIGNOFF PASS), flat timing met at SS and FF
     - +31.4 (sign-off, SS)
     - 0.0
     - +12.1 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc passes
     - 4,380 (79.3%)
     - Sign-off closure of both levels
   * - Top with the tree clear of the M7 stubs
     - bd39381 tree, keep-out rows of 46011b7
     - top
     - detailed route and ECO; the ECO route failed with 3 M2 spacing violations at the keep-out after three rounds
     - +41.7 (flow, before the ECO)
     - --
     - +5.9 (flow, before the ECO)
     - 0
     - 3 (ECO route)
     - --
     - Top tap spread and the M7 supply stubs
   * - Top with the tree clear of the M7 stubs and a margin round the keep-out
     - bd39381 (tile views of a2a2c0b)
     - top
     - final (GDS), tap report 3.30 ps at SS and 2.91 ps at FF; sign-off not yet run
     - +16.0 (flow)
     - 0.0
     - +12.0 (flow, after the ECO)
     - 0
     - 0 (router)
     - 263,973 with the tiles (79%)
     - Top tap spread and the M7 supply stubs
   * - Release build, tile (fresh clone)
     - db9ff75 (tile stages from 1df58ae, same inputs), release runs at 86320bd
     - tile
     - final, views, release run (SIGNOFF PASS, 29 checks, at 86320bd)
     - +3.5 (sign-off, SS)
     - 0.0
     - +1.8 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc passes
     - 13,995
     - Release 1.0 build from a fresh clone
   * - Release build, top (fresh clone)
     - db9ff75 (same database as bd39381), release runs at ac0daa7 and 86320bd
     - top
     - final, whole sign-off with drc (SIGNOFF PASS, 29 checks, record written); release run (SIGNOFF PASS, 30 checks, at 86320bd); hand-off views pass against flat timing
     - +13.8 (sign-off, SS)
     - 0.0
     - +11.4 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc passes
     - 4,365 (79.3%)
     - Release 1.0 build from a fresh clone
   * - Ten credits, first tile layout (outline sized from the netlist)
     - 7d15dfe
     - tile
     - detailed route, stopped: the die grew to 207.792 x 211.680 um
     - -26.8 (global route, after repair)
     - -0.1
     - -1.4 (flow, global route)
     - 0
     - --
     - --
     - Update pace at six tiles
   * - Ten credits, tile on the frozen outline
     - e310001
     - tile
     - final, views, whole sign-off (SIGNOFF FAIL, 27 passed: slack and record)
     - -2.0 (sign-off, SS, 2 endpoints)
     - -0.004
     - +8.1 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc passes
     - 14,438
     - Update pace at six tiles
   * - Ten credits, tile ECO at a 25 ps setup margin (first repair: hold chains held to that margin, +2.6 ps hold, stopped)
     - 4596f84
     - tile
     - ECO repair; its route stopped
     - +25.2 (ECO's extraction)
     - 0.0
     - +2.6 (ECO's extraction)
     - 0
     - --
     - --
     - Update pace at six tiles
   * - Ten credits, tile ECO at a 25 ps setup margin with 10 ps of setup room for the hold chains
     - 14412d0
     - tile
     - ECO repair and route, final, views, whole sign-off with --record (only the two emptied pending rows failed), whole run again SIGNOFF PASS (29 checks)
     - +10.3 (sign-off, SS)
     - 0.0
     - +3.3 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc passes
     - 14,446
     - Update pace at six tiles
   * - Ten credits, top on the tile of 14412d0
     - 14412d0
     - top
     - synthesis to final, ECO, whole sign-off with --record (SIGNOFF FAIL, 28 passed: levels read the tile's first run)
     - +32.3 (sign-off, SS)
     - 0.0
     - +11.1 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc passes
     - 4,384 (79.3%)
     - Update pace at six tiles
   * - Tile of 14412d0, whole run in its own folder and the release bars
     - 14412d0
     - tile
     - sign-off: SIGNOFF PASS (29 checks) in both runs
     - +10.3 (sign-off, SS)
     - 0.0
     - +3.3 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc passes
     - 14,446
     - Update pace at six tiles
   * - Top on the tile of 14412d0, whole run after the tile's and the release bars
     - 14412d0
     - top
     - sign-off: SIGNOFF PASS (30 checks, levels included); release SIGNOFF PASS (30 checks)
     - +32.3 (sign-off, SS)
     - 0.0
     - +11.1 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc passes
     - 4,384 (79.3%)
     - Update pace at six tiles

Other records: Hand-off views against flat timing (with the derated
checks, the load counted once, the inputs without their driver and the
outputs timed with their wire), Update lane: area and
timing rework (unplaced estimates), Mutants at the first passing bench (the survivors, with later
rounds), Bench against the mutant survivors and Uniform motion frame
times (RTL frame times, no layout).
