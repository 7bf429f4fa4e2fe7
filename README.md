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

![Tile after its clock tree](runs/tile_cts.png)

The picture shows the tile of commit 624cf2a after its clock tree (206.1 x
209.5 um): the SRAM columns (accumulator over state) at the west edge, in
the middle and at the east side, the logic regions between them, and the
soft blockages over the channels above and below each column. The top,
placed, is in `runs/top_placed.png`.

## Status

The RTL is frozen at commit 624cf2a, with the outlines in the specification's
section RTL freeze. CI runs the coverage check from there on.

The design is not signed off, and neither level has been through a whole
sign-off run. Both levels are placed and have their clock trees, and the
top is routed on views of the tile's clock-tree database. The tile is not
routed: at global route its timing falls by almost 600 ps, because
horizontal nets detour round the SRAM columns (run record Tile timing from
clock tree to global route). A floorplan that lets those nets through the
columns must come before the tile's detailed route. Without a routed tile
there is no tile GDS, no routed views and no whole sign-off run of either
level yet.

The tile figures come from commit 624cf2a, the top's from commit 403dc11
(on tile views of 624cf2a, with the constraints of 873dc13 for its slack
check), the bench and mutant figures from commit 09e189e, unless the table
says otherwise.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Clock 909 ps at SS, 0.63 V, 100 C, 5% OCV | tile placed WNS -11.5 ps (bar -45 ps), +0.8 ps after the tree, -592.5 ps at global route: **not met**; top routed: `signoff run --only slack` passes in both modes at SS, TT and FF (setup +47.2 ps, hold +1.2 ps) on the tile's clock-tree Liberty views, not flat (estimate) | Tile timing from clock tree to global route; Top clock tree on the tile's clock-tree views |
| Hold at SS and FF | tile -8.2 ps after the tree, -229 ps at global route: **not met**; top: see the line above | same records |
| Frame within 8,000 cycles | 5,582 (workload, two frames), 6,272 (converging motion at the clamp) | `signoff run --only bench` |
| Bench, bit exact against the model | 8 of 8 runs pass; 26.5 to 30.3 s in all, once 39.7 s at a load near 7 (under 40 s asked) | `signoff run --only bench` (record Bench against the mutant survivors) |
| Mutants: 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (3 survivors, 2 shown to change no output) | `signoff run --only mutants` |
| Coverage 90% of lines and branches | 100% of 1,254 lines and 482 branches | `signoff run --only coverage` |
| Tile cells (planned 52,000, at most 1.5 times) | 86,258 logic cells (93,319 in all) after synthesis: **not met** | `signoff run --only size` |
| Tile utilization 53% | 52% placed, 55.1% after the tree | flow report, `scripts/utilization.py` |
| Tile outline roughly square | 206.064 x 209.520 um die, 43,174.5 um2, fixed at RTL freeze | tile floorplan |
| Top outline | 502.956 x 671.760 um die, 337,865.7 um2 (two columns of three tiles), fixed at RTL freeze | top floorplan |
| Tap arrivals within 10 ps | 5.5 ps at SS, 4.6 ps at FF (global route, tile clock-tree views) | `scripts/tap_report.tcl` |
| Insertion at most 595 ps, skew 100 ps | 615 ps and 121 ps on the tile's clock-tree views of e9f58fa (estimate): **not met** | Top clock tree on the tile's clock-tree views |
| SLVT at most 35% of cells | 0.12% of 103,731 tile cells after the tree | `scripts/vt_mix.py` |
| Hold buffers under 10% of cell area | about 900 um2 (12,343 cells, about 4%) in the tile after the tree; the script fails on the flow log's count | `scripts/hold_buffers.py` |
| Static IR drop 3% (1% tile, 2% top) | not run | open |
| Scan chains shift | 4 tile chains of 3,207 flops and all 26 top chains pass (databases of e9f58fa) | `scripts/scan_shift.py` |
| No control output unknown after reset | 69 control outputs known for 400 cycles after a 6-cycle reset | `scripts/four_state.py` (in CI) |
| Global route overflow | 0 at both levels | flow logs |
| DRC, LVS, antennas | top: no router violations and no antenna violations, GDS not merged (no tile GDS); tile: not routed | top detailed route |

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
| `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`, `tile-views` | the tile flow by stage; a stage reruns when the content of its inputs, or its command, changes |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-taps` | the top flow by stage and the tap report |
| `make scan-check`, `four-state-check`, `metrics` | scan shift through every chain, the four-state reset simulation, and utilization, hold-buffer, Vt, clock, IR and flat timing scripts |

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

- The tile floorplan must let horizontal nets through the SRAM columns
  before the tile is routed. At global route the tile reads -592.5 ps and
  hold -229 ps, and the route stage's hold repair did not converge. A
  trial with a 13 um gap in each column read -300.7 ps, so the gaps must be
  wider or more.
- No routed tile, so no tile GDS, routed views, flat timing, IR drop or
  sign-off run of either level. The top's figures rest on the tile's
  clock-tree views and are estimates.
- Insertion (615 ps) and skew (121 ps) miss on those views, most of it in
  the tile's own tree, and the tile's gated trees grow by up to 240 ps at
  global route.
- The tile is 86,258 logic cells against the 78,000 that the size check allows.
- The bench takes 26.5 to 30.3 s, but once 39.7 s while the machine's load
  rose, close to the 40 s asked.
- Three mutants survive: the sequencer's arming moves a header within a
  cycle the specification leaves free, and two were shown to change no
  output (run record Bench against the mutant survivors).
- Review row 3 also names gate-level runs from random starts and a frame
  after the scan shift simulation, which were not run. Rows 7 and 14 rest on a
  tile assertion and on the link model, because the ports cannot show the
  cycle or set up the race.
- `scripts/hold_buffers.py` fails on the tile because the flow's log and the
  database disagree on the number of hold buffers.
