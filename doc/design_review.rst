=============
Design review
=============

The architecture was checked against the requirements before design work, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Each fault below was shown with a failing case, and
the plan was then fixed. Rows 1 to 10 come from the first review of the plan,
and rows 11 to 13 from a second review of the plan as corrected.

The fixes are the ones now built into the specification. Where the clamp of 2
cells per frame changed a fix, the row says so. Each row names the test or run
in which its fix is checked, and the table records no results.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 34 26

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - With velocities of up to 16 cells a frame, 2,914 cells (rows 17 to 78,
       columns 0 to 46) can all land in u_tile_1_0. Each bank then does 2,914
       read-modify-writes, 5,828 cycles of prediction, and the frame takes
       about 10,030 cycles against 8,000.
     - serious
     - Velocity in 12 bits with 8 fraction bits, clamped in the update to V
       cells a frame on each axis. The plan first set V = 6 (1,672 slots,
       about 7,550 cycles). With the clamp now at 2, at most 1,224 source
       cells reach one tile. A local cell waits a whole slot for any arriving
       fragment, so the worst tile takes 1,824 slots (3,648 cycles), and the
       frame takes about 7,825 cycles.
     - Converging motion run and sustained workload, each printing the frame
       time against 8,000
   * - 2
     - 225 unit-mass sources at +7 cells a frame land on one entry. If the
       second-moment sum saturates at half its true value while the mass does
       not, the variance is 5,512/225 - 49 = -24.5 cells squared, the
       innovation variance goes negative and the gate always passes. A cell
       predicted fully occupied and measured fully free has a conflict of
       one, and one minus it is zero.
     - serious
     - Sums sized so that none can overflow, with an assertion on any wrap.
       At the clamp of 2 at most 25 contributions reach one entry, so 12-bit
       contributions and 17-bit sums suffice, where the plan sized them for
       169. The entry now carries mass-weighted covariances instead of second
       moments, so no subtraction can make a variance negative. The update
       has a variance floor, the covariance held to the Cauchy-Schwarz bound,
       a minimum argument for each reciprocal, and total conflict keeps the
       prediction.
     - Saturation corners (25 full-mass sources on one entry, total
       conflict), bit exact to the model, every variance non-negative
   * - 3
     - At power-up a gate-enable register holds 0 and a stage valid behind
       its gate holds 1. During reset the gate passes no edge, the valid
       survives, and the first update emits an extra posterior beat that
       shifts the tile's stream. A four-state simulation hides it, because a
       gated clock going from 0 to X counts as an edge.
     - serious
     - Every clock gate wrapper forces its enable while its unit is in reset.
     - Resets at the minimum length from random start states over several
       seeds, the gate-level bench runs from random start states and from a
       preload for each clock gate in which only the reset term opens it,
       and a frame after the scan shift simulation
   * - 4
     - A frame of 4,000 measurement beats followed by the next frame start
       leaves 24 cells a tile unread, so their sums carry into the next
       prediction. A parser that only counts takes the next frame-start beat
       as data and stays misaligned until reset. A configuration beat at
       position 2,000 shifts every later beat to the wrong tile.
     - serious
     - A kind field in every beat. A frame start before the count completes
       closes the frame and runs the missing cells without a measurement.
       Measurement beats outside a frame are dropped, configuration takes
       effect at the next frame start, and a sticky status bit and an error
       counter record each event, reported in the output header (row 13).
     - Short and malformed frames (a frame 96 beats short, a configuration
       beat at position 2,000, two frame starts in a row), each followed by a
       frame that matches the model
   * - 5
     - ``rst_n`` falls, the reset pipeline takes two edges, and ``in_ready``
       is still high on the edge that resets the skid buffer. A beat is
       accepted and discarded while the logic behind the port is in reset.
     - minor
     - ``in_ready`` takes its reset from the first reset register, one edge
       ahead of the ingress logic.
     - Resets at every offset of a continuous ingress stream, with a port
       monitor that fails on any handshake while the logic behind the port is
       in reset
   * - 6
     - Cell (31, 31) of u_tile_1_0 at (+0.5, +0.5) sends its (32, 32) target
       to u_tile_2_1 through u_tile_1_1. Sender output, relay input, relay
       queue, relay output, receiver input, arbitration, bank address and
       SRAM read take 8 cycles, 9 with a read-phase wait, against the 6-cycle
       limit.
     - serious
     - Arbitration is combinational into the bank address register and an
       empty queue passes a fragment straight through. An edge fragment then
       takes 4 cycles and a relayed one 6 without contention. The read-phase
       wait counts as contention, as the specification's cycle tables state.
     - Diagonal relay, with the latency assertions, diagonal motion in all
       four directions and one diagonal fragment through an otherwise idle
       array
   * - 7
     - Under full local load a fragment arriving in a bank's write cycle waits
       one cycle, and a registered queue output adds another, so the edge
       path reaches 7 cycles.
     - minor
     - As in row 6, an empty queue passes the fragment straight through. The
       read-phase wait is counted as contention rather than met from a spare
       cycle.
     - Diagonal relay, with a cross fragment in each direction that arrives
       in a write cycle of a fully loaded bank. The ports do not show that
       cycle, and the tile assertion ``edge_fragment_reaches_bank`` checks it.
   * - 8
     - The tile's only horizontal layers are M2 and M4, both blocked by the
       macros, so every route between the two logic regions uses the two
       12 um channels. With the units placed as first drawn that is about
       1,138 nets against about 774 usable tracks.
     - serious
     - Each region holds the banks of one column parity with its own update
       half-lane, so only the measurement and posterior words, the
       contributions and state reads for the far banks and the link traffic
       cross. Channels of at least 20 um with soft placement blockages, the
       tile near 136 x 166 um (52.8%) and the die near 362 x 714 um. The
       specification's crossing table gives about 685 nets against 1,292
       tracks at the busiest column.
     - Tile global route on the first netlist, read for overflow at the
       channel mouths, and the crossing-net count in the CI floorplan check
   * - 9
     - A 720 um top tree of about 258 ps and a 300 ps tile tree give
       (258 + 300) x 1.05 = 586 ps, and a clock pin over a macro adds about
       15 ps of unbuffered wire, 601 ps against 595. A 100 ps tile skew plus
       a 10 ps tap spread gives 110 ps across the design.
     - serious
     - The tile's clock pin is over region E at mid-height, clear of the
       macros. The insertion budget is (top + tile) x 1.05 at most 575 ps,
       and the top's own registers are balanced into the tiles' arrival
       window. The tile's skew has no budget of its own, so the design's
       skew is the tile's skew plus the tap spread, and its margin is what
       flat timing leaves under 100 ps (specification, section Clock
       distribution).
     - Flat timing, reporting the earliest and latest flop arrival at SS with
       derates, and the tree script's tap report
   * - 10
     - Mirroring keeps y, so the west tile's ``cross_tx_data[i]`` faces the
       east tile's ``cross_tx_data[i]``, and no cross link net runs straight.
     - minor
     - Each bit's transmit and receive pins lie on adjacent M4 tracks, so
       every net jogs by one track.
     - The pin check that the two pins of each cross link net lie within one
       track, then the top global route
   * - 11
     - An occupied cell moves onto a free cell that stays, so one entry
       predicts occupied and free masses of 244/256 each, more than one
       together. With the plan's fusion the unknown mass is negative, the
       posterior keeps o + f = 488/256, which no state word can hold, and an
       occupied measurement of zo = 200 raises o only from 244 to 246.
     - serious
     - The predicted occupied mass is limited to one and the free mass to one
       minus the occupied before fusion (the same case then gives o = 253,
       f = 2). The unlimited sums stay the divisors of the moments.
     - Saturation corners, bit exact to the model
   * - 12
     - At a clamp of 6 cells a frame the 128-bit entry holds no fraction bits
       for the velocity moments. A cell of mass 50/255 moving at 5.5 cells a
       frame with an x variance of 0.02 gets a predicted variance of 0.9.
     - serious
     - The clamp is lowered to 2 cells a frame (0.5 m, within the parking and
       low-speed scope), which allows 12-bit contribution fields, and the
       entry carries mass-weighted covariances.
     - Saturation corners and sustained workload against the model, and the
       model's self-check of predicted variance against a floating-point
       calculation
   * - 13
     - The output stream has no frame boundary, and the sticky status and
       error counter reach no port. A consumer that loses count cannot find
       the next frame, and a short or malformed frame goes unnoticed
       downstream.
     - minor
     - A header beat starts each output frame with the frame number, the
       sticky status and the error count. It is marked by 12'h800 in cell
       0's velocity field, a code that no posterior cell holds.
     - Every bench run checks the header, and the resets run checks the
       first header after a reset
   * - 14
     - With two or more link credits, a tile's cross receive queue can hold
       a diagonal fragment ahead of the incoming cross end marker. If the
       tile sends its north marker once that cross marker has arrived, the
       relayed fragment reaches the north neighbour after the marker, and
       the neighbour may report done without it.
     - serious
     - A vertical end marker waits until the cross end marker has left the
       head of the cross receive queue, so every relayed fragment is ahead
       of it. Found by the link model at two credits.
     - Link model at two credits. No bench run reproduces the race.
   * - 15
     - Total conflict, with the plan's threshold of a conflict of exactly
       one, can never occur, because full masses are not representable
       (the conflict reaches at most 255 x 255 / 65536). The guard would be
       dead logic.
     - minor
     - A conflict above 63/64 (a normaliser below 1,024) keeps the
       prediction.
     - Saturation corners, which reach the largest conflict
