Tile ECO on the routed database
===============================

The routed tile of commit f6bfa75 failed sign-off on setup at SS (-48.9 ps,
64 endpoints), hold at TT and FF (-8.7 and -22.2 ps), the port skew of one
register (``tile_col_q``, 59.4 ps against 45.45), the clock slew of one pin
(74.9 ps at TT against 60) and a scan input without a port buffer
(``scan_in[3]``). This record covers the ECO stage that the flow now runs
between detailed routing and the final report (``make tile-eco``), as built
at commit 616a451 on the routed database of f6bfa75, at four threads for the
repair and eight for the route.

What the stage does
-------------------

``flow/eco/eco_repair.tcl`` reads the routed, filled database, extracts it
with the platform's rules and reads the parasitics for each corner, with the
tile's constraints in the flow's own mode (scan enable free) and the
sign-off's buffer on the clock port. It then

- moves the clock pin of each port register whose slow-corner arrival lies
  more than 40 ps from the mean of all flop clock pins to a leaf of its own
  tree within 40 um whose flops arrive within 15 ps of the mean;
- moves each flop clock pin whose slew is over 55 ps at SS to the nearest
  leaf of its own tree;
- buffers each input port that meets logic directly;
- repairs setup with a 10 ps margin, without buffer removal and cloning;
- pads every endpoint under a 12 ps hold margin with a chain of buffers at
  its pin, as many as its slack asks for at 9 ps a buffer and no more than
  its setup slack allows at 30 ps a buffer;
- legalises the new and resized cells only.

``flow/eco/eco_route.tcl`` takes every signal wire off, routes the whole
tile again from the global routes, fills the rows and fails on any router
violation or unrouted net.

What was tried first and why it changed
---------------------------------------

- The resizer's hold repair gave no gain: nets that it splits keep their
  extracted parasitics in the timer, so 831 buffers left the worst hold at
  -45.1 ps and were all taken back. The chains above replace it; their
  result is judged by sign-off only.
- Setup repair with buffer removal stopped with GRT-0013 on a merged net
  whose estimate had read the slack 290 ps worse.
- Buffer insertion stopped in the placer (a floating-point exception) until
  the placer had run once; it now runs first with every cell locked.
- Keeping the untouched nets' wires, the router took up every net from its
  guide as well and read 2,066,565 violations at 60% of its first pass
  (36 GB), so it was stopped and the stage now reroutes every net.
- A port-skew target of 35 ps moved 114 clock pins and made hold worse
  (-59.0 ps); at 40 ps with the 40 um reach it moved four port registers,
  and two pins for slew.

Result
------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
   * - Routed tile, extracted here, before the edits
     - -49.1
     - -22.2
   * - After 6 clock pin moves and 1 port buffer
     - -49.1
     - -59.0
   * - After setup repair (131 cells resized, 107 of them by Vt, 15
       buffers, 11 pin swaps)
     - -3.9
     - -59.0
   * - After 1,062 hold buffers at 973 endpoints (40 left without one, all
       south link inputs to ``u_south_rx.arrival_data``), as this session
       reads them
     - -3.9
     - -13.1
   * - Flow's final report, routed again (0 violations, 46 minutes, 31.9 GB)
     - +6.9
     - -13.7
   * - Whole sign-off run on the tile
     - func setup met at SS; output setup -15.3 (``scan_out[0]``, func, SS)
     - -14.3 at FF (31 endpoints, -0.165 ns in all, the south link inputs)

The whole sign-off run on this tile passed clocks (port skew and clock
slew), electrical (every input port buffered), DRC, LVS, IR, equivalence and
the gate-level simulation. It fails only the record check, because its slack
figures moved, and the pending rows for clocks and electrical, which no
longer fail; it is open on size and slack.

The project's own scripts on this tile: scan shift passes on all four
chains (0 bits wrong, 304 s); hold buffers 10,481, 764.3 um2, 5.32% of
14,372.8 um2; SLVT 0.58% of 103,685 cells.

