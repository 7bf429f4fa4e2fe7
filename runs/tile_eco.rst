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
