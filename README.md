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

The picture shows the routed tile of commit a2a2c0b after its ECO stage
(206.1 x 209.5 um): the SRAM columns at the west edge, in the middle and at
the east side, each with its state macro below a 29 um gap and its
accumulator above it, and the logic regions between them. The routed top
of the same run, with the tiles drawn from their abstract, is
runs/top_routed.png; `make pictures` draws both.

## Status

The RTL is frozen at commit 624cf2a, with the outlines in the specification's
section RTL freeze. CI runs the coverage check from there on.

The design is not signed off. The figures below come from the run record
Both levels rebuilt from an empty build (section Rebuild on a new machine
at commit a2a2c0b): both levels built again from committed files at commit
a2a2c0b, the tile routed and repaired by its ECO stage and the top on that
tile's views, each routed with 0 router violations. The tile came out the
same as at commit 6e5d744, and its whole sign-off passes every check but
size, on which it is open. The top's sign-off ran every check but drc in
one run and drc in a run of its own. It fails electrical on one data pin's
slew at SS, which is listed as a miss, and is open on levels, because the
tile is open on size. Flat timing of both levels meets at SS and FF. Where
a figure comes from an earlier run, the table says so.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Clock 909 ps at SS, 0.63 V, 100 C, 5% OCV | sign-off setup: tile +3.5 ps at SS, +83.0 at TT, +122.0 at FF, shift +9.09 ns; top +38.5 ps at SS, +139.5 at TT, +188.7 at FF, shift +7.99 ns | sign-off runs of both levels |
| Hold at SS and FF | sign-off hold: tile +31.7 ps at SS, +14.8 at TT, +1.8 at FF; top +31.3 ps at SS, +13.3 at TT, +4.0 at FF | sign-off runs of both levels |
| Frame within 8,000 cycles | 5,582 (workload, two frames), 6,272 (converging motion at the clamp) | `signoff run --only bench` |
| Bench, bit exact against the model | 11 of 11 bench items pass in the tile's and the top's sign-off runs | `signoff run` (bench) |
| Mutants: 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (3 survivors, 2 shown to change no output) | `signoff run --only mutants` |
| Coverage 90% of lines and branches | 100% of 1,254 lines and 482 branches | `signoff run --only coverage` |
| Tile cells (planned 52,000, at most 1.5 times) | 86,258 logic cells (93,319 in all) after synthesis: **not met** | `signoff run --only size` |
| Tile utilization 53% | 52.0% placed, 54.55% routed (top 79.23% of its core with the tiles as macros) | `scripts/utilization.py` |
| Tile outline roughly square | 206.064 x 209.520 um die, 43,174.5 um2, fixed at RTL freeze | tile floorplan |
| Top outline | 502.956 x 671.760 um die, 337,865.7 um2 (two columns of three tiles), fixed at RTL freeze | top floorplan |
| Tap arrivals within 10 ps | 0.84 ps at SS (179.9 to 180.8 ps), 0.91 ps at FF, at global route | `scripts/tap_report.tcl` (`make top-taps`) |
| Flat timing of both levels at SS and FF | tile-to-tile paths: setup +349.3 ps and hold +180.3 ps at SS, +552.1 and +77.9 ps at FF; whole design: +3.9 and +29.6 ps at SS, +159.4 and +1.8 ps at FF; met | `scripts/flat_timing.tcl` on both sign-off runs |
| Insertion at most 595 ps, skew 100 ps | flat at SS: insertion 573.4 ps, skew 89.9 ps, met (top flops 501.2 to 542.1 ps, tile flops 483.6 to 573.4 ps); the tile alone 337.8 ps and 86.6 ps | `scripts/clock_report.tcl` |
| SLVT at most 35% of cells | tile 1.21% of 101,546 cells, top 2.24% of 29,456 | `scripts/vt_mix.py` |
| Hold buffers under 10% of cell area | tile 4.38% (8,402 buffers, 612.7 um2); top 4.72% (2,649 buffers, 193.1 um2) | `scripts/hold_buffers.py` |
| Static IR drop 3% (1% tile, 2% top) | tile 0.52% on VDD and 0.45% on VSS; top 1.24% on VDD and 1.29% on VSS, fed at the bumps with each tile at its run's 71.9 mW; added across the levels 1.76% on VDD and 1.73% on VSS | sign-off runs of both levels; `scripts/ir_levels.py` |
| Scan chains shift | tile: 4 chains of 3,315 or 3,316 flops pass, 0 bits wrong; top: all 26 chains pass, 0 bits wrong (1,199 s) | `scripts/scan_shift.py` |
| No control output unknown after reset | 69 control outputs known for 400 cycles after a 6-cycle reset | `scripts/four_state.py` (in CI) |
| Global route overflow | 0 at both levels | flow logs |
| DRC, LVS, antennas | tile: 0 router violations, sign-off routing, DRC and LVS pass; top: 0 router violations, sign-off routing, LVS and drc pass (drc on 694 of its 3,468 windows, 75 min at seven threads, in a run of its own); ASAP7 has no antenna rules | sign-off runs of both levels |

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
| `make gate-frame` | a smoke frame on the routed netlists of both levels for each of 23 seeds, each from random bits shifted into every scan chain and a reset of the minimum length, then one frame for each clock gate with a reset term, from a preload in which only that term opens the gate during reset (outside CI) |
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

