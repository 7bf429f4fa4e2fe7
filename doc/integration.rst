===================
Integration notes
===================

The dynamic occupancy grid filter is delivered as one hard block,
``dog_filter``, for the ASAP7 kit at 1.1 GHz. It contains six copies of the
hardened tile partition ``dog_tile`` in two columns of three, the east column
mirrored, around a spine of standard cells that holds the top logic and the
clock tree's trunk. You connect one clock, one synchronous reset, the
128-bit ingress and output streams, the scan ports and the two supplies.
What the ports do is given in the interface specification, and the design
behind them in the specification.

The figures in these notes come from the release build of release 1.0,
commit 86320bd: a fresh clone whose databases are the tile built at commit
a2a2c0b and the top built at commit bd39381 (run record Release 1.0 build
from a fresh clone). Both levels' release runs, the top's whole sign-off
run, the hand-off views and the project's own scripts ran on that build.
A figure from any other run names its run. A figure that has not been
measured yet is marked as pending, with the name of the check that will
give it.

Outline and floorplan
=====================

The outline was fixed at RTL freeze and is held by a die-area goal in both
levels' sign-off. The floorplan check (``scripts/check_floorplan.py``) read
the placement figures below from the routed databases of both levels.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Die of ``dog_filter``
     - 502.956 x 671.760 um (337,865.7 um2), origin at the lower left
   * - Core
     - 2.16 um inside the die on every side
   * - Tile ``dog_tile``
     - 206.064 x 209.520 um, 8 SRAMs, 54.55% of its core used
   * - Tile columns
     - west column at x = 5.424 um (R0), east column at x = 291.528 um (MY)
   * - Tile rows
     - y = 10.8, 231.12 and 451.44 um, rows 0 to 2 from the south
   * - Spine
     - x = 211.488 to 291.528 um (80.04 um)
   * - Channels
     - 10.80 um between the rows and at the north and south edges, 5.42 um
       at the west edge and 5.36 um at the east edge
   * - Thermal sensor keep-out
     - x = 216.432 to 246.510 um, y = 430.920 to 461.160 um

The keep-out is 30 x 30 um, widened to whole placement sites and rows. Its
centre lies 20.0 um west of the die centre, in the spine between the second
and third tile rows. It carries a hard placement blockage and a routing
obstruction on each of M1 to M7. A read of the routed top found no cell and
no signal or clock wire inside it, and only the M8 and M9 straps of the
power mesh with their M8 to M9 vias. Keep your own M1 to M7 routing out of
it as well. Note that the block has no pin for the sensor and reserves no
route into the keep-out. M1 to M7 around it are the block's own, and M8 and
M9 over it carry the block's power mesh.

Pins
====

Every signal pin of ``dog_filter`` is an M5 pin, 0.024 x 0.6 um, on the die
edge inside the width of the spine. Pins stand every 0.288 um (six M5
tracks) and skip the spine's M5 power straps.

.. list-table::
   :header-rows: 1
   :widths: 12 10 28 50

   * - Edge
     - Layer
     - x (um)
     - Ports, west to east
   * - south
     - M5
     - 225.036 to 233.676
     - ``rst_n``, ``scan_en``, ``scan_in[0]`` to ``scan_in[24]``
   * - south
     - M5
     - 233.964 to 277.164
     - ``in_valid``, ``in_data[0]`` to ``in_data[127]``, ``in_ready``, with
       ``clk`` at x = 251.532 among the data pins
   * - south
     - M5
     - 277.452 to 286.092
     - ``scan_in[25]``, ``scan_out[0]`` to ``scan_out[25]``
   * - north
     - M5
     - 232.716 to 275.436
     - ``out_valid``, ``out_data[0]`` to ``out_data[127]``, ``out_ready``
   * - whole die
     - M9
     - 70 straps of each net
     - ``VDD`` and ``VSS``, straps 2.5 um wide from y = 2.151 to
       669.609 um, one of each net every 7.143 um

The die centre is at x = 251.478 um, so the clock pin sits 0.054 um east of
it. No signal pin lies on the east or west edge.

