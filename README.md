# Dynamic occupancy grid filter

This block is the dynamic occupancy grid filter of a driver-assistance
processor, built in ASAP7 for a 1.1 GHz clock. It tracks a grid of 0.25 m
cells around the vehicle, with an evidential occupancy estimate and a Gaussian
velocity estimate for each cell. Once a frame every cell is predicted forward
by its velocity and then updated with one radar measurement. The design is
`N_TILES` copies of one hardened tile partition (`dog_tile`, a 32 x 32-cell
sector with eight SRAMs each) around a top level (`dog_filter`) that parses
the measurement stream, sequences the frame and collects the posterior grid.
`N_TILES` is 6, so the grid is 96 x 64 cells.

![Routed top](runs/top_routed.png)

The picture shows the routed top of commit 14412d0 (503.0 x 671.8 um): six tiles in two columns of three, the east column mirrored, around the
spine of standard cells with the thermal sensor's keep-out, and the clock
H-tree on M6 and M7 from the south edge to one tap per tile, its arms in M7
gaps beside the tap wires. The routed tile, with its eight SRAMs and the
channels between them, is runs/tile_routed.png. `make pictures` draws both
from the final databases.

## Status

The RTL was frozen at commit 624cf2a, with the outlines in the specification's
section RTL freeze, and CI runs the coverage check from there on. Commit
7d15dfe changed it after the freeze: each tile now holds ten measurement
credits, with ten-entry measurement and posterior queues, because with eight
the update paused the ingress for 337 cycles a frame at six tiles (run record
Update pace at six tiles). The outlines stay as frozen.