- The tile is open on size: 86,258 logic cells against the 78,000 that
  the size check allows (the planned 52,000 and half again). Ten synthesis
  settings on the frozen RTL gave at best 83,961 (run record Tile size
  under synthesis settings), so the fix lies in the RTL, most likely one
  update lane at a three-cycle slot in place of two half-lanes at four.
  That is an architecture change after RTL freeze and has not been made.
  The miss stays open, and with it the top's levels check, which needs a
  tile sign-off run that says PASS.
- The top fails sign-off's electrical check on one pin: the data input of
  `u_distribute.row_cfg[0][79]` sees 0.345 ns of slew at SS against
  0.32 ns, behind a BUFx3 with 110 ps of routed wire. The top has no ECO
  stage after routing yet, and this miss is listed in signoff/pending.
- Hold at FF is the thinnest margin: +1.8 ps in the tile (a scan path into
  `g_bank[3].u_bank_unit.slot_data[46]`, a flop that the ECO moved to a
  later leaf), +4.0 ps at the top and +1.8 ps flat. Setup at SS is +3.5 ps
  in the tile (the input `meas_valid` to `meas_data_q[12]`, against its
  port budget) and +3.9 ps flat.
- The top's synthesis keeps the six per-tile reset flops of `u_reset`
  (`flow/dog_filter/keep_reset.tcl`), as the RTL gives them. Up to commit
  6e5d744 it merged them into one flop that reached all six tiles through a
  buffer tree.
- The H-tree is routed globally without its 160 nm rule (the global router
  read a demand of 99 tracks against 22 at the root buffer with it, and
  stopped); the rule is on for the parasitic estimates and the detailed
  router (`flow/dog_filter/tree_rule.tcl`). Sign-off's routing check
  notes that nets with a non-default rule were held to the LEF's spacing,
  not to that rule's.
- The bench takes 26.5 to 30.3 s on a quiet machine, but 39.7 s and 44 s
  (in a local CI run beside six synthesis runs) under
  load, over the 40 s that sign-off asks for all runs together. The
  check still passed.
- Three mutants survive: the sequencer's arming moves a header within a
  cycle the specification leaves free, and two were shown to change no
  output (run record Bench against the mutant survivors).
- Review row 3's gate-level runs (`make gate-frame`): seeds 1 to 23 each
  shift random bits into all 26 chains, reset for the minimum 6 cycles and
  match all 3,073 beats of the smoke frame, on the routed netlists of
  30c7024, of 039edd6 and of 6e5d744. A random start seldom closes a clock gate during
  reset, so these seeds caught a gate without its reset term in 5 of 33
  runs (the prediction stage's second gate) or in none of 23 (the update
  lanes' gate). The run now adds one targeted run for each clock gate whose
  enable has a reset term, eight in the tile (each applied in all six tiles
  at once) and none at the top. It learns the state that a reset leaves by
  shifting it out of the netlist, holds the flops in the cone of the gate's
  enable at that state, so that only the reset term can open the gate, and
  sets the flops behind the gate away from their reset values. After the
  6-cycle reset it shifts the state out again and requires every flop behind
  the gate that the netlist resets to hold its reset value, then runs the
  smoke frame from the same preload. On copies of the routed databases of
  the top at 039edd6 and the tile at 6e5d744, and again on the routed
  netlists of both levels at 6e5d744 (1,711 s at four jobs), all 23 seeds
  and all eight targeted runs pass, and each targeted run fails on a tile
  netlist with the
  reset term taken out of its own gate's enable (run record Gate-level
  frames with targeted preloads). From these preloads the frame alone
  fails only for the two lane gates. For the receiver queues and the
  prediction gates the unreset flops changed no output of the smoke frame,
  and only the read-back catches them. Still uncovered: the runs are
  two-state and zero-delay, the reset state is learned from the netlist
  under test, and a gate's other enable terms are not targeted. Rows 7 and
  14 rest on a tile assertion and on the link model, because the ports
  cannot show the cycle or set up the race.
