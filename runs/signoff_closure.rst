======================================
Sign-off closure of both levels
======================================

The first full pass left the tile open on size alone and the top failing
electrical on one data pin, open on levels, with its H-tree routed globally
without the tree's 160 nm rule and no stage after detailed routing that
could mend such a pin. This record covers the tile's sign-off on the
limits of this revision and the changes to the top's flow that followed.
The tile is the one built at a2a2c0b, whose flow inputs have not changed
since.

Tile
====

The locked limits now plan the tile at 90,000 cells, and both levels carry
a goal on the die area that holds the outlines of RTL freeze. The tile's
whole run (``signoff run signoff/dog_tile.toml -j 4``) first read:

.. code-block:: text

   FAIL  size         2 of 3 items passed, 42 s
           fail pending/*: nothing fails under the pending row dog_tile:size: remove the row

With the row taken out, the whole run again:

.. code-block:: text

   SIGNOFF PASS dog_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, whole run
   * - Setup at SS / TT / FF (func)
     - +3.5 / +74.5 / +102.5 ps
   * - Hold at SS / TT / FF (func)
     - +31.7 / +14.8 / +1.8 ps
   * - Setup in shift at SS
     - +9.09 ns
   * - Logic cells, limit
     - 86,258 of 90,000
   * - Die area, goal
     - 43,174.5 um2 (43,170 to 43,180)
   * - Clock latency, skew, port skew, clock slew
     - 264.3 ps, 80.4 ps, 37.3 ps, 48.8 ps
   * - Power, IR drop
     - 71.89 mW, 0.52%

The tile's figures in ``runs/signoff.csv`` (cell area, power, wire length)
were then renewed from this database with ``--only
placement,power,routing --record`` in a folder of its own; the three checks
passed.

In that run the bench was built without the Verilator settings of the
record Bench run time, which were listed for the tile afterwards; a run of
``--only lock,design,bench`` with them passed in 7.2 s of simulation
against 35.0 s.

H-tree at its rule in global routing
====================================

With the rule on the tree's nets, the global router had read 99 to 303
tracks of demand against 22 at the root buffer and about 300 against 1 at
the tap buffers, and stopped (GRT-0232), although M6 and M7 were under 0.3%
used. A congestion report of the first pass, taken with no extra iterations
on the placed top of a2a2c0b, names the tree's nets:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:htree_columns_net net:htree_root_net
       comment: capacity:22 usage:303 overflow:281
       bbox = (251.3700, 225.7200) - (251.9400, 226.2900) on Layer -

The router needs one layer with room for the whole wide wire in each edge
of a net's path, and charges a large cost where no layer has it. The row
arms run on M6, the one horizontal clock layer, at their buffers' row. The
column arm, centred on the channel between the first two tile rows at
y = 225.72 um, lay on a VDD strap of the top grid (M6, 225.576 to
225.864 um), and the root buffer and both column buffers stood under it.

``flow/dog_filter/htree.tcl`` now finds the M6 straps by query and moves
each row arm to the middle of the nearest gap between straps: the column arm
to y = 224.370 um, the tap arms to 5.670 and 445.770 um. The rule goes on
at the clock balance's trial route and stays on for every later route
(``flow/dog_filter/tree_rule.tcl``, ``route_layers.tcl``). The global
route with the rule needed two extra iterations and ends with no overflow:

.. code-block:: text

   route layers: wide rule on 19 tree nets
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 2/30
   Total         17766067        719945            4.05%             0 /  0 /  0

Slew at a distribution register
===============================

Sign-off read 0.345 ns of slew at SS on the D pin of
``u_distribute.row_cfg[0][79]`` (limit 0.32 ns). Its driver, ``place6929``
(BUFx3), stands at (288.3, 137.4) um in the spine and the register at
(287.5, 277.3) um, 140 um north. The register is the configuration stage of
the second tile row, and its data comes from the first row's stage, whose
output also feeds the first row's tiles. Each stage of the distribution
spine sits by its own tile row, one row (about 220 um) from the next, so
every stage-to-stage wire is that long. The placement repair had put one
BUFx3 on it, and the global route took the far 140 um on M3 beside the
spine's bus.

.. list-table::
   :header-rows: 1

   * - Net ``net6928`` (BUFx3 to the D pin)
     - Global-route estimate
     - Extracted (routed)
   * - Wire capacitance
     - 21.7 fF
     - 29.9 fF
   * - Wire resistance
     - 5.1 kohm (M3 at the platform's figure)
     - 4.5 kohm
   * - Slew at the D pin, SS
     - 177.6 ps
     - 345.1 ps

The repair had met its own target (0.32 ns less 40%, 192 ps) on the
estimate. Extraction read 38% more capacitance on this wire, from the
parallel bus wires beside it. Over all the top's nets the extracted wire
capacitance was below the estimate (0.72 to 0.86 of it by size class), so
the estimate is not low in general. Long wires in the spine are the cases
where coupling outruns it.

Two changes follow. ``flow/dog_filter/post_grt.tcl`` first cuts every wire
longer than ``MAX_WIRE_LENGTH_UM`` (80 um) on the placement estimate, then
runs the flow's repair on the global-route estimate as before. Slew on a
wire grows with the square of its length, so 80 um brings this wire to about
a third of its delay share. On the global-route estimate, each new
repeater's nets were routed again at once, and the first 645 repeaters took
13 minutes, so the cut runs on the placement estimate:

.. code-block:: text

   [INFO RSZ-0037] Found 1721 long wires.
   [INFO RSZ-0038] Inserted 1856 buffers in 1726 nets.
       final |     +0.1% |       0 |    1856 |          1726 |         0

Second, the top now has an ECO stage on its routed database like the
tile's (``make top-eco-repair top-eco``): ``flow/dog_filter/eco_repair.tcl``
extracts the routed top, repairs slew, load and fanout with the same
margins and wire limit, then setup, then hold by the shared buffer chains,
legalizes only new and resized cells and takes the wires off the changed
nets; ``flow/eco/eco_route.tcl``, shared with the tile, routes the whole top
again from its global routes. ``make signoff`` runs it through
``top-final``.

The ECO stage on the routed top of this commit:

.. code-block:: text

   eco: before repair
   worst slack max 43.79
   worst slack min 5.32
   [INFO RSZ-0034] Found 26 slew violations.
   [INFO RSZ-0037] Found 8 long wires.
   [INFO RSZ-0038] Inserted 47 buffers in 34 nets.
   hold chains: 29 buffers at 29 endpoints, 0 of them on an earlier pin
   eco: after repair
   worst slack max 28.60
   worst slack min 12.08
   eco route: wires taken off 33606 nets
   eco route: 0 routing violations

No pin read over the limits themselves before the repair (the 26 were over
the 40% margin). The first detailed route had ended with one violation,
and the ECO's full reroute with none. The flow's final report reads no
slew or capacitance violation and a worst setup slack of +32.9 ps.

Tap arrivals on the routed, extracted top
=========================================

``make top-taps`` now reads the final database with its extracted
parasitics (``6_final.spef``), one corner a session, and lists each tree
net's routed wires by layer and width. Every tree net is drawn at 160 nm on
M6 and M7. On the top of a2a2c0b, routed globally without the rule, the
taps spread by 3.00 ps at SS (230.2 to 233.2 ps). On this top they spread
by 10.84 ps at SS (229.0 to 239.9 ps) and 10.18 ps at FF (180.8 to
190.9 ps), over the specification's 10 ps:

.. code-block:: text

   u_tile_0_0/clk        239.9      209.6       60.3
   u_tile_0_1/clk        229.0      200.3       59.6
   tap report: htree_column_0_south_net   rule htree_wide ... M6 0.160 um wide 32.4 um, M7 0.160 um wide 218.2 um
   tap report: htree_column_1_south_net   rule htree_wide ... M6 0.160 um wide 1.7 um, M7 0.160 um wide 218.2 um
   tap report: corner WC, spread 10.84 ps late and 9.31 ps early, limit 10.0 ps

The south arm of the west column runs 16 um east of its buffers, at
x = 162.5 um, and back, so tile 0_0 is clocked about 8 ps late. The global
route already holds the detour. At its buffers' x (146.5 to 147.1 um) the
arm shares the M7 gap between two straps (145.0 to 145.6 um and 147.7 to
148.3 um) with the first row's tap net, which climbs from the same buffer
column to the tile's clock pin, and the router, which derates M7 by 25%,
found no room there for both wide wires. Without the derate
on M6 and M7 (an experiment on this clock tree, global route only), this
arm ran straight but the east column's north arm moved 9 um instead. The
first fix tried was to place each column's vertical arms by query in M7
gaps of their own, west of the tap net for the south arm and east of it
for the north arm, as the row arms are now placed in M6 gaps. In a scratch
build through the clock tree and a global route (not committed), the south
arm then ran straight (3.4 um of M6), but the west column's north arm,
placed at x = 154.7 um, went to x = 162.5 um in its turn (24.5 um of M6).
The M7 straps alone therefore do not explain where the router finds room
for the wide wire over tile 0_0, and the next step is to read the router's
capacity per gcell along x = 146 to 163 um there before moving the arms
again. The taps stay open in this revision.

Top sign-off
============

The top's whole run (``signoff run signoff/dog_filter.toml -j 8
--record``), drc included, ran on the routed top of 46011b7. Its first
attempt was stopped once electrical had passed, because the pending row
for the slew pin then failed the check (nothing failed under it). The
second ran whole, with drc inside it (4,742 s, 694 of 3,468 windows), and
read every check but one as passed:

.. code-block:: text

   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row dog_filter:levels: remove the row
   SIGNOFF FAIL dog_filter (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The run reads the pending rows when it starts, and the levels row had been
taken out only after the tile's PASS. The third run, on the same database
with that row gone, passed every check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4653 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dog_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its ``--record`` renewed the top's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top of a2a2c0b
     - Top of 46011b7
   * - Setup at SS / TT / FF (func)
     - +38.5 / +139.5 / +188.7 ps
     - +31.4 / +141.8 / +195.6 ps
   * - Hold at SS / TT / FF (func)
     - +31.3 / +13.3 / +4.0 ps
     - +36.2 / +21.6 / +12.1 ps
   * - Setup in shift at SS
     - +7.99 ns
     - +8.82 ns
   * - Worst slew at SS
     - 0.345 ns on one pin, over the limit
     - within the limit (electrical passes)
   * - Clock latency, skew, port skew, clock slew (top flops)
     - --
     - 478.9 ps, 31.9 ps, 11.0 ps, 38.4 ps
   * - Tap spread, SS and FF
     - 0.84 and 0.91 ps (global route); 3.00 ps routed at SS
     - 10.84 and 10.18 ps (routed, extracted)
   * - Flat insertion, skew at SS
     - 573.4 ps, 89.9 ps
     - 579.9 ps, 97.5 ps
   * - Flat tile-to-tile setup / hold, SS
     - +349.3 / +180.3 ps
     - +343.4 / +179.5 ps
   * - Flat tile-to-tile setup / hold, FF
     - +552.1 / +77.9 ps
     - +547.9 / +71.0 ps
   * - Flat whole design setup / hold, SS
     - +3.9 / +29.6 ps
     - +3.9 / +31.7 ps
   * - Flat whole design setup / hold, FF
     - +159.4 / +1.8 ps
     - +159.8 / +1.8 ps
   * - Cells, hold buffers, SLVT
     - 29,456; 2,649 (4.72%); 2.24%
     - 31,430; 2,726 (4.54%); 2.15%
   * - Utilization of the core, power
     - 79.23%, 446.1 mW
     - 79.32%, 446.3 mW
   * - IR drop, top worst rail; across levels VDD / VSS
     - 1.29%; 1.756% / 1.733%
     - 1.29%; 1.756% / 1.733%
   * - Scan shift, 26 chains
     - pass (1,199 s)
     - pass, 0 bits wrong (1,356 s)
   * - Detailed route, ECO route
     - 0 violations, no ECO
     - 1 violation, then 0 after the ECO's full reroute

The flat timing script had to follow the top's new repeaters: it took a
tile input as a link only where another tile drove it directly, so with the
cross links cut into buffered segments it read no timed path on the six
cross links and failed. It now follows chains of the top's buffers back to
the driving tile (1,372 link inputs found).

Not run on this top: the gate-level frames (``make gate-frame``).
