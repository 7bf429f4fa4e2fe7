Update pace at six tiles
========================

At ``N_TILES`` = 6 the ingress paused during the update. With the ingress
always valid and the output always ready, ``in_ready`` fell for two cycles at
a time, about six idle cycles in every 60, and a frame's 3,072 measurement
beats took about 3,409 cycles (0.9 beats a cycle). At eight tiles the same
input gave no idle cycle. Every output beat was correct, so no bench run
failed: the runs compared data and frame time against 8,000 cycles, and
nothing held the update to the ingress rate.

Cause
-----

A tile gets one beat every ``N_TILES`` cycles and held 8 measurement
credits, so its credit loop had to close within 48 cycles at six tiles. A
monitor on the distribution's ``issue_tile`` and ``credit_return`` signals
(scratch bench, not kept) read the loop on all eight bench runs:

.. list-table::
   :header-rows: 1

   * - Tiles
     - Tile row
     - Loop (cycles)
   * - 0 and 1
     - 0
     - 46 to 49
   * - 2 and 3
     - 1
     - 48 to 51
   * - 4 and 5
     - 2
     - 50 to 53

The spread of three cycles is the wait for the half-lane's four-cycle slot
against the six-cycle beat spacing. With eight beats in flight a tile's
credits ran out before its first credit came back, at every row.

Fix
---

Commit 7d15dfe gives each tile 10 credits and sizes the tile's measurement
and posterior queues at 10 entries, one for each credit. The loop must now
close within 60 cycles at six tiles and 80 at eight, against at most 53 and
55. The tile gains 3,000 cells (96,319 after synthesis, was 93,319).

.. list-table::
   :header-rows: 1

   * - Figure (bench at six tiles)
     - 8 credits (a043bd8)
     - 10 credits
   * - Idle ingress cycles in an unstalled update
     - 337 a frame
     - 0
   * - Workload frames (cycles)
     - 5,537 and 5,582
     - 5,199 and 5,244
   * - Largest frame time of the sign-off bench
     - 5,582
     - 5,244
   * - Measurement beats taken after ``out_ready`` falls, worst
     - 76 (101 at eight tiles)
     - 88 (117 at eight tiles)

The pace run (commit e2e75ef) fails on any idle ingress cycle from the start
of an unstalled update to its last measurement beat. On the RTL of a043bd8
it failed as follows, and it passes at ten credits::

    BENCH FAIL: idle ingress cycle in the update of frame 1: in_valid high and
    in_ready low 48 cycles after the update began, after 50 of 3072
    measurement beats (cycle 2398, pace)

With the update no longer pausing, mutant 17 (an inverted bit of cell 1's
``hx`` in the ingress's skid register) survived every run, because no
unstalled run then exercised the skid register. A second stalls run, on the
converging case's two frames, kills it (commit efdcfc5). The sign-off's
mutant check then read 28 of 30 killed, the same three survivors as before,
and coverage stayed at 1,254 of 1,254 lines and 482 of 482 branches.

A scratch bench at eight tiles, on cases that the reference model wrote for
``N_TILES`` = 8, read no idle ingress cycle and frames of 6,226 to 6,264
cycles, 6,959 for the converging frame. That bench is not part of the
project's runs, since the design is built at six tiles.

The tile outline
----------------

The tile's floorplan script sized the core from the synthesized netlist, so
the first layout run of the new RTL drew a 207.792 x 211.680 um die instead
of the 206.064 x 209.520 um fixed at RTL freeze. The run was stopped in
detailed routing, and the script now keeps the frozen core (commit e310001,
54.0% by its estimate).

Tile layout of the new RTL
--------------------------

The tile was laid out again from synthesis at commit e310001, at four
threads for the flow and eight for detailed routing.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
   * - Global route, before repair
     - -158.0
     - -25.8
   * - Global route, after repair
     - -9.2
     - -26.2
   * - Routed, extracted in the ECO stage
     - -41.1
     - -14.1
   * - ECO: 2 port registers and 2 early registers moved to other leaves,
       17 setup buffers, 997 hold buffers at 829 endpoints
     - +10.1
     - +12.0
   * - Flow's final report, routed again
     - -0.06
     - --

The ECO route needed three rounds. Two spacing reports stayed at the
macro edge at x = 78.7 um (``g_bank[2].u_state.u_ram`` on M4 and
``g_bank[2].u_accumulator.u_ram`` on M2), with no wire of the named nets
there, so the ECO counts them as no violation, as on earlier builds.

The project's scripts on the routed tile: floorplan check passes (55.6% of
the core, four chains of 3,423 or 3,424 flops, 13,693 scan flops), hold
buffers 8,958 (653.7 um2, 4.53% of 14,437.7 um2), SLVT 1.13% of 104,654
cells, utilization 52.95% placed and 55.62% routed.

The tile's whole sign-off run said ``SIGNOFF FAIL dog_tile (not signed off):
27 passed; failed: slack, record``::

    fail setup/func/SS: -0.002007 ns (at least 0), u_north_rx.read_select[1]$_SDFFE_PN0P_/QN
    to g_bank[3].u_bank_unit.slot_data[20]$_DFFE_PP_/D; 2 of 28184 endpoints miss, by 0.003991 ns in all

The path runs through a buffer tree of 76 loads into an ``AO221x1`` that
takes 123.8 ps. The ECO had read it above its 10 ps setup margin, and the
route's three rounds moved it by about 12 ps. The record check fails on the
figures that the ten credits move (synthesized cells 96,311 against 93,319,
cell area 14,438 against 13,995 um2, timed endpoints and the bench's frame
time). Hold reads +8.1 ps at FF (+1.8 on the release build), and the tile
alone reads 78.2 ps of skew at SS (86.6 on the release build).

Not run yet: the ECO that mends the tile's setup, the tile's run with
``--record``, and the top. The top was started on this tile's views to see
its global route: setup +13.4 ps before repair, and +15.1 ps setup and
+14.6 ps hold after it (flow's estimate at SS). Its sign-off, flat timing and
hand-off views wait for the mended tile.