The tile's own pins matter only if you use the tile's views. Its spine-side
ports, the configuration, control, measurement, posterior and cross link
ports, are M4 pins on its east edge (west edge in the mirrored column). The
north and south link pins are M5 pins on the north and south edges, each
north pin at the x of its south partner. Its clock pin is an M5 pin inside
the outline at (142.09, 104.76) um, and its supplies are 47 full-height M5
straps of each net.

Layers
======

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Used
     - Free
   * - ``dog_tile``
     - signals on M2 to M5, rails on M1 and M2, power straps and pins on
       M5, obstruction on M1 to M5 over the outline
     - M6 to M9, which the top uses over the tiles
   * - ``dog_filter``
     - signals on M2 to M7, the H-tree on M6 and M7, rails on M1 and M2,
       power straps on M5, M6 and M7, power mesh on M8 and M9, power pins
       on M9
     - none over the outline

Sign-off's routing check reads no net above M5 in the tile and no net above
M7 at the top, and the top's signals have no wire on M8 or M9. The H-tree's
19 nets carry the rule ``htree_wide`` (160 nm wide, 72 nm spacing). The tap
report lists each tree net's wires by layer and width. The trunk and the
arms run at 160 nm on M6 and M7, with stubs of under 5 um a net on M2 to M5
where they reach the buffer and tile pins, and the six short nets of the
delay chain to the top's own branch lie on M2 and M3. The top's own leaf
trees, below the H-tree, use M2 to M7. Your chip grid meets the block on its
M9 straps, and no layer is left for chip signals over the block.

Clock
=====

``clk`` enters at the centre of the south edge. An SLVT BUFx16f at the pin
drives the trunk, through one repeater, up the spine to the root at
y = 224.4 um. From there each column has a south arm to the tap buffer of
row 0 and a balance buffer, and a north arm to the tap buffers of rows 1
and 2. Each tap buffer drives a tile's clock pin, behind which the tile has
its own tree. The top's own flops hang on a branch beside the root. The
tree is built by ``flow/dog_filter/htree.tcl``, and ``make top-taps``
reports the tap arrivals on the routed, extracted top at SS and FF. The
specification gives the structure in its section Clock distribution.

Arrivals below are measured from the clock source. Sign-off drives ``clk``
from a BUFx4_ASAP7_75t_L, and the late arrivals carry the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - FF
     - Run
   * - Tile taps, late
     - 229.4 to 232.7 ps
     - 181.4 to 184.4 ps
     - tap report
   * - Tap spread, late (limit 10 ps)
     - 3.30 ps
     - 2.91 ps
     - tap report
   * - Top flops, late
     - 477.5 to 514.5 ps
     - 310.2 to 343.9 ps
     - tap report
   * - Every flop of both levels, flat, late (insertion)
     - 482.5 to 572.3 ps
     - 314.4 to 425.6 ps
     - clock report
   * - Skew over every flop, flat (limit 100 ps at SS)
     - 89.9 ps
     - 111.2 ps
     - clock report
   * - Mean arrival at the top's port registers
     - 475.8 ps
     - 312.8 ps
     - top sign-off
   * - Largest offset of a port register from that mean
     - 11.0 ps
     - 10.1 ps
     - top sign-off

At TT the port registers' mean arrival is 370.8 ps and the worst clock slew
at a top flop 32.6 ps (limit 60 ps). The flat insertion is the latest flop
of tile 0_1, whose tap arrives last (see section `Open items`_). The
specification measures insertion and skew at SS. At FF the top's flops
arrive 314.4 to 348.2 ps and the tiles' 340.5 to 425.6 ps, so the skew
there is 111.2 ps; hold at FF passes in sign-off and in flat timing. The
top's flops are balanced to the tiles at SS through a chain of buffers,
whose delay falls from SS to FF, while wire delay is the same at every
corner, which likely explains the difference (not checked further).

The port budgets below count from the mean arrival at the port registers.
Your clock tree must therefore reach the chip registers that talk to these
ports at the block's clock pin arrival plus that latency, 475.8 ps at SS,
370.8 ps at TT and 312.8 ps at FF. If your registers are clocked earlier or
later, the budgets shift by the difference. The Liberty views include the
block's clock tree in their arcs from ``clk``, and ``make handoff-check``
measures how closely they follow flat timing (section `Timing views`_).

Port budgets
============

