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

The picture shows the routed top of commit bd39381 (503.0 x 671.8 um): six tiles in two columns of three, the east column mirrored, around the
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

Main is not signed off. Release 1.0 (commit 86320bd, eight credits) was
signed off at both levels: on a fresh clone, built from an empty `build/`,
`signoff run --release` said SIGNOFF PASS for the tile (29 checks) and for
the top (30 checks, the record included), flat timing passed at SS and FF,
and every project script passed (see Release 1.0). Both levels are being laid
out again with the new RTL. The tile of commit e310001 is routed on the
frozen outline, and its whole sign-off run says SIGNOFF FAIL with 27 checks
passed: setup at SS misses by 2.0 ps on 2 endpoints, and the record of
release 1.0 no longer matches (both in `signoff/pending`). The top has not
been laid out or signed off with the new RTL yet.

| Tile of e310001 (ten credits) | Figure | Run |
|---|---|---|
| Setup at SS, TT, FF | -2.0, +92.0, +123.8 ps (`u_north_rx.read_select[1]` to `g_bank[3].u_bank_unit.slot_data[20]` at SS) | whole sign-off run of the tile |
| Hold at SS, TT, FF | +25.4, +15.9, +8.1 ps | whole sign-off run of the tile |
| Shift mode setup at SS | +9.09 ns | whole sign-off run of the tile |
| Size | 88,901 logic cells (96,311 after synthesis), 13,693 registers | whole sign-off run of the tile |
| Clock at SS | latency 258.9 ps, port skew 33.4 ps, slew 35.9 ps; the tile alone 243.6 to 321.7 ps late, skew 78.2 ps | sign-off run and `scripts/clock_report.tcl` |
| IR drop, power | 0.58% (4.1 mV), 72.2 mW | whole sign-off run of the tile |
| DRC, LVS, routing | 0 router violations, drc and LVS pass | whole sign-off run of the tile |
| Utilization | 52.95% placed, 55.62% routed | `scripts/utilization.py` |
| Hold buffers, SLVT | 4.53% of cell area (8,958 buffers), SLVT 1.13% of 104,654 cells | `scripts/hold_buffers.py`, `scripts/vt_mix.py` |
| Floorplan and scan | all pass on the routed tile, four chains of 3,423 or 3,424 flops; scan shift passes on all four chains, 0 bits wrong (319 s) | `make tile-routed-check`, `scripts/scan_shift.py --level tile` |

The targets table below gives the release 1.0 build's figures, except where a row names
another run. That build's databases are the tile of a2a2c0b and the top of
bd39381. The figures come from the sign-off reports of the release runs, the
top's whole run that wrote the record, and the project's scripts on the same
build (run record Release 1.0 build from a fresh clone). The floorplan rows
of that build come from `scripts/check_floorplan.py` run by hand on the
routed databases, and `make signoff` now runs it on both routed levels.

