Clock skew, far clock pins and the top's flop balance
=====================================================

The last rebuild (record Both levels rebuilt from an empty build) left flat
skew at 124.2 ps against 100 ps, -17.0 ps of flat setup at SS on the top's
input ``in_valid``, and 159.5 ps of clock slew at TT on the top's
``u_reset.rst_q2``. This record follows the changes for those three and
what they measured. Both levels ran at four threads for the flow and eight
for detailed routing.

Causes, read from the last run
------------------------------

- Flat skew is the spread of late arrivals over every flop of both levels.
  The tiles' flops ran from 475.5 ps (``u_tag_delay.stages[62]`` in each
  tile) to 589.0 ps, and the top's from 464.9 to about 500 ps. In the tile
  alone, ``stages[62]`` hung on a branch buffer of a lane's gated tree, not
  on a leaf, and arrived at 228.6 ps, 22 ps ahead of the next flop
  (``u_north_tx.tx_data[44]``, 247.4 ps) and 29 ps ahead of the bulk.
- The top balanced its flops to the taps plus the tile's sign-off mean
  (247.3 ps), which is read with an ideal clock at the tile's port and is
  the midpoint of early and late arrivals. Flat timing at SS read the
  tiles' flops at a late mean of 531.1 ps and the top's at 478.1 ps, 53 ps
  apart. The port budgets count from the flop nearest the mean of all
  flops, which the tiles' flops outnumber 15 to 1, so flat timing saw the
  top's inputs 53 ps later than the top's own sign-off did: hence
  ``in_valid``.
- The tree builder left 36 of the top's flops more than 40 um from their
  leaf buffer, ``u_reset.rst_q2`` at 122 um and
  ``u_collect.g_row[1].skid_data[48]`` at 151 um (read on the routed
  top's tree database).

Changes
-------

- Tile ECO (commit 6982b7e): a flop whose clock arrives more than 35 ps
  ahead of the mean moves to a nearby leaf of its own tree within 30 ps of
  the mean, or gets a delay buffer ahead of its clock pin where none is in
  reach.
- Top (commit 6982b7e): after the tree, a flop clock pin more than 40 um
  from its leaf moves to the nearest leaf with room within 30 um, or to a
  leaf buffer of its own driven from the net above its old leaf. The
  top's flops are balanced to the tiles' late mean flop arrival, which the
  tile's view stage now writes (264.6 ps on this tile, with an ideal clock
  at the port), plus ``TOP_FLOP_LATENCY_ADJUST`` of 47 ps, the part of the
  53 ps gap above that the tile's own figure does not give.
- Tile ECO (commits a5f303c, 5c23d24): endpoints that miss setup before
  the ECO's repair, with a clock more than 12 ps ahead of the mean, move
  to a nearby leaf within 10 ps of the mean (see the tile at 5c23d24
  below).
- ECO route (commits 0dd6c99, b264685): rounds of rerouting while
  violations are left.

Tile at commit 6982b7e
----------------------

The ECO moved ``stages[62]`` (229.7 ps in the ECO's own reading) to a
leaf of its lane's tree 26.9 um away, ``tx_data[44]`` (247.7 ps) and
``u_predict.a_cell[0]`` (230.7 ps) likewise, and the port register
``tile_col_q`` as before; it added 1,276 hold buffers. The ECO route ended
with 0 violations (44 minutes, 32.7 GB at most).

Sign-off on this tile ran until it was stopped: the top's detailed route,
started beside it, took 29.5 GB, and the routing check's router was killed
for memory (ERROR). The checks that had ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size
     - OPEN (86,258 logic cells against 78,000, as before)
   * - slack
     - FAIL: setup -8.1 ps at SS on ``g_bank[3].u_bank_unit.slot_data[46]``,
       3 of 27,320 endpoints, -15.0 ps in all; +75.2 ps at TT, +104.1 at
       FF; hold +32.0, +17.0 and +5.7 ps; shift setup +9.08 ns
   * - clocks, sdc, constrained, exceptions, electrical, corners
     - PASS
   * - lvs, grid, placement, structure, design, equiv, crossings
     - PASS
   * - power, ir, bench, coverage
     - PASS
   * - routing
     - ERROR (the router killed for memory, as above)
   * - drc and the checks after routing
     - not reached

``scripts/clock_report.tcl`` on this run (tile alone, SS): flops from
250.7 to 337.9 ps late, skew 87.2 ps against 100 ps (was 110.7 ps),
insertion 337.9 ps; mean 283.0 ps.

The setup miss: ``slot_data[46]`` is captured on a ``clk_regs`` leaf at
about 265 ps (18 ps ahead of the mean), and launched from a ``u_cross_rx``
queue flop whose gated tree arrives at 281 ps, through a net of fanout 138.
The ECO's setup repair had left it at -3.5 ps on its own estimate (-1.1 ps
the worst after repair). The flow's final report read -5.96 ps.

