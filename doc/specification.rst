=============================================
Dynamic occupancy grid filter specification
=============================================

Design
======

The dynamic occupancy grid filter keeps an evidential occupancy estimate and a
Gaussian velocity estimate for each cell of a grid around the vehicle. The
grid has 128 rows by 64 columns of 0.25 m cells and serves parking and
low-speed maneuvers. Once a frame, each cell is predicted forward by its
velocity, and the predicted grid is then updated with one radar measurement
per cell.

The design is built in ASAP7 for a 1.1 GHz clock. It consists of N_TILES
copies of one hardened tile partition, each owning a sector of 32 x 32 cells,
and a top level that parses the measurement stream, distributes it to the
tiles, sequences the frame and collects the posterior grid. Everything you see
at the ports, including the beat and word formats, is given in the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level and its sign-off configuration
     - ``dog_filter``
   * - Tile partition and its sign-off configuration
     - ``dog_tile``, instances ``u_tile_R_C``
   * - Tile count
     - parameter ``N_TILES`` of ``dog_filter``, 6 or 8, in two columns of
       ``N_TILES / 2`` rows; set to 6 by the first synthesis (section
       `Size`_)
   * - Clock
     - ``clk``
   * - Reset
     - ``rst_n``, active low, synchronous
   * - Modes
     - ``func`` and ``shift``
   * - Memories
     - ``fakeram_256x64`` (state) and ``fakeram_256x128`` (accumulator),
       each behind a wrapper module

Tile (R, C) has its row R counted from 0 in the south and its column C equal
to 0 in the west and 1 in the east. Cell (r, c) of its sector is grid row
32R + r and grid column 32C + c, with grid row 0 in the south and grid column 0
in the west. Sector coordinates are the same in both columns. The east
column's layout is mirrored, but its logic is not. The x axis runs along the
columns (east positive) and the y axis along the rows (north positive). The
grid therefore has 16 x N_TILES rows.

Frame sequence
==============

A frame has two phases that cannot overlap, because every update needs the
complete prediction and every prediction needs the previous posterior.

The frame begins when the top accepts a frame-start beat. Configuration beats
may come before it, and the values they carry take effect at that frame start.
The top then pulses ``ctl_predict`` to all tiles.

In the prediction phase each tile reads its 1,024 cells in raster order, one
cell every two cycles. Each cell is moved by its velocity and split bilinearly
over four target cells, and the four contributions are added into the
accumulator entries of those targets. Targets outside the sector leave as
fragments over the neighbor links and are added by the neighbor. A tile raises
``sts_done`` when its cells are issued, its bank units are empty and each
link into it has delivered its end marker. When all tiles are done, the top
sends the header beat of the output frame and opens the ingress for the
measurement beats.

In the update phase exactly N_TILES x 512 measurement beats arrive, two cells
a beat, in the sector-interleaved order. Beat k goes to tile k mod N_TILES, so
each tile receives one beat every N_TILES cycles at the full ingress rate. A
tile has two update half-lanes, one for each column parity, and each takes one
cell every four cycles. A tile can therefore take a beat every four cycles,
which is twice the rate it receives at N_TILES = 8 and 1.5 times the rate at
N_TILES = 6. Each half-lane reads and clears the cell's accumulator entry,
fuses the prediction with the measurement, writes the new state and emits the
posterior cell. The posterior beats leave in the order of the measurement
beats. Because the update clears each entry it reads, the next prediction
starts from zeros.

Short frames, stray and malformed beats and configuration changes are handled
as the interface specification describes in its section Frame sequence at the
ports.

Throughput and frame time
=========================

The frame time runs from the acceptance of the frame-start beat to the
acceptance of the frame's last output beat, with the ingress always valid and
the output always ready. For a frame-start beat that is accepted before the
previous frame's last output beat transfers, as one that closes a frame early
always is, the time runs from that transfer. It must stay within 8,000
cycles. The top-level testbench prints the largest frame time of a run as
``FIGURE frame_cycles N``.

A local cell issues only when all of its banks are free in one read cycle, so
each arriving fragment can cost the local cells a whole slot (two cycles),
even when it uses a single bank (section `Bank unit`_). Under uniform motion
the bank demand of a tile is conserved, because whatever leaves a sector
arrives from its neighbors, but the arriving fragments still cost their slots.
Converging motion concentrates contributions in one tile. A source cell
reaches targets at most V = 2 cells away on each axis, and a tile in either
column has the grid's outer edge on one side. At most (32 + 2V)(32 + V) =
36 x 34 = 1,224 source cells can therefore reach one tile, 200 of them outside
it, and each of those sends at most four fragments. The worst tile then takes
its 1,024 local slots plus 4 x 200 = 800 fragment slots, 1,824 slots or 3,648
cycles of prediction. It sends no fragments of its own in this case, so no
transmit stall adds to it.

Under uniform motion a tile also waits for its own fragments: the prediction
unit steps to the next cell only when the current cell's fragments have
entered its fragment output register, one a cycle, and that register drains
only when the link transmitter takes the fragment. No bound is derived for
that wait, so the table's fragment row under uniform motion is the measured
worst among the velocities run (below), about 980 cycles, not a bound.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Phase
     - N_TILES = 8
     - N_TILES = 6
   * - Prediction, 1,024 cells at two cycles
     - 2,048
     - 2,048
   * - Fragments under uniform motion of up to two cells a frame: arriving
       ones, up to one slot (two cycles) each (at most 375 a tile, 750
       cycles), and waits to send the tile's own (measured worst)
     - up to about 1,000
     - up to about 1,000
   * - Prediction, worst converging motion (1,824 slots, fragments included)
     - 3,648
     - 3,648
   * - Update, two cells a cycle
     - 4,096
     - 3,072
   * - Pipeline fill, end markers, update latency and output drain
     - about 80
     - about 80
   * - Total, uniform motion of up to two cells a frame
     - 6,225 to about 7,225
     - 5,200 to about 6,200
   * - Total, worst converging motion
     - about 7,825
     - about 6,800

In the top-level testbench's runs at N_TILES = 6 (the sign-off bench at commit
efdcfc5) a frame took 5,199 to 5,244 cycles, and 5,934 where the motion
converges on one tile (1,122 bank slots). Two-frame RTL simulations of
uniform motion at commit 4f3db3d (run record Uniform motion frame times: 144
velocities of 0.5 to 2 cells a frame on each axis in all four directions,
the ingress always valid and the output always ready) took at most 6,183
cycles for the predicting frame at N_TILES = 6 and 7,208 at N_TILES = 8, at
1.25 to 1.75 cells a frame toward lower columns and higher rows, and at most
5,817 and 6,845 in the other directions.

The update phase runs at the ingress rate only while each tile has a
measurement credit. A tile holds 10 credits and gets one beat every N_TILES
cycles, so the credit loop must close within 10 x N_TILES cycles, 80 at
N_TILES = 8 and 60 at N_TILES = 6. The loop runs from the cycle in which the
sequencer issues a beat to a tile to the cycle in which that beat's credit
reaches the tile's counter in the top. It passes the distribution's valid
stages and its credit return stages (one stage per tile row each way), the
tile's port register, measurement queue and issue register, a wait of one to
four cycles for the half-lane's slot, the half-lane's fixed latency of 37
cycles, the posterior queue and the ``meas_credit`` register. For a tile in
row r it takes 46 + 2r to 49 + 2r cycles, at most 53 at N_TILES = 6 and 55 at
N_TILES = 8. The tile's measurement and posterior queues hold 10 beats each,
one for each credit, so neither can overflow.

