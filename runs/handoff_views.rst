==========================================
Hand-off views against flat timing
==========================================

``make handoff`` wrote the views of both levels from the signed-off
databases (tile of a2a2c0b, top of 46011b7) and their sign-off parasitics,
in 397 s at a peak of 1.96 GB. Each Liberty view was written in an OpenROAD
session of its own with one corner loaded, from the constraints without a
driving cell on the clock. ``make handoff-check`` then timed, at SS and FF,
the top with the tiles as their views against flat timing of the same
paths, and the top's own view against flat timing of the ingress and output
paths (684 s, 7.95 GB at most, in the flat sessions).

.. list-table::
   :header-rows: 1

   * - View
     - dog_tile
     - dog_filter
   * - GDS
     - 133 MB
     - 206 MB
   * - LEF
     - 152 kB, 907 pins, obstructions on M1 to M5
     - 55 kB, 317 pins, power pins on M9 (70 shapes a net)
   * - Liberty slow, typical, fast
     - 724, 723, 722 kB
     - 263 kB each
   * - Netlist
     - 12.4 MB
     - 3.7 MB
   * - SPEF SS, TT, FF
     - 161 MB each
     - 53 MB each
   * - SDC func, shift
     - 421, 395 kB
     - 135, 133 kB

Result
======

A positive difference means that the view is optimistic against flat
timing. The margin is the worst flat slack of the paths compared.

.. list-table::
   :header-rows: 1

   * - Corner
     - Tile views, setup and hold difference (margin), ps
     - Top view, setup and hold difference (margin), ps
     - Verdict
   * - SS
     - -24.5 (204.9), +75.5 (83.0)
     - +33.9 at ``in_valid`` (25.3), +43.8 (48.6)
     - fail
   * - FF
     - +16.4 (462.8), +33.6 (23.6)
     - +22.0 (159.8), +26.4 (41.1)
     - fail

The largest single differences at SS were -55.4 ps of setup at
``u_tile_0_0/meas_credit`` and +79.9 ps of hold at
``u_tile_2_1/post_data[102]``. Scan ports and the clock are left out,
because sign-off's case analysis on ``scan_en`` has no counterpart in a
Liberty view. With the fast tile view renamed as the slow one, the check
failed on the numbers (setup 230.6 ps against 204.9), and under its own
name it stopped on the library name.

Cause
=====

The views carry one clock-to-output table for each output, so a top that
times hold through them uses late delays where flat timing uses early ones,
and hold through the tile's outputs reads too good. The top view's input
arcs are about 35 ps more lenient than flat timing at SS, about the size of
the 5% derate on those paths, which the writer seems to leave out. That was
not proven. Until the views carry early and late arcs, hold across the
hierarchy is judged by flat timing (``scripts/flat_timing.tcl``), which
passes, and the integration notes say so.

The tile views that the flow wrote for the top's build
(``make tile-views``, the flow's own abstract step, from the flow's
extraction) gave clock-to-output 17 to 57 ps lower at SS, and 13 to 29 ps
lower at FF, than the hand-off views from the sign-off parasitics. The
cause was found later (next section): the hand-off views counted each
output's load twice.

Derates, loads and the comparison, on the top of bd39381
=========================================================

The views were rewritten and compared again on the tile of a2a2c0b and the
top of bd39381 (their sign-off parasitics), with three changes to
``scripts/handoff_views.tcl`` and ``scripts/view_check.tcl``:

* **Derated checks.** OpenSTA's ``write_timing_model`` sets the
  constraints' timing derates aside while it writes, so the setup and hold
  arcs it gives each input left out the on-chip variation that flat timing
  applies inside the block. The writer now recomputes each input's margins
  from its worst path with the writer's own formula, first without the
  derates, where all 1,744 checks of the tile and 632 of the top equal the
  written values within 0.001 ps, and then with them, which replace those
  values. Derated, the tile's setup arcs grow by up to 51.5 ps at SS
  (``scan_en``) and its hold arcs by up to 26.6 ps (``cross_rx_data[84]``);
  the top's by up to 44.1 and 37.7 ps. A parent derates a view's delay arcs
  as it derates any cell, so those stay as written.
* **Each load counted once.** The writer sets the ports' loads aside while
  it works, but OpenSTA keeps the parasitics that it reduced with those
  loads when the constraints were first timed; a later ``set_load`` does
  not change them, a new ``read_spef`` does. In a session of the top at SS,
  ``out_data[105]`` arrived at 690.7 ps with its 10 fF load, still 690.7 ps
  after ``set_load 0``, and 663.1 ps once the parasitics were read again,
  while its view gave 716.8 ps at 10 fF. The writer now takes the output
  loads off and reads the parasitics again before it writes. The tile's
  clock-to-output tables are then equal, value for value, to those of the
  views that the flow wrote for the top's build (``cross_tx_valid`` at SS,
  ``south_tx_data[35]`` at FF), which explains the difference above: the
  flow's views, on which the top was built and signed off, were right.
* **Slack from path ends.** The flat side took each tile pin's worst slack
  from the slack property of its loads, and that property is not the worst
  path through the pin: at FF, ``u_tile_0_0/north_rx_data[35]`` read
  119.6 ps of hold slack at its load, while ``report_checks -through`` the
  pin gave 78.6 ps (launched in tile 1_0, through the tile's hold buffers
  into ``u_north_rx.arrival_data[35]``). The check now reads, on both
  sides, the worst path through each group of tile ports (``-through`` in
  flat timing and at the views' outputs, ``-to`` at the views' inputs) and
  the worst path from each top input, and checks once that a path end's
  slack equals an output's own in ps. Per-pin differences are no longer
  given.

