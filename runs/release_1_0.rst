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
again where it has one.

The top's release run then ran alone at commit ac0daa7 and said SIGNOFF
PASS, 30 passed, the record check included (74 minutes, 18.7 GB). The view
writer was corrected next (commit 8782ff0; run record Hand-off views
against flat timing, section Input drivers and output wires) and
``signoff/pending`` emptied (commit 86320bd), and the clone was brought to
86320bd. There ``make handoff`` wrote every view again, ``make
handoff-check`` passed at SS and FF, and both levels' release runs were
made again, so that every release run names one commit. No sign-off input
changed from ac0daa7 to 86320bd: the two top release reports list the same
hash for each of their 34 inputs.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - Tile, ``signoff run signoff/dog_tile.toml --release`` (commit
       86320bd)
     - SIGNOFF PASS, 29 passed (not applicable: frozen, antenna, rebuilt,
       levels, faults); the lock compared with the specification's, the
       record check passed; drc on 89 of 441 windows
     - 38 min at 4 cores, 12.1 GB
   * - Top, ``signoff run signoff/dog_filter.toml --record`` (whole run,
       commit ac0daa7's inputs)
     - SIGNOFF PASS, 29 passed (not applicable: frozen, antenna, rebuilt,
       faults, record); drc inside the run on 694 of 3,468 windows
       (4,213 s); 13 figures written to ``runs/signoff.csv``
     - 70 min at 8 cores, 19.0 GB
   * - Top, ``signoff run signoff/dog_filter.toml --release`` (commit
       86320bd)
     - SIGNOFF PASS, 30 passed (not applicable: frozen, antenna, rebuilt,
       faults); the lock compared, the record check passed (15 of 15), drc
       on 694 of 3,468 windows (4,338 s)
     - 73 min at 8 cores, 19.4 GB

Earlier complete runs with the same inputs: the tile under the release
bars at 6 cores (SIGNOFF PASS, 29 passed, 27 min) and the top under the
release bars at commit ac0daa7 (SIGNOFF PASS, 30 passed, 74 min).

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
was +16.0 ps. The sign-off path report at SS gives its parts:

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - Reference clock, late (``u_collect...entry[3][52]``), plus the 450 ps budget
     - 957.9
   * - Data, port to ``D``: input buffer, AND4x1, three buffers that fan
       ``in_valid`` out to the skid register's 56-bit loads, NOR2, AO21 and a
       hold buffer (22.5 ps)
     - 332.4
   * - Capture clock, early, one period later
     - 1,347.2
   * - Uncertainty and setup time
     - -43.2
   * - Slack
     - +13.8

The skid register's early clock is 69.7 ps before the reference
register's late one: about 48 ps of that is the 5% late and early derates
on the tree, and about 21 ps is the skid register's earlier leaf. The
earlier build's reports were not kept, so which of these parts moved
between the two builds was not found.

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
   * - ``make handoff``, ``make handoff-check`` (commit 86320bd)
     - views of both levels in 35 min, each Liberty view's checks equal to
       the writer's within 0.002 ps before the derates; against flat
       timing, SS passes (tile views within 12.6 ps of setup and 14.3 ps of
       hold, margins 220.8 and 84.8 ps; top view within 4.4 and 22.4 ps,
       margins 6.3 and 45.8 ps) and FF passes (7.9 and 8.4 ps, margins
       461.2 and 23.3 ps; 2.4 and 12.5 ps, margins 129.0 and 39.7 ps). Run
       record Hand-off views against flat timing
   * - ``scripts/clock_report.tcl`` at FF (flat, top, script of 85e0611
       on the same build)
     - insertion 425.6 ps, skew 111.2 ps (figures only: the specification
       measures both at SS); the top's flops 314.4 to 348.2 ps late, the
       tiles' 340.5 to 425.6 ps (324.8 s, 7.9 GB)
   * - ``make gate-frame`` (main checkout, same top database)
     - 23 seeds and 8 targeted clock-gate runs, each 3,073 of 3,073 beats
       matched, 0 failed (1,825 s)

Views
=====

.. list-table::
   :header-rows: 1

   * - View
     - dog_tile
     - dog_filter
   * - GDS
     - 127 MB
     - 197 MB
   * - LEF
     - 152 kB
     - 56 kB
   * - Liberty slow, typical, fast
     - 708 kB each
     - 260 kB each
   * - Netlist
     - 12 MB
     - 3.6 MB
   * - SPEF SS, TT, FF
     - 154 MB each
     - 51 MB each
   * - SDC func, shift
     - 412, 388 kB
     - 144, 144 kB

Not run
=======

* DRC outside the windows that sign-off drew, and LVS of devices (the kit
  has no LVS deck).
* The hand-off views at TT were not compared with flat timing.