The budgets are the specification's (section Timing budgets) and stand in
the top's constraints for both modes. ``rst_n`` and the scan ports come
from the same fabric as the ingress and take its budget. Sign-off drives
every input from a BUFx4_ASAP7_75t_L and loads every output with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 10 18 46

   * - Ports
     - Edge
     - Outside the block
     - Sign-off slack, release build
   * - ``in_valid``, ``in_data``
     - south
     - 450 ps in
     - setup +13.8 ps at SS (``in_valid`` to ``u_ingress.skid_data[23]``),
       hold +11.4 ps at FF (``in_data[87]``)
   * - ``in_ready``
     - south
     - 450 ps out
     - setup +234.3 ps at SS, the worst of every output
   * - ``out_valid``, ``out_data``
     - north
     - 360 ps out
     - setup at least +234.3 ps at SS, hold +73.2 ps at FF
       (``out_data[38]``)
   * - ``out_ready``
     - north
     - 360 ps in
     - within the top's worst setup, +13.8 ps at SS, and worst hold,
       +11.4 ps at FF
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - south
     - 450 ps in
     - ``scan_in`` setup +8.911 ns in ``shift`` at SS
   * - ``scan_out``
     - south
     - 450 ps out
     - setup +8.800 ns in ``shift`` at SS

Every top-level data port is registered next to its pin, so nothing
combinational passes through the block. In ``func`` sign-off drops the
setup check on ``scan_in`` and ``scan_out`` and keeps their hold check,
because ``scan_en`` at 0 lets no scan bit reach a register (specification,
section Timing exceptions). The tile's own budgets are 545 ps on every
port, with a hold budget of -25 ps on the link inputs. Flat timing across
both levels, which is the timing sign-off of the hierarchy, reads
+345.8 ps setup and +179.7 ps hold at SS on the tile-to-tile paths, and
+552.1 ps and +74.8 ps at FF.

Timing views
============

``make handoff`` builds the views of each level into ``build/handoff/LEVEL/``,
one folder for the tile and one for the top.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Corners or modes
   * - GDS
     - one
   * - LEF abstract
     - one
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - Verilog netlist
     - one
   * - SPEF
     - SS, TT and FF
   * - SDC
     - ``func`` and ``shift``

Each corner's Liberty view is written in a session of its own, because with
several corners loaded every view got the slow clock-to-output. The views
are written from the constraints without any driving cell, because the
writer counts a driver into the arcs of its port and your own driver would
then be counted twice. Each input is driven instead by the transition that
the constraints' driving cell (``BUFx4_ASAP7_75t_L``) gives into the pin's
capacitance, and ``clk`` by an ideal edge. Three corrections follow the
writer (run record Hand-off views against flat timing):

* each input's setup and hold arcs carry the block's on-chip derates
  (5% early and late on cells and wires, 10% on the SRAMs), which OpenSTA's
  writer otherwise leaves out of them. Apply your own derates to the views'
  delay arcs as to any cell, and none to their checks;
* each output's clock-to-output tables are timed again at every load of the
  table, with the parasitics read again at each, so that they include the
  wire between the output's driver and the pin. A table's index is the
  whole net's capacitance, the view's own pin capacitance included;
* the output loads are taken off before the writer runs, so that no table
  counts its load twice.

Each output has one clock-to-output table, from the late path, so hold
through a view reads the late delay under your early derate.

The kit has one set of extraction rules for every corner, so the SPEF files
of the three corners carry the same wire parasitics (60.31 pF of wire
capacitance in the top at SS and at FF in sign-off). The corners differ in
their cells only.

``make handoff-check`` times, at SS and FF, the top with the tiles as their
views and the top's own view against flat timing of the same paths, each
side's figure from the worst path through a group of ports. The figures
below are in ps; a positive figure means that the view gives more slack
than flat timing.

.. list-table::
   :header-rows: 1

   * - Corner
     - Tile views, setup and hold (flat margin)
     - Top view, setup and hold (flat margin)
   * - SS
     - +12.6 ps (220.8), +14.3 ps (84.8)
     - -4.4 ps at ``out_ready`` (6.3), +22.4 ps at ``out_valid`` (45.8)
   * - FF
     - +7.9 ps (461.2), +8.4 ps (23.3)
     - -2.4 ps at ``out_ready`` (129.0), +12.5 ps at ``out_valid`` (39.7)

