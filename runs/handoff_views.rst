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

The tile views now follow flat timing within 13.7 ps of setup and 14.9 ps
of hold at SS, and within 8.8 and 8.7 ps at FF. The top view's input setup is 12.4 ps pessimistic at
``out_ready`` against a flat margin of 6.3 ps. The likely cause, not
proven by a path report: the view's setup arc carries
the late and early derates over the whole clock path from ``clk`` to the
capturing flop, while flat timing gives back the part that the port's
reference flop shares with it (clock reconvergence pessimism removal),
which a view cannot know. The view still reads more slack than flat timing
for hold at the top's outputs (+21.6 ps at ``out_valid``, within its
margin), because each output has one clock-to-output table, from the late
path. The check stays strict on both signs, so the pessimistic input setup
is a listed miss (``handoff_views``).