| Target (the specification's) | Measured | Run and commit |
|---|---|---|
| Sign-off of each level | tile SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks; both under the release bars | `signoff run --release` on both levels, commit 86320bd (release build) |
| Clock 909 ps at SS, 0.63 V, 100 C, 5% OCV, one domain, uncertainty 27 ps setup and 8 ps hold | sign-off setup: tile +3.5 ps at SS, +74.5 at TT, +102.5 at FF; top +13.8 ps at SS, +112.6 at TT, +164.8 at FF | sign-off runs of the release build (tile of a2a2c0b, top of bd39381) |
| Modes `func` and `shift` (10 ns), full scan | both modes timed at SS, TT and FF; shift setup +9.09 ns (tile) and +8.80 ns (top); every flop a scan flop on a chain, 13,261 in a tile and 5,314 in the top | sign-off runs and `scripts/check_floorplan.py` on the routed databases, release build |
| Hold at SS and FF | sign-off hold: tile +31.7 ps at SS, +14.8 at TT, +1.8 at FF; top +36.6 ps at SS, +22.4 at TT, +11.4 at FF | sign-off runs, release build |
| Ingress 450 ps (`in_*`, and `rst_n` and scan ports with it) | input setup +13.8 ps at SS (`in_valid`), hold +11.4 ps at FF (`in_data[87]`); `in_ready` setup +234.3 ps; port registers within 11.0 ps of their mean clock at SS | top sign-off, release build |
| Output 360 ps (`out_*`) | every output at least +234.3 ps setup at SS, `out_data` hold +73.2 ps at FF; `out_ready` within the top's worst, +13.8 and +11.4 ps | top sign-off, release build |
| Tile budgets, 545 ps on every port, -25 ps hold on link inputs | input setup +3.5 ps at SS (`meas_valid` to `meas_data_q[12]`), output setup +22.7 ps; port registers within 37.3 ps of their mean | tile sign-off, release build |
| Flat timing of both levels at SS and FF | tile-to-tile paths: setup +345.8 ps and hold +179.7 ps at SS, +552.1 and +74.8 ps at FF; whole design: +3.9 and +31.7 ps at SS, +129.0 and +1.8 ps at FF; met | `scripts/flat_timing.tcl` on both sign-off runs, release build |
| Insertion at most 595 ps, skew 100 ps (measured at SS) | flat at SS: insertion 572.3 ps, skew 89.9 ps, met; the tile alone 337.8 ps and 86.6 ps; flat at FF, figures only: 425.6 ps and 111.2 ps | `scripts/clock_report.tcl`, release build (FF with the script of 85e0611) |
| Tap arrivals within 10 ps | on the routed, extracted top: 3.30 ps at SS (229.4 to 232.7 ps), 2.91 ps at FF (181.4 to 184.4 ps), met; every tree net on M6 and M7 at 160 nm | `scripts/tap_report.tcl` (`make top-taps`), release build; run record Top tap spread and the M7 supply stubs |
| Hold buffers under 10% of cell area | tile 4.38% (8,402 buffers, 612.7 um2); top 4.44% (2,661 buffers, 194.0 um2) | `scripts/hold_buffers.py`, release build |
| SLVT at most 35% of cells | tile 1.21% of 101,546 cells, top 1.60% of 31,176 | `scripts/vt_mix.py`, release build |
| Tile utilization 53% | 51.96% placed, 54.55% routed (top 79.32% of its core with the tiles as macros) | `scripts/utilization.py`, release build |
| Tile outline roughly square, fixed at RTL freeze | 206.064 x 209.520 um die, 43,174.5 um2 (goal 43,170 to 43,180) | tile sign-off (goals), release build |
| Top outline, fixed at RTL freeze | 502.956 x 671.760 um die, 337,865.7 um2 (goal 337,860 to 337,870), two columns of three tiles, the east column mirrored | top sign-off (goals) and `scripts/check_floorplan.py`, top of bd39381 |
| Top channels at most 12 um | widest 10.80 um, narrowest 5.36 um; spine 80.04 um; tiles in line by row and column | `make top-floorplan-check` in CI on the top's floorplan database, commit bbcf416 (also on the routed top of bd39381) |
| Edges | `clk` with the ingress, reset and scan on the south edge, the output on the north edge, all M5 pins within the spine (0 ports off its ends); north and south link pins on M5, each over its partner; cross link pins on M4, tx and rx on adjacent tracks, 25 um clear of the edge ends | `scripts/check_floorplan.py` on the routed databases, tile of a2a2c0b, top of bd39381 |
| Thermal keep-out, 30 x 30 um, between the second and third rows, 20 um west of centre, no cells and no M1 to M7 | x = 216.43 to 246.51 um, y = 430.92 to 461.16 um, 20.0 um west of centre; hard placement blockage and M1 to M7 obstructions; 0 cells inside | `scripts/check_floorplan.py` on the routed top of bd39381, and `make top-floorplan-check` in CI (commit bbcf416); the check for wire and via shapes on M1 to M7, which `make top-routed-check` runs on a routed top, has not run on a routed top yet |
| Layers: tile M1 to M5; top M1 to M7, tree on M6 and M7; M8 and M9 power | tile: no net above M5; top: no net above M7 and no signal wire on M8 or M9; the tree's nets at 160 nm on M6 and M7 | sign-off routing checks and `make top-taps`, release build |
| Static IR drop 3% (1% tile, 2% top) | tile 0.52% on VDD and 0.45% on VSS; top 1.24% on VDD and 1.58% on VSS, fed at the bumps with each tile at its run's 71.9 mW; added across the levels 1.76% on VDD and 1.73% on VSS (estimates, typical-only SRAM models) | sign-off ir checks and `scripts/ir_levels.py`, release build |
| Frame within 8,000 cycles | 5,244 largest (workload), 5,199 to 5,934 over the runs (5,934 where the motion converges on one tile); the update takes 3,072 beats in 3,072 cycles (pace run) | `signoff run` (bench) of the top in CI, commit bbcf416 (RTL of 7d15dfe) |
| Size (tile planned at 90,000 cells) | tile 86,258 logic cells (93,319 in all) after synthesis; top 23,309 logic cells (25,339 in all, 28,000 planned) | sign-off size checks, release build |
| Bench, bit exact against the model, under 40 s | 13 of 13 bench items pass; 5.0 s of simulation for all ten runs | `signoff run` (bench) of the top in CI, commit bbcf416 |
| Mutants: 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (3 survivors, 2 shown to change no output) | `signoff run` (mutants) of the top in CI, commit bbcf416 |
| Coverage 90% of lines and branches | 100% of 1,254 lines and 482 branches | `signoff run` (coverage) of the top in CI, commit bbcf416 |
| Scan chains shift | tile: 4 chains of 3,315 or 3,316 flops pass, 0 bits wrong (296 s); top: all 26 chains pass, 0 bits wrong (1,193 s) | `scripts/scan_shift.py` (`make scan-check`), release build |
| No control output unknown after reset | 69 control outputs known for 400 cycles after a 6-cycle reset | `scripts/four_state.py` (in CI), release build |
| Global route overflow | 0 at both levels | flow logs, release build |
| DRC, LVS, antennas | tile and top: 0 router violations, sign-off routing, drc and LVS pass (top drc on 694 of 3,468 windows, 70 min inside the whole run); ASAP7 has no antenna rules | sign-off runs, release build |
| Hand-off views against flat timing (within the flat margin) | SS: tile views within 12.6 ps of setup and 14.3 ps of hold (margins 220.8 and 84.8), top view within 4.4 and 22.4 ps (6.3 and 45.8); FF: 7.9 and 8.4 ps (461.2 and 23.3), 2.4 and 12.5 ps (129.0 and 39.7); met | `make handoff-check`, commit 86320bd (release build) |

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

- The new RTL (ten credits) is signed off at neither level. The tile of
  e310001 misses setup at SS by 2.0 ps: its ECO repaired setup to +10.1 ps
  on its own extraction against a 10 ps margin, and the three rounds of its
  route that cleared two macro-edge reports moved the path by 12 ps. The
  next step is an ECO with a wider setup margin on the routed tile, a whole
  sign-off run with `--record`, and then the top from synthesis on that
  tile's views, its sign-off, flat timing, the project's scripts (the routed
  floorplan check included) and the hand-off views. Until then the main
  table's figures are of release 1.0.
- Skew inside the tile reads 86.6 ps at SS on the release 1.0 build and
  78.2 ps on the tile of the ten credits (243.6 to 321.7 ps, commit
  e310001), against the 70 ps that the specification's skew derivation
  first assumed. The latest flops are bank 0's units, the cross
  transmitter and lane 1's third quotient unit, the earliest lane 0's
  quotient and reciprocal registers; the tree builder leaves these
  branches apart, and the ECO moves only flops more than 35 ps ahead of
  the mean. No limit holds the tile's own skew, and the specification
  now derives the design's margin from the tile's skew and the tap spread:
  89.9 ps flat on the release build, about 97 ps with the tap spread at its
  10 ps limit (signoff/pending, `tile_clock_skew`).
- CI took 35.5 min on commit bbcf416, above its 20-minute aim, run beside a
  second CI run and the tile's flow. The top's floorplan stage and its
  check add under a minute; the mutant check (11 min) is the longest step.
- The top was placed, routed and signed off on the tile views that the tile
  flow writes, which lack the hand-off views' three corrections (derated
  checks, inputs without their driver, outputs timed with their wire).
  Against flat timing they read up to 34.7 ps more setup slack and 35.8 ps
  more hold slack at SS at the tiles' ports, and 20.9 and 22.0 ps at FF, all
  inside the flat margins. Flat timing, which passes, is the figure to use
  (run record Hand-off views against flat timing).
