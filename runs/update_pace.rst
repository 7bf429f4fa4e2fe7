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

The top was started on this tile's views to see its global route: setup
+13.4 ps before repair, and +15.1 ps setup and +14.6 ps hold after it
(flow's estimate at SS). It was not carried further, since the tile's views
were to change.

The tile's setup margin
-----------------------

The ECO's route takes every signal wire off and routes the whole tile again,
so the ECO's 10 ps setup margin did not cover the move between its own
extraction and sign-off's. Commit 4596f84 and 14412d0 give the tile's ECO a
setup margin of 25 ps (``TILE_ECO_SETUP_MARGIN``; the top's ECO keeps
10 ps). The routed database of e310001 was kept, and the ECO repair, its
route, the final stage and the views were run again on it.

The first ECO repair at 25 ps read setup +25.2 ps, but hold only +2.6 ps
against its 12 ps margin: the hold chains were allowed only as many buffers
as the setup slack left above the setup margin, at 30 ps a buffer, and the
wider margin left some endpoints short. Its route was stopped. Commit
14412d0 gives the chains a setup room of their own, 10 ps
(``TILE_ECO_HOLD_ROOM``, the margin that they had before), and logs each
endpoint whose chain is shorter than its slack asks for. A ``BUFx2`` reads 21
to 25 ps at SS with one buffer as its load, so each buffer leaves 5 to 9 ps
more setup slack than the chain's count assumes.

.. list-table::
   :header-rows: 1

   * - Step (tile of 14412d0)
     - Setup (ps)
     - Hold (ps)
   * - Routed, extracted in the ECO stage
     - -41.1
     - -14.1
   * - ECO: 2 port registers and 2 early registers moved, 16 nets split
       behind 55 buffers, 163 cells resized and 21 setup buffers, 1,060 hold
       buffers at 868 endpoints (none short of its chain)
     - +25.2
     - +11.7
   * - Flow's final report, routed again
     - +12.3
     - --
   * - Sign-off at SS, TT, FF
     - +10.3, +86.1, +107.4
     - +24.7, +16.9, +3.3

The ECO route took 109 minutes at eight threads, the first 26 of them beside
a CI run: three rounds, of which the last two took about 20 minutes each
and again left the two uncounted spacing reports at the macro edge at
x = 78.7 um. The worst setup slack fell by 12.9 ps from the ECO's
extraction to the flow's final report and by 14.9 ps to sign-off at SS
(12.1 ps on e310001).

The tile's whole sign-off run with ``--record`` passed every check but two:
``slack`` and ``record`` failed only because their rows in
``signoff/pending`` had nothing left failing under them (``nothing fails
under the pending row ...: remove the row``). The worst setup path at SS is
``u_cross_rx.count[2]`` to ``g_bank[3].u_bank_unit.slot_data[0]``
(+10.3 ps), the worst hold path at FF the input ``meas_data[37]`` to
``meas_data_q[37]`` (+3.3 ps). The run wrote the tile's 13 figures to
``runs/signoff.csv``. Other figures: 88,901 logic cells, power 72.25 mW, IR
drop 0.58% on VDD and 0.50% on VSS, port skew 33.9 ps at SS, clock slew
38.7 ps at TT, 0 router violations, drc and LVS pass.

The project's scripts on this tile: the routed floorplan check passes (55.6%
of the core, four chains of 3,423 or 3,424 flops); scan shift passes on all
four chains, 0 bits wrong (346 s); hold buffers 9,021 (658.5 um2, 4.56% of
14,446.3 um2); SLVT 1.18% of 104,748 cells; utilization 52.95% placed and
55.65% routed; the tile alone at SS reads 243.9 to 322.6 ps late, skew
78.7 ps.
