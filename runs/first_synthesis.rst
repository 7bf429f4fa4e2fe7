First synthesis and the tile count
==================================

The first synthesis of the tile (``make tile-synth``, ASAP7 LVT first, scan
flops still plain, commit 7ee1dd4) mapped to far more than the plan's
estimate:

.. code-block:: text

   164155 2.92E+04 cells
   Chip area for module '\dog_tile': 29181.155600
   20133 5.87E+03   DFFHQNx1_ASAP7_75t_L

The two update half-lanes held about 95,000 of those cells, because each was a
full pipeline that could take a cell every cycle. The rest of the tile
(prediction with 28 products a cell, four bank units, six link queues and the
measurement and posterior queues) mapped to about 69,000 cells with
``SYNTH_ARGS = -noabc``.

That netlist was taken through placement and the clock tree once, to check
the floorplan and the flow on the real size. Placed timing at the slow corner
read a worst slack of -421.6 ps (TNS -156.4 ns), and -445.8 ps (TNS
-262.8 ns) after the tree.

Decision
--------

The plan sets ``N_TILES`` to 6 or 8 from the first cell count, whichever
brings the whole design nearer 222,000 cells. With tiles of 164,000 cells
both counts are far above it, and six is nearer. Even at the size the lane
rework aimed for (about 54,000 cells a tile, see the run record of the lane
rework) six tiles give about 350,000 cells against 460,000 at eight, so
``N_TILES`` is 6 from commit 5e2aa1d on. The grid then has 96 rows and the
workload's frame takes 5,664 cycles.

After the rework of the update lane the tile synthesized to 94,838 cells and
20,432 um2 of cells (commit 9eb6bc7), still 3.6 times the plan's estimate and
above the 78,000 cells that the sign-off size check allows for the tile's
planned 52,000. That miss stays open.