.. list-table::
   :header-rows: 1

   * - Step (run)
     - Tile views at SS, setup and hold (flat margin)
     - Top view at SS
     - Tile views at FF
     - Top view at FF
   * - Derated checks only, flat per pin
     - -52.7 (220.8), +76.1 (84.8)
     - -24.4 (6.3), +43.2 (45.8)
     - -22.5 (461.2), -18.3 (23.3)
     - -10.8 (129.0), +24.0 (39.7)
   * - Loads counted once, flat per pin
     - +13.7 (220.8), -29.3 (84.8)
     - -12.4 (6.3), +21.6 (45.8)
     - +8.8 (461.2), -30.3 (23.3)
     - +10.6 (129.0), +11.6 (39.7)
   * - Slack from path ends (release build)
     - +13.7 (220.8), +14.9 (84.8)
     - -12.4 (6.3), +21.6 (45.8)
     - +8.8 (461.2), +8.7 (23.3)
     - +10.6 (129.0), +11.6 (39.7)

Figures in ps; a positive figure means that the view gives more slack than
flat timing. The flat margins are those of the top of bd39381, whose
whole-design setup at SS is +3.9 ps and whose ports' worst is +6.3 ps. The
first two rows ran in the main checkout; the last in the release clone
(run record Release 1.0 build from a fresh clone), on the same databases,
where the check passes at FF and fails at SS.

The tile views then followed flat timing within 13.7 ps of setup and
14.9 ps of hold at SS, and within 8.8 and 8.7 ps at FF. The top view's
input setup was 12.4 ps pessimistic at ``out_ready`` against a flat margin
of 6.3 ps, a listed miss (``handoff_views``) until the next section found
its cause.

Input drivers and output wires (release build, commit 8782ff0)
==============================================================

The path reports of ``out_ready`` in the view writer's session and in a
parent session with the top's view gave the cause. The earlier guess,
clock reconvergence, was wrong: sign-off's own report of the top's input
paths shows ``clock reconvergence pessimism 0.0000``.

* **Inputs.** The writer's session drives every data input from the
  constraints' driving cell (``BUFx4_ASAP7_75t_L``), and
  ``write_timing_model`` counts that cell into the input's setup and hold
  arcs: at SS the worst setup path from ``out_ready`` took 14.8 ps from its
  input delay to the first buffer's pin, which the arc carried (+2.2 ps),
  and a parent then puts its own driver in front of the view's pin
  (10.1 ps). The driver was counted twice, so setup read 12.4 ps short and
  hold 13.0 ps long. ``scripts/handoff_views.tcl`` now holds the driving
  cells back while it reads the constraints and drives each input with the
  transition that its cell gives into the pin's capacitance (up to 42.0 ps
  at SS at the top, 59.3 ps at the tile), found in a separate ``sta``
  session. The parent adds the cell's delay, and the wire from the pin into
  the block stays in the arc.
* **Outputs.** The writer's clock-to-output tables leave out the wire
  resistance between an output's driver and its load. With the derates
  off, ``out_data[4]`` reached its port at 662.1 ps with a 49.6 ps
  transition at 10 fF, where its table gave about 653 ps and 18 ps.
  OpenSTA also keeps the parasitics that it reduced with the previous
  load. Each output's four tables are now timed again at every index of
  the table, with the parasitics read again at each. The port gets the
  index less the view's own pin capacitance, because a parent indexes the
  table by the whole net's capacitance, that pin included. At the largest
  indices the change reaches 1.2 ns (top ``scan_out[15]`` at 737 fF) and
  3.3 ns (tile ``scan_out[0]`` at 1,475 fF), the delay of a long, resistive
  port wire into such a load.

``make handoff`` on the release build (commit 86320bd, same view writer as
8782ff0) wrote the views in 35 minutes, about 10 minutes a tile corner and
2 a top corner. Each view's checks still equal the writer's within 0.002 ps
before the derates. ``make handoff-check`` then passed at both corners:

.. list-table::
   :header-rows: 1

   * - Views (run)
     - Tile views at SS, setup and hold (flat margin)
     - Top view at SS
     - Tile views at FF
     - Top view at FF
   * - Loads counted once, slack from path ends (release build, eb829ae)
     - +13.7 (220.8), +14.9 (84.8)
     - -12.4 (6.3), +21.6 (45.8)
     - +8.8 (461.2), +8.7 (23.3)
     - +10.6 (129.0), +11.6 (39.7)
   * - Inputs by transition, outputs timed at each load (release build,
       86320bd)
     - +12.6 (220.8), +14.3 (84.8)
     - -4.4 (6.3), +22.4 (45.8)
     - +7.9 (461.2), +8.4 (23.3)
     - -2.4 (129.0), +12.5 (39.7)
   * - The flow's tile views, on which the top was built and signed off
       (same check)
     - +34.7 (220.8), +35.8 (84.8)
     - --
     - +20.9 (461.2), +22.0 (23.3)
     - --

Every difference is now inside its flat margin, and the ``handoff_views``
row has left ``signoff/pending``. Two differences remain, both within
margin. Each output still has one clock-to-output table, from the late
path, so hold at the outputs reads up to 22.4 ps optimistic at SS
(``out_valid``) and 14.3 ps at the tiles' link outputs. The top view's
input setup is 4.4 ps pessimistic at ``out_ready``, which was not analysed
further.

The flow's own tile views (the abstract step of the tile flow) carry all
three faults: no derates in their checks, each input's driver counted in,
and no wire in front of the load. The top was placed, routed and signed
off on them, so the top's sign-off reads up to 34.7 ps of setup and
35.8 ps of hold more slack at the tiles' ports than flat timing at SS, and
20.9 and 22.0 ps at FF. Flat timing of the same databases passes, with
+345.8 and +179.7 ps at SS and +552.1 and +74.8 ps at FF on the paths
between tiles.
