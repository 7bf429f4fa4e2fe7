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
extraction) give clock-to-output 17 to 57 ps lower at SS, and 13 to 29 ps
lower at FF, than the hand-off views from the sign-off parasitics. Their
setup, hold and clock arcs are the same. The top was built and signed off
on the flow's views. The cause of the difference was not found: the read
order, the parasitics file, the constraints and the wire settings of the
hand-off session all gave the hand-off values.

Not run
=======

The check has not run on the top rebuilt after this record, whose sign-off
is still to come. The difference is listed in the pending list under
``handoff_views``.