Open on the tile
----------------

- The south link's arrival flops have 10 to 28 ps of setup slack at SS and
  up to -14.3 ps of hold at FF against the link's -25 ps hold budget, so no
  buffer fits. Placing them nearer the south link pins, or a budget from
  flat timing, is the next step.
- The flow times ``scan_out`` at ten cycles, and sign-off's func mode at
  one: the flow constraints should time it as sign-off does.

Setup misses at the bank slot data
----------------------------------

The tile of commit 6982b7e missed setup at SS by 8.1 ps on
``g_bank[3].u_bank_unit.slot_data`` flops, captured ahead of the mean
clock. Commit 5c23d24 moves the clock pin of each setup miss clocked over
12 ps ahead of the mean to a later leaf, which moved 15 of those flops. Its
route ended with one M2 spacing violation reported by the router between
the edge of ``g_bank[2].u_accumulator.u_ram`` and ``net18887``. Three
rounds of routing, the last with the wires of 1,070 nearby nets taken off,
left it in place (about 1 h 50 min in all, 31.9 GB peak). The written database
has no M2 wire, via or patch of that net within 2 um of the spot (the
nearest is its M3 riser 1.9 um to the west), so commit 30c7024 counts a
router violation only where one of its named nets has a shape on its layer
within 0.1 um of its box. The uncounted one is written to
``5_5_eco_route_unconfirmed.rpt``. The same database, through the final
report and views, then ran the whole sign-off.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, tile)
     - Commit 6982b7e
     - Commit 30c7024
   * - Setup at SS / TT / FF (ps)
     - -8.1 / +75.2 / +104.1
     - -10.7 / +83.3 / +119.2
   * - Endpoints missing setup at SS
     - 3 (-15.0 ps in all)
     - 2 (-16.8 ps in all)
   * - Hold at SS / TT / FF (ps)
     - +32.0 / +17.0 / +5.7
     - +32.2 / +17.2 / +5.0
   * - ``scan_out[0]`` setup at SS (ps)
     - --
     - +21.9
   * - Routing, drc, lvs
     - routing stopped (memory), drc not reached
     - pass (drc on 89 of 441 windows), pass, pass
   * - Clock at SS, tile alone (``scripts/clock_report.tcl``)
     - 250.7 to 337.9 ps, skew 87.2 ps
     - 250.8 to 340.0 ps, skew 89.2 ps
   * - Hold buffers, SLVT share
     - --
     - 8,387 (4.37% of cell area), 1.22% of 101,470 cells
   * - Power at TT
     - --
     - 71.9 mW

The miss moved to two flops that the step had left alone because they
met before the ECO: ``slot_data[6]`` at -10.7 ps and ``slot_data[30]`` at
-6.1 ps. Both are launched by ``_169333_`` in ``u_cross_rx``, clocked
through the queue's clock gate at 280.6 ps, and captured at 233.7 ps. The
launch net runs through ``place11641`` (57 loads) and ``place11637``
(BUFx6f, 44 loads, 40.2 fF), which alone takes 135.9 ps. The ECO timed the
repair on the parasitics of the route before it (-1.1 ps after repair),
and the whole tile routed again from its global routes moved those paths
by about 10 ps. The next ECO should take in every endpoint under the setup
margin, not only those under zero, and split the loads of ``place11637``
by location.

The top on these views
~~~~~~~~~~~~~~~~~~~~~~

