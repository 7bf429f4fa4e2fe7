======================================
Top tap spread and the M7 supply stubs
======================================

The top of 46011b7 passed its whole sign-off, but the tile taps on the
routed, extracted top spread by 10.84 ps at SS and 10.18 ps at FF against
10 ps. Tap ``u_tile_0_0/clk`` came 7 ps after the others, because the west
column's south arm ran 16 um east of its buffer and back, 32.4 um of M6
against 1.7 um in the east column. The detour was already in the global
route.

Cause
=====

A global route of the placed top with no congestion iterations
(``global_route -congestion_iterations 0 -allow_congestion``, scratch run
on the clock tree database of 46011b7) names the cells that the tree's
nets overfilled:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:htree_column_0_south_net
       comment: capacity:16 usage:300 overflow:284
       bbox = (146.4900, 5.7000) - (147.0600, 6.2700) on Layer -
   violation type: Horizontal congestion
       srcs: net:htree_tap_1_0_net
       comment: capacity:1 usage:300 overflow:299
       bbox = (144.2100, 335.7300) - (144.7800, 336.3000) on Layer -

Each of these cells reads a usage of 300 from a single wide-rule net, and
each holds a supply shape that the tree script did not look at. The top grid has M7 stubs in every channel, 0.544 um
wide on a 10.8 um pitch, and the west column's VDD stub at x = 146.608 to
147.152 um stood where the south arm came down to its tap buffers
(y = 4.18 to 8.18 um). The tap nets left their buffers about 1.1 um beside the
tile's clock pin and had to jog on M6 at the pin's height, over the tile,
where the macro grid's M6 straps leave one track a cell. The extra
iterations that cleared the overflow moved the west south arm. The east
column's stubs fall clear of its arms, and its taps routed straight.

Over the tiles the free M7 cells had room to spare: a read of the global
route's cell grid (``dbGCellGrid getCapacity`` and ``getUsage``) gave 9
tracks and a usage of 3 in every cell of the west column's gaps between
y = 20 and 221 um, and no other net on M7 there.

Fix
===

The tree script (``flow/dog_filter/htree.tcl``) now reads the M7 supply
shapes as well as the M6 straps. Each row arm runs on M7 in a gap of at
least 2 um that is clear of straps and stubs over its whole length, the
south arm west of the column's clock pin and the north arm east of it, and
the column buffer stands with its output on that line. Each tap buffer
stands with its output under its tile's clock pin, in the row nearest the
arm from which the tap wire leaves the channel clear of the stubs, with its
via clear of the M6 straps. The two taps of the north group never share a
row.

.. code-block:: text

   htree: south arm of column 0 on M7 at x 143.934
   htree: north arm of column 0 on M7 at x 149.334
   htree: south arm of column 1 on M7 at x 349.038
   htree: north arm of column 1 on M7 at x 359.838
   htree: htree_tap_0_0      at ( 146.772,    8.910)
   htree: htree_tap_2_0      at ( 146.772,  450.090)

Global route
============

M6 and M7 guide lengths of the tree's nets (um), read from the global
route of each build:

.. list-table::
   :header-rows: 1

   * - Net
     - 46011b7 M6
     - this build M6
   * - ``htree_column_0_south_net``
     - 33.1
     - 11.4
   * - ``htree_column_0_north_net``
     - 3.4
     - 6.8
   * - ``htree_column_1_south_net``
     - 2.3
     - 21.1
   * - ``htree_column_1_north_net``
     - 3.4
     - 4.6
   * - ``htree_tap_0_0_net``
     - 5.1
     - 6.3
   * - ``htree_tap_0_1_net``
     - 1.7
     - 0.6
   * - ``htree_tap_2_0_net``
     - 7.4
     - 6.3

The initial route now overfills two cells, both at tap 2_0's clock pin,
where the tap still jogs. The router still moves arms away from the lines
that the script gives them, although their cells have room: the east south
arm runs 8 um west of its gap, over the tile, and back. The largest
difference of M6 between two entry-to-tap paths fell from 34 to 16.5 um.