These are from the release build (commit 86320bd, run record Release 1.0
build from a fresh clone). Every difference is inside its flat margin. The
largest are on hold at the outputs, from the single late table: at the
block's outputs, budget hold with the flat margin rather than the view's
figure. TT was not compared.

The top itself was built and signed off on the tile views that the tile
flow writes, which lack all three corrections. Against flat timing they
read up to 35.8 ps more slack at SS and 22.0 ps at FF at the tiles' ports.
Flat timing of the two levels, which is the figure to use, passes with
+179.7 ps of hold at SS and +74.8 ps at FF on the paths between tiles.

Reset
=====

``rst_n`` is active low and synchronous to ``clk``, and it is the only
reset. No flop has an asynchronous reset. Drive it low for at least 6
cycles, the minimum that the specification derives in its section Reset. At
that length every register of both levels is in reset together.

Number the rising edges from the first one at which ``rst_n`` is low as
edge 1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - During and after reset
   * - ``in_ready``
     - Low after edge 2, and low until every tile has finished its clearing
       sweep, at least 256 and at most 270 cycles after ``rst_n`` returns
       high. A beat that transfers on edge 1 or 2 is lost.
   * - ``out_valid``
     - Low after edge 2, and low until the first output frame after the
       reset. A beat that transfers on edge 1 or 2 is delivered, and the
       rest of the interrupted frame is lost.
   * - ``in_valid``, ``in_data``, ``out_ready``
     - Ignored during reset.

A reset clears everything held inside the block: the grid's state, beats
accepted but not yet answered, the active and pending configuration, the
frame number, the status bits and the error count. The first output after
a reset is the header of the first frame that you start. The interface
specification gives the details in its section Reset at the ports.

Scan
====

The design has full scan, with every flop on a chain and every clock gate
opened by ``scan_en``. The top has 26 chains: four through each tile and
two of its own. Chain ``4 i + k`` runs from ``scan_in`` to ``scan_out`` of
that index through chain k of the tile ``u_tile_R_C`` with index i = 2R + C,
with no top flop on the way. Chains 24 and 25 are the top's own.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Chains
     - Through
     - Flops
     - ``scan_out``
   * - ``4 i``, ``4 i + 1``, ``4 i + 2``
     - tile chains 0, 1 and 2
     - 3,315
     - inverted
   * - ``4 i + 3``
     - tile chain 3
     - 3,316
     - true
   * - 24 and 25
     - the top's flops
     - 2,657
     - inverted

The lengths come from the floorplan check on the routed databases. Each
flop inverts, so a chain of odd length returns its pattern inverted. The
scan shift simulation (``make scan-check``) shifted a walking one and a
random pattern through all 26 chains of the top and the four of the tile,
and every chain returned it after exactly its length, with 0 bits wrong.

Set ``scan_en`` to 1 for ``shift`` and to 0 for ``func``. The shift clock
runs at 10 ns (100 MHz). ``scan_en`` and ``scan_in`` must never change
within 9,090 ps (ten functional periods) before a rising edge that samples
them, so drive them 500 ps after each shift edge, and allow ten idle
functional cycles after ``scan_en`` changes before you clock in the new
mode. Read ``scan_out`` just before the next shift edge (the simulation
reads it 100 ps before). In ``func`` the ``scan_out`` ports carry no
result. The simulation holds ``rst_n`` high while it shifts. Paths from
``scan_en`` are timed only by the flow, at ten cycles, because sign-off
holds ``scan_en`` constant in each mode.

Power
=====

The block has one supply domain with the nets ``VDD`` and ``VSS``. Timing
is signed off at 0.63 V (SS), and power and static IR drop at 0.70 V
(TT). The pins are the M9 straps of the top's mesh. Over each tile the top
adds a band of M6 straps and M7 straps that carry the tile's current down
to its M5 straps (specification, section Power and IR drop).

Sign-off assumed bumps directly above the block: a 50 um grid of 16 um pads
for each rail, centred on the die, with the VSS grid offset from the VDD
grid by 25 um in x and in y. That gives 130 bumps of each rail, the first
VDD bump at (38.978, 23.380) um. The supply is fed at 780 points of each
rail, the crossings of the rail's M9 and M8 straps under each of its pads,
which ``scripts/bump_sources.py`` finds in the placed top and ``make
top-bumps`` writes into the top's sign-off configuration. Sign-off takes
the supply as ideal at those points, so the drop of your package and bumps
adds to the figures below.

