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

The top on the tile of 14412d0
------------------------------

The top was laid out from synthesis on that tile's views, at four threads
for the flow and eight for its detailed routes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Setup (ps)
     - Hold (ps)
   * - Synthesis to global route, with repair
     - 32 min
     - +29.9
     - +15.0
   * - Detailed route
     - 46 min
     - --
     - --
   * - ECO repair on the routed, extracted top: 55 buffers on 41 nets for
       slew and long wires, no setup repair needed, 65 hold buffers at 65
       endpoints
     - 2 min
     - +51.4 before, +32.6 after
     - +6.4 before, +12.1 after
   * - ECO route (one round, 0 violations)
     - 47 min
     - --
     - --
   * - Final stage, flow's report
     - 14 min
     - +29.8
     - --

Global routing ended with no overflow at either level. The routed floorplan
check (``make top-routed-check``) ran on a routed top for the first time and
passed: six tiles in line, R0 in the west column and MY in the east, channels
of 5.36 to 10.80 um, the spine 80.04 um, 0 cells, 0 special shapes and 0
wire or via shapes of 33,792 routed nets on M1 to M7 in the keep-out, 0 ports
off the spine's ends, 5,314 scan flops on the top's chains, and nothing
routed above M7. The tap report on the routed, extracted top reads a tap
spread of 3.33 ps at SS and 2.94 ps at FF (limit 10 ps), and the top's
5,314 flops 496.9 to 535.9 ps late at its slow corner.

The top's whole sign-off run with ``--record`` (at eleven cores, 69 minutes,
19.5 GB) said ``SIGNOFF FAIL dog_filter (not signed off): 28 passed;
failed: levels``. Its one failure reads the tile's report in the tile's own
folder, which held the tile's first run (``fail dog_tile:
build/signoff/dog_tile/report.json says FAIL``); the tile's second run had
gone into a folder of its own. Every other check passed: setup +32.3 ps at
SS (``in_valid`` to ``u_ingress.skid_data[104]``), +123.2 at TT and +165.8
at FF; hold +38.3, +22.1 and +11.1 ps (``in_data[46]`` at FF); shift setup
+8.87 ns; outputs at least +215.4 ps setup at SS and +71.9 ps hold at FF;
port registers within 9.6 ps of their mean at SS; IR drop 1.24% on VDD and
1.56% on VSS; 448.6 mW; 23,307 logic cells; drc on 694 of 3,468 windows;
LVS and routing pass. The run wrote the top's 13 figures to
``runs/signoff.csv``.

Beside it, ``scripts/scan_shift.py --level top`` passed all 26 chains, 0
bits wrong (1,729 s), and the four-state check passed. Two further runs of
the tile's sign-off beside the top's were stopped: one by hand beside the
top's detailed route (memory at 44 of 47 GB), one by the kernel's
out-of-memory killer beside the top's sign-off and the scan check's
Verilator build.

The tile's whole run again, with the two emptied rows gone, on the same
database (at four cores beside the top's sign-off, 49 minutes, 12.4 GB),
into a folder of its own, said ``SIGNOFF PASS dog_tile: 29 passed``, the
lock compared and the record check passed (15 of 15).

Flat timing of both levels (``scripts/flat_timing.tcl``, on the tile's
first run and the top's run) passed at SS and FF: tile-to-tile paths setup
+341.6 ps and hold +173.2 ps at SS, +554.4 and +74.0 ps at FF; whole design
+9.5 and +32.1 ps at SS, +139.4 and +7.0 ps at FF. The clock report reads
flat at SS an insertion of 563.0 ps and a skew of 82.4 ps (limits 595 and
100 ps), and at FF 414.5 and 85.1 ps. IR drop across the levels is 1.83%
on VDD and 1.79% on VSS (``scripts/ir_levels.py``, limit 3%). The top's
hold buffers are 4.80% of its cell area (2,886 buffers), SLVT 1.72% of
31,479 cells, and its utilization 79.32% routed.

Sign-off in each level's own folder and the release bars
--------------------------------------------------------

On the same databases, nothing rebuilt (every stage of ``make top-final
tile-views`` read its inputs unchanged):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``signoff run signoff/dog_tile.toml -j 8``, in the tile's own folder
     - SIGNOFF PASS, 29 passed, lock and record (15 of 15) compared
     - 27 min, beside the hand-off check for its last 13
   * - ``signoff run signoff/dog_tile.toml --release -j 4``
     - SIGNOFF PASS, 29 passed, lock and record (15 of 15) compared
     - 56 min, beside the top's runs
   * - ``signoff run signoff/dog_filter.toml -j 10``
     - SIGNOFF PASS, 30 passed, ``levels`` included, lock and record (15 of
       15) compared; drc on 694 of 3,468 windows
     - 90 min, beside ``make handoff``
   * - ``signoff run signoff/dog_filter.toml --release -j 8``
     - SIGNOFF PASS, 30 passed, ``levels`` included, lock and record (15 of
       15) compared; drc on 694 of 3,468 windows
     - 115 min, beside ``make handoff-check`` and ``make gate-frame``

Both whole runs read the same figures as the runs before: the tile's setup
+10.3 ps and hold +3.3 ps, the top's setup +32.3 ps and hold +11.1 ps, 448.6
mW. A first start of the top's whole run, at eleven cores beside the tile's
release run and the hand-off check, was stopped eight minutes in by the
kernel's out-of-memory killer.

``make handoff`` wrote the hand-off views of both levels from these runs'
parasitics (63 min, beside the top's run), and ``make handoff-check`` then
passed at both corners: at SS the tile views within 12.0 ps of flat setup
and 16.0 ps of flat hold (flat margins 200.9 and 76.0 ps) and the top's view
within -4.4 and 23.6 ps (34.7 and 39.1 ps); at FF within 7.9 and 8.7 ps
(452.3 and 26.2 ps) and -2.5 and 13.2 ps (139.4 and 32.3 ps). The same
check on the views written the session before, from the first runs'
parasitics (whose SPEF files differ from these only in their date line), had
given the same figures at both corners.

``make gate-frame`` on the routed netlists of this build (beside the top's
release run, 3,202 s) passed: seeds 1 to 23 each shifted random bits into
all 26 chains, reset for 6 cycles and matched all 3,073 beats of the smoke
frame, and the eight targeted runs, one for each of the tile's clock gates
whose enable has a reset term, passed.
