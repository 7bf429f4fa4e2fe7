Tile column gap and repair at global route
==========================================

The tile of commit 624cf2a met timing after its clock tree but read
-592.5 ps at global route, because horizontal nets detoured round the SRAM
columns (run record Tile timing from clock tree to global route). This
record covers the floorplan trials that followed, the repair that the flow
now runs at global route, and the scan stitch by clock net.

Floorplan trials
----------------

Each trial took the synthesis of 624cf2a through the floorplan, placement
and the clock tree with the flow at four threads, in a scratch copy, and was
judged by an SS global route of the clock-tree database, before any repair.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Placed WNS (ps)
     - Tree hold repair
     - Global route WNS (ps)
     - TNS (ns)
     - Hold (ps)
   * - Columns closed (624cf2a)
     - -11.5
     - closed
     - -592.5
     - -184.2
     - -229.0
   * - 12.96 um gap, channels 33 um
     - -54.2
     - closed
     - -278.4
     - -26.1
     - -93.0
   * - 29.28 um gap, channels at the 20 um minimum
     - -30.7
     - closed, 10,536 buffers
     - -286.0
     - -27.4
     - -62.5
   * - Macros on the core's north and south edges, 79 um band
     - 0.0
     - stopped at -92.6 ps, 3,147 buffers
     - -340.4
     - -36.3
     - -95.8

Any gap removes most of the loss, and a wider one changes little more. The
band between edge-mounted macros placed best but lost the channels, so the
logic above and below the band detoured as before and hold repair stalled.
The second floorplan was kept: it holds the channels to the specification's
minimum and gives the rest of the core's height to the gap (commit 8c3d300).

What was left
-------------

The worst path of the kept floorplan, at global route, ran from the north
receiver's read select to the slot data of bank unit 3:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
       17   43.7  289.4  130.7  706.6 ^ _121599_/Y (AND2x2_ASAP7_75t_L)
       11   43.7  209.4   69.0  797.2 v place9349/Y (BUFx2_ASAP7_75t_L)
       34   26.1  133.3  288.6 1085.7 v place9348/Y (BUFx2_ASAP7_75t_L)
        1   37.1  190.2  107.2 1192.9 v _124676_/Y (OA211x2_ASAP7_75t_L)
        1    0.8   85.2  184.7 1377.7 ^ _124677_/Y (AOI21x1_ASAP7_75t_L)
                                 -286.0   slack (VIOLATED)

Placement sized these cells for its shorter wires. Their slews stay inside
the library's limit, so the stock repair_design leaves them, and the setup
repair at this stage had been switched off after it made no progress on the
closed columns.

Repair at global route
----------------------

The hook after global route now runs repair_design with a 40% slew margin
and a 20% load margin, then setup repair (at most 3,000 iterations) and hold
repair, and routes the block again. A scratch run on the kept floorplan
took -286.0 ps to -178.8 ps with repair_design alone, and to -158.2 ps on a
fresh global route. Setup repair then reached -13.9 ps in 873 iterations.

Two tool faults came up. With the clock tree's non-default rules in place,
incremental routing during setup repair stopped with GRT-0228 (an edge
usage of 65,535). Without them the repair ran to its end, so the hook takes
the rules off the 24 tree nets first. The incremental route after the repair
then ended with GRT-0116 (congestion), so the hook ends it with
``-allow_congestion`` and routes the whole block again.

Scan stitch by clock net
------------------------

The chains had been cut from one serpentine walk over the tile, so
neighbouring flops on different gated trees were linked and each link saw
the skew between the two trees. The stitch now groups the flops by clock
net first (commit 34f41eb). On the kept floorplan the tree's hold repair
inserted 6,876 buffers instead of 10,536, and both runs closed hold after
the tree.

Result in the flow
------------------

The flow took commit 34f41eb (kept floorplan, stitch by clock net) through
global route at four threads, with the hook above:

.. list-table::
   :header-rows: 1

   * - Point in the global-route stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
   * - Before repair
     - -236.7
     - -31.0
     - -56.2
   * - After repair_design with margins
     - -177.4
     - -8.1
     - -56.2
   * - After setup and hold repair, routed again
     - -31.3
     - -0.30
     - -38.5

The full route again had no overflow. Setup repair stopped at -10.7 ps by
its own estimate (RSZ-0062), and hold repair reached its 1,000 iterations
with 212 buffers at -42.4 ps on ``g_lane[0].u_lane.pyy_36[5]`` (RSZ-0064).
In an earlier run of the same stage without that cut-off, hold TNS stayed at
-0.73 ns from iteration 960 to 1,230 while 220 more buffers went in, and the
run was stopped. Setup and hold misses that remain after detailed routing are
left to the routed block's sign-off and ECO.

Routed tile and its sign-off
----------------------------

The tile of commit f6bfa75 was routed at eight threads (34 minutes, 0
violations, 32.6 GB peak), streamed to GDS and given its three Liberty
views, each in a session of its own. One whole sign-off run read:

.. code-block:: text

   SIGNOFF FAIL dog_tile (not signed off): 22 passed; failed: structure,
   clocks, electrical, record; open: size, slack

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - -48.9 (64 of 27,320 endpoints, -0.87 ns in all)
     - +13.3
   * - func, TT
     - +25.1
     - -8.7 (8 endpoints)
   * - func, FF
     - +65.1
     - -22.2 (67 endpoints, -0.415 ns in all)
   * - shift, SS, TT and FF
     - +9,042, +9,116, +9,156
     - as in func

The worst setup path starts at the input port ``cross_rx_valid`` and the
worst hold path runs from ``u_predict.read_valid`` to ``state_ce_q[1]``.
Setup at SS came out 17.6 ps worse than the global route's estimate. DRC has
no violation, LVS passes, IR drop is 0.80% (5.6 mV) and power 76.5 mW on the
workload. The structure check named the 38 reserved and kind bits of the
measurement beat, which the tile never reads, and they are now listed with
their reason. The clock check fails on the port skew of one register,
``tile_col_q`` (59.4 ps at SS against 45.45 ps), and on a clock slew of
74.9 ps at TT on one pin. The electrical check fails on ``scan_in[3]``,
which reaches its first flop without a port buffer. The record check failed
because no recorded run existed.

Not done: no hold or setup ECO on the routed tile, and the top has not yet
been routed on these views.
