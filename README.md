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

The RTL is frozen at commit 624cf2a, with the outlines in the specification's
section RTL freeze. CI runs the coverage check from there on.

The design is not signed off. The tile's whole sign-off run passes every
check, goals included, on the tile built at commit a2a2c0b (whose flow
inputs have not changed since) and the locked limits of this revision. The
top built at commit 46011b7 on that tile's views passed its whole run, drc
included (SIGNOFF PASS, 29 passed; drc on 694 of 3,468 windows in 78 min),
and flat timing, scan shift and the other project scripts pass on that
build, except the tap report (10.84 ps at SS against 10 ps).

Commit bd39381 changes the top's flow twice, and the top built from it
has been routed but not yet signed off. The H-tree keeps its M7 arms and
tap wires clear of the supply grid's M7 stubs, and the tap report on the
routed, extracted top reads a spread of 3.30 ps at SS and 2.91 ps at FF
(run record Top tap spread and the M7 supply stubs). The rows and the
placement blockage now end 1.08 um outside the thermal keep-out, since
buffers placed against its obstruction left M2 spacing violations that the
ECO route could not clear. Flat timing passes on this top at SS and FF
(whole design +3.9 and +1.8 ps, tile to tile +345.8 and +74.8 ps, on the
parasitics of its sign-off run), and flat insertion and skew read 572.3 and
89.9 ps. Its whole sign-off run, scan shift, the other scripts and the
hand-off views have yet to run or end, so the other figures below are those
of 46011b7. The hand-off
views read hold more optimistic than flat timing, beyond the flat margin
(see Open items), and release 1.0 has not been made.

The figures come from the run record Sign-off closure of both levels
(commit 1df58ae) and the sign-off reports of those runs, and the floorplan
rows from `scripts/check_floorplan.py` on the same routed databases. The
last column names each level by the commit it was built at: the tile of
a2a2c0b, whose whole sign-off ran at commit 2d4dc13, and the top of
46011b7.