The top was built again from synthesis on the views of this tile
(``make top-route top-bumps top-taps``, detailed route 0 violations) and
ran every sign-off check but drc, with ``--record``. Its drc ran to its end
on the top of the run before (commit 6982b7e, 2 h 21 min at four threads).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, top)
     - Commit 6982b7e
     - Commit 30c7024
   * - Setup at SS / TT / FF (ps)
     - +26.8 / +107.8 / +146.1
     - +33.6 / +115.2 / +154.5
   * - Hold at SS / TT / FF (ps)
     - +28.1 / +10.7 / +2.1
     - +20.6 / +7.5 / -0.025 (``in_data[40]``)
   * - Clock slew at TT
     - pass
     - 83.6 ps at ``u_distribute.row_cfg[0][44]`` (limit 60)
   * - drc
     - M6.W.3, 4 markers at H-tree wire ends
     - not run
   * - Far clock pins moved, delay buffers
     - 16, 6
     - 23, 6
   * - Flat insertion and skew at SS
     - 572.9 ps, 89.8 ps
     - 576.3 ps, 92.3 ps
   * - Power, IR drop (VDD, VSS)
     - --
     - 445.8 mW; 1.24%, 1.29%; 1.76%, 1.73% with the tile's own drop

The flop with the slow clock hangs on ``clknet_5_7_0_clk_top``, a branch
net, 61 um from its buffer: the clock balance step only looked at leaf
nets. The hold miss is an input path with a hold buffer on it. The tree's
64 nm wires are twice the minimum width, which M6.W.3 forbids. Commit
278b91c moves flops off branch nets (run on the tree of this top in
isolation, it moved that flop to ``clknet_leaf_225_clk_top``, 21.1 um away)
and sets the top's hold margin to 15 ps, and the next commit widens the
tree wires to 160 nm. None of the three has run through the flow.

Split nets and the H-tree's wide rule
-------------------------------------

Commit fbcc00d (with 863663f) changed the ECO in two ways: the
early-capture step takes every endpoint under the setup margin (10 ps),
not only those under zero, and a new step splits the loads of a slow wide
net on such a path (own delay over 70 ps, more than 16 loads) by location,
behind a BUFx4f at each group's centre. The tile of commit 039edd6 (whose
tile inputs equal 863663f's) ran the ECO from the same routed database:
35 clock pins moved, 31 of them setup endpoints; 3 nets split with 16
buffers (``net9270``, 45 loads at 90.5 ps; ``net9342``; ``net12452``);
1,313 hold buffers in chains. The whole tile routed again with 0
violations in one round. The whole sign-off then ran on it
(``signoff run signoff/dog_tile.toml -j 6``).