Tile at commit 5c23d24
----------------------

The setup step moved 15 flops of ``g_bank[3]``'s slot data (clocks at 264
to 268 ps, slack -31.7 to -0.4 ps before repair) to leaves 15 to 34 um
away; the ECO added 1,298 hold buffers. Its route then ended with one M2
spacing violation at the pin edge of ``g_bank[2].u_accumulator.u_ram``,
among the ECO's hold buffers, on a net that the ECO had not changed
(``net18887``, from ``wire18897``), and the stage failed. Routing that one
net again (commit 0dd6c99) left the violation in place twice, in about 20
minutes a round. Commit b264685 reroutes every net with a pin within 5,
then 10 um of a violation; it has not been run yet. The tile's views
therefore stay those of commit 6982b7e.

Top on the tile views of commit 6982b7e
---------------------------------------

The top's flow inputs are those of commit 6982b7e (nothing of the top has
changed since). It ran from synthesis on that tile's views; its detailed
route ran once the tile's later ECO attempts had been stopped, with make
told to take the tile's views as they stood.

- Tree step: 16 far clock pins moved, 14 to a near leaf and 2 to a leaf
  buffer of their own (``u_reset.rst_q2``, 105 um from its leaf in this
  run, and ``u_distribute.g_tile[2].valid_chain[1]``, 56 um).
- Balance: the tile's late mean 264.6 ps plus 47 ps, target 522.4 ps; 6
  delay buffers put the top's flops at 521.2 ps (placement estimate).
- Global route: 0 overflow; the flow's setup +20.4 ps and hold at its 10 ps
  margin on the estimate. Tap report on the global route: taps 212.8 to
  214.3 ps at SS (spread 1.56 ps), 1.71 ps at FF; top flops 512.1 to 555.9
  ps, mean 526.4 ps.
- Detailed route: 0 violations (36 minutes, 32.7 GB at most); the flow's
  final report +30.4 ps.

Sign-off on this top, every check but drc: 26 passed. Setup +26.8 ps at SS,
+107.8 at TT, +146.1 at FF; hold +28.1, +10.7 and +2.1 ps; shift setup
+7.90 ns. The clocks check passes (the row for the two slow clock pins is
gone). Open: levels (the tile's run is not PASS). The power and IR checks
read no tile power, because the tile's run was stopped before it wrote its
report: power 14.6 mW and IR 0.42% are the top's own cells only, and do not
replace the figures of the last rebuild (445.8 mW, 1.29%).

Own scripts on this top and tile:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/clock_report.tcl``, flat at SS
     - PASS: insertion 572.9 ps (limit 595), skew 89.8 ps (limit 100);
       tiles' flops 483.1 to 572.9 ps, late mean 517.0 ps; top's flops
       503.6 to 543.7 ps, late mean 516.4 ps
   * - ``scripts/clock_report.tcl``, tile alone
     - PASS: 250.7 to 337.9 ps, skew 87.2 ps
   * - ``scripts/flat_timing.tcl`` at SS
     - FAIL: tile-to-tile setup +339.4 ps, hold +179.7 ps; whole design
       setup -8.9 ps, the tile's own miss at ``slot_data[46]`` in each
       tile; hold +26.8 ps
   * - ``scripts/flat_timing.tcl`` at FF
     - PASS: tile-to-tile +539.9 / +78.0 ps, whole design +116.0 / +5.7 ps
   * - ``scripts/scan_shift.py --level top``
     - PASS: 26 chains, 0 bits wrong (1,447 s)
   * - ``scripts/hold_buffers.py``, top
     - PASS: 910 buffers, 66.3 um2, 1.68% of cell area
   * - ``scripts/vt_mix.py``, top
     - PASS: SLVT 1.47% of 27,467 cells
   * - ``scripts/utilization.py``, top
     - 79.19% of the core with the tiles as macros

The balance met its aim: the top's late mean lies 0.6 ps from the tiles'.
A flat session at SS on the same runs, grouped by end (a scratch query, not
a project script), read worst setup and hold in ps: inputs to top flops
+26.1 / +26.8 (``in_valid`` was -17.0 before), top flops to outputs
+219.2 / +136.6, top to top +166.9 / +28.8, top flops to tile flops
+187.9 / +140.4, tile flops to top flops +206.6 / +50.9.
