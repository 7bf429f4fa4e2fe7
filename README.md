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

The picture shows the routed tile after the ECO stage, commit 616a451 (206.1 x 209.5 um): the
SRAM columns at the west edge, in the middle and at the east side, each with
its state macro below a 29 um gap and its accumulator above it, and the
logic regions between them. Pictures of the tile after its tree and of the
placed top are in runs/.

## Status

The RTL is frozen at commit 624cf2a, with the outlines in the specification's
section RTL freeze. CI runs the coverage check from there on.

The design is not signed off. The tile is routed, repaired by a scripted ECO
stage on its routed database and routed again (0 router violations), has its
GDS and views, and has had a whole sign-off run after the ECO: it meets
setup at SS and the clock and electrical checks, and is open on two slack
items and its size (run record Tile ECO on the routed database). The top, built again
on the ECO tile's views at commit e20bcef, is routed (0 violations) and
signed off with every check but drc: 23 pass, and it fails hold at FF
(-7.3 ps, 5 endpoints), clock slew (4 pins), IR (7.2%) and the levels check
(run record Top on the ECO tile's views). Flat timing of both levels meets
on every tile-to-tile path.

The tile figures come from commit 616a451 (the ECO stage on the routed
tile of f6bfa75) and its whole sign-off run, and the bench figures from
commit ba7c3d2, unless the table says otherwise.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Clock 909 ps at SS, 0.63 V, 100 C, 5% OCV | tile after the ECO, sign-off: register and input paths met at SS; output setup -15.3 ps at SS in func on `scan_out[0]`: **not met**; +47.2 ps at TT, +84.6 ps at FF, shift +9.08 ns | tile sign-off run |
| Hold at SS and FF | tile after the ECO, sign-off: +27.1 ps at SS, +6.7 ps at TT, -14.3 ps at FF (31 south link inputs): **not met** | tile sign-off run |
| Frame within 8,000 cycles | 5,582 (workload, two frames), 6,272 (converging motion at the clamp) | `signoff run --only bench` |
| Bench, bit exact against the model | 8 of 8 runs pass; 26.5 to 30.3 s in all, once 39.7 s at a load near 7 (under 40 s asked) | `signoff run --only bench` (record Bench against the mutant survivors) |
| Mutants: 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (3 survivors, 2 shown to change no output) | `signoff run --only mutants` |
| Coverage 90% of lines and branches | 100% of 1,254 lines and 482 branches | `signoff run --only coverage` |
| Tile cells (planned 52,000, at most 1.5 times) | 86,258 logic cells (93,319 in all) after synthesis: **not met** | `signoff run --only size` |
| Tile utilization 53% | 52.9% by the floorplan estimate, 55.3% routed | `scripts/utilization.py` |
| Tile outline roughly square | 206.064 x 209.520 um die, 43,174.5 um2, fixed at RTL freeze | tile floorplan |
| Top outline | 502.956 x 671.760 um die, 337,865.7 um2 (two columns of three tiles), fixed at RTL freeze | top floorplan |
| Tap arrivals within 10 ps | 5.51 ps at SS, 4.61 ps at FF (top of e20bcef at global route) | `scripts/tap_report.tcl` |
| Flat timing of both levels at SS and FF | tile-to-tile paths met: setup +333.3 ps and hold +158.4 ps at SS, +540.3 and +57.6 ps at FF; whole design -40.2 ps setup at SS (an input path of the top) and -0.1 ps hold at FF: **not met** | `scripts/flat_timing.tcl` on both sign-off runs |
| Insertion at most 595 ps, skew 100 ps | flat at SS (top of e20bcef): insertion 641.8 ps, skew 143.8 ps: **not met**; tile alone after the ECO 295.5 ps mean arrival, 110.2 ps skew | `scripts/clock_report.tcl`; tile sign-off run |
| SLVT at most 35% of cells | 0.58% of 103,685 tile cells after the ECO | `scripts/vt_mix.py` |
| Hold buffers under 10% of cell area | tile after the ECO 5.32% (10,481 buffers, 764.3 um2); top 3.49% (1,978 buffers, 144.2 um2) | `scripts/hold_buffers.py` |
| Static IR drop 3% (1% tile, 2% top) | tile 0.80% (5.6 mV); top 7.21% VDD, 7.30% VSS on the first grid: **not met**; reworked grid 1.17% VDD, 1.16% VSS at the bump feed (estimate) | sign-off runs of both levels; the reworked grid by OpenROAD on the placed top, not signed off |
| Scan chains shift | tile after the ECO: 4 chains of 3,315 or 3,316 flops pass, 0 bits wrong; top: all 26 chains passed on the databases of e9f58fa | `scripts/scan_shift.py` |
| No control output unknown after reset | 69 control outputs known for 400 cycles after a 6-cycle reset | `scripts/four_state.py` (in CI) |
| Global route overflow | 0 at both levels | flow logs |
| DRC, LVS, antennas | tile after the ECO: 0 router violations, signoff DRC 0 and LVS pass, ASAP7 has no antenna rules; top: 0 router violations, LVS pass, drc not run in this pass | sign-off runs of both levels |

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

- Tile sign-off after the ECO (commit 616a451) is open on output setup
  to `scan_out[0]` at SS in func (-15.3 ps; the flow times the scan outputs
  at ten cycles, sign-off's func mode at one) and on hold at FF of 31 south
  link inputs (-14.3 ps), whose 10 to 28 ps of setup slack leaves no room
  for a buffer.
- The top (e20bcef on the ECO tile's views) fails hold at FF (-7.3 ps,
  5 endpoints), clock slew at TT (71.3 ps on 4 pins), static IR (7.2% and
  7.3% against 2%, fed at 20 pin shapes on M9) and the levels check; its drc
  was not run in this pass, nor the scan shift of its chains on this
  database. Flat timing misses -40.2 ps of setup at SS on the top's input
  in_valid and -0.1 ps of hold at FF. Flat insertion is 641.8 ps (limit
  595) and skew 143.8 ps (limit 100).
- The routed tile alone has 111 ps of clock skew against the 100 ps limit.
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