Velocity format and displacement clamp
======================================

A cell's state holds occupied and free masses (8 bits each), a velocity mean
per axis (12 bits each) and the covariance terms pxx, pyy and pxy (8 bits
each). The encodings are listed in the interface specification, section
Number formats.

Velocity is signed, in cells per frame with 8 fraction bits, and is held within
plus or minus 2 cells per frame on each axis (V = 2, codes -512 to 512). At
0.25 m cells this is 0.5 m a frame, which covers parking and low-speed
maneuvers. The clamp is applied wherever the update writes a velocity, so all
stored velocities are inside it and the prediction's displacement, whose integer
part runs from -2 to 2, needs no separate clamp.

The clamp sets the widths of the accumulator and of the fragment. At most
(2V + 1)^2 source cells can add into one accumulator entry. The 128-bit entry
has to hold seven sums of that many contributions, and the 96-bit fragment has
to carry seven contributions with a target address. At V = 2 (25 sources)
12-bit contributions and 17-bit sums fit both and keep the fraction bits that
the velocity and covariance moments need. At a clamp of 6 cells a frame (169
sources) the same entry would have no fraction bits left for the velocity
moments. With V = 2 each target also lies in the cell's sector or one of its
eight neighbors, so a fragment goes to an edge neighbor directly or to a
diagonal neighbor through one relay.

Prediction
==========

For each cell (sector row r, column c) with state (o, f, vx, vy, pxx, pyy,
pxy), the prediction pipeline computes the steps below. Shifts of signed values
are arithmetic, so ``>>`` is floor division by a power of two. Process noise is
not added here but in the update.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Computation
   * - Decay
     - ``o' = (o * cfg_decay) >> 8``, ``f' = (f * cfg_decay) >> 8``
   * - Displacement
     - ``ix = vx >> 8`` (-2 to 2), ``fx = (vx >> 4) & 15``, and the same for
       y (``iy``, ``fy``)
   * - Weights
     - ``wx0 = 16 - fx``, ``wx1 = fx``, ``wy0 = 16 - fy``, ``wy1 = fy``.
       Target (a, b), with a and b in {0, 1}, is row ``r + iy + b`` and
       column ``c + ix + a`` with weight ``w = wx_a * wy_b``. The four weights
       sum to 256.
   * - Zero weight
     - A target with ``w = 0`` is dropped and takes no slot and no fragment.
   * - Contributions
     - ``co = (w * o') >> 4``, ``cf = (w * f') >> 4``,
       ``cx = (co * vx) >> 10``, ``cy = (co * vy) >> 10``,
       ``cxx = (co * pxx) >> 8``, ``cyy = (co * pyy) >> 8``,
       ``cxy = (co * pxy) >> 8``, each 12 bits, ``co`` taken as the 12-bit
       value of the first line

With ``tr = r + iy + b`` and ``tc = c + ix + a``, each target goes to one of
the destinations below. "Spine side" is east for the west column
(``tile_col`` = 0) and west for the east column.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Destination
   * - ``tr`` and ``tc`` in 0 to 31
     - local bank (``tr & 1``, ``tc & 1``), address ``{tr[4:1], tc[4:1]}``
   * - ``tc`` outside, on the grid's outer side
     - dropped, the target leaves the grid
   * - ``tc`` outside on the spine side, ``tr`` in 0 to 31
     - cross link, column ``tc - 32`` (west tile) or ``tc + 32`` (east tile)
   * - ``tc`` outside on the spine side, ``tr`` outside
     - cross link as a diagonal fragment, relayed north (``tr > 31``) or
       south (``tr < 0``), row ``tr - 32`` or ``tr + 32``. Dropped by the
       sender if that vertical neighbor does not exist.
   * - ``tc`` in 0 to 31, ``tr > 31``
     - north link, row ``tr - 32``, dropped if ``tile_north`` is 0
   * - ``tc`` in 0 to 31, ``tr < 0``
     - south link, row ``tr + 32``, dropped if ``tile_south`` is 0

Parity interleaving puts the four targets of a cell in four different banks.
Cells are issued in raster order (r from 0 to 31, c fastest), one every two
cycles. Issue stalls while a bank the cell needs is taken by a fragment or a
transmit queue it needs is full.

Accumulator
===========

Each accumulator entry holds seven sums, one for each contribution field. The
bit layout is given in the interface specification, section Accumulator entry.
The widths follow from the contribution ranges and the 25 sources that can
reach one entry. With ``w`` at most 256 and ``o'`` at most 255, ``co`` is at
most 4,080, and the velocity and covariance bounds then limit the rest.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Sum
     - Contribution range
     - 25 contributions
     - Width
   * - so, sf
     - 0 to 4,080
     - 0 to 102,000
     - 17 bits, unsigned
   * - sx, sy
     - -2,040 to 2,040
     - -51,000 to 51,000
     - 17 bits, signed
   * - sxx, syy
     - 0 to 4,064
     - 0 to 101,600
     - 17 bits, unsigned
   * - sxy
     - -2,040 to 2,024
     - -51,000 to 50,600
     - 17 bits, signed

No sum can overflow, so the adds are plain and never saturate. An assertion in
the bank unit fails on any wrap.

The entry carries the mass-weighted covariance of its sources (``sxx`` is the
sum of ``co * pxx``) instead of raw second moments about zero. The predicted
variance is then a weighted mean of non-negative terms and needs no
subtraction, so it can never turn negative through rounding or saturation. The
spread between the mean velocities of sources that merge into one cell is not
carried. The process noise ``cfg_q``, added in the update, covers it.

Update arithmetic
=================

Each half-lane computes the new state of one cell from its accumulator entry
(read, then written to zero), its measurement cell (zo, zf, z, hx, hy, zvalid)
and the active configuration (q, r, gate and p_init from ``cfg_q``, ``cfg_r``,
``cfg_gate`` and ``cfg_p_init``). The formats of these values are given in the
interface specification, sections Number formats, Measurement cell and
Configuration beat. ``sat(x, lo, hi)`` is ``min(max(x, lo), hi)``.

Reciprocal
----------

All divisions in the update use one reciprocal, built from a 64-entry table
and one Newton step, for an unsigned argument x from 1 to 2^17 - 1.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Computation
   * - Normalize
     - ``n`` is the index of the leading one of x (0 to 16),
       ``m = (x << 15) >> n``, so ``2^15 <= m < 2^16``
   * - Seed
     - ``i = (m >> 9) & 63``, ``y0 = T[i]`` with
       ``T[i] = floor(2^31 / (2^15 + 512 * i + 256))`` (65,027 down to 32,896)
   * - Newton step
     - ``d = 2^31 - m * y0`` (signed),
       ``y = y0 + ((y0 * (d >> 9)) >> 22)``
   * - Result
     - ``RECIP(x) = (y, n)``, with ``1/x`` approximated by ``y * 2^-(16 + n)``

A sweep of this definition over all arguments from 1 to 2^17 - 1 gives a
largest relative error of 7.4e-5 (at x = 65), against 7.8e-3 for the table
seed alone. The result ``y`` lies between 32,768 and 65,532 and fits 16 bits.

