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

The picture shows the routed tile of commit f9811f1 after its ECO stage
(206.1 x 209.5 um): the SRAM columns at the west edge, in the middle and at
the east side, each with its state macro below a 29 um gap and its
accumulator above it, and the logic regions between them. Pictures of the
tile after its tree, of the placed top and of the routed top are in runs/.

## Status

The RTL is frozen at commit 624cf2a, with the outlines in the specification's
section RTL freeze. CI runs the coverage check from there on.

The design is not signed off. Both levels were rebuilt from an empty build
folder (run record Both levels rebuilt from an empty build): the tile at
commit f9811f1, routed, repaired by its scripted ECO stage and routed again,
and the top at commit 9caa346 on that tile's views, routed with 0 router
violations. The tile's whole sign-off run reads SIGNOFF OPEN: every check
passes but size. The top's sign-off, run with every check but drc, passes
slack, IR, LVS and the rest, and is open on the clock slew of two pins and
on the levels check, which needs a tile run that says PASS. The top's drc
had not ended when these figures were taken.

The figures come from those runs (tile f9811f1, top 9caa346) unless the
table says otherwise, and the bench figures from the tile's sign-off run.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Clock 909 ps at SS, 0.63 V, 100 C, 5% OCV | sign-off setup: tile +3.0 ps at SS, +73.0 at TT, +101.7 at FF, shift +9.09 ns; top +6.7 ps at SS, +124.1 at TT, +169.2 at FF | sign-off runs of both levels |
| Hold at SS and FF | sign-off hold: tile +32.8 ps at SS, +17.2 at TT, +7.3 at FF; top +27.2 ps at SS, +10.3 at TT, +0.6 at FF | sign-off runs of both levels |
| Frame within 8,000 cycles | 5,582 (workload, two frames), 6,272 (converging motion at the clamp) | `signoff run --only bench` |
| Bench, bit exact against the model | 11 of 11 bench items pass in the tile's and the top's sign-off runs | `signoff run` (bench) |
| Mutants: 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (3 survivors, 2 shown to change no output) | `signoff run --only mutants` |
| Coverage 90% of lines and branches | 100% of 1,254 lines and 482 branches | `signoff run --only coverage` |
| Tile cells (planned 52,000, at most 1.5 times) | 86,258 logic cells (93,319 in all) after synthesis: **not met** | `signoff run --only size` |
| Tile utilization 53% | 52.9% by the floorplan estimate, 54.53% routed (top 79.19% of its core with the tiles as macros) | `scripts/utilization.py` |
| Tile outline roughly square | 206.064 x 209.520 um die, 43,174.5 um2, fixed at RTL freeze | tile floorplan |
| Top outline | 502.956 x 671.760 um die, 337,865.7 um2 (two columns of three tiles), fixed at RTL freeze | top floorplan |
| Tap arrivals within 10 ps | 1.56 ps at SS (211.5 to 213.1 ps), 1.71 ps at FF, at global route | `scripts/tap_report.tcl` (`make top-taps`) |
| Flat timing of both levels at SS and FF | tile-to-tile paths met: setup +348.8 ps and hold +179.4 ps at SS, +541.6 and +77.6 ps at FF; whole design met at FF (+110.3, +6.5 ps) and -17.0 ps setup at SS on the top's input `in_valid`: **not met** | `scripts/flat_timing.tcl` on both sign-off runs |
| Insertion at most 595 ps, skew 100 ps | flat at SS: insertion 589.0 ps, met; skew 124.2 ps: **not met**; the tile alone spreads its flops over 110.7 ps (sign-off's own skew figure 102.6 ps) | `scripts/clock_report.tcl` |
| SLVT at most 35% of cells | tile 1.23% of 101,455 cells, top 1.48% of 27,649 | `scripts/vt_mix.py` |
| Hold buffers under 10% of cell area | tile 4.36% (8,366 buffers, 610.1 um2); top 2.06% (1,118 buffers, 81.5 um2) | `scripts/hold_buffers.py` |
| Static IR drop 3% (1% tile, 2% top) | tile 0.52% (3.6 mV); top 1.29% (9.0 mV) fed at the bumps, with each tile at its own run's 71.9 mW; added across the levels 1.76% on VDD and 1.73% on VSS | sign-off runs of both levels (the top's power and IR run again on their own); `scripts/ir_levels.py` |
| Scan chains shift | tile: 4 chains of 3,315 or 3,316 flops pass, 0 bits wrong; top: all 26 chains pass, 0 bits wrong | `scripts/scan_shift.py` |
| No control output unknown after reset | 69 control outputs known for 400 cycles after a 6-cycle reset | `scripts/four_state.py` (in CI) |
| Global route overflow | 0 at both levels | flow logs |
| DRC, LVS, antennas | tile: 0 router violations, sign-off DRC 0 and LVS pass; top: 0 router violations, LVS pass, drc not finished when these figures were taken; ASAP7 has no antenna rules | sign-off runs of both levels |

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

- The top's two reset synchronizer flops read 159.5 ps of clock slew at TT
  (limit 60 ps): `u_reset.rst_q2` stands 119 um from its leaf buffer. The
  tile's ECO moves such clock pins to a near leaf; the top has no such
  step yet.
- The top's drc was started in a run of its own and had not ended when
  these figures were taken.
- The levels check of the top needs a tile sign-off run that says PASS,
  and the tile is open on size.
- Flat timing misses -17.0 ps of setup at SS on the top's input `in_valid`,
  whose input delay counts from a tile register at the flat mean arrival,
  and flat skew is 124.2 ps against 100 ps: the tile's own tree spreads
  its flops over 110.7 ps.
- The tile's `scan_out[0]` path meets with +3.0 ps at SS only: its chain
  ends on a flop far from the port, because the stitching walk ends
  wherever its serpentine ends.
- The top's figures in runs/signoff.csv are still those of commit e20bcef,
  because its sign-off ran without the record check this time.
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