At the sustained workload (the bench's workload run, 0.909 ns clock, mode
``func``, TT) the block draws 446.3 mW, an estimate (section `Corners and
estimates`_). Each of the six tiles takes
71.89 mW, the figure of the tile's own sign-off, and the top's cells take
15.0 mW. That is about 0.64 A on each rail, or about 4.9 mA a bump. The
activity comes from a simulation without cell delays, so glitch power is
left out.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Static drop at 0.70 V (estimates)
     - VDD
     - VSS
     - Limit
   * - Tile, over its M5 pins
     - 0.52% (3.62 mV)
     - 0.45% (3.13 mV)
     - 1%
   * - Top, at the bump feed
     - 1.24% (8.67 mV)
     - 1.58% (11.1 mV)
     - 2%
   * - Both levels added
     - 1.76%
     - 1.73%
     - 3%

The top's worst VDD drop is at the tiles' mid-height, in ``u_tile_1_0``;
its worst VSS drop, 11.1 mV, is at the H-tree's tap buffer
``htree_tap_2_0``, and its worst VSS drop at a tile 9.00 mV, in
``u_tile_0_1``. ``scripts/ir_levels.py`` adds the tile's worst cell to the
top's worst drop at a tile (release build).

Corners and estimates
=====================

Setup is signed off at SS and hold at SS and FF, with 5% on-chip variation
on cells and nets. TT is timed as well and gives power, IR drop and clock
slew. The SRAMs (``fakeram_256x64`` and ``fakeram_256x128``) have a typical
view only, which the tile uses at every corner with a 10% derate. The
following figures rest on it and are estimates:

* the timing of every path that starts or ends at an SRAM, and the SRAM
  clock arrivals (the tile's worst setup and hold paths touch no SRAM),
* the tile's power and therefore the block's 446.3 mW, of which the SRAMs'
  share comes from their Liberty and the macro powers that the
  specification assumes,
* the static IR drop of both levels and their sum.

The tap arrivals see each tile's clock pin through the tile's Liberty view,
and the top's own sign-off times the tiles through the same views. The flat
figures (insertion, skew and flat timing) read the netlists and extracted
parasitics of both levels instead. In DRC and LVS the SRAMs are black boxes
taken as their LEF pins.

Open items
==========

The design is signed off: release 1.0 (commit 86320bd) passes the sign-off
command under the release bars at both levels, and the project's own
checks meet their targets on the same build.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Figure
     - State
   * - Timing views against flat timing
     - within 4.4 ps of setup and 22.4 ps of hold at SS, 7.9 and 12.5 ps at FF
     - met, hold at the outputs optimistic within margin
   * - Tile views that the top was built on
     - up to 35.8 ps more slack than flat timing at SS, 22.0 ps at FF
     - within the flat margins, flat timing is the figure
   * - Tap spread
     - 3.30 ps at SS, 2.91 ps at FF, limit 10 ps
     - met
   * - Skew at FF
     - 111.2 ps (89.9 ps at SS, where the limit of 100 ps binds)
     - hold at FF passes, cause not checked
   * - Hold at FF
     - +1.8 ps in the tile and flat
     - met, the thinnest margin
   * - Setup at SS
     - +3.5 ps in the tile (``meas_valid`` to ``meas_data_q[12]``),
       +3.9 ps flat, +13.8 ps at the top's ingress
     - met

The east column's south arm, which feeds tile 0_1, runs 8 um off its line
in the global route, so that tile's tap arrives about 3 ps after the
others, and its flops are the latest in the flat insertion (run record Top
tap spread and the M7 supply stubs).

The following was not run or not checked on this build:

* the views at TT against flat timing,
* DRC outside the windows that sign-off drew (694 of the top's 3,468
  windows and 89 of the tile's 441),
* LVS of devices, because the kit has no LVS deck. Sign-off traced the
  metal and vias to the cells' pins, and at the top traced each tile only
  to its pins,
* antennas, because the kit has no antenna rules,
* the crossings check in ``shift``, and the equivalence check with
  ``scan_en`` at 1.
