Both levels rebuilt from an empty build
=======================================

Every result was built again from committed files, starting from an empty
build folder: the tile at commit f9811f1 (synthesis to views, ECO stage
included) and the top at commit 9caa346 on that tile's views, at four
threads for the flow and eight for detailed routing. Sign-off ran whole on
the tile, and on the top with every check but drc in one run and drc in a
run of its own.

Changes that went into this build
---------------------------------

- The flow now times the tile's ``scan_out`` ports at one cycle, as
  sign-off's func mode does. The last run read -15.3 ps there.
- The tile's clock tree is built from SLVT buffers (BUFx4, BUFx8 and
  BUFx12f), and so are the top's H-tree and its leaf trees. On the placed
  tile the latest flop moved from 337.5 to 295.6 ps and the mean from 284.7
  to 253.6 ps (placement estimate after the tree).
- The tile ECO puts a hold chain on an earlier input pin of the short path
  when the endpoint's own setup slack has no room. The same chain repair
  now runs on the top after global routing.
- The top's flops are balanced to the routed tile's mean register arrival
  (247.3 ps at SS), which the tile's view stage now writes, and no longer
  to the midpoint of the view's earliest and latest flop (249.5 ps).
- The top's power grid and bump feed of the record Top power grid and bump
  feed.

The first attempt ran the clock tree with the old command line, because
make had read the makefile before the buffer list was added. It was
stopped in global routing and the tile rebuilt from the tree.

Tile
----

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
   * - After the tree and its repair (placement estimate)
     - +0.3
     - +10.0 (5,858 hold buffers)
   * - Global route, before repair
     - -147.5
     - -31.9
   * - Global route, after repair
     - -18.8
     - -11.6
   * - Routed, extracted in the ECO stage
     - -43.3
     - -14.9
   * - ECO: 2 clock pins moved, setup repair, 1,277 hold buffers at 1,047
       endpoints (17 of them on an earlier pin), routed again (0
       violations, 43 minutes of routing, 32.1 GB)
     - +5.1 (flow's final report)
     - --
   * - Whole sign-off
     - +3.0 (SS)
     - +7.3 (FF)

The tile's sign-off verdict is SIGNOFF OPEN: 26 checks pass and only size
stays open (86,258 logic cells against 78,000). Figures from that run:
clock latency 264.2 ps mean at SS, skew 102.6 ps, port skew 37.9 ps, clock
slew 43.1 ps, power 71.9 mW, static drop 0.52% (3.6 mV), DRC 0, LVS pass.
The output path to ``scan_out[0]`` now meets, but with little room (the
sign-off setup figure of +3.0 ps). Its chain ends on a flop far from the
port, because the stitching walk ends wherever its serpentine ends.

The project's own scripts on the tile: scan shift passes on all four chains
(0 bits wrong, 346 s); hold buffers 8,366, 610.1 um2, 4.36% of
13,985.7 um2; SLVT 1.23% of 101,455 cells; utilization 54.53% of the core.

Top
---

The top was built on the tile views of this rebuild. The tile's routed mean
register arrival (247.3 ps at SS) set the balance target of the top's own
flops: with the SLVT H-tree the taps arrived at 211.0 ps after a trial
route, and four delay buffers ahead of the spine branch brought the top's
flops to 469.4 ps against a target of 458.5 ps. After global routing the
flow's repair left no endpoint under the hold margin, so the new chain step
added no buffer (``hold chains: 0 buffers at 0 endpoints``). Detailed
routing ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (top of e20bcef)
     - This build
   * - Tap arrivals at SS, spread
     - 5.51 ps
     - 211.5 to 213.1 ps, 1.56 ps (FF 1.71 ps)
   * - Sign-off setup, worst corner
     - met
     - +6.7 ps (SS)
   * - Sign-off hold, worst corner
     - -7.3 ps (FF, 5 endpoints)
     - +0.6 ps (FF)
   * - Clock slew at TT
     - 71.3 ps on 4 pins
     - 159.5 ps on 2 pins (``u_reset.rst_q2``)
   * - Flat insertion at SS
     - 641.8 ps
     - 589.0 ps
   * - Flat skew at SS
     - 143.8 ps
     - 124.2 ps
   * - Flat whole-design setup at SS
     - -40.2 ps
     - -17.0 ps
   * - Flat whole-design hold at FF
     - -0.1 ps
     - +6.5 ps
   * - Hold buffers
     - 3.49%
     - 2.06% (1,118)

The top's sign-off ran every check but drc in one run: 24 passed, and it
is open on clocks and levels. Its power and IR checks in that run left out
the tiles' power, because the tile's own run was being written again at
the time (``note: the power of dog_tile is only what Liberty and
power.macro_mw state``), and read a drop of 0.48%. They were run again on
their own once the tile's run had ended (``note: each dog_tile counts with
the 71.86 mW of its own run``): a drop of
1.29% (9.0 mV) against the top's 2%, at 445.8 mW in all. Added to the
tile's own drop by ``scripts/ir_levels.py``, the two levels read 1.76% on
VDD and 1.73% on VSS against 3%.

The clock slew miss is a placement fault: ``u_reset.rst_q2`` stands
119 um from the leaf buffer that drives it (``clkbuf_leaf_96_clk_top`` at
y = 391 um, the flop at y = 510 um). The tile's ECO moves such pins to a
near leaf, and the top needs the same step.

