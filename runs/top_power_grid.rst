Top power grid and bump feed
============================

Sign-off of the top on the ECO tile's views (run record Top on the ECO
tile's views) read a static drop of 7.21% on VDD and 7.30% on VSS against
the top's 2%, worst inside u_tile_0_1 and u_tile_1_1. This record covers
the diagnosis and the new grid. Every figure here is OpenROAD's drop
analysis (analyze_power_grid) on the placed top, built with the tile's
views written from the placed tile (``TILE_VIEW_SOURCE=3_place``). None is
a sign-off figure: the top was not routed and sign-off was not run.

Set-up
------

``make top-ir-estimate`` solves both rails at the typical corner, 0.70 V.
Each tile draws 76.5 mW, its own sign-off run's power. The top's cells draw
50.1 mW at the default switching activity, which is not the workload's. M1
to M7 and the vias take the platform's resistances, M8 and M9 the
0.01 kohm/um that sign-off takes, so that the analysis reads these
resistances:

.. list-table::
   :header-rows: 1

   * - Layer
     - Ohm a square
     - Cut
     - Ohm a cut
   * - M5
     - 0.463
     - V5
     - 11.8
   * - M6
     - 0.380
     - V6
     - 8.2
   * - M7
     - 0.401
     - V7
     - 8.2
   * - M8
     - 0.4
     - V8
     - 6.3
   * - M9
     - 0.4
     -
     -

The first grid, fed over its M9 block pins, read exactly what sign-off read:

.. code-block:: text

   Net              : VDD
   Total power      : 5.10e-01 W
   Supply voltage   : 7.00e-01 V
   Worstcase IR drop: 5.05e-02 V
   Percentage drop  : 7.21 %

and 7.31% on VSS. The estimate therefore stands for sign-off's own
analysis on this design.

Cause
-----

The M9 pins were the 20 whole M9 straps of each net (2.151 to 669.609 um),
so every M9 node was a source and M9 carried no drop. The tile's abstract
has 47 VDD pin shapes, each a full-height M5 strap (2.151 to 207.369 um in
the tile). The analysis gives each tile one terminal node and joins it to
the centre of each pin shape, so each tile's 109 mA per rail entered the
top grid along one line at its mid-height. The voltage file shows it:

.. code-block:: text

   u_tile_1_1,VDD,M1,393.7200,335.8800,0.649518

Per layer, in u_tile_1_1 (VDD, worst drop in mV):

.. list-table::
   :header-rows: 1

   * - Band of the tile
     - M9
     - M8
     - M7
     - M6
     - M5
   * - Mid-height (y 330 to 342 um)
     - 0
     - 8.7
     - 20.6
     - 35.6
     - 50.5
   * - Elsewhere (y 240 to 300 um)
     - 0
     - 0.5
     - 2.4
     - 3.6
     - 3.6

That line met M6 straps every 10.8 um through V5 vias of two cuts each,
and the M6 straps met M7 every 21.6 um, the M7 straps met M8 every 25 um.
Each step from M8 down to the tile's pins cost 9 to 15 mV. Fed at the bump
pads instead of the pins, the first grid read 9.50% and 9.40%.

Two other faults came up. Six cells in the rows that touch the thermal
keep-out sat under a rail that the keep-out's M1 blockage had removed, and
the VSS analysis stopped (PSM-0069); the rows that touch the keep-out are
now split like those that cross it. The first grid's 1.6 um M8 and M9
straps stood 0.8 um apart, where the spacing table asks for 1.0 um.

Fix
---

Each tile gets a grid of its own: a band of eight M6 pairs at a 0.72 um
pitch across its mid-height, and M7 pairs every 5.4 um. An M8 pair runs
1.78 um either side of every tile row's middle (the M8 pitch is a 31st of
the tile row pitch), and M9, 2.5 um wide on a seventh of the bump pitch, is
centred on the bump columns. The spine's M6 and M7 pitches are halved.
A post-grid hook removes the M6 blockages that keep the band off each
tile's clock pin, and 77 V7 vias that pdngen put where a channel's M7 strap
end overlaps an M8 strap by 3 to 18 nm, so that their cuts overhung the
strap end. The steps, fed at the bump pads:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - First grid
     - 9.50%
     - 9.40%
   * - M6 band of 0.288 um straps over the tiles, the rest unchanged
     - 2.61%
     - 2.65%
   * - Band, M7 every 5.4 um over the tiles, spine M6 and M7 halved, M8
       and M9 on the tile rows and bumps
     - 1.09%
     - 1.04%
   * - The same with the spine's M6 back at 10.8 um
     - 1.33%
     - 1.41%
   * - The same with 0.288 um M7 over the tiles
     - 1.33%
     - 1.26%

A band of 0.16 um straps got no V5 vias to the tiles' 0.12 um pins, and
the platform's M5 to M6 via rule allows one row of cuts, so the band keeps
0.288 um straps. The third row is the grid as built.

Result
------

On the placed top of the final commit:

.. list-table::
   :header-rows: 1

   * - Grid and feed
     - VDD
     - VSS
   * - First grid, M9 pins (sign-off: 7.21%, 7.30%)
     - 7.21%
     - 7.31%
   * - First grid, bump pads
     - 9.50%
     - 9.40%
   * - New grid, M9 pins
     - 0.78%
     - 0.74%
   * - New grid, bump pads
     - 1.11%
     - 1.06%
   * - New grid, sign-off feed points
     - 1.17%
     - 1.16%

``make top-bumps`` writes the feed points, six per bump, into the sign-off
configuration, and ``signoff validate`` accepts it. The straps take 17% of
the M6 tracks and 13% of the M7 tracks in the spine (8% and 7% before), and
27% of M7 and 2% of M6 over the tiles. The keep-out holds no power shape
below M8, and the floorplan check passes.

Not run or not checked
----------------------

- Sign-off's ir check, which needs the routed top and the workload's power.
- DRC of the new grid: the band's V5 and V6 vias, the wide M8 and M9
  straps and the V8 arrays were not checked against the deck.
- Routing: the top was not routed, so the clock tree's access to the tile
  clock pins through the gap in the band, and the effect of the spine's
  denser M6 and M7 on the clock tree and timing, are unchecked.
- The top's cell power is at default activity, not the workload's.