The top's H-tree with 160 nm wires did not pass global route: with the
rule on its nets the global router read 99 tracks of demand against 22 in
the root buffer's cell and 300 against 16 at a column buffer, and stopped
(GRT-0232), though M6 and M7 were under 0.3% used. Commit 039edd6 routes
the tree globally without the rule and puts the rule on for every
parasitic estimate and, after the last global route, for the detailed
router (``flow/dog_filter/tree_rule.tcl``); the flow's repair after global
route runs in ``post_grt.tcl`` for that reason. The estimate read the taps
at 263.4 ps without the rule and 178.3 ps with it. The top was built from
synthesis on the tile's new views (``make top-route top-bumps top-taps``;
detailed route 0 violations) and ran every sign-off check but drc with
``--record``, and slack and clocks again in a run of their own after the
two pending rows that they had passed were taken out. Its drc ran in a run
of its own (``--only drc -j 8``) and passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 30c7024
     - Commit 039edd6
   * - Tile setup at SS / TT / FF (ps)
     - -10.7 / +83.3 / +119.2
     - -1.5 / +72.0 / +100.2
   * - Tile endpoints missing setup at SS
     - 2 (-16.8 ps in all)
     - 2 (-2.6 ps in all)
   * - Tile hold at SS / TT / FF (ps)
     - +32.2 / +17.2 / +5.0
     - +32.0 / +15.5 / +2.2
   * - Tile routing, drc, lvs, ir
     - pass
     - pass (drc on 89 of 441 windows); IR 0.52% / 0.45%
   * - Tile clock alone at SS
     - 250.8 to 340.0 ps, skew 89.2 ps
     - 251.7 to 337.5 ps, skew 85.8 ps
   * - Tile hold buffers, SLVT
     - 8,387 (4.37%), 1.22%
     - 8,402 (4.38%), 1.21% of 101,498 cells
   * - Top setup at SS / TT / FF (ps)
     - +33.6 / +115.2 / +154.5
     - +28.2 / +124.7 / +175.5
   * - Top hold at SS / TT / FF (ps)
     - +20.6 / +7.5 / -0.025
     - +31.8 / +13.0 / +3.0
   * - Top clock slew at TT
     - 83.6 ps (limit 60)
     - 34.2 ps
   * - Taps at SS, global route estimate
     - 211.8 to 213.4 ps
     - 179.9 to 180.7 ps (spread 0.84 ps; 0.91 ps at FF)
   * - Flat insertion and skew at SS
     - 576.3 ps, 92.3 ps
     - 574.0 ps, 95.0 ps
   * - Top flops, tile flops flat at SS
     - 492.6 to 546.8, 483.9 to 576.3 ps
     - 478.9 to 507.7, 485.7 to 574.0 ps
   * - Flat tile-to-tile at SS, FF (setup / hold, ps)
     - +345.8 / +180.0, +539.3 / +78.1
     - +335.3 / +181.8, +538.1 / +77.3
   * - Flat whole design at SS, FF (setup / hold, ps)
     - -11.5 / --, +121.5 / +7.1
     - -2.3 / +32.0, +131.4 / +2.2
   * - Top hold buffers, SLVT
     - 783 (1.45%), 1.51%
     - 2,037 (3.69%), 1.40% of 28,574 cells
   * - Top power, IR (VDD, VSS), across levels
     - 445.8 mW; 1.24%, 1.29%; 1.76%, 1.73%
     - 446.0 mW; 1.24%, 1.29%; 1.76%, 1.74%
   * - Top drc (694 of 3,468 windows)
     - M6.W.3, 4 markers at the 64 nm tree wires (top of 6982b7e)
     - pass (81 min at eight threads)
   * - Scan shift, top
     - 26 chains pass (top of 6982b7e)
     - 26 chains pass, 0 bits wrong (1,575 s)

The tile still misses by 1.5 ps on ``slot_data[45]`` and 1.1 ps on
``slot_data[3]``, both launched through ``place11637`` (44 loads, 134.0
ps), which the split step did not take: it chose its nets after the clock
edits, when those paths read over the margin, since ``[3]`` had moved to a
later leaf and ``[45]`` had read over 10 ps before the edits. Sign-off read
both about 10 ps worse after the whole tile was routed again. The next ECO
should choose the split nets before the clock edits and with the reroute's
change allowed for.

