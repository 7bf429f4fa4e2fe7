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

![Routed tile](runs/tile_routed.png)

The picture shows the routed tile of commit 6982b7e after its ECO stage
(206.1 x 209.5 um): the SRAM columns at the west edge, in the middle and at
the east side, each with its state macro below a 29 um gap and its
accumulator above it, and the logic regions between them. The routed top
of the same run, with the tiles drawn from their abstract, is
runs/top_routed.png; `make pictures` draws both.

## Status

The RTL is frozen at commit 624cf2a, with the outlines in the specification's
section RTL freeze. CI runs the coverage check from there on.

The design is not signed off. The figures below come from the run record
Clock skew, far clock pins and the top's flop balance: the tile at commit
6982b7e, routed and repaired by its ECO stage, and the top with the flow
inputs of that commit on that tile's views, routed with 0 router
violations. The top's sign-off ran every check but drc: 26 pass, and it is
open on the levels check only. The tile's sign-off on that run fails slack
by 8.1 ps at SS and was stopped before its drc (its router was killed for
memory beside the top's route); the checks it ended, clocks among them,
pass but size and slack. Where a figure comes from the earlier rebuild
(tile f9811f1, top 9caa346; run record Both levels rebuilt from an empty
build), the table says so.

The tile ECO of the later commits (5c23d24 and on), which moves setup
misses to a later leaf, has not yet routed clean: see Open items.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Clock 909 ps at SS, 0.63 V, 100 C, 5% OCV | sign-off setup: tile -8.1 ps at SS (3 endpoints at `g_bank[3]` slot data): **not met**, +75.2 at TT, +104.1 at FF, shift +9.08 ns; top +26.8 ps at SS, +107.8 at TT, +146.1 at FF, shift +7.90 ns | sign-off runs of both levels |
| Hold at SS and FF | sign-off hold: tile +32.0 ps at SS, +17.0 at TT, +5.7 at FF; top +28.1 ps at SS, +10.7 at TT, +2.1 at FF | sign-off runs of both levels |
| Frame within 8,000 cycles | 5,582 (workload, two frames), 6,272 (converging motion at the clamp) | `signoff run --only bench` |
| Bench, bit exact against the model | 11 of 11 bench items pass in the tile's and the top's sign-off runs | `signoff run` (bench) |
| Mutants: 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (3 survivors, 2 shown to change no output) | `signoff run --only mutants` |
| Coverage 90% of lines and branches | 100% of 1,254 lines and 482 branches | `signoff run --only coverage` |
| Tile cells (planned 52,000, at most 1.5 times) | 86,258 logic cells (93,319 in all) after synthesis: **not met** | `signoff run --only size` |
| Tile utilization 53% | 52.9% by the floorplan estimate, 54.53% routed at f9811f1 (top 79.19% of its core with the tiles as macros) | `scripts/utilization.py` |
| Tile outline roughly square | 206.064 x 209.520 um die, 43,174.5 um2, fixed at RTL freeze | tile floorplan |
| Top outline | 502.956 x 671.760 um die, 337,865.7 um2 (two columns of three tiles), fixed at RTL freeze | top floorplan |
| Tap arrivals within 10 ps | 1.56 ps at SS (212.8 to 214.3 ps), 1.71 ps at FF, at global route | `scripts/tap_report.tcl` (`make top-taps`) |
| Flat timing of both levels at SS and FF | tile-to-tile paths met: setup +339.4 ps and hold +179.7 ps at SS, +539.9 and +78.0 ps at FF; whole design met at FF (+116.0, +5.7 ps); at SS -8.9 ps setup inside each tile, on the tile's own miss: **not met** | `scripts/flat_timing.tcl` on both sign-off runs |
| Insertion at most 595 ps, skew 100 ps | flat at SS: insertion 572.9 ps, skew 89.8 ps, met; the tile alone 87.2 ps; the top's flops at a late mean 0.6 ps from the tiles' | `scripts/clock_report.tcl` |
| SLVT at most 35% of cells | tile 1.23% of 101,454 cells, top 1.47% of 27,467 | `scripts/vt_mix.py` |
| Hold buffers under 10% of cell area | tile 4.36% (8,366 buffers, 610.1 um2, f9811f1); top 1.68% (910 buffers, 66.3 um2) | `scripts/hold_buffers.py` |
| Static IR drop 3% (1% tile, 2% top) | at f9811f1 and 9caa346: tile 0.52% (3.6 mV); top 1.29% (9.0 mV) fed at the bumps, with each tile at its own run's 71.9 mW; added across the levels 1.76% on VDD and 1.73% on VSS. The later top read 0.42% without tile power, since the tile's run was stopped before its report | sign-off runs of both levels; `scripts/ir_levels.py` |
| Scan chains shift | tile (f9811f1): 4 chains of 3,315 or 3,316 flops pass, 0 bits wrong; top: all 26 chains pass, 0 bits wrong | `scripts/scan_shift.py` |
| No control output unknown after reset | 69 control outputs known for 400 cycles after a 6-cycle reset | `scripts/four_state.py` (in CI) |
| Global route overflow | 0 at both levels | flow logs |
| DRC, LVS, antennas | tile: 0 router violations, LVS pass, sign-off DRC 0 at f9811f1 (not reached on 6982b7e); top: 0 router violations, LVS pass, drc not run to its end; ASAP7 has no antenna rules | sign-off runs of both levels |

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
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-taps` | the top flow by stage and the tap report |
| `make top-bumps`, `top-ir-estimate` | the bump feed points of the top's sign-off, and the drop estimate of the top grid on the placed top |
| `make scan-check`, `four-state-check`, `metrics` | scan shift through every chain, the four-state reset simulation, and utilization, hold-buffer, Vt, clock, IR and flat timing scripts |
| `make gate-frame` | a smoke frame on the routed netlists of both levels for each of three seeds, each from random bits shifted into every scan chain and a reset of the minimum length (outside CI) |
| `make pictures` | layout pictures of both routed levels, from the flow's final DEF, in build/pictures |

Keep `FLOW_CORES` (4) and `ROUTE_CORES` (8, the tile's detailed route) the same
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

## Open items

- The tile misses setup by 8.1 ps at SS (sign-off on the tile of 6982b7e)
  on `g_bank[3].u_bank_unit.slot_data[46]` and two more endpoints, which
  flat timing shows in every tile (-8.9 ps). The ECO step of commit 5c23d24
  moves such endpoints to a later leaf (15 flops there), but that ECO's
  route left one M2 spacing violation at an SRAM's pin edge, among the
  ECO's hold buffers. Commit b264685 reroutes every net near a violation
  in further rounds; it was started and had not ended at this stop.
- The tile's sign-off on 6982b7e was stopped before its drc, and its
  routing check's router was killed for memory; the tile needs a whole
  run, then the top again on its views.
- The top's drc has never run to its end (about two and a half hours at
  four threads).
- The levels check of the top needs a tile sign-off run that says PASS,
  and the tile is open on size: 86,258 logic cells against the 78,000
  that the size check allows.
- The top's power and IR figures of its latest run leave out the tiles
  (the tile's run had no report); the figures across the levels are those
  of the earlier rebuild.
- The top's figures in runs/signoff.csv are still those of commit e20bcef,
  and the tile's those of f9811f1: the record check was not run this time.
- The tile's `scan_out[0]` path met with +3.0 ps at SS at f9811f1: its
  chain ends on a flop far from the port, because the stitching walk ends
  wherever its serpentine ends.
- `TOP_FLOP_LATENCY_ADJUST` (47 ps) is a figure fitted on one pair of
  runs; on the next it put the top's flops 0.6 ps from the tiles' mean.
- The bench takes 26.5 to 30.3 s, but once 39.7 s while the machine's load
  rose, close to the 40 s asked.
- Three mutants survive: the sequencer's arming moves a header within a
  cycle the specification leaves free, and two were shown to change no
  output (run record Bench against the mutant survivors).
- Review row 3 also names gate-level runs from random starts and a frame
  after the scan shift simulation, which were not run. Rows 7 and 14 rest on a
  tile assertion and on the link model, because the ports cannot show the
  cycle or set up the race.