Release 1.0 (commit 86320bd, eight credits) was signed off at both levels:
on a fresh clone, built from an empty `build/`, `signoff run --release` said
SIGNOFF PASS for the tile (29 checks) and for the top (30 checks, the record
included), flat timing passed at SS and FF, and every project script passed
(see Release 1.0). Main (ten credits) is built again on the frozen outlines,
the tile from commit e310001's routed database with the ECO of commit
14412d0 and the top from synthesis on that tile's views. Main is signed off
at both levels on this build: each level's whole sign-off run in its own
folder said SIGNOFF PASS, the tile with 29 checks and the top with 30
(`levels`, which reads the tile's run, included), each with the lock and
the record compared, and the release bars said SIGNOFF PASS for the tile
(29 checks) and for the top (30 checks). Flat timing passes at SS and FF, and the
project's scripts pass on the same build; the hand-off views of this build
pass their check against flat timing at SS and FF.

| Tile of 14412d0 (ten credits) | Figure | Run |
|---|---|---|
| Sign-off | SIGNOFF PASS, 29 checks passed, the lock and the record compared, in the whole run in the tile's own folder and with the release bars (the first whole run, with `--record`, failed only on two pending rows that nothing failed under any more) | whole sign-off runs of the tile, `signoff run --release` |
| Setup at SS, TT, FF | +10.3, +86.1, +107.4 ps (`u_cross_rx.count[2]` to `g_bank[3].u_bank_unit.slot_data[0]` at SS) | whole sign-off run of the tile |
| Hold at SS, TT, FF | +24.7, +16.9, +3.3 ps (the input `meas_data[37]` to `meas_data_q[37]` at FF) | whole sign-off run of the tile |
| Shift mode setup at SS | +9.10 ns | whole sign-off run of the tile |
| Size | 88,901 logic cells (96,311 after synthesis), 13,693 registers | whole sign-off run of the tile |
| Clock at SS | port skew 33.9 ps (mean register clock 259.2 ps), slew 38.7 ps at TT; the tile alone 243.9 to 322.6 ps late, skew 78.7 ps | sign-off run and `scripts/clock_report.tcl` |
| IR drop, power | 0.58% on VDD (4.1 mV), 0.50% on VSS; 72.25 mW | whole sign-off run of the tile |
| DRC, LVS, routing | 0 router violations, drc and LVS pass | whole sign-off run of the tile |
| Utilization | 52.95% placed, 55.65% routed | `scripts/utilization.py` |
| Hold buffers, SLVT | 4.56% of cell area (9,021 buffers, 658.5 um2), SLVT 1.18% of 104,748 cells | `scripts/hold_buffers.py`, `scripts/vt_mix.py` |
| Floorplan and scan | all pass on the routed tile, four chains of 3,423 or 3,424 flops; scan shift passes on all four chains, 0 bits wrong (346 s) | `make tile-routed-check`, `scripts/scan_shift.py --level tile` |

The targets table below gives the figures of main's build, except where a
row names another run: the tile of 14412d0 (its stages to detailed routing
ran at e310001, whose inputs to those stages 14412d0 keeps) and the top from
synthesis on that tile's views, built by the Makefile's stages. Later
commits change the CI target and documents only. The figures come from the
sign-off reports of the whole runs of both levels and the project's scripts
on the same build (run record Update pace at six tiles). Release 1.0's
figures are in its run record (Release 1.0 build from a fresh clone).

| Target (the specification's) | Measured | Run and commit |
|---|---|---|
| Sign-off of each level | tile SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks, `levels` included; with the release bars, tile SIGNOFF PASS (29 checks) and top SIGNOFF PASS (30 checks) | whole sign-off runs of both levels in their own folders and `signoff run --release` of each (the two runs of `make release`), build of 14412d0 |
| Clock 909 ps at SS, 0.63 V, 100 C, 5% OCV, one domain, uncertainty 27 ps setup and 8 ps hold | sign-off setup: tile +10.3 ps at SS, +86.1 at TT, +107.4 at FF; top +32.3 ps at SS, +123.2 at TT, +165.8 at FF | sign-off runs, build of 14412d0 |
| Modes `func` and `shift` (10 ns), full scan | both modes timed at SS, TT and FF; shift setup +9.10 ns (tile) and +8.87 ns (top); every flop a scan flop on a chain, 13,693 in a tile and 5,314 in the top | sign-off runs, `make tile-routed-check` and `make top-routed-check`, build of 14412d0 |
| Hold at SS and FF | sign-off hold: tile +24.7 ps at SS, +16.9 at TT, +3.3 at FF; top +38.3 ps at SS, +22.1 at TT, +11.1 at FF | sign-off runs, build of 14412d0 |
| Ingress 450 ps (`in_*`, and `rst_n` and scan ports with it) | setup +32.3 ps at SS (`in_valid` to `u_ingress.skid_data[104]`), hold +11.1 ps at FF (`in_data[46]`); `in_ready` setup +215.4 ps; port registers within 9.6 ps of their mean clock at SS | top sign-off, build of 14412d0 |
| Output 360 ps (`out_*`) | every output at least +215.4 ps setup at SS, `out_data` hold +71.9 ps at FF; `out_ready` within the top's worst, +32.3 and +11.1 ps | top sign-off, build of 14412d0 |
| Tile budgets, 545 ps on every port, -25 ps hold on link inputs | setup at least +10.3 ps at SS on every path, the inputs' included; output setup +92.2 ps (`meas_credit` to `post_valid`); hold at FF +3.3 ps (input `meas_data[37]`); port registers within 33.9 ps of their mean | tile sign-off, build of 14412d0 |
| Flat timing of both levels at SS and FF | tile-to-tile paths: setup +341.6 ps and hold +173.2 ps at SS, +554.4 and +74.0 ps at FF; whole design: +9.5 and +32.1 ps at SS, +139.4 and +7.0 ps at FF; met | `scripts/flat_timing.tcl` on both sign-off runs, build of 14412d0 |
| Insertion at most 595 ps, skew 100 ps (measured at SS) | flat at SS: insertion 563.0 ps, skew 82.4 ps, met; the tile alone 322.6 ps and 78.7 ps; flat at FF, figures only: 414.5 ps and 85.1 ps | `scripts/clock_report.tcl`, build of 14412d0 |
| Tap arrivals within 10 ps | on the routed, extracted top: 3.33 ps at SS, 2.94 ps at FF, met; the tree's nets at 160 nm on M6 and M7 | `scripts/tap_report.tcl` (`make top-taps`), build of 14412d0 |
| Hold buffers under 10% of cell area | tile 4.56% (9,021 buffers, 658.5 um2); top 4.80% (2,886 buffers, 210.4 um2 of 4,384.4 um2) | `scripts/hold_buffers.py`, build of 14412d0 |
| SLVT at most 35% of cells | tile 1.18% of 104,748 cells, top 1.72% of 31,479 | `scripts/vt_mix.py`, build of 14412d0 |
| Tile utilization 53% | 52.95% placed, 55.65% routed (top 79.32% of its core with the tiles as macros) | `scripts/utilization.py`, build of 14412d0 |
| Tile outline roughly square, fixed at RTL freeze | 206.064 x 209.520 um die, 43,174.5 um2 (goal 43,170 to 43,180) | tile sign-off (goals), build of 14412d0 |
| Top outline, fixed at RTL freeze | 502.956 x 671.760 um die, 337,865.7 um2 (goal 337,860 to 337,870), two columns of three tiles, the east column mirrored | top sign-off (goals) and `make top-routed-check`, build of 14412d0 |
| Top channels at most 12 um | widest 10.80 um, narrowest 5.36 um; spine 80.04 um; tiles in line by row and column | `make top-routed-check` on the routed top, build of 14412d0; `make top-floorplan-check` in CI on the top's floorplan database |
| Edges | `clk` with the ingress, reset and scan on the south edge, the output on the north edge, all M5 pins within the spine (0 ports off its ends); north and south link pins on M5, each over its partner; cross link pins on M4, tx and rx on adjacent tracks, 25 um clear of the edge ends | `make tile-routed-check` and `make top-routed-check`, build of 14412d0 |
| Thermal keep-out, 30 x 30 um, between the second and third rows, 20 um west of centre, no cells and no M1 to M7 | hard placement blockage over (216.5, 431.0) to (246.5, 461.0) um and M1 to M7 obstructions; 0 cells, 0 special wire or via shapes, and 0 wire or via shapes of the 33,792 routed nets on M1 to M7 inside | `make top-routed-check` on the routed top, build of 14412d0 (its first run on a routed top); `make top-floorplan-check` in CI |
| Layers: tile M1 to M5; top M1 to M7, tree on M6 and M7; M8 and M9 power | tile: no net above M5; top: no net above M7 and no supply above M9; the tree's nets at 160 nm on M6 and M7 | sign-off routing checks, `make tile-routed-check`, `make top-routed-check` and `make top-taps`, build of 14412d0 |
| Static IR drop 3% (1% tile, 2% top) | tile 0.58% on VDD and 0.50% on VSS; top 1.24% on VDD and 1.56% on VSS, fed at the bumps with each tile at its run's 72.25 mW; added across the levels 1.83% on VDD and 1.79% on VSS (estimates, typical-only SRAM models) | sign-off ir checks and `scripts/ir_levels.py`, build of 14412d0 |
| Frame within 8,000 cycles | 5,244 largest (workload), 5,199 to 5,934 over the runs (5,934 where the motion converges on one tile); the update takes 3,072 beats in 3,072 cycles (pace run); 6,183 largest under uniform motion, 7,208 at eight tiles | `signoff run` (bench) of the top in CI, commit bbcf416 (RTL of 7d15dfe, unchanged since); uniform motion: 144 velocities on the RTL of 4f3db3d, not a test (run record Uniform motion frame times) |
| Size (tile planned at 90,000 cells) | tile 88,901 logic cells (96,311 in all) after synthesis; top top 23,307 logic cells (25,337 in all, 28,000 planned) | sign-off size checks, build of 14412d0 |
| Bench, bit exact against the model, under 40 s | 13 of 13 bench items pass; 5.0 s of simulation for all ten runs | `signoff run` (bench) of the top in CI, commit bbcf416 |
| Mutants: 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (3 survivors, 2 shown to change no output) | `signoff run` (mutants) of the top in CI, commit bbcf416 |
| Coverage 90% of lines and branches | 100% of 1,254 lines and 482 branches | `signoff run` (coverage) of the top in CI, commit bbcf416 |
| Scan chains shift | tile: 4 chains of 3,423 or 3,424 flops pass, 0 bits wrong (346 s); top: all 26 chains pass, 0 bits wrong (1,729 s) | `scripts/scan_shift.py`, build of 14412d0 |
| No control output unknown after reset | 69 control outputs known for 400 cycles after a 6-cycle reset | `scripts/four_state.py`, in CI on commit eff137a and on the build of 14412d0 |
| Global route overflow | 0 at both levels | flow logs, build of 14412d0 |
| DRC, LVS, antennas | tile and top: 0 router violations, sign-off routing, drc and LVS pass (top drc on 694 of 3,468 windows, 69 min inside the whole run; tile drc on 89 of 441); ASAP7 has no antenna rules | sign-off runs, build of 14412d0 |
| Hand-off views against flat timing (within the flat margin) | SS: tile views within 12.0 ps of setup and 16.0 ps of hold (flat margins 200.9 and 76.0 ps), top view within -4.4 and 23.6 ps (34.7 and 39.1 ps); FF: 7.9 and 8.7 ps (452.3 and 26.2 ps), -2.5 and 13.2 ps (139.4 and 32.3 ps); met | `make handoff` and `make handoff-check`, build of 14412d0 |

## Using the repository

You need the installed tools of this machine: the sign-off command `signoff`
(the project's sign-off; only its SIGNOFF PASS counts), OpenROAD-flow-scripts
at `/opt/orfs/flow` with OpenROAD and Yosys, Verilator, and Python 3. `make
model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, sign-off lock, design, bench, mutants and coverage, the tile through placement with its floorplan and placement checks, the four-state simulation, the early sign-off of both levels, and the top's floorplan stage with its floorplan check |
| `make signoff` | both levels from a clean checkout to GDS and views, the sign-off command on each, and the project's own checks (hours); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make release` | the sign-off command with the release bars on both levels, after `make signoff` has built and recorded them |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | runs the Murphi models of the links and the bank unit (outside CI) |
| `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-eco-repair`, `tile-eco`, `tile-final`, `tile-views` | the tile flow by stage, with the ECO on the routed tile before the final report; a stage reruns when the content of its inputs, or its command, changes |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco-repair`, `top-eco`, `top-final`, `top-taps` | the top flow by stage, with the ECO on the routed top before the final stage, and the tap report on the routed, extracted top |
| `make top-bumps`, `top-ir-estimate` | the bump feed points of the top's sign-off, and the drop estimate of the top grid on the placed top |
| `make tile-routed-check`, `top-routed-check`, `top-floorplan-check` | the floorplan and scan check on each routed level (run by `make signoff`; the top's also fails on any cell, wire or via on M1 to M7 in the thermal keep-out), and on the top's floorplan database (in CI) |
| `make scan-check`, `four-state-check`, `metrics` | scan shift through every chain, the four-state reset simulation, and utilization, hold-buffer, Vt, clock, IR and flat timing scripts |
| `make gate-frame` | a smoke frame on the routed netlists of both levels for each of 23 seeds, each from random bits shifted into every scan chain and a reset of the minimum length, then one frame for each clock gate with a reset term, from a preload in which only that term opens the gate during reset (outside CI) |
| `make pictures` | layout pictures of both routed levels, from the final databases, in build/pictures |
| `make handoff`, `handoff-check` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/handoff, from the final databases and the sign-off parasitics, and their timing against flat timing at SS and FF |

Keep `FLOW_CORES` (4) and `ROUTE_CORES` (8, the detailed routes) the same
for every build. They are part of each stage's command, so a change reruns
the stages that use them.

`build/` holds every result and is not committed. CI runs `.ci/run`, which
installs what it uses and calls `make ci`.

## Documents

The documents are in doc/ and the run records in runs/, all in
reStructuredText: the specification (the design, its sizes and margins,
floorplan and clocking), the interface specification (ports, beat formats and
the outcome wherever requests meet), the design review table, the Murphi
models, and the table of runs with a record of each run that decided
something.

The integration notes (doc/integration.rst) give what you need to place the
block in a chip: outline, pins, layers, clock, port budgets, timing views,
reset, scan and power. The H-tree is built by `flow/dog_filter/htree.tcl`,
and `make top-taps` reports its tap arrivals on the routed, extracted top.

## Release 1.0

Release 1.0 is commit 86320bd (run record Release 1.0 build from a fresh
clone). A clone of main was built from an empty `build/` by `make signoff`:
both levels to GDS and views, the sign-off command on each, and the
project's scripts. It was brought to 86320bd, whose changes since the build
touch no sign-off input (the release reports list the same hash for every
input as the earlier runs), and there:

| Run | Verdict | Time |
|---|---|---|
| `signoff run signoff/dog_tile.toml --release` | SIGNOFF PASS, 29 passed, lock compared, record check passed | 38 min, 12.1 GB |
| `signoff run signoff/dog_filter.toml --release` | SIGNOFF PASS, 30 passed, lock compared, record check passed (15 of 15), drc on 694 of 3,468 windows | 73 min, 19.4 GB |
| `make handoff`, `make handoff-check` | views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of `func` and `shift`); PASS at SS and FF | 35 min and 24 min |

The top's whole run with `--record` (SIGNOFF PASS, 29 checks) wrote
`runs/signoff.csv` on the same inputs before the release runs.

## Open items

- Skew inside the tile reads 78.7 ps at SS on the tile of 14412d0 (243.9
  to 322.6 ps; 78.2 ps on e310001, 86.6 ps on the release 1.0 build),
  against the 70 ps that the specification's skew derivation first
  assumed. The latest flops are bank 0's and bank 2's units, lane 1's third
  quotient unit, the cross transmitter's queue and the prediction unit, the
  earliest lane 0's registers and its quotient units; the tree builder
  leaves these branches apart, and the ECO moves only flops more than 35 ps
  ahead of the mean. No limit holds the tile's own skew, and the
  specification derives the design's margin from the tile's skew and the
  tap spread: 82.4 ps flat at SS on the build of 14412d0 (89.9 ps on the release build), within the 100 ps limit (signoff/pending, `tile_clock_skew`).
- CI takes 35.8 min on commit 4a5aaf0, .ci/run on a fresh clone with an
  empty HOME and nothing else running, against its 20-minute aim (26.3 min
  on eff137a and 35.5 min on bbcf416, both beside other runs). The flow's
  part is the longer: the tile's synthesis and placement alone took 23
  min, then the floorplan checks, the early sign-off of both levels and
  the top's synthesis and floorplan; the RTL checks (the mutant check
  alone takes 11.7 min) run beside it.
- The tile ECO's route runs two more rounds (about 20 minutes each on the
  tile of 14412d0) for two spacing reports at the SRAM edge at
  x = 78.7 um, which no round clears and which the ECO then counts as no
  violation, since none of the named nets has a wire there.
- The top was placed, routed and signed off on the tile views that the tile
  flow writes, which lack the hand-off views' three corrections (derated
  checks, inputs without their driver, outputs timed with their wire).
  Against flat timing they read up to 34.7 ps more setup slack and 35.8 ps
  more hold slack at SS at the tiles' ports, and 20.9 and 22.0 ps at FF, all
  inside the flat margins (release build). Flat timing, which passes, is
  the figure to use (run record Hand-off views against flat timing).
- Each output of a hand-off view has one clock-to-output table, from the
  late path, so hold at the outputs reads up to 23.6 ps optimistic at SS
  (top view, `out_valid`, build of 14412d0), within its flat margin of
  39.1 ps (22.4 ps against 45.8 ps on the release build).
- Flat skew at FF reads 85.1 ps on the build of 14412d0 (111.2 ps on the release build), figures only: the specification measures skew at SS.
- The east column's south arm of the H-tree runs 8 um off its line in the
  global route, which made tap 0_1 the latest by about 3 ps on the release
  build (spread 3.33 ps at SS on the build of 14412d0, against 10 ps).
- The top's setup at SS is +32.3 ps, on the ingress path from `in_valid`
  to `u_ingress.skid_data[104]` against its port budget (+13.8 ps on the
  release build, on the same kind of path).
- Hold at FF is the thinnest margin: +3.3 ps in the tile, on the input
  `meas_data[37]` to `meas_data_q[37]` against its port budget (+1.8 ps on
  the release build), +7.0 ps flat across both levels at FF; the top reads +11.1 ps at FF (the
  input `in_data[46]` to `u_ingress.skid_data[46]`). Setup at SS is
  +10.3 ps in the tile (`u_cross_rx.count[2]` to
  `g_bank[3].u_bank_unit.slot_data[0]`).
- Three mutants survive: the sequencer's arming moves a header within a
  cycle the specification leaves free, and two were shown to change no
  output (run record Bench against the mutant survivors).
- The paths from `scan_en` are timed only by the flow, at ten cycles,
  since sign-off holds `scan_en` constant in each mode. The scan shift
  testbench asserts that no clock edge comes within ten functional periods
  of a change of `scan_en` (specification, section Timing exceptions).
- Review row 3's gate-level runs (`make gate-frame`): seeds 1 to 23 each
  shift random bits into all 26 chains, reset for the minimum 6 cycles and
  match all 3,073 beats of the smoke frame, on the routed netlists of the
  build of 14412d0 (3,202 s, beside the top's release run), as before on
  the release build's databases (tile of a2a2c0b, top of bd39381) and on
  30c7024, 039edd6 and 6e5d744. The run adds one targeted run for each
  clock gate whose enable has a reset term, eight in the tile (each applied
  in all six tiles at once) and none at the top; all eight passed on this
  build. Each targeted run was seen to fail on a tile netlist with the
  reset term taken out of its own gate's enable, on the release build (run
  record Gate-level frames with targeted preloads).
  Still uncovered: the runs are two-state and zero-delay, the reset state
  is learned from the netlist under test, and a gate's other enable terms
  are not targeted. Rows 7 and 14 rest on a tile assertion and on the link
  model, because the ports cannot show the cycle or set up the race.
- Not run: DRC outside the windows that sign-off drew (694 of the top's
  3,468 and 89 of the tile's 441), LVS of devices (the kit has no LVS
  deck), antennas (the kit has no antenna rules), and the hand-off views
  against flat timing at TT.