The top's flops now sit about 30 ps earlier against the tiles' flops than
on the run before: the global-route estimate with the wide rule puts the
taps at 180 ps, but flat sign-off timing reads them about 234 ps late (the
tiles' flops at 485.7 ps against 251.7 ps in the tile alone), as before the
change, so the clock balance aims low. Skew is 95.0 ps against the 100 ps
limit; ``TOP_FLOP_LATENCY_ADJUST`` (47 ps) is due to be fitted again.

Split nets chosen before the clock edits
----------------------------------------

In the tile of commit 039edd6 both setup misses ran through
``place11637`` (``net11631``, 44 loads), which read 68.7 ps in the ECO's
own view before its edits but 134.0 ps in sign-off. The split step had
chosen its nets after the clock edits, when those paths sat over the
margin. Commit 6e5d744 chooses the nets before the clock edits, on paths
up to 15 ps over the setup margin with an own delay over 60 ps. From the
same routed database the ECO split 13 nets with 63 buffers
(``net11631`` in 4 groups, ``net9354`` with 35 loads at 102.0 ps the
slowest), moved 35 clock pins and put 1,313 hold buffers in chains at
1,068 endpoints. The whole tile routed again with 0 violations in one
round (45 min 54 s at eight threads, 32.2 GB peak), and the flow's final
report read setup +7.3 ps. The whole sign-off then ran on it
(``signoff run signoff/dog_tile.toml -j 6``), and slack again in a run of
its own with ``--record`` once its pending row had been taken out. A
second whole run (``-j 4``) then read SIGNOFF OPEN, 27 checks passed and
open on size only.

.. code-block:: text

   PASS  slack        36 of 37 items passed, 486 s
           fail pending/*: nothing fails under the pending row dog_tile:slack: remove the row
   SIGNOFF FAIL dog_tile (not signed off): 26 passed; failed: slack; open: size
   ...
   SIGNOFF OPEN dog_tile (not signed off): 27 passed; open: size

The top was then built from synthesis on this tile's views with the flop
latency adjust of 80 ps (``make top-route top-bumps top-taps``, detailed
route 0 violations). The clock balance step aimed the top's flops at
530.8 ps and placed them at 520.9 ps with 6 delay buffers. The top ran
every sign-off check but drc with ``--record``, and drc in a run of its
own (``--only drc -j 7``), which passes on 694 of the die's 3,468 windows
in 78 min. Scan shift passes on all four chains of the tile (378 s) and
all 26 of the top (1,327 s), and the gate-level frame passes all 23 seeds
and all eight targeted runs on the routed netlists of both levels
(1,711 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 039edd6
     - Commit 6e5d744
   * - Tile setup at SS / TT / FF (ps)
     - -1.5 / +72.0 / +100.2
     - +3.5 / +74.5 / +102.5
   * - Tile hold at SS / TT / FF (ps)
     - +32.0 / +15.5 / +2.2
     - +31.7 / +14.8 / +1.8
   * - Tile worst setup path at SS
     - ``slot_data[45]`` through ``place11637``
     - input ``meas_valid`` to ``meas_data_q[12]``
   * - Tile clock alone at SS
     - 337.5 ps, skew 85.8 ps
     - 337.8 ps, skew 86.6 ps
   * - Tile hold buffers, SLVT
     - 4.38%, 1.21%
     - 4.38% (8,402), 1.21% of 101,546
   * - Top setup at SS / TT / FF (ps)
     - +28.2 / +124.7 / +175.5
     - +37.9 / +139.2 / +187.9
   * - Top hold at SS / TT / FF (ps)
     - +31.8 / +13.0 / +3.0
     - +13.9 / +5.4 / +1.6
   * - Top clock slew at TT
     - 34.2 ps
     - 38.6 ps
   * - Flat insertion and skew at SS
     - 574.0 ps, 95.0 ps
     - 571.7 ps, 89.7 ps
   * - Top flops, tile flops flat at SS (late)
     - 478.9 to 507.7, 485.7 to 574.0 ps
     - 502.1 to 530.3, 482.0 to 571.7 ps
   * - Flat tile-to-tile setup / hold at SS (ps)
     - +335.3 / +181.8
     - +349.5 / +180.3
   * - Flat tile-to-tile setup / hold at FF (ps)
     - +538.1 / +77.3
     - +552.3 / +78.0
   * - Flat whole design at SS (ps)
     - -2.3 / +32.0
     - +3.9 / +12.5
   * - Flat whole design at FF (ps)
     - +131.4 / +2.2
     - +157.4 / +1.8
   * - Top hold buffers, SLVT
     - 3.69%, 1.40%
     - 4.75% (2,650), 1.36% of 29,163

The top's flops now arrive 23 ps later, inside the tiles' own spread, and
the earliest sinks are the tiles' lane flops
(``g_lane[0].u_lane.moments_5[23]`` at 482.0 ps). Skew fell 5.3 ps. The
later top flops cost the top's own hold at SS 18 ps, on input paths
(``out_ready`` at +13.9 ps), whose launch does not move with the tree. Hold
at FF stays the thinnest margin at both levels (+1.8 ps flat, on the
tile's scan path into ``slot_data[46]``), inside the 4 to 6 ps by which
flat timing has read hold worse than the block alone on other designs,
though here the flat figure equals the tile's own.
