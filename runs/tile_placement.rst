Tile placement timing
=====================

The tile was placed three times on the way to the current RTL, each time with
``make tile-place`` (synthesis at the slow corner with LVT first, scan swap,
floorplan from the synthesized area at 53%, placement with timing repair, 4
threads). Timing is the flow's placed figure at SS with the 5% derates, 10% on
the SRAMs and 27 ps setup uncertainty, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells (synthesis)
     - WNS (ps)
     - TNS (ns)
     - Placed utilization
   * - Full-pipeline lanes (commit 7ee1dd4)
     - 164,155
     - -421.6
     - -156.4
     - not recorded
   * - Time-shared lanes, operands registered (commit 9eb6bc7)
     - 94,838
     - -305.4
     - -78.2
     - 54.3%
   * - Products reduced to two rows (commit e9f58fa)
     - 93,292
     - -218.1
     - -76.8
     - 54.0%

The bar for this stage is -45 ps, so the tile is still 173 ps short.

Where it fails
--------------

The worst path of the last run is inside the update lane's reciprocal:

.. code-block:: text

   Startpoint: g_lane[1].u_lane.u_reciprocal.scaled_high_5[2]$_DFF_P_
   Endpoint: g_lane[1].u_lane.u_reciprocal.correction_6[8]$_DFF_P_
   wns max -218.10

A count of the failing endpoints by unit, on the same placed database with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
   * - South link receiver input registers
     - 385
   * - Update lanes (both)
     - 384
   * - Update lanes' reciprocals
     - 42
   * - Bank unit 3
     - 82
   * - Prediction pipeline
     - 81

The south receiver's input registers fail by up to about 15 ps on the port
budget (545 ps of input delay), because the registers sit away from the
south-edge pins. The lane groups are the shared product units and the
reciprocal's Newton step, which still hold a product and a long carry in one
cycle.

Clock tree and global route
---------------------------

The same netlist was taken through the clock tree and one global route
(``make tile-grt``), to read the congestion at the channel mouths on a real
netlist. The global route ends with no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              880052        324672           36.89%             0 /  0 /  0
   M3             1176562        516828           43.93%             0 /  0 /  0
   M4              909559        203994           22.43%             0 /  0 /  0
   M5              862268        201617           23.38%             0 /  0 /  0
   Total          3828441       1247111           32.57%             0 /  0 /  0

The router needed ten extra iterations to reach that. At its fifth
iteration six overflows sat at the channel mouths and the rest over the
macro columns; at the tenth none were left at the mouths.

The tree step's own report reads -287.4 ps (TNS -187.1 ns), but that figure
comes from before the post-tree repair, because the flow skips the stock
repair and runs its own after re-reading the constraints. After that repair
the worst setup slack read -60.5 ps, with 12,775 hold buffers (931 um2,
about 4% of the cell area) and 4.8% SLVT cells. Timing repair at global
route then read -337 ps at the prediction pipeline's read valid and was
stopped at -267 ps, so that stage has no result yet.

Next
----

- Spread the remaining products of the lane and the reciprocal's Newton step
  over two cycles, and reschedule the phases that use their results.
- Place the link receive registers at their pins (a region or a placement
  group near each edge), or move part of the input budget to the top.
- Look at the prediction pipeline's 12 x 12 products and bank unit 3's sum
  path once the lane no longer dominates.