ECO route at the keep-out
=========================

The first build with the new tree stopped in the post-route ECO stage. Each
of the three rounds of ``flow/eco/eco_route.tcl`` left M2 spacing
violations against the keep-out's obstruction, and the stage failed:

.. code-block:: text

   eco route: 1 routing violations after round 1
   eco route: 1 routing violations after round 2
   violation type: Metal Spacing
       srcs: obstruction: ... net:net11087
       bbox = (216.4190, 452.9340) - (216.4320, 452.9520) on Layer M2

The repair's wire buffers (``wire11090``, ``wire11093`` and ``wire11065``,
on the configuration nets that cross the spine into tile 2_0) stood at
x = 215.568 to 216.324 um, behind the row's end cap and 0.1 um from the
keep-out's M1 to M7 obstruction at x = 216.432 um. The build of 46011b7 had
met one such violation after its first round and cleared it in the
second. The floorplan (``flow/dog_filter/macros.tcl``) now ends the rows
and the hard placement blockage 1.08 um (20 sites, 4 rows) outside the
keep-out on every side, while the routing obstruction stays on the
keep-out itself. The top was rebuilt from its floorplan, and the ECO route
ended with 0 violations in its first round.

Routed result
=============

``make top-taps`` on the routed, extracted top of this build:

.. code-block:: text

   u_tile_0_0/clk        230.2      201.2       59.0
   u_tile_0_1/clk        232.7      203.5       57.3
   u_tile_1_0/clk        231.5      202.3       60.7
   u_tile_1_1/clk        229.4      200.5       57.3
   u_tile_2_0/clk        230.8      201.7       58.4
   u_tile_2_1/clk        229.5      200.5       57.4
   tap report: corner WC, spread 3.30 ps late and 2.97 ps early, limit 10.0 ps
   tap report: corner BC, spread 2.91 ps late and 2.62 ps early, limit 10.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - 46011b7
     - this build
   * - Tap spread at SS, late
     - 10.84 ps (229.0 to 239.9)
     - 3.30 ps (229.4 to 232.7)
   * - Tap spread at FF, late
     - 10.18 ps (180.8 to 190.9)
     - 2.91 ps (181.4 to 184.4)
   * - M6 of ``htree_column_0_south_net``, routed
     - 32.4 um
     - 11.4 um
   * - M6 of ``htree_column_1_south_net``, routed
     - 1.7 um
     - 20.1 um
   * - Top flops, late at SS
     - 487.0 to 520.5 ps
     - 477.5 to 514.5 ps

Every tree net runs at 160 nm on M6 and M7, with stubs of up to 4 um at
the minimum width on M2 to M5 at the pins. The east column's south arm
still detours 8 um, which now costs about 3 ps at tap 0_1, the latest.

Flat timing and clock
=====================

``make metrics-flat metrics-clock`` on this top, with the parasitics that
its whole sign-off run had extracted (the run itself was still going), and
the tile's sign-off run of a2a2c0b:

.. list-table::
   :header-rows: 1

   * - Figure
     - 46011b7
     - this build
   * - Tile-to-tile setup and hold at SS
     - +343.4, +179.5 ps
     - +345.8, +179.7 ps
   * - Tile-to-tile setup and hold at FF
     - +547.9, +71.0 ps
     - +552.1, +74.8 ps
   * - Whole design setup and hold at SS
     - +3.9, +31.7 ps
     - +3.9, +31.7 ps
   * - Whole design setup and hold at FF
     - +159.8, +1.8 ps
     - +129.0, +1.8 ps
   * - Flat insertion and skew at SS
     - 579.9, 97.5 ps
     - 572.3, 89.9 ps

Not run
=======

The top's whole sign-off run had not ended at the time of this record, and
scan shift, the IR, utilization, Vt and hold-buffer scripts and the
hand-off views had not run on this build. The tile is unchanged.