The quotient ``Q(a, x, k)`` approximates ``a * 2^k / x`` with rounding. With
``(y, n) = RECIP(x)`` and ``sh = 16 + n - k``, it is
``Q = (a * y + 2^(sh - 1)) >> sh``, for signed or unsigned ``a``. Wherever
``Q`` is used below, ``sh`` is at least 1.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Computation
   * - 1\. Predicted masses
     - ``op = min(so >> 4, 255)``, ``fp = min(sf >> 4, 255 - op)``,
       ``up = 256 - op - fp``
   * - 2\. Predicted motion
     - If ``so < 16``, then ``vx = vy = 0``, ``pxx = pyy = p_init`` and
       ``pxy = 0``. Otherwise ``vx = sat(Q(sx, so, 10), -512, 512)`` and
       the same for vy,
       ``pxx = min(Q(sxx, so, 8), 255)`` and the same for pyy,
       ``pxy = sat(Q(sxy, so, 8), -128, 127)``.
   * - 3\. Process noise and bounds (``BOUND``)
     - ``pxx = sat(pxx + q, 2, 255)``, ``pyy = sat(pyy + q, 2, 255)``,
       ``lim = min(pxx, pyy)``, ``pxy = sat(pxy, max(-lim, -128), min(lim, 127))``
   * - 4\. Doppler update, only if ``zvalid`` = 1
     - ``zp = (hx*vx + hy*vy) >> 7``, ``e = sat(z - zp, -2048, 2047)``,
       ``phx = hx*pxx + hy*pxy``, ``phy = hx*pxy + hy*pyy``,
       ``s = max(((hx*phx + hy*phy) >> 14) + r, 1)``.
       The gate passes if ``e*e <= (gate*s) << 5``, and only then
       ``px = phx >> 7``, ``py = phy >> 7``,
       ``vx = sat(vx + Q(px*e, s, 0), -512, 512)`` and the same for vy with
       ``py``, ``pxx = pxx - Q(px*px, s, 0)``, ``pyy = pyy - Q(py*py, s, 0)``,
       ``pxy = pxy - Q(px*py, s, 0)``, then ``BOUND`` with ``q = 0``.
   * - 5\. Occupancy fusion
     - ``zf' = min(zf, 255 - zo)``, ``zu = 256 - zo - zf'``,
       ``kc = op*zf' + fp*zo``, ``dn = 65536 - kc``,
       ``on = op*(zo + zu) + up*zo``, ``fn = fp*(zf' + zu) + up*zf'``.
       If ``dn < 1024`` (a conflict above 63/64, taken as total conflict),
       then ``o = op`` and ``f = fp``. Full masses cannot be represented, so
       the conflict never exceeds ``255*255`` and a threshold at exactly one
       could not be reached.
       Otherwise ``o = min(Q(on, dn, 8), 255)``,
       ``f = min(Q(fn, dn, 8), 255 - o)``.
   * - 6\. Write
     - The new state (o, f, vx, vy, pxx, pyy, pxy) is written to the state
       bank and sent as the posterior cell.

The units work out as follows. ``e`` has 8 fraction bits, ``s``, ``px`` and
``py`` have 7, ``phx`` and ``phy`` have 14, and ``gate`` has 4, so the gate
compares the normalized innovation squared ``e^2 / s`` with ``gate``. The
subtractions in step 4 must be done in a signed width wide enough for the
result before ``BOUND`` floors it at 2. ``|pxy| <= min(pxx, pyy)`` keeps the
covariance inside the Cauchy-Schwarz bound, so it stays positive
semi-definite.

Step 1 limits the predicted masses before fusion. When an occupied cell moves
onto a free one, the occupied and free sums can together exceed one, and
Dempster's rule would then work on a negative unknown mass. The limit keeps
``op + fp <= 255``. The unlimited sums ``so`` and ``sf`` stay the divisors of
the moments in step 2, so the limit changes no velocity or covariance.

A cell without a measurement (zo = zf = 0, zvalid = 0) keeps ``op`` and ``fp``
exactly, because ``Q(op * 256, 65536, 8) = op`` for each ``op`` from 0 to 255.
Total conflict, a cell predicted fully occupied and measured fully free or the
other way round, keeps the prediction instead of dividing by a value near zero.

Bank unit
=========

Each of the four accumulator banks has a bank unit that does one
read-modify-write per two-cycle slot. A free-running phase bit, common to all
four banks of a tile, marks read cycles (phase 0) and write cycles (phase 1).

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Cycle
     - Phase
     - Slot k
   * - t
     - read
     - The bank address register holds the slot's address, and the SRAM reads
       it.
   * - t + 1
     - write
     - The SRAM read data is registered. The write of slot k - 1 is in flight
       in this cycle.
   * - t + 2
     - read
     - The sum is formed and registered. Slot k + 1 holds the address register.
   * - t + 3
     - write
     - The sum is written at the slot's address.

The read of slot k + 1 reaches the SRAM before the write of slot k, so the unit
forwards. When the read data of a slot is registered and the write in flight in
that cycle has the same address, the in-flight sum replaces the SRAM data. Two
contributions to one entry therefore both land, whatever their spacing. Slots
two or more apart need no forwarding, because the write has reached the SRAM
before the later read.

Arbitration for each read cycle is fixed priority: the north receive queue,
then the south, then the cross, then the local cell. A fragment enters the
bank address register directly from the receive input register when its queue
is empty. The local cell issues only when all of its local target banks are
free in that read cycle, and otherwise it waits a whole slot.

Neighbor links
==============

Each facing edge of two tiles carries one link each way. A link moves one
96-bit fragment word a cycle with a valid and a credit wire. A fragment holds
the target's address in the receiving sector and the contribution already
computed by the sender, so the receiver only adds. The cross link joins the
two tiles of one row across the spine. A diagonal fragment goes over the cross
link first and is relayed north or south by the cross neighbor. A fragment
received on a north or south link is never relayed. The word format and the
port behavior are given in the interface specification, sections Fragment word
and Link protocol.

Fragment latency
----------------

Ports are registered at both ends, arbitration is combinational into the bank
address register, and an empty queue passes a fragment straight through.
Without contention a fragment reaches the SRAM read of its target entry in
exactly the cycles below, counting the cycle in which the sender's output
register holds it as cycle 1.

.. list-table:: Edge fragment
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Register or step
   * - 1
     - Sender's transmit output register
   * - 2
     - Receiver's receive input register
   * - 3
     - Receiver's bank address register (a read cycle)
   * - 4
     - SRAM read of the target entry

.. list-table:: Relayed diagonal fragment
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Register or step
   * - 1
     - Sender's cross transmit output register
   * - 2
     - Relay's cross receive input register
   * - 3
     - Relay's north or south transmit output register
   * - 4
     - Receiver's receive input register
   * - 5
     - Receiver's bank address register (a read cycle)
   * - 6
     - SRAM read of the target entry

The relayed case meets the 6-cycle limit with no cycle to spare. A fragment is
delayed beyond these tables only by contention, which is one of the
following:

* it reaches the bank address stage in a write cycle and waits one cycle for
  the read phase,
* a fragment of higher priority takes its bank's read cycle,
* its receive queue holds older fragments,
* at a relay, the vertical transmit queue is occupied or has no credit.

Assertions in the tile check both classes. A fragment that meets none of these
conditions must reach the SRAM read in exactly the cycle given.

Credits and end markers
-----------------------

Each receive queue holds 4 words, and each transmitter starts with 4 credits.
Each word sent takes a credit, end markers included, and each word that
leaves a receiver returns one, whether it waited in the queue or passed
straight through. A word leaves a north or south receiver into a bank unit. A
word leaves the cross receiver into a bank unit, or for a relayed fragment
into the north or south transmit queue, where it may wait for a vertical
credit.

After its last cell is issued and its cross fragments have left, a tile
sends an end marker on the cross link. On the north and south links it sends
its marker only after its vertical fragments have left and the end marker
of the incoming cross link has been taken from the head of the cross receive
queue, so the marker follows every relayed fragment. Waiting only for the
marker to arrive is not enough with two or more credits, because a relayed
fragment can still sit ahead of it in the queue (the link model finds this
at two credits). A link toward a missing neighbor sends nothing, and its incoming end
marker counts as already received.

The links cannot deadlock, because the waits form no cycle. The north and
south receive queues drain only into bank units, which always serve fragments
ahead of local cells, so their credits always return and the vertical
transmit queues drain. The cross receive queue drains into bank units and into
vertical transmit queues, which always drain, so the cross credits return too.
The prediction waits only on banks and transmit queues. Because no fragment
received vertically is ever relayed, the chain of waits always ends in a bank
unit. The end markers add no cycle either. A vertical marker waits for the
incoming cross marker, and a cross marker waits only for the sender's
cells.

Reset
=====

The only reset is ``rst_n``, active low and synchronous, and the design has a
single clock domain, so a reset always covers the whole design. No flop has an
asynchronous reset, because the kit's scan flops have none.

The reset passes four registers: ``rst_q1`` and ``rst_q2`` in the top, one
registered copy per tile (``tile_rst_q``, which drives the tile's ``rst_n``
port), and the tile's own reset register. The ``in_ready`` and ``out_valid``
registers take their reset from ``rst_q1``, one register ahead of the ingress
and collection logic, so no beat is accepted on an edge where the logic behind
the port is in reset, and no beat leaves on an edge that resets the collection.
The rest of the top takes its reset from ``rst_q2``. Number the rising edges
from the first one at which ``rst_n`` is low as edge 1, and let ``rst_n`` stay
low for L cycles.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Registers
     - In reset on edges
   * - ``in_ready`` and ``out_valid``
     - 2 to L + 1
   * - Top logic
     - 3 to L + 2
   * - Tile logic
     - 5 to L + 4

The minimum low time of ``rst_n`` is 6 cycles. That is the four registers of
depth, the edge on which the deepest registers take the reset, and one cycle of
margin. At that length every register of the design is in reset together on
edges 5, 6 and 7. No transfer between the top and a tile, or between two tiles,
can then survive on one side of the boundary only, so any valid, credit or
end marker in flight is cleared on both sides. Registers behind a clock gate
take the reset on the same edges as the rest of their tile, because each
clock gate wrapper forces its enable while its unit is in reset.

All control registers have a reset. When a tile leaves reset it runs its
clearing sweep, which writes all eight banks at once for 256 cycles (addresses
0 to 255). Each state entry receives the cleared cell, with both variances
at ``cfg_p_init`` and the other fields at zero, and each accumulator entry
receives zero. The tile then raises ``sts_ready``. ``in_ready`` stays low until
every tile reports ``sts_ready``, and ``out_valid`` stays low until the first
output frame begins. What a reset in mid-traffic does at the ports is given
in the interface specification, section Reset at the ports.

Clocks and modes
================

There is one clock, ``clk``, with no asynchronous clocks.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 25 25

   * - Mode
     - ``scan_en``
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``func``
     - 0
     - 909 ps
     - 27 ps
     - 8 ps
   * - ``shift``
     - 1
     - 10 ns
     - 27 ps
     - 8 ps

Setup is timed at SS, 0.63 V and 100 C, with 5% on-chip variation on cells and
nets, early and late. Hold is timed at SS and at FF. The SRAMs have only a
typical view, so their instances take a 10% derate, and any figure that
rests on those views is an estimate.

The design has full scan, with scan flops throughout. Synthesis maps to DFFHQN,
and a scripted step after synthesis swaps each for SDFH, because the platform's
scan replacement does not work on ASAP7. The chains are stitched by location
after global placement, four per tile and two in the top, each on a separate
top-level port pair, so the top has 4 x N_TILES + 2 chains. The clock gates are
the kit's ICG behind one wrapper (``dog_clock_gate``) with its SE pin on
``scan_en``. The prediction pipeline, each update half-lane and each link
receiver has a gate of its own.

Sign-off times each mode with ``scan_en`` held at its value by case
analysis. The flow times one mode only, ``func`` with ``scan_en`` free, so
that shift paths still get their hold padding. In the flow, paths from
``scan_en`` and ``scan_in`` and to ``scan_out`` and to the SI pin of every
scan flop get ten cycles for setup and keep their hold check on the launch
edge. These paths only carry data while ``scan_en`` is 1, and ``scan_en`` is
1 only in shift, whose period is 10 ns, so a 909 ps setup check on them
would only make the flow buffer the flops' outputs for chains that never
switch at that rate. The tester must keep ``scan_en`` and ``scan_in`` stable
for ten functional periods before each clock edge that samples them (the
interface specification, section Scan ports), and the scan shift simulation
asserts this.

Timing budgets
==============

Inside a level a register-to-register path has 909 ps less the 27 ps
uncertainty, with the derates above.

The accumulator loop is timed as SRAM clock-to-output (218 ps, 240 ps with the
10% derate) into the read data register, so no loop path runs through the
macro. The three reciprocals in the update are feed-forward and can be
pipelined freely. Latency inside the update lanes costs only the drain at the
end of the frame, within the credit loop given in section `Throughput and
frame time`_.

The SRAMs require 50 ps of hold (55 ps derated) at every input. Their clock
pins are taken off the register tree and driven about 40 ps early, and their
address and data registers sit next to their pins. The hold padding then stays
small and the read path gains the same 40 ps.

Top ports
---------

The ingress (``in_valid``, ``in_data`` and ``in_ready``) has a 450 ps budget
outside the design, because the sensor fusion fabric is far away. The output
(``out_valid``, ``out_data`` and ``out_ready``) has 360 ps toward the adjacent
perception accelerator. Both count from the mean clock arrival at the port
registers. Each top-level data port is registered next to its pin.

Tile ports
----------

Each tile port is registered inside the tile. On the top side, each signal
between the spine and a tile passes exactly one top register next to the tile
(its registered hop), so each crossing of the tile boundary is one
register-to-register path with a part in the tile and a part in the top. The
tile's budgets are that path split at the pin. With P = 909 ps and U = 27 ps,
and all delays measured from the mean clock arrival at the registers
concerned:

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Port class
     - Outside part of the path
     - Tile budget
   * - Spine inputs (``meas_``, ``cfg_``, ``ctl_``, ``post_credit``,
       ``rst_n``)
     - clock-to-output of the top's hop register and the wire from it to the
       tile pin
     - input delay equal to the outside part, leaving the tile
       P - U less that part from pin to register
   * - Spine outputs (``post_``, ``sts_``, ``meas_credit``)
     - wire from the tile pin to the top's hop register and its setup
     - output delay equal to the outside part
   * - North and south links
     - the neighbor tile's part and the 10 um channel between the rows
     - the same budget O for the output part and for the input part in each
       tile, with 2 O + channel wire at most P - U - 10 ps of tap spread
   * - Cross links
     - the neighbor tile's part and the wire across the 80 um spine
     - as the north and south links, with the spine wire in place of the
       channel

The figures for each class are set in the tile's constraints from this split.
Hold on the links needs more care, because linked tiles sit on different
branches of the clock tree. The launch and capture tiles of a cross link share
only the trunk from the clock entry to the root, so hold sees 5% of the whole
uncommon tree at each end (about 20 to 30 ps at FF), plus the 8 ps uncertainty
and up to 10 ps of tap mismatch. The tile's input budget covers the north-south
case inside the tile, and the top adds the extra delay for the cross links in
the spine.

A project script times both levels together, flat, from the final netlists and
extracted parasitics at SS and FF, and reports each tile-to-tile path. That
run, not the sum of the budgets, is the timing sign-off across the hierarchy.

Timing exceptions
=================

Each level reads one constraint file in every mode, and sign-off picks the
mode by setting ``SIGNOFF_MODE``. All exceptions concern the scan ports and
the SI pins of the scan flops. Sign-off holds ``scan_en`` at the value of its
mode, and at the top it drops the setup check of the scan data ports in
``func``. The flow times ``func`` with ``scan_en`` free and gives the scan
paths ten cycles instead, as section `Clocks and modes`_ describes. No flow
hook script sets an exception, and neither sign-off configuration relaxes a
timing check. The one entry in them that waives a check on the scan ports, a
static crossing, is listed below because it follows from a false path.

The RTL ties each ``scan_out`` to 0, and the flow connects it to the last
flop of its chain. In ``func`` it carries no result, so you read ``scan_out``
only in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 19 13 31 37

   * - Exception
     - Level and mode
     - Reason
     - Cover
   * - ``set_case_analysis 0`` on ``scan_en``
     - both levels, ``func``, sign-off
     - Defines the functional mode, in which every scan flop takes D and
       every clock gate follows its enable.
     - The equivalence check (``equiv``) and the gate-level runs
       (``gatesim``) hold ``scan_en`` at 0 too, so the netlist that is timed
       in ``func`` is the one proved equal to the synthesized netlist.
   * - ``set_case_analysis 1`` on ``scan_en``
     - both levels, ``shift``, sign-off
     - Defines the shift mode, in which every scan flop takes SI and every
       clock gate is open.
     - The scan shift simulation shifts a pattern through every chain of
       each level with ``scan_en`` at 1 and checks the length and inversion
       of each chain.
   * - ``set_false_path -setup -from`` ``scan_in[*]``
     - top, ``func``, sign-off
     - With ``scan_en`` at 0 no ``scan_in`` bit reaches a register. The
       tiles' timing views cannot see the case analysis, so their SI arcs
       would otherwise be timed at 909 ps from the south edge.
     - ``equiv`` of each level, with ``scan_en`` at 0 and ``scan_in`` free,
       proves every register's next state and every macro input equal to the
       synthesized netlist, in which ``scan_in`` drives nothing. The top's
       run also proves each tile's ``scan_en`` pin equal to the port. The
       slack check times the same paths at 10 ns in ``shift``
       (``setup/shift``), and hold stays timed in ``func``.
   * - ``set_false_path -setup -to`` ``scan_out[*]``
     - top, ``func``, sign-off
     - ``scan_out`` carries no result in ``func``.
     - The slack check times every path to ``scan_out`` at 10 ns in
       ``shift`` (``output_setup/shift``), and the scan shift simulation
       reads each ``scan_out`` 100 ps before the next shift edge. That
       nothing reads ``scan_out`` in ``func`` is a rule of the port, which no
       check of the design can prove.
   * - ``set_multicycle_path -setup 10`` and ``-hold 9`` from ``scan_en``
     - both levels, flow
     - ``scan_en`` changes at least ten functional periods before an edge
       that samples it, and it reaches every flop and clock gate. A
       one-cycle check would only add buffers.
     - ``scan_shift_tb`` fails any clock edge less than 9,090 ps after
       ``scan_en`` changes. Sign-off: none. Case analysis makes ``scan_en``
       constant in both modes, so only the flow's own timing covers these
       paths.
   * - ``set_multicycle_path -setup 10`` and ``-hold 9`` from ``scan_in[*]``
     - both levels, flow
     - ``scan_in`` changes at least ten functional periods before an edge
       that samples it.
     - Sign-off times these paths without the multicycle, at 10 ns in
       ``shift`` at both levels and at 909 ps in the tile's ``func``
       (``setup/func``), and times their hold in both modes at SS and FF.
       ``scan_shift_tb`` fails any clock edge less than 9,090 ps after
       ``scan_in`` changes.
   * - ``set_multicycle_path -setup 10`` and ``-hold 9`` to ``scan_out[*]``
     - top, flow
     - ``scan_out`` is read only at the 10 ns shift clock.
     - ``output_setup/shift`` times these paths at 10 ns without the
       multicycle. The tile keeps one cycle on its ``scan_out``, which its
       ``func`` timing checks at 909 ps.
   * - ``set_multicycle_path -setup 10`` and ``-hold 9`` to every SI pin
     - tile, flow
     - SI is selected only in ``shift``. Timed at 909 ps, repair buffered
       the QN outputs of the flops for chains that never switch at that
       rate.
     - The tile's ``func`` timing in sign-off still checks every SI pin at
       909 ps (``setup/func``), and ``shift`` checks it at 10 ns. Hold on SI
       is timed in both modes at SS and FF.
   * - ``[[crossing]]`` with scheme ``static`` from ``scan_in`` to the
       tiles' ``scan_in``
     - top, ``func``, sign-off configuration
     - The false path from ``scan_in`` makes the crossings check take it as
       asynchronous. The entry states that ``scan_in`` holds still in
       ``func``.
     - The crossings check takes the entry on its reason alone. ``equiv``
       covers it as for the false path from ``scan_in``.

The paths that start at ``scan_en`` are the only ones that no sign-off check
times. Each mode holds ``scan_en`` constant, so the switch between the modes
is timed only by the flow, against the ten functional periods that the
interface specification gives in its section Scan ports.

The following settings are not exceptions:

* the 5% derates on cells and nets at both levels, which are the on-chip
  variation of section `Clocks and modes`_,
* the tile's 10% derate on the SRAMs, which the flat timing script applies
  inside the tiles as well, because the SRAM views are typical only (it
  tightens their arcs and checks),
* the clock uncertainty, the buffer that drives ``clk`` in sign-off, the port
  delays and the -25 ps hold budget of the link inputs, which makes hold
  harder,
* the flow's setup and hold margins, which only add to the checks,
* ``[[inserted]]`` in both sign-off configurations, which limits the
  equivalence check and the gate-level runs to ``func`` and leaves the scan
  ports uncompared (the scan shift simulation covers ``shift``),
* the ``[[timing.port]]`` entries of both configurations, which restate the
  port budgets.

Sign-off's exceptions check requires the comment beside each exception in the
constraints and fails one that matches no path. When you add an exception,
give it a row in the table above with its cover.

Clock distribution
==================

The top's clock is a scripted H-tree on M6 and M7, drawn 160 nm wide with
72 nm spacing (the rule ``htree_wide``, in global and detailed routing). It runs from the clock entry at the center of the south edge to one
tap at each tile's clock pin. The tile's clock pin is an M5 pin over region E
at mid-height, clear of the macros, with room for the tile's root buffer.

With N_TILES = 6 each column holds three tile rows. The root sits in the
spine at the height of the channel between rows 0 and 1, about 220 um south
of the thermal sensor keep-out, so no arm passes near the keep-out and the
tree needs no detour. In that channel each column has one buffer for its
south arm and one for its north arm. The north arm ends at the tap buffers of
rows 1 and 2 in the channel between them. The south arm ends at the tap
buffer of row 0 and a balance buffer of the same cell in the south edge
channel, so both arms carry the same load. Each tap buffer drives a straight
arm over its tile to the clock pin. Every level uses the same buffer cell
(the SLVT BUFx16f), so the taps match at all corners. The tiles' trees and the
top's leaf trees are also built from SLVT buffers (BUFx4, BUFx8 and BUFx12f),
which keeps the flat insertion delay inside its budget. Buffers stand only in the spine
and in the channels, never over a tile, and are placed fixed.

The tree script places the tree against the supply grid, which it reads by
query. The global router needs room for the whole wide wire on one layer, so
every wire of the tree keeps clear of the supply shapes on its layer. The
horizontal wires in the channels run on M6 in the middle of a gap between
the top grid's M6 straps, nearest the channel's center. Each row arm runs on
M7 in a gap of its own between the M7 straps over the tiles and the M7 stubs
in the channels, the south arm west of its column's clock pin and the north
arm east of it. Each tap buffer stands with its output under its tile's clock
pin, in a row where the tap wire leaves the channel clear of the M7 stubs, so
the tap arm runs straight on M7. The two taps of the north group stand in
different rows. With a row arm ending on a channel stub, or a tap wire that
had to jog on M6 among the straps at the clock pin, the router read a demand
of 300 tracks in those cells and moved an arm up to 16 um sideways.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Level
     - From and to (um)
     - Length (um)
   * - Trunk
     - entry (251.0, 2.2), repeater at y = 112.1, root (251.0, 224.4)
     - 224
   * - Column arm
     - root to the column buffers along the channel between rows 0 and 1,
       at x = 143.9 and 149.3 (column 0) and 349.0 and 359.8 (column 1)
     - 107
   * - Row arm
     - one buffer per arm, on M7 to the tap buffers of row 0 and the balance
       buffer (y = 8.9 or 6.2) or of rows 1 and 2 (y = 445.8 to 450.1)
     - 220
   * - Tap arm
     - tap buffer, at x = 147.5 or 355.5, to the clock pin at y = 115.6,
       335.9 or 556.2
     - 106 to 110
   * - Entry to each tap
     -
     - about 660

The top's own flops hang on a buffer beside the root, behind a short delay
chain that the flow sizes against the mean tap arrival plus the tile's mean
insertion, and below that on a tree that the tree builder makes for them
alone.

The tap report reads the routed top with its extracted parasitics, one corner
a session, and gives the tap arrivals at SS and FF, whose spread must be at
most 10 ps, and each tree net's routed wires by layer and width. Insertion delay and skew are measured flat at SS with the 5%
derate. Insertion must stay within 595 ps at each flop, and the budget is (top
tree + tile tree) x 1.05 at most 575 ps, for example a top tree of 270 ps and a
tile tree of 275 ps, which gives 572 ps. The remaining 20 ps are kept for the
difference between these estimates and the extracted tree. Skew must stay
within 100 ps. With the top's registers inside the tiles' window, the skew
across the design is the tile's own skew plus the tap spread. The tile's tree
is not held to a skew budget of its own. It read 86.6 ps alone at SS on the
release 1.0 build, so the design read 89.9 ps with its 3.3 ps tap spread, and
a tap spread at its 10 ps limit would leave about 3 ps. The tile of the ten
credits reads 78.7 ps alone at SS and the design 82.4 ps flat (build of
commit 14412d0). The top's registers are balanced to the tap
arrival plus the routed tile's late mean flop arrival at SS, which the tile's
view stage writes beside its timing views, plus a fixed adjustment for what
that estimate leaves out (the tile's clock port read ideal, the taps read from
the global route). Flat timing judges skew over the flops of both levels and
counts the port budgets from the flop nearest the mean of all of them, so the
top's flops must sit at the tiles' mean, not only inside their window. The
tile's ECO moves any flop whose clock comes more than 35 ps ahead of the tile's
mean to a leaf near it, and the top hangs any flop more than 40 um from its
leaf buffer on a nearer leaf.

Floorplan
=========

Utilization is standard cells (tap cells included, fill and decap excluded)
plus macros, over the core area.

Tile
----

The tile is sized for 53% utilization at placement and is roughly square. The
first estimate, about 3,500 um2 of cells and 8,427 um2 of macros, gives a core
of about 136 x 166 um (52.8%). The floorplan script recomputes the outline
from the synthesized cell area. For the netlist of commit 624cf2a (20,363 um2
of cells) it gives a core of 41,398 um2 in a die of 206.064 x 209.520 um,
52% utilized after placement.

RTL freeze
----------

The RTL is frozen at commit 624cf2a, the last commit that changed it, and the
outlines below are fixed with it. From here on an RTL change needs a reason
from a report, a review or a failing test, and CI runs the coverage check.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Die area (um2)
     - Core area (um2)
   * - Tile ``dog_tile``
     - 206.064 x 209.520
     - 201.744 x 205.200, 2.16 um margin
     - 43,174.5
     - 41,397.9
   * - Top ``dog_filter`` (N_TILES = 6)
     - 502.956 x 671.760
     - 498.636 x 667.440, 2.16 um margin
     - 337,865.7
     - 332,809.6

The tile's core holds 13,140 um2 of cells with scan, 328 um2 of taps and
8,427 um2 of macros at 52.9% by the floorplan script's estimate.

A 256x64 macro is 16.72 x 42 um and a 256x128 macro is 16.72 x 84 um, so each
parity class stacks its accumulator bank over its state bank in a column. The
macro pins all lie on one long edge on M4, and the macros block M1 to M4. The
tile's only horizontal layers are M2 and M4, so an east-west route can cross a
column only where no macro stands, and only M5 crosses a macro. With the two
macros abutted, every such route went round the column's ends, and the detours
cost almost 600 ps at global route, which the placement's estimates do not see
(run record Tile timing from clock tree to global route).

Each column therefore has three passages: a channel of at least 20 um below the
state macro, a gap of at least 20 um between the state and the accumulator
macro, and a channel of at least 20 um above the accumulator. The floorplan
script keeps both channels at their minimum (25.92 um below and 24.00 um above,
each with the 2 um macro halo, in the 205.2 um core) and gives the rest, 29.28
um, to the gap, so most east-west routes cross at mid-height. The channels
carry soft placement blockages over the columns, and the gap does not, so cells
that serve both regions can be placed in it.

The columns and regions stand as follows, from west to east in the west-column
view (spine to the east). The east column is the same layout mirrored about
the vertical axis.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Part
     - Width (um)
     - Contents
   * - Column A
     - 16.72
     - class (0,0), pins east, at the outer edge
   * - Region W
     - about 27
     - even-column update half-lane, prediction pipeline, bank units of
       classes (0,0) and (1,0), north and south link units
   * - Column B
     - 33.44
     - classes (1,0) and (0,1) back to back, pins west and east
   * - Region E
     - about 27
     - odd-column update half-lane, bank units of classes (0,1) and (1,1),
       clock pin
   * - Column C
     - 16.72
     - class (1,1), pins west
   * - Spine strip
     - about 15
     - spine-side port registers, cross link units, tile control

Each update half-lane sits beside both of its banks. Only the measurement and
posterior words, the prediction's state reads and contributions for the
odd-column banks, and the link traffic cross between the regions. The table
counts the nets that cross each macro column against the usable tracks of its
three passages. M2 has 6 free tracks in each 0.27 um row and M4 has one track
every 48 nm, and the platform's global routing derate of 25% leaves about 837
tracks in the lower channel, 775 in the upper one and 945 in the gap, or 2,557
in all.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Bus crossing the column
     - Column A
     - Column B
     - Column C
   * - Measurement cells, 64 bits a lane with valid and a shared 9-bit
       address and row parity
     - 0
     - 74
     - 138
   * - Posterior cells, 64 bits a lane with valid
     - 0
     - 65
     - 129
   * - State reads of the odd-column banks for the prediction (8-bit
       address, 2 enables, 64 data bits)
     - 0
     - 74
     - 0
   * - Contributions to the odd-column banks (two 9-bit addresses with
       valid, one 84-bit word a cycle, 2 busy flags)
     - 0
     - 104
     - 0
   * - North and south fragments for the odd-column banks (two 9-bit
       addresses with valid, one 84-bit word a cycle)
     - 0
     - 102
     - 0
   * - Cross link traffic (97 bits each way, 2 flow-control wires)
     - 0
     - 196
     - 196
   * - Configuration (five 8-bit values)
     - 0
     - 40
     - 40
   * - Control, status, reset, sweep address and scan
     - 0
     - about 30
     - about 30
   * - Total
     - 0
     - about 685
     - about 533
   * - Share of 2,557 usable tracks
     - 0%
     - 27%
     - 21%

North and south link pins use M5 and stand above and below region W. Each bit
of ``north_tx_`` lies at the same x as its partner bit of ``south_rx_``, and
the same for ``north_rx_`` and ``south_tx_``, so the nets between tile rows run
straight. The cross link pins are on M4 on the spine-side edge, clear of the
top and bottom 25 um of that edge. The other spine-side ports take the rest of
that edge.

Top
---

The top has two columns of three tiles, the east column mirrored, around a
vertical spine of 80.04 um. With the synthesized tiles of 206.064 x 209.520 um
the die is 502.956 x 671.760 um. The channels between the tile rows and at the
north and south die edges are 10.80 um, and those at the west and east die
edges 5.42 and 5.36 um, within the 12 um limit. The plan began at eight tiles
of 136 x 166 um (362 x 714 um), and the outline was fixed from the tiles as
synthesized at RTL freeze.

The thermal sensor keep-out is 30 x 30 um. Its center lies 20 um west of the
die's center line (x = 251.48 um) and on the channel between the second and
third tile rows, so it spans x = 216.43 to 246.51 um and y = 430.92 to
461.16 um, inside the spine. It is a placement blockage and a routing blockage on M1 to
M7. Power on M8 and M9 may cross it.

The top logic sits in the spine. The ingress and the clock entry are at the
south end, and the collection at the north end. The measurement bus runs up
the spine with one register stage per tile row. Mirroring keeps y, so each
cross link bit's transmit and receive pins lie on adjacent M4 tracks, and its
net crosses the spine with a one-track jog. Because the cross link pins stay
clear of the top and bottom 25 um of each tile edge, none of them lies beside
the keep-out.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Layers
   * - Tile
     - signals and power on M1 to M5, with M1 and M2 rails and M5 straps
   * - Top
     - signals on M1 to M7, the clock tree on M6 and M7 (over the tiles too),
       power on M8 and M9 with M6 and M7 straps down to the tiles' M5 straps

Power and IR drop
=================

The power estimate uses 1.5 mW for each 256x64 macro and 2.5 mW for each
256x128 macro, plus the logic's power from the workload. These are estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part, N_TILES = 8
     - Power (estimate)
   * - 32 state macros
     - 48 mW
   * - 32 accumulator macros
     - 80 mW
   * - Logic
     - about 270 mW
   * - Total
     - about 0.4 W, or 1.6 W/mm2 over 0.26 mm2

The static drop may be at most 3% on each rail. The drops of the two levels
add, so the limit is shared out as 1% inside a tile and 2% in the top grid. The
top's M8 and M9 mesh covers the whole die and is fed at the chip's bumps, taken
as each rail's bumps on a 50 um grid with a 16 um pad. That gives about 98
bumps per rail over the die and about 6.5 mA per bump at 0.63 V. The tile's
grid is its M1 and M2 rails and its M5 straps, which are its block pins.

Top grid
--------

On the six-tile die the floorplan script places 130 bumps of each rail,
centred on the die, with the VSS grid offset from the VDD grid by 25 um in x
and y. At the typical corner (0.70 V) and about 0.51 W that is 5.6 mA per
bump. pdngen builds the grid from the script's figures.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Layer
     - Straps (width, pitch of each net)
     - Placement
   * - M9
     - 2.5 um, 7.143 um (a seventh of the bump pitch), vertical
     - a VDD strap under every VDD bump column and a VSS strap under every
       VSS column, so each bump lands on three straps of its rail
   * - M8
     - 2.0 um, 7.107 um (a 31st of the tile row pitch)
     - a VDD and a VSS strap 1.78 um below and above the mid-height of
       every tile row
   * - M7
     - 0.544 um, 10.8 um in the spine and channels, 5.4 um over the tiles
     -
   * - M6
     - 0.288 um, 5.4 um in the spine and channels; over each tile only a
       band of eight straps of each net at 0.72 um
     - the band is centred on the tile's mid-height and leaves M6 free
       round the tile's clock pin
   * - M5
     - 0.12 um, 4.32 um in the spine and channels
     - over the tiles, the tiles' own straps (their block pins)
   * - M1, M2
     - rails of the standard cell rows
     - spine and channels

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias one of
0.114 um, because pdngen's default arrays break the deck's via spacing. The
M9 straps are the block pins.

The tile band follows from the way the drop analysis treats a hardened block.
OpenROAD's analysis, whose figures for the first grid match sign-off's to 0.01
points, does not spread a tile's current over its area: it draws the whole
current at the centre of each of the tile's supply pin shapes. The tile's pins
are full-height M5 straps, so each tile's 109 mA per rail enters the top grid
along one line at the tile's mid-height. The band gives every pin centre, but
those beside the clock pin, V5 vias within 0.4 um, the M7 straps over the tile
carry the current up, and the M8 pair above the band takes it to the mesh. The
first grid had M6 every 10.8 um, M7 every 21.6 um and M8 and M9 every 25 um
(1.6 um wide) at the same widths over the tiles and the spine. Sign-off fed it
over its M9 pins and read 7.21% on VDD and 7.30% on VSS.

Sign-off feeds the top at its ``[power] sources``: the crossings of each
rail's M9 and M8 straps under that rail's bump pads, six per bump and 780
per rail. ``make top-bumps`` finds them in the placed top and writes them
into the sign-off configuration, and ``make signoff`` runs it first.

The table gives OpenROAD's drop estimate for the placed top (``make
top-ir-estimate``), not a sign-off figure. It takes each tile at 76.5 mW
(the tile's own sign-off run), the top's cells at their default switching
activity (50 mW in all), the platform's resistances for M1 to M7 and the
vias, and 0.01 kohm/um at minimum width (0.4 ohm a square) for M8 and M9,
as sign-off does. The pin feed puts a source at every node of the M9 straps,
the pad feed at every M9 node under each 16 um pad, and the point feed at
sign-off's points.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Grid and feed
     - VDD
     - VSS
     - Worst place
   * - First grid, M9 pins
     - 7.21%
     - 7.31%
     - mid-height of the tiles
   * - First grid, bump pads
     - 9.50%
     - 9.40%
     - mid-height of the tiles
   * - Present grid, M9 pins
     - 0.78%
     - 0.74%
     - spine cells
   * - Present grid, bump pads
     - 1.11%
     - 1.06%
     - mid-height of the top tile row (VDD) and the bottom one (VSS)
   * - Present grid, sign-off points
     - 1.17%
     - 1.16%
     - mid-height of the top tile row (VDD) and the bottom one (VSS)

With the bump grid shifted by -8, 8 or 17 um in y, the pad estimate of an
earlier placement of the same grid stayed between 1.10% and 1.16%, so it
does not rest on where the bump rows fall against the tile rows. It rises with the top's cell power, which sign-off takes from
the workload: the spine's cells read up to 1.0% with the bump feed.

The power straps take the following share of the routing tracks on M6 and
M7, counting each strap with the 72 nm spacing on either side.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - Spine and channels
     - Over a tile
   * - M6, first grid
     - 8%
     - 8%
   * - M6, present grid
     - 17%
     - 2% (the band is 5.8 um tall)
   * - M7, first grid
     - 7%
     - 7%
   * - M7, present grid
     - 13%
     - 27%

Size
====

The tile is planned at 90,000 cells and the top at 25,000, with six tiles
and 48 SRAMs. These figures come from the synthesis of the frozen RTL
(commit 624cf2a), and the sign-off size check holds the tile to the
planned figure.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Planned cells
     - Cells (synthesis)
     - SRAMs
   * - Tile
     - 90,000
     - 86,258 logic, 93,319 in all (20,363 um2)
     - 4 x 256x64, 4 x 256x128
   * - Top, its own logic at N_TILES = 6
     - 25,000
     - 25,355
     - none
   * - Whole design, N_TILES = 6
     - 565,000
     - about 585,000 in all
     - 48

The first estimate was 26,000 cells a tile and 14,000 at the top, 222,000
with eight tiles and 64 SRAMs. The tile is more than three times that
because of its two update half-lanes, about 28,400 cells each (hierarchical
synthesis). Each half-lane runs the full Kalman and Dempster update of one
cell every four cycles, so a tile can take one cell every two cycles. At six
tiles the ingress hands each tile one cell every three cycles, which leaves
the lanes 1.5 times the rate that they must sustain. The first synthesis,
with each half-lane a full pipeline, mapped to 164,155 cells.

Because of the tile's size, ``N_TILES`` is 6, the lower end of the accepted
range. The grid then has 96 rows and 64 columns, the update takes 3,072
beats and the workload's two frames take 5,199 and 5,244 cycles in the
bench. Synthesis settings do not bring the tile much
lower (at best 83,961 logic cells, run record Tile size under synthesis
settings). Only a change to the update lanes would, and the architecture
is not changed after RTL freeze.

Verification and sign-off
=========================

This specification and a bit-exact Python reference model come before the RTL.
The model simulates from reset and writes each test case as the ingress beats
and the expected output beats, header beats included. The self-checking
top-level testbench must be written from this specification by an engineer
other than the RTL's author. It feeds each case with a stall pattern of its
choice and compares each output beat in order. The tile is tested where it
stands, inside the top.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bench run
     - Content
   * - Smoke frame
     - a short directed frame through all phases
   * - Diagonal relay
     - diagonal motion through each relay direction, one diagonal fragment
       through an otherwise idle array, and a cross fragment that arrives in
       a write cycle of a fully loaded bank, with the latency assertions
   * - Short and malformed frames
     - stray, configuration and reserved beats before the first frame, a
       frame 96 beats short, a configuration beat at position 2,000 and
       configuration beats between frames, two frame-start beats in a row,
       each followed by a frame that matches the model
   * - Converging motion
     - worst converging motion at the clamp and uniform maximum motion toward
       the spine, printing the frame time
   * - Saturation corners
     - 25 full-mass sources on one entry, total conflict, predicted masses
       above one, all variances non-negative
   * - Stalls
     - random stalls on both streams, on the smoke frame and on the
       converging motion's two frames
   * - Resets
     - resets in mid-traffic at every offset of the ingress stream, at the
       minimum length from a random start state, and a beat offered in the
       first cycle after reset, with a port monitor that fails on any
       handshake while the logic behind the port is in reset
   * - Sustained workload
     - continuous frames at the full rate, printing the frame time and giving
       the activity for power
   * - Update pace
     - the workload's frames with the ingress always valid and the output
       always ready, failing on any cycle from the start of an update to its
       last measurement beat in which the ingress takes no beat

Each run checks the header beat of each output frame. Assertions in the
tile check the fragment latency classes and that no accumulator field wraps.

The link protocol and the bank unit's forwarding are the block's ordering and
hazard rules, so each is model-checked in Murphi (rumur) before its RTL is
written. One model covers the link messages on a 2 x 2 tile array with credit
counts of one and two. The other covers the bank unit cycle by cycle with its
arbitration and forwarding. They check that no contribution is lost or
counted twice, that every end marker follows its fragments, and that nothing
deadlocks. ``make model`` runs them outside CI. Each counterexample becomes a
bench test.

Both levels have sign-off configurations, and the tile is run whole before the
top. The sign-off command checks the testbench on RTL and netlists, coverage,
mutants, equivalence, timing in all modes and corners, the electrical rules,
the layout, the power grid and static IR drop, and DRC and LVS. The project's
own scripts, run by ``make signoff``, cover the rest:

* a scan shift simulation through each chain,
* a short four-state simulation (Icarus) in which no control output is unknown
  after reset,
* flat timing across both levels at SS and FF,
* the H-tree tap arrivals, and insertion delay and skew,
* the floorplan check on the routed top (tile grid, mirroring, spine,
  channels, pin sides, chains, routing layers, and no cell and no M1 to M7
  shape in the thermal keep-out),
* utilization, the Vt mix (SLVT at most 35% of cells) and hold buffer area
  (under 10% of standard-cell area),
* IR drop added across the levels.

CI runs on every landing. It runs the sign-off command's lock, design and bench
checks, with mutants from the first landing whose testbench passes and
coverage from RTL freeze on. It runs the tile flow through global placement,
with a script that holds the placed design and the flow's settings to the
floorplan and scan targets (utilization, keep-outs, pin sides, macro
orientation, chains and routing layers), the same check on the top's
floorplan database (built on tile views from the placed tile), and the early
sign-off run on each level. ``make signoff`` rebuilds all levels from a clean checkout to GDS and
runs the full sign-off with the scripts above. It takes hours and runs outside
CI.