- Each output of a hand-off view has one clock-to-output table, from the
  late path, so hold at the outputs reads up to 22.4 ps optimistic at SS
  (top view, `out_valid`), within its flat margin of 45.8 ps.
- Flat skew at FF is 111.2 ps: the top's flops arrive 314.4 to 348.2 ps
  and the tiles' 340.5 to 425.6 ps. The specification measures skew at SS
  (89.9 ps, limit 100 ps); hold at FF passes in sign-off (+1.8 ps in the
  tile, +11.4 ps at the top) and flat (+1.8 ps). From SS to FF the top's
  flops speed up by a factor of 0.66 to 0.68 and the tiles' latest flops by
  0.74. A likely cause, not checked further: the top's flops are balanced
  to the tiles at SS through a chain of buffers, whose delay falls with the
  corner, while the kit's one set of extraction rules keeps wire delay the
  same at every corner.
- The east column's south arm of the H-tree runs 8 um off its line in the
  global route, which makes tap 0_1 the latest by about 3 ps (spread
  3.30 ps against 10 ps).
- The top's setup at SS is +13.8 ps (was +31.4 ps on 46011b7), on the
  ingress path from `in_valid` to `u_ingress.skid_data[23]` against its port
  budget: the skid register's early clock comes 69.7 ps before the
  reference register's late one, and the enable fans out through three
  buffers and a hold buffer. Which part moved since 46011b7 was not found,
  because that build's reports were not kept.