In flat timing the input delay of ``in_valid`` counts from the register
nearest the flat mean arrival, a tile register at 527.9 ps late, while the
top flop that captures it is clocked at 412 ps, so the path reads -17.0 ps
there and +6.7 ps in the top's own sign-off. The flat skew of 124.2 ps runs
from the top's earliest flop (464.9 ps) to the tiles' latest (589.0 ps):
the tile alone spreads its flops over 110.7 ps.

The project's own scripts on the top: scan shift passes on all 26 chains
(0 bits wrong, 1,348 s); hold buffers 1,118, 81.5 um2, 2.06% of
3,953.3 um2; SLVT 1.48% of 27,649 cells; utilization 79.19% of the core
with the tiles as macros. Flat timing at FF passes; at SS it fails on the
input path above.

Not run or not finished: the top's drc, started in a run of its own, had
not ended when this record was written. The top's record check was not run,
so its figures in runs/signoff.csv are those of commit e20bcef.

Rebuild on a new machine at commit a2a2c0b
------------------------------------------

Every result was built again on a new machine with an empty build folder,
at commit a2a2c0b: ``make ci`` first (which builds the tile through
placement), then ``make signoff`` with the same thread counts (four for the
flow, eight for the tile's detailed routing). The run was stopped once by
mistake in the top's global route and resumed with ``make top-route
top-bumps``, which kept every finished stage by its content stamp and
reran the top's global route. The sign-off runs and the project's scripts
were then started by hand, side by side, instead of in the order that
``make signoff`` runs them. The tile's inputs are those of commit 6e5d744.
The top's only change is that its synthesis keeps the six per-tile reset
flops (``flow/dog_filter/keep_reset.tcl``), which it used to merge into one.

The tile came out the same as before. Its routed picture is byte for byte
the one of 6e5d744, and its whole sign-off gave the same figures: SIGNOFF
OPEN, 27 checks passed, open on size alone, setup +3.5 ps at SS, hold
+1.8 ps at FF, 71.89 mW. Its setup at TT and FF read +83.0 and +122.0 ps,
where the README had carried +74.5 and +102.5 ps for 6e5d744. The runs of
6e5d744 are not on this machine, so the cause of that difference was not
traced. A first whole run of the tile, started beside the
top's detailed route, lost its routing check when memory ran out:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 973 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 86 STEP 2428 ;; ...
   SIGNOFF FAIL dog_tile (not signed off): 26 passed; failed: routing; open: size

The second whole run, after the route had ended, gave the verdict above.

In the top, each reset copy is placed in the spine at the height of its
tile's row (y = 73 to 76 um, 294 um and 514 um), instead of one flop for
all six. The top routed with 0 violations. Its sign-off ran every check but
drc in one run (``--record``) and drc in a run of its own.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 167 s
           fail slew/func/SS: 1 pins over; worst u_distribute.row_cfg[0][79]$_DFF_P_/D 0.345 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_distribute.row_cfg[0][79]$_DFF_P_/D 0.345 ns (at most 0.32)
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL dog_filter (not signed off): 26 passed; failed: electrical; open: levels; ... not run: drc

The drc run passed on 694 of the die's 3,468 windows in 75 minutes at
seven threads. The scan shift passed on all 26 chains of the top and all
four of the tile, and the flat timing, clock, IR, Vt, hold-buffer and
utilization scripts passed on these runs.

The slew miss is on one data pin. ``place6929`` (BUFx3) drives it through
30 fF of routed wire, with 110 ps of wire delay, on a path with 464 ps of
setup slack. The top has no ECO stage after routing, so the pin stays over
the limit and is listed in signoff/pending (``--only electrical`` then
reads OPEN). A buffer on that wire, or a
larger driver, placed and routed by an ECO stage like the tile's, is the
fix.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top of 6e5d744 (merged reset flop)
     - Top of a2a2c0b (six reset copies)
   * - Setup at SS / TT / FF (ps)
     - +37.9 / +139.2 / +187.9
     - +38.5 / +139.5 / +188.7
   * - Hold at SS / TT / FF (ps)
     - +13.9 / +5.4 / +1.6
     - +31.3 / +13.3 / +4.0
   * - Shift setup at SS
     - --
     - +7.99 ns
   * - Worst data slew at SS
     - under 0.32 ns
     - 0.345 ns on one pin
   * - Power, IR drop (VDD, VSS)
     - 445.9 mW; 1.24%, 1.29%
     - 446.1 mW; 1.24%, 1.29%
   * - Tap spread at SS, FF (global route)
     - 0.84, 0.91 ps
     - 0.84, 0.91 ps
   * - Flat tile-to-tile at SS, FF (setup / hold, ps)
     - +349.5 / +180.3, +552.3 / +78.0
     - +349.3 / +180.3, +552.1 / +77.9
   * - Flat whole design at SS, FF (setup / hold, ps)
     - +3.9 / +12.5, +157.4 / +1.8
     - +3.9 / +29.6, +159.4 / +1.8
   * - Flat insertion and skew at SS
     - 571.7 ps, 89.7 ps
     - 573.4 ps, 89.9 ps
   * - Static drop added across the levels (VDD, VSS)
     - 1.76%, 1.73%
     - 1.76%, 1.73%
   * - Hold buffers, SLVT
     - 4.75% (2,650), 1.36% of 29,163
     - 4.72% (2,649), 2.24% of 29,456
   * - Scan shift, top and tile
     - 26 and 4 chains pass
     - 26 chains pass (1,199 s), 4 chains pass (282 s), 0 bits wrong