| Target (the specification's) | Measured | Run and commit |
|---|---|---|
| Sign-off of each level | tile SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 29 checks (46011b7); the top of bd39381 not yet signed off | whole sign-off runs, tile a2a2c0b, top 46011b7 |
| Clock 909 ps at SS, 0.63 V, 100 C, 5% OCV, one domain, uncertainty 27 ps setup and 8 ps hold | sign-off setup: tile +3.5 ps at SS, +74.5 at TT, +102.5 at FF; top +31.4 ps at SS, +141.8 at TT, +195.6 at FF | whole sign-off runs, tile a2a2c0b, top 46011b7 |
| Modes `func` and `shift` (10 ns), full scan | both modes timed at SS, TT and FF; shift setup +9.09 ns (tile) and +8.82 ns (top); every flop a scan flop on a chain, 13,261 in a tile and 5,314 in the top | whole sign-off runs and `scripts/check_floorplan.py` on the routed databases, tile a2a2c0b, top 46011b7 |
| Hold at SS and FF | sign-off hold: tile +31.7 ps at SS, +14.8 at TT, +1.8 at FF; top +36.2 ps at SS, +21.6 at TT, +12.1 at FF | whole sign-off runs, tile a2a2c0b, top 46011b7 |
| Ingress 450 ps (`in_*`, and `rst_n` and scan ports with it) | input setup +31.4 ps at SS (`in_valid`), hold +12.1 ps at FF (`in_data[121]`); `in_ready` setup +220.3 ps; port registers within 11.0 ps of their mean clock at SS | top sign-off, 46011b7 |
| Output 360 ps (`out_*`) | every output at least +220.3 ps setup at SS, `out_data` hold +73.1 ps at FF; `out_ready` within the top's worst, +31.4 and +12.1 ps | top sign-off, 46011b7 |
| Tile budgets, 545 ps on every port, -25 ps hold on link inputs | input setup +3.5 ps at SS (`meas_valid` to `meas_data_q[12]`), output setup +22.7 ps (`scan_out[0]`); port registers within 37.3 ps of their mean | tile sign-off, a2a2c0b |
| Flat timing of both levels at SS and FF | tile-to-tile paths: setup +343.4 ps and hold +179.5 ps at SS, +547.9 and +71.0 ps at FF; whole design: +3.9 and +31.7 ps at SS, +159.8 and +1.8 ps at FF; met | `scripts/flat_timing.tcl` on both sign-off runs, tile a2a2c0b, top 46011b7 |
| Insertion at most 595 ps, skew 100 ps | flat at SS: insertion 579.9 ps, skew 97.5 ps, met; the tile alone 337.8 ps and 86.6 ps | `scripts/clock_report.tcl`, tile a2a2c0b, top 46011b7 |
| Tap arrivals within 10 ps | on the routed, extracted top: 3.30 ps at SS (229.4 to 232.7 ps), 2.91 ps at FF (181.4 to 184.4 ps), met; the tree's arms on M6 and M7 at 160 nm (46011b7: 10.84 and 10.18 ps, not met) | `scripts/tap_report.tcl` (`make top-taps`), top of bd39381, run record Top tap spread and the M7 supply stubs |
| Hold buffers under 10% of cell area | tile 4.38% (8,402 buffers, 612.7 um2); top 4.54% (2,726 buffers, 198.7 um2) | `scripts/hold_buffers.py`, tile a2a2c0b, top 46011b7 |
| SLVT at most 35% of cells | tile 1.21% of 101,546 cells, top 2.15% of 31,430 | `scripts/vt_mix.py`, tile a2a2c0b, top 46011b7 |
| Tile utilization 53% | 51.96% placed, 54.55% routed (top 79.32% of its core with the tiles as macros) | `scripts/utilization.py`, tile a2a2c0b, top 46011b7 |
| Tile outline roughly square, fixed at RTL freeze | 206.064 x 209.520 um die, 43,174.5 um2 (goal 43,170 to 43,180) | tile sign-off (goals), a2a2c0b |
| Top outline, fixed at RTL freeze | 502.956 x 671.760 um die, 337,865.7 um2 (goal 337,860 to 337,870), two columns of three tiles, the east column mirrored | top sign-off (goals) and `scripts/check_floorplan.py`, 46011b7 |
| Top channels at most 12 um | widest 10.80 um (between the rows and at the north and south edges), 5.42 um west, 5.36 um east; spine 80.04 um | `scripts/check_floorplan.py` on the routed top, 46011b7 |
| Edges | `clk` at x = 251.53 um (die centre 251.48) with the ingress, reset and scan on the south edge, the output on the north edge, all M5 pins within the spine; north and south link pins on M5, each over its partner; cross link pins on M4, tx and rx on adjacent tracks, 25 um clear of the edge ends | `scripts/check_floorplan.py` on the routed databases, tile a2a2c0b, top 46011b7 |
| Thermal keep-out, 30 x 30 um, between the second and third rows, 20 um west of centre, no cells and no M1 to M7 | x = 216.43 to 246.51 um, y = 430.92 to 461.16 um, 20.0 um west of centre; hard placement blockage and M1 to M7 obstructions; 0 cells and no signal wire inside, only the M8 and M9 mesh | `scripts/check_floorplan.py` and a read of the routed top, 46011b7 |
| Layers: tile M1 to M5; top M1 to M7, tree on M6 and M7; M8 and M9 power | tile: no net above M5; top: no net above M7 and no signal wire on M8 or M9; the tree's arms at 160 nm on M6 and M7 | sign-off routing checks and `make top-taps`, tile a2a2c0b, top 46011b7 |
| Static IR drop 3% (1% tile, 2% top) | tile 0.52% on VDD and 0.45% on VSS; top 1.24% on VDD and 1.29% on VSS, fed at the bumps with each tile at its run's 71.9 mW; added across the levels 1.76% on VDD and 1.73% on VSS (estimates, typical-only SRAM models) | sign-off ir checks and `scripts/ir_levels.py`, tile a2a2c0b, top 46011b7 |
| Frame within 8,000 cycles | 5,582 (workload, two frames), 6,272 (converging motion at the clamp) | top sign-off (bench, goals), 46011b7 |
| Size (tile planned at 90,000 cells) | tile 86,258 logic cells (93,319 in all) after synthesis; top 23,309 logic cells (25,339 in all, 28,000 planned) | sign-off size checks, tile a2a2c0b, top 46011b7 |
| Bench, bit exact against the model, under 40 s | 11 of 11 bench items pass in both levels' runs; 6.1 s of simulation for all eight runs in the top's run (was 29.8 s) | `signoff run` (bench), top 46011b7 |
| Mutants: 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (3 survivors, 2 shown to change no output) | `signoff run` (mutants), top 46011b7 |
| Coverage 90% of lines and branches | 100% of 1,254 lines and 482 branches | `signoff run` (coverage), top 46011b7 |
| Scan chains shift | tile: 4 chains of 3,315 or 3,316 flops pass, 0 bits wrong; top: all 26 chains pass, 0 bits wrong (1,356 s) | `scripts/scan_shift.py` (`make scan-check`), tile a2a2c0b, top 46011b7 |
| No control output unknown after reset | 69 control outputs known for 400 cycles after a 6-cycle reset | `scripts/four_state.py` (in CI), RTL of 624cf2a |
| Global route overflow | 0 at both levels | flow logs, tile a2a2c0b, top 46011b7 |
| DRC, LVS, antennas | tile and top: 0 router violations, sign-off routing, drc and LVS pass (top drc on 694 of 3,468 windows, 78 min inside the whole run); ASAP7 has no antenna rules | whole sign-off runs, tile a2a2c0b, top 46011b7 |

## Using the repository

You need the installed tools of this machine: the sign-off command `signoff`
(the project's sign-off; only its SIGNOFF PASS counts), OpenROAD-flow-scripts
at `/opt/orfs/flow` with OpenROAD and Yosys, Verilator, and Python 3. `make
model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, sign-off lock, design, bench, mutants and coverage, the tile through placement with its floorplan and placement checks, the four-state simulation, and the early sign-off of both levels |
| `make signoff` | both levels from a clean checkout to GDS and views, the sign-off command on each, and the project's own checks (hours) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | runs the Murphi models of the links and the bank unit (outside CI) |
| `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-eco-repair`, `tile-eco`, `tile-final`, `tile-views` | the tile flow by stage, with the ECO on the routed tile before the final report; a stage reruns when the content of its inputs, or its command, changes |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco-repair`, `top-eco`, `top-final`, `top-taps` | the top flow by stage, with the ECO on the routed top before the final stage, and the tap report on the routed, extracted top |
| `make top-bumps`, `top-ir-estimate` | the bump feed points of the top's sign-off, and the drop estimate of the top grid on the placed top |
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

## Open items

- The top of bd39381 (H-tree clear of the M7 stubs,
  placement margin round the keep-out) is routed with 0 violations and
  meets the tap spread and flat timing, but its whole sign-off run had not
  ended, and scan shift, utilization, Vt, hold-buffer and IR scripts and
  the hand-off views have not run on it. The east column's south arm still
  runs 8 um off its line in the global route, which makes tap 0_1 the
  latest by about 3 ps.
- The hand-off Liberty views read more slack than flat timing beyond the
  flat margin: hold through the tile views by 33.6 ps at FF (margin
  23.6 ps), the top view's input setup by 33.9 ps at SS (margin 25.3 ps).
  The views carry one clock-to-output table for each pin. The tile views
  that the flow wrote for the top's build give clock-to-output 17 to 57 ps
  lower at SS than the hand-off views, for a reason not found. Flat timing
  passes (run record Hand-off views against flat timing; listed in
  signoff/pending).
- Release 1.0 (a fresh clone's `make signoff`, then `signoff run
  --release` on each level) has not been run.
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
  match all 3,073 beats of the smoke frame, on the routed netlists of
  30c7024, of 039edd6 and of 6e5d744. They were not run on this session's
  top. The run adds one targeted run for each clock gate whose enable has
  a reset term, eight in the tile (each applied in all six tiles at once)
  and none at the top, and each targeted run fails on a tile netlist with
  the reset term taken out of its own gate's enable (run record Gate-level
  frames with targeted preloads). Still uncovered: the runs are two-state
  and zero-delay, the reset state is learned from the netlist under test,
  and a gate's other enable terms are not targeted. Rows 7 and 14 rest on
  a tile assertion and on the link model, because the ports cannot show
  the cycle or set up the race.