- Hold at FF is the thinnest margin: +1.8 ps in the tile (a scan path into
  `g_bank[3].u_bank_unit.slot_data[46]`, a flop that the ECO moved to a
  later leaf) and +1.8 ps flat. Setup at SS is +3.5 ps in the tile (the
  input `meas_valid` to `meas_data_q[12]`, against its port budget) and
  +3.9 ps flat.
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
  release build's databases (tile of a2a2c0b, top of bd39381; 1,825 s), as
  before on 30c7024, 039edd6 and 6e5d744. The run adds one targeted run for
  each clock gate whose enable has a reset term, eight in the tile (each
  applied in all six tiles at once) and none at the top, and each targeted
  run fails on a tile netlist with the reset term taken out of its own
  gate's enable (run record Gate-level frames with targeted preloads).
  Still uncovered: the runs are two-state and zero-delay, the reset state
  is learned from the netlist under test, and a gate's other enable terms
  are not targeted. Rows 7 and 14 rest on a tile assertion and on the link
  model, because the ports cannot show the cycle or set up the race.
- Not run: DRC outside the windows that sign-off drew (694 of the top's
  3,468 and 89 of the tile's 441), LVS of devices (the kit has no LVS
  deck), antennas (the kit has no antenna rules), and the hand-off views
  against flat timing at TT.
