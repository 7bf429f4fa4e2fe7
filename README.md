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

![Placed tile](runs/tile_placed.png)

The picture shows the placed tile (206.9 x 207.4 um): the four SRAM columns
(accumulator over state), the logic regions between them and the strip of
spine-side ports at the east edge.

## Status

The design is not signed off. The RTL, the reference model, the testbench and
the Murphi models are complete, and both levels are placed. Clock trees,
routing, GDS, hand-off views and the full sign-off run are still open. The
figures below come from commit e9f58fa (a clean clone, `make tile-place` and
the sign-off runs named) unless the table says otherwise. The top's figures
come from a placement on the tile abstract of commit 9eb6bc7.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Clock 909 ps at SS, 0.63 V, 100 C, 5% OCV | tile placed WNS -218 ps, TNS -76.8 ns: **not met**; top placed WNS 0 ps against the tile's placed abstract | run record Tile placement timing |
| Frame within 8,000 cycles | 5,664 (workload), 6,272 (converging motion at the clamp) | bench, `signoff run --only bench` |
| Bench, bit exact against the model | 11 of 11 runs pass | `signoff run --only bench` |
| Mutants: 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 (6 survivors listed) | `signoff run --only mutants` |
| Tile cells (planned 52,000, at most 1.5 times) | 86,154 logic cells (93,284 in all) after synthesis: **not met** | `signoff run --only size` |
| Top cells (planned 28,000) | 25,355 of its own, plus 6 tiles | top synthesis |
| Tile utilization 53% | 54.0% placed (52.93% planned), core 202.6 x 203.0 um | `make floorplan-check` |
| Tile outline roughly square | 206.928 x 207.360 um (floats with synthesis until RTL freeze) | tile floorplan |
| Top outline | 502.956 x 671.760 um (two columns of three tiles) | top floorplan |
| SLVT at most 35% of cells | 0.00% (1 of 101,051 placed tile cells); the top not counted yet | `scripts/vt_mix.py` on the placed tile |
| Hold buffers under 10% of cell area | not measured yet (no clock tree) | open |
| Insertion at most 595 ps, skew 100 ps, taps within 10 ps | not built yet | open |
| Static IR drop 3% (1% tile, 2% top) | not run yet | open |
| Tile global route on a real netlist | 0 overflow on M2 to M5 (usage 32.6%) | run record Tile placement timing |
| DRC, LVS, detailed routing, antennas | not run yet | open |

## Using the repository

You need the installed tools of this machine: the sign-off command `signoff`
(the project's sign-off; only its SIGNOFF PASS counts), OpenROAD-flow-scripts
at `/opt/orfs/flow` with OpenROAD and Yosys, Verilator, and Python 3. `make
model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, sign-off lock, design, bench and mutants, the tile through placement with its floorplan and placement checks, and the early sign-off of both levels |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | runs the Murphi models of the links and the bank unit (outside CI) |
| `make tile-place`, `make tile-grt`, `make top-place` | the flow by stage; a stage reruns when the content of its inputs changes |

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

- Tile timing at placement misses by 218 ps (worst paths in the update lane's
  reciprocal and product units); the bar for this stage is -45 ps.
- The tile is 86,154 logic cells against the 78,000 that the size check allows.
- Six mutants survive and need better tests (run record Mutants at the first passing bench).
- Clock trees, the H-tree, routing, GDS, views, flat timing and the project's
  own scripts for scan, four-state simulation, Vt mix, hold buffers and IR
  drop are not built yet.
- The flow's constraints give `scan_en` a ten-cycle multicycle path in the
  functional flow only (sign-off holds it by case analysis); it has no proof
  or assertion yet.
