Top on the ECO tile's views
===========================

The top of commit e20bcef (the flow of 616a451 with its hold margin kept at
10 ps), built from synthesis on the views of the ECO tile (run record Tile
ECO on the routed database), at four threads and eight for detailed
routing.

Fixes found on the way
----------------------

A first routed top on the tile's views before the ECO was signed off with
every check but drc. It showed three faults in the top's own scripts, now
fixed: the H-tree's nets had the names of its cells, which stopped
sign-off's netlist reader (rtl, structure, crossings, equiv, gate-level
simulation, power and IR could not run); the tree's cells had no supplies,
since global_connect passes dont_touch cells by (grid: 34 pins); and the
tree builder's leaf clusters were unbounded, so one leaf net spanned 160 um
(clock slew 139 ps at TT). It also read 45 slew misses (0.44 ns against
0.32) and hold -18.4 ps at FF on 315 tile-to-top endpoints, so repair now
asks for 40% slew and 20% load margins and 15 ps of setup margin. A 30 ps
hold margin ran the tree step into the buffer cap (RSZ-0060, 9,156 buffers
while one scan input stalled at -7.7 ps) and was taken back.

Result
------

- Global route: setup +16.2 ps, overflow 0. Detailed route: 0 violations,
  about 33 minutes, 31 GB. Flow's final report: setup +13.0 ps, hold
  -5.8 ps.
- Tap arrivals at global route: spread 5.51 ps at SS and 4.61 ps at FF
  (limit 10 ps).
- Sign-off, every check but drc: 23 passed. Fails: slack (hold -7.3 ps at
  FF, 5 endpoints, out_ready to u_collect.out_last; setup met), clocks (slew
  71.3 ps at TT on 4 of 5,309 pins), IR (7.21% on VDD, 7.30% on VSS against
  2%, the supplies fed at 20 pin shapes on M9), levels (the tile is open),
  and crossings (24 scan inputs into the tiles with no entry; a static entry
  for func mode was added, and a crossings run then passed, with the entry
  printed as not verified).
- Own scripts: hold buffers 1,978, 144.2 um2, 3.49% of 4,130.3 um2; SLVT
  0.40% of 28,674 cells; utilization 79.25% of the core with the six tiles
  counted as macros.
- Flat timing on both levels' final netlists and sign-off parasitics: every
  tile-to-tile path meets at SS (setup +333.3 ps, hold +158.4 ps, 14 links of
  98 endpoints) and at FF (setup +540.3 ps, hold +57.6 ps). The whole design
  misses at SS by -40.2 ps of setup, on the input in_valid to
  u_ingress.skid_data[38], whose input delay the constraints place at the
  flat mean clock arrival, which the tiles' flops set later than the top's
  own; and at FF by -0.1 ps of hold.
- Flat clock report at SS: insertion 641.8 ps (limit 595) at
  u_tile_2_0/state_addr_q[7], skew 143.8 ps (limit 100), the earliest flop
  at 498.1 ps in u_collect. The scan shift of the top's chains was not run
  on this database.

.. image:: top_routed.png
