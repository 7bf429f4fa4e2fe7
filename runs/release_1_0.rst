=====================================
Release 1.0 build from a fresh clone
=====================================

A clone of main was built with its own ``build/`` folder, empty when the
build began, and judged with the sign-off command and the project's own
scripts. This record gives what ran, in what order, and what each run
measured.

What ran
========

The clone began at commit 1df58ae with an empty ``build/``. Its tile flow
ran synthesis to global route (53 minutes); the detailed route was then
stopped for memory, because it ran beside the main checkout's top route
(33 GB and 34 GB on a 47 GB machine). The clone was brought to commit
db9ff75 (no tile flow input changed between the two: the stage stamps,
which hash every input's content and command, matched) and ``make signoff
SIGNOFF_FLAGS="--release --record"`` resumed it: the tile from detailed
route, then the top from synthesis. Commit eb829ae, which changed only the
hand-off view scripts, the view check and the Makefile's ``release``
target, was merged into the clone before any hand-off view was written.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Tile synthesis to global route
     - 53 min (commit 1df58ae)
   * - Tile detailed route, ECO repair, ECO route, final, views
     - 42, 4, 44, 6 and 3 min
   * - Top synthesis to global route
     - 23 min
   * - Top detailed route, ECO repair, ECO route, final
     - 41, 2, 36 and 8 min

Both levels came out as the main checkout had built them: the top's final
database has the same MD5 sum (3afac9e6...) as the top of bd39381 in the
main checkout, and the tile's ECO logs, final timing and Liberty views are
the same as those of the tile of a2a2c0b (its database differs in bytes
only). The figures below therefore also stand for those builds.

The sign-off command refused the combined flags (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``),
so ``make signoff`` built both levels but ran neither sign-off. The
Makefile now takes ``--record`` alone, and ``make release`` runs the
release bars afterwards. The runs were then started by hand, one at a
time. Two whole runs of the top side by side, or one beside a detailed
route, run out of memory: the sign-off process alone held 12.8 GB for the
top, and its routing check 13.7 GB. The tile's first release run lost its
routing check to the kernel's out-of-memory killer beside the top's
detailed route (ERROR routing, every other check passed), and the top's
first record run was stopped by it beside the tile's release run and two
Verilator builds; both were run again with nothing heavy beside them. The
tile's first release start was stopped at once, because the clone's folder
had no copy of the specification's lock to compare (lock N/A), and started
again where it has one. The runs below are the complete ones.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - Tile, ``signoff run signoff/dog_tile.toml --release``
     - SIGNOFF PASS, 29 passed (not applicable: frozen, antenna, rebuilt,
       levels, faults); the lock compared with the specification's
     - 27 min at 6 cores, 12.1 GB
   * - Top, ``signoff run signoff/dog_filter.toml --record`` (whole run)
     - SIGNOFF PASS, 29 passed (not applicable: frozen, antenna, rebuilt,
       faults, record); drc inside the run on 694 of 3,468 windows
       (4,213 s); 13 figures written to ``runs/signoff.csv``
     - 70 min at 8 cores, 19.0 GB
   * - Top, ``signoff run signoff/dog_filter.toml --release``
     - not run yet: it compares its figures with the record
       that the top's whole run writes, so it can only follow that run,
       and both take about 80 minutes
     - --

The tile's figures equal the record's (``runs/signoff.csv``): setup
+3.5 ps at SS (the input ``meas_valid`` to ``meas_data_q[12]``), +74.5 at
TT and +102.5 at FF; hold +31.7, +14.8 and +1.8 ps.

The top's figures, from its whole run (``runs/signoff.csv`` now holds
them):

.. list-table::
   :header-rows: 1

   * - Figure
     - Top of 46011b7 (earlier record)
     - Release build (top of bd39381)
   * - Setup at SS / TT / FF (func)
     - +31.4 / +141.8 / +195.6 ps
     - +13.8 / +112.6 / +164.8 ps (``in_valid``, against its port budget)
   * - Hold at SS / TT / FF (func)
     - +36.2 / +21.6 / +12.1 ps
     - +36.6 / +22.4 / +11.4 ps (``in_data[87]`` at FF)
   * - Setup in shift at SS, inputs and outputs
     - +8.906 and +8.824 ns
     - +8.911 and +8.800 ns
   * - Port registers' offset from their mean clock, SS / FF
     - 11.0 / 10.2 ps
     - 11.0 / 10.1 ps (mean 475.8 and 312.8 ps)
   * - Static IR drop, VDD / VSS (top alone)
     - 1.24% / 1.29%
     - 1.24% / 1.58%
   * - Standard-cell area, wire length, power
     - 4,380.3 um2, 411,270 um, 446.3 mW
     - 4,364.5 um2, 409,756 um, 446.3 mW

The setup margin at SS fell from +31.4 to +13.8 ps, on the ingress path
from ``in_valid`` (whose budget counts from the port registers' mean clock
arrival) to ``u_ingress.skid_data[23]``; the flow's own figure for this top
was +16.0 ps. The path has not been analysed further.

The project's scripts on this build
===================================

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make scan-check``
     - tile: 4 chains of 3,315 or 3,316 flops, 0 bits wrong (296 s); top:
       26 chains, 0 bits wrong (1,193 s)
   * - ``make four-state-check``
     - 69 control outputs known for 400 cycles after a 6-cycle reset (26 s)
   * - ``make top-taps``
     - spread 3.30 ps at SS and 2.91 ps at FF (late), 2.97 and 2.62 ps
       (early), limit 10 ps; every tree net on M6 and M7 at 160 nm
   * - ``scripts/clock_report.tcl`` (flat, SS)
     - insertion 572.3 ps (limit 595), skew 89.9 ps (limit 100); the tile
       alone 337.8 and 86.6 ps
   * - ``scripts/flat_timing.tcl``
     - SS: tile to tile setup +345.8 ps, hold +179.7 ps; whole design
       +3.9 and +31.7 ps. FF: tile to tile +552.1 and +74.8 ps; whole
       design +129.0 and +1.8 ps. Met at both corners
   * - ``scripts/utilization.py``
     - tile 51.96% placed (target 53%, 48 to 58%), 54.55% routed; top
       79.32% of its core with the tiles as macros
   * - ``scripts/hold_buffers.py``
     - tile 4.38% (8,402 buffers, 612.7 um2), top 4.44% (2,661, 194.0 um2),
       limit under 10%
   * - ``scripts/vt_mix.py``
     - SLVT 1.21% of the tile's 101,546 cells and 1.60% of the top's
       31,176, limit 35%
   * - ``scripts/ir_levels.py``
     - VDD 12.29 mV (1.756%), VSS 12.13 mV (1.733%) across both levels,
       limit 3%; the tile 0.52% and 0.45%, the top 1.24% and 1.58%
   * - ``make handoff``, ``make handoff-check``
     - views of both levels, each Liberty view's checks equal to the writer's
       within 0.001 ps before the derates; against flat timing, FF passes
       (tile views within 8.8 ps, top view within 11.6 ps) and SS fails on
       the top view's input setup at ``out_ready``, 12.4 ps pessimistic
       against a flat margin of 6.3 ps (listed as ``handoff_views``; run
       record Hand-off views against flat timing)
   * - ``make gate-frame`` (main checkout, same top database)
     - 23 seeds and 8 targeted clock-gate runs, each 3,073 of 3,073 beats
       matched, 0 failed (1,825 s)

Not run
=======

* The top's release run (above).
* Flat insertion and skew at FF: the clock report times SS only.
* DRC outside the windows that sign-off drew, and LVS of devices (the kit
  has no LVS deck).
