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

The picture shows the routed tile of commit 30c7024 after its ECO stage
(206.1 x 209.5 um): the SRAM columns at the west edge, in the middle and at
the east side, each with its state macro below a 29 um gap and its
accumulator above it, and the logic regions between them. The routed top
of the same run, with the tiles drawn from their abstract, is
runs/top_routed.png; `make pictures` draws both.

## Status

The RTL is frozen at commit 624cf2a, with the outlines in the specification's
section RTL freeze. CI runs the coverage check from there on.

The design is not signed off. The figures below come from the run record
Tile ECO on the routed database (section Setup misses at the bank slot
data): the tile at commit 30c7024, routed and repaired by its ECO stage,
and the top with the flow inputs of that commit on that tile's views,
routed with 0 router violations. The tile's whole sign-off passes 26
checks, drc and routing among them, and is open on size and on slack
(setup -10.7 ps at SS on two bank slot data flops). The top's sign-off ran
every check but drc and fails slack (hold -0.025 ps at FF on one input) and
clocks (one flop's clock slew); it is open on levels. Its drc ran to its end
on the top of the run before (commit 6982b7e) and fails on the H-tree's
wire width. Commit 278b91c and the next change the top's clock balance,
hold margin and tree wires for these misses, and have not been run. Where
a figure comes from an earlier run, the table says so.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Clock 909 ps at SS, 0.63 V, 100 C, 5% OCV | sign-off setup: tile -10.7 ps at SS (2 endpoints at `g_bank[3]` slot data): **not met**, +83.3 at TT, +119.2 at FF, shift +9.08 ns; top +33.6 ps at SS, +115.2 at TT, +154.5 at FF, shift +8.06 ns | sign-off runs of both levels |
| Hold at SS and FF | sign-off hold: tile +32.2 ps at SS, +17.2 at TT, +5.0 at FF; top +20.6 ps at SS, +7.5 at TT, -0.025 at FF (`in_data[40]`, one endpoint): **not met** | sign-off runs of both levels |
| Frame within 8,000 cycles | 5,582 (workload, two frames), 6,272 (converging motion at the clamp) | `signoff run --only bench` |
| Bench, bit exact against the model | 11 of 11 bench items pass in the tile's and the top's sign-off runs | `signoff run` (bench) |
| Mutants: 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (3 survivors, 2 shown to change no output) | `signoff run --only mutants` |
| Coverage 90% of lines and branches | 100% of 1,254 lines and 482 branches | `signoff run --only coverage` |
| Tile cells (planned 52,000, at most 1.5 times) | 86,258 logic cells (93,319 in all) after synthesis: **not met** | `signoff run --only size` |
| Tile utilization 53% | 52.0% placed, 54.53% routed (top 79.19% of its core with the tiles as macros) | `scripts/utilization.py` |
| Tile outline roughly square | 206.064 x 209.520 um die, 43,174.5 um2, fixed at RTL freeze | tile floorplan |
| Top outline | 502.956 x 671.760 um die, 337,865.7 um2 (two columns of three tiles), fixed at RTL freeze | top floorplan |
| Tap arrivals within 10 ps | 1.56 ps at SS (211.8 to 213.4 ps), 1.71 ps at FF, at global route | `scripts/tap_report.tcl` (`make top-taps`) |
| Flat timing of both levels at SS and FF | tile-to-tile paths met: setup +345.8 ps and hold +180.0 ps at SS, +539.3 and +78.1 ps at FF; whole design met at FF (+121.5, +7.1 ps); at SS -11.5 ps setup inside each tile, on the tile's own miss: **not met** | `scripts/flat_timing.tcl` on both sign-off runs |
| Insertion at most 595 ps, skew 100 ps | flat at SS: insertion 576.3 ps, skew 92.3 ps, met; the tile alone 340.0 ps and 89.2 ps | `scripts/clock_report.tcl` |
| SLVT at most 35% of cells | tile 1.22% of 101,470 cells, top 1.51% of 27,290 | `scripts/vt_mix.py` |
| Hold buffers under 10% of cell area | tile 4.37% (8,387 buffers, 611.6 um2); top 1.45% (783 buffers, 57.1 um2) | `scripts/hold_buffers.py` |
| Static IR drop 3% (1% tile, 2% top) | tile 0.52% (3.6 mV); top 1.24% on VDD and 1.29% on VSS, fed at the bumps with each tile at its run's 71.9 mW; added across the levels 1.76% on VDD and 1.73% on VSS | sign-off runs of both levels; `scripts/ir_levels.py` |
| Scan chains shift | tile: 4 chains of 3,315 or 3,316 flops pass, 0 bits wrong; top (on the tile of 6982b7e): all 26 chains pass, 0 bits wrong | `scripts/scan_shift.py` |
| No control output unknown after reset | 69 control outputs known for 400 cycles after a 6-cycle reset | `scripts/four_state.py` (in CI) |
| Global route overflow | 0 at both levels | flow logs |
| DRC, LVS, antennas | tile: 0 router violations counted (one reported without a wire, see Open items), sign-off routing, DRC and LVS pass; top: 0 router violations, LVS pass; top drc (run before, commit 6982b7e) fails M6.W.3 with 4 markers on the H-tree wires; ASAP7 has no antenna rules | sign-off runs of both levels |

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
| `make gate-frame` | a smoke frame on the routed netlists of both levels for each of 23 seeds, each from random bits shifted into every scan chain and a reset of the minimum length (outside CI) |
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

- The tile misses setup by 10.7 ps at SS (sign-off on the tile of
  30c7024) on `g_bank[3].u_bank_unit.slot_data[6]` and `[30]`, which flat
  timing shows in every tile (-11.5 ps). Both met before the ECO and moved
  when the ECO routed the whole tile again. The launch net runs through
  `place11637` (44 loads, 135.9 ps). The next ECO should take in every
  endpoint under the setup margin in its early-capture step and split that
  buffer's loads; the top must then be built again on the new views.
- The tile's ECO route reports one M2 spacing violation at the edge of
  `g_bank[2].u_accumulator.u_ram` against `net18887`, which has no M2
  shape within 2 um of it in the written database. The stage leaves such a
  violation uncounted (`5_5_eco_route_unconfirmed.rpt`); sign-off's
  routing and drc pass on that tile, with drc on 89 of its 441 windows.
- The top of 30c7024 fails hold at FF by 0.025 ps on `in_data[40]` and
  clock slew at TT (83.6 ps against 60) on `u_distribute.row_cfg[0][44]`,
  a flop that the tree builder hung on a branch net. Its drc, run to the
  end on the top of 6982b7e, fails M6.W.3 on the H-tree's 64 nm wires.
  Commit 278b91c and the next raise the hold margin to 15 ps, move flops
  off branch nets and widen the tree wires to 160 nm; none of this has run
  through the flow yet. The top's scan shift was last run on the top of
  6982b7e.
- The levels check of the top needs a tile sign-off run that says PASS,
  and the tile is open on size: 86,258 logic cells against the 78,000
  that the size check allows.
- `TOP_FLOP_LATENCY_ADJUST` (47 ps) is a figure fitted on one pair of
  runs. On the top of 30c7024 the flow's estimate put the top's flops at
  520.8 ps against a target of 522.5 ps; flat at SS they arrive from 492.6
  to 546.8 ps, and the tiles' flops from 483.9 to 576.3 ps.
- The bench takes 26.5 to 30.3 s, but once 39.7 s while the machine's load
  rose, close to the 40 s asked.
- Three mutants survive: the sequencer's arming moves a header within a
  cycle the specification leaves free, and two were shown to change no
  output (run record Bench against the mutant survivors).
- Review row 3's gate-level runs (`make gate-frame`): on the routed
  netlists of 30c7024, seeds 1 to 23 each shift random bits into all 26
  chains, reset for the minimum 6 cycles and match all 3,073 beats of the
  smoke frame. The runs are two-state and zero-delay. With the reset term
  taken out of the predict stage's second clock gate in the tile netlist,
  5 of 33 seeds failed (the frame hung), so a few seeds can miss it; with
  it taken out of the update lanes' gate, 0 of 23 failed, because the
  lanes' valids open that gate from almost any start. Rows 7 and 14 rest
  on a tile assertion and on the link model, because the ports cannot show
  the cycle or set up the race.
