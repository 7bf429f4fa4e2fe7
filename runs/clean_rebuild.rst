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
