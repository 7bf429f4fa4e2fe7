========================
Interface specification
========================

The filter takes one 128-bit valid/ready stream of measurement, frame-start
and configuration beats, and returns one 128-bit valid/ready stream of output
frames, each a header beat followed by the posterior grid. Both streams run on
``clk`` and are reset by ``rst_n``. This document gives everything you can see
at the ports of ``dog_filter`` and of its tile partition ``dog_tile``, with the
outcome wherever two requests meet on one address or resource. The algorithms
behind the values, and the derivation of the sizes, are in the
specification.

Number formats
==============

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Quantity
     - Bits
     - Format
   * - Masses o (occupied) and f (free)
     - 8
     - unsigned, value / 256, with o + f at most 255, so the unknown mass
       u = 256 - o - f is at least 1
   * - Velocity vx, vy
     - 12
     - signed, value / 256 cells per frame, always within -512 to 512
       (plus or minus 2 cells per frame)
   * - Variances pxx, pyy
     - 8
     - unsigned, value / 128 cells squared per frame squared
   * - Covariance pxy
     - 8
     - signed, value / 128 in the same unit as pxx (-128 to 127)
   * - Direction hx, hy
     - 8
     - signed, value / 128 (a unit vector is not checked)
   * - Doppler z
     - 12
     - signed, value / 256 cells per frame (-2048 to 2047)

Ports of dog_filter
===================

``dog_filter`` has one parameter, ``N_TILES`` (8, or 6).

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 56

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous
   * - ``in_valid``
     - in
     - 1
     - ingress beat valid
   * - ``in_data``
     - in
     - 128
     - ingress beat
   * - ``in_ready``
     - out
     - 1
     - ingress ready, from a register
   * - ``out_valid``
     - out
     - 1
     - output beat valid, from a register
   * - ``out_data``
     - out
     - 128
     - output beat, from a register
   * - ``out_ready``
     - in
     - 1
     - output ready
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in ``func`` and 1 in ``shift``
   * - ``scan_in``
     - in
     - 4 x N_TILES + 2
     - scan chain inputs, four chains per tile and two for the top
   * - ``scan_out``
     - out
     - 4 x N_TILES + 2
     - scan chain outputs, tied to 0 in the RTL and connected when the flow
       stitches the chains

Scan ports
==========

``scan_en`` and ``scan_in`` change only between rising edges of ``clk``, and
never within 9,090 ps (ten functional periods) before a rising edge that
samples them. In ``shift`` the clock runs at 10 ns, and the tester drives
both ports 500 ps after each rising edge. Switching between ``func`` and
``shift`` therefore takes ten idle functional cycles after ``scan_en``
changes. Each chain returns its pattern after exactly its length in cycles,
inverted or not according to the number of inverting scan flops in it. The
scan shift simulation asserts this timing rule.

Streams
=======

A beat transfers on a rising edge of ``clk`` at which its valid and ready are
both high. Once you raise ``in_valid``, you must hold it and ``in_data`` steady
until the beat transfers or a reset begins. ``in_ready`` does not depend on ``in_valid`` and can
fall in any cycle. Likewise, once the filter raises ``out_valid``, it holds it
and ``out_data`` steady until the beat transfers, except when a reset
intervenes. You may hold ``out_ready`` low for any number of cycles.

The filter handles accepted beats strictly in the order they were accepted and
never loses one, except at a reset. The exact cycles in which ``in_ready`` is
high are not part of this specification beyond the rules in section `Frame
sequence at the ports`_.

Beat kinds
==========

Each ingress beat carries its kind in bits [127:126].

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - [127:126]
     - Beat
   * - 00
     - measurement beat, two measurement cells
   * - 01
     - frame-start beat
   * - 10
     - configuration beat
   * - 11
     - reserved, dropped and counted as malformed

Measurement cell
================

A measurement beat holds two horizontally adjacent cells. Cell 0 in bits
[63:0] is the even column, and cell 1 in bits [127:64] is the odd column.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - zo
     - measured occupied mass
   * - [15:8]
     - zf
     - measured free mass. If zo + zf exceeds 255, zf is taken as 255 - zo.
   * - [27:16]
     - z
     - Doppler, the radial velocity
   * - [35:28]
     - hx
     - x component of the measurement direction
   * - [43:36]
     - hy
     - y component of the measurement direction
   * - [44]
     - zvalid
     - 1 when z, hx and hy hold a Doppler measurement
   * - [61:45]
     - reserved
     - sent as zero and ignored
   * - [63:62]
     - reserved in cell 0, the beat kind in cell 1
     - sent as zero and ignored in cell 0

A cell with zo = zf = 0 and zvalid = 0 carries no measurement. Its posterior
keeps the predicted masses and the predicted velocity.

Frame-start beat
================

Bits [15:0] hold the frame number, which the output header of that frame
echoes. All other bits except the kind are ignored.

Configuration beat
==================

A configuration beat sets all five values at once. It takes effect at the next
frame-start beat in the stream, also when it arrives during a frame. It
stays pending, and in force for every later frame, until another
configuration beat or a reset. All other bits except the kind are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 14 36

   * - Bits
     - Field
     - Format
     - Reset value
     - Use
   * - [7:0]
     - decay
     - unsigned, value / 256
     - 250
     - factor on both masses in the prediction
   * - [15:8]
     - q
     - as pxx
     - 2
     - process noise added to pxx and pyy in the update
   * - [23:16]
     - r
     - as pxx
     - 32
     - Doppler measurement noise
   * - [31:24]
     - gate
     - unsigned, value / 16
     - 144 (9.0)
     - bound on the normalized innovation squared
   * - [39:32]
     - p_init
     - as pxx
     - 128 (1.0)
     - variance of a cell with no predicted mass, and of each cell after
       the clearing sweep

Posterior cell
==============

A posterior cell is the cell's new state word. The same word is held in the
tile's state banks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Range in a posterior cell
   * - [7:0]
     - o
     - o + f at most 255
   * - [15:8]
     - f
     -
   * - [27:16]
     - vx
     - -512 to 512
   * - [39:28]
     - vy
     - -512 to 512
   * - [47:40]
     - pxx
     - 2 to 255
   * - [55:48]
     - pyy
     - 2 to 255
   * - [63:56]
     - pxy
     - magnitude at most min(pxx, pyy), at most 127

Each value is computed exactly as the specification defines in its section
Update arithmetic, and each posterior cell must match the reference model bit
for bit.

Output frame
============

An output frame is one header beat followed by N_TILES x 512 posterior beats.
A posterior beat holds two posterior cells, cell 0 in [63:0] for the even
column and cell 1 in [127:64] for the odd column, at the position of the
measurement beat with the same index.

Output header beat
------------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - frame number
     - from the frame-start beat
   * - [27:16]
     - marker, 12'h800
     - in the place of cell 0's vx, a code that no posterior cell holds
   * - [28]
     - zero
     -
   * - [29]
     - short
     - a frame was closed early since the previous header
   * - [30]
     - stray
     - a measurement beat came outside a frame since the previous header
   * - [31]
     - malformed
     - a reserved beat came since the previous header
   * - [47:32]
     - error count
     - events since the previous header, saturating at 65,535
   * - [51:48]
     - N_TILES
     -
   * - [127:52]
     - zero
     -

You can tell a header from a posterior beat by bits [27:16] alone.

Beat order
==========

Measurement beats and posterior beats use the sector-interleaved order. Tile
u_tile_R_C has the index 2R + C. Beat k of a frame (k from 0 to
N_TILES x 512 - 1) belongs to tile k mod N_TILES, at position j = k div
N_TILES in that tile's raster.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Value
     - Beat k
   * - Tile index
     - k mod N_TILES
   * - Sector row
     - j div 16
   * - Sector columns, cell 0 and cell 1
     - 2 (j mod 16) and 2 (j mod 16) + 1
   * - Grid row
     - 32R + j div 16
   * - Grid columns, cell 0 and cell 1
     - 32C + 2 (j mod 16) and 32C + 2 (j mod 16) + 1

At N_TILES = 8, beat 0 is cells (0, 0) and (0, 1) of u_tile_0_0, beat 1 the
same cells of u_tile_0_1, beat 7 those of u_tile_3_1, beat 8 cells (0, 2) and
(0, 3) of u_tile_0_0, and beat 4,095 cells (31, 30) and (31, 31) of u_tile_3_1.

Frame sequence at the ports
===========================

A frame starts with a frame-start beat. Its measurement beats are the next
N_TILES x 512 measurement beats in the stream. Configuration and reserved beats
among them do not count and do not move any measurement beat to another cell.
A measurement beat is outside a frame when it comes after the last measurement
beat of a frame, or after reset, and before the next frame-start beat.

The top's sequencer states below decide what an accepted beat does. A beat is
handled when the sequencer reaches it in the stream, which can be a few cycles
after it was accepted. ``in_ready`` follows the state through its register,
so up to two beats accepted after the beat that changes the state to PREDICT,
FILL or DRAIN wait in the ingress and are handled in order.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - State
     - ``in_ready``
     - Beat handled
   * - After reset
     - 0 until every tile has finished its clearing sweep
     - none
   * - IDLE
     - 1
     - A frame-start beat makes the pending configuration active, latches
       the frame number and starts the prediction (PREDICT). A configuration
       beat becomes pending. A measurement beat is dropped and counted as
       stray. A reserved beat is dropped and counted as malformed.
   * - PREDICT
     - 0
     - none. When all tiles are done, the header beat is formed and queued
       for output (UPDATE).
   * - UPDATE
     - 1 while the next measurement beat's tile has a credit
     - A measurement beat goes to its tile, and after the last one the
       state is DRAIN. A configuration beat becomes pending. A reserved beat
       is dropped and counted as malformed. A frame-start beat that comes
       before the last measurement beat is counted as short and held
       without being handled (FILL).
   * - FILL
     - 0
     - none. The top issues every missing beat itself as a beat of cells with
       no measurement (all zero), then DRAIN.
   * - DRAIN
     - 0
     - none until the frame's last posterior beat has transferred at the
       output, then IDLE, where a held frame-start beat is handled normally.

A short frame keeps its full output length. Two frame-start beats in a row
make the first frame short by all of its measurement beats, so it is counted
once and its posterior comes entirely from the prediction.

Status and error counting
=========================

The top keeps three sticky status bits (short, stray and malformed) and a
16-bit error counter. Each short frame, stray measurement beat or reserved
beat sets its bit and adds one to the counter, which stops at 65,535. Only
these events count. The header of a frame carries the bits and the count as
they stand when the header is formed, at the end of the prediction, and
forming it clears them. An event handled in that same cycle counts into the
next header. The header of a frame therefore reports the events of the
previous frame's update and of the gap before this frame. Reset clears the
bits and the counter.

Ports of dog_tile
=================

Each tile input is registered inside the tile before use, and each tile
output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - clock tap
   * - ``rst_n``
     - in
     - 1
     - the tile's registered copy of the top's reset, registered again
       inside
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, tied to 0 in the RTL
   * - ``tile_col``
     - in
     - 1
     - 0 for the west column (cross link on the east side), 1 for the east
   * - ``tile_north``
     - in
     - 1
     - 1 when a north neighbor exists
   * - ``tile_south``
     - in
     - 1
     - 1 when a south neighbor exists
   * - ``cfg_decay``, ``cfg_q``, ``cfg_r``, ``cfg_gate``, ``cfg_p_init``
     - in
     - 8 each
     - active configuration, changed only when a frame starts
   * - ``ctl_predict``
     - in
     - 1
     - one-cycle pulse that starts the prediction
   * - ``sts_ready``
     - out
     - 1
     - clearing sweep done, high until the next reset
   * - ``sts_done``
     - out
     - 1
     - prediction done, high until the next ``ctl_predict``
   * - ``meas_valid``
     - in
     - 1
     - one measurement beat in each cycle in which it is high
   * - ``meas_data``
     - in
     - 128
     - measurement beat, as on the ingress, or all zero for a missing beat
   * - ``meas_credit``
     - out
     - 1
     - one pulse for each measurement beat whose posterior beat has left
   * - ``post_valid``
     - out
     - 1
     - one posterior beat in each cycle in which it is high
   * - ``post_data``
     - out
     - 128
     - posterior beat
   * - ``post_credit``
     - in
     - 1
     - one pulse for each posterior beat the top has passed on
   * - ``north_tx_valid``, ``north_tx_data``, ``north_tx_credit``
     - out, out, in
     - 1, 96, 1
     - north link, outgoing fragments
   * - ``north_rx_valid``, ``north_rx_data``, ``north_rx_credit``
     - in, in, out
     - 1, 96, 1
     - north link, incoming fragments
   * - ``south_tx_valid``, ``south_tx_data``, ``south_tx_credit``
     - out, out, in
     - 1, 96, 1
     - south link, outgoing fragments
   * - ``south_rx_valid``, ``south_rx_data``, ``south_rx_credit``
     - in, in, out
     - 1, 96, 1
     - south link, incoming fragments
   * - ``cross_tx_valid``, ``cross_tx_data``, ``cross_tx_credit``
     - out, out, in
     - 1, 96, 1
     - cross link, outgoing fragments
   * - ``cross_rx_valid``, ``cross_rx_data``, ``cross_rx_credit``
     - in, in, out
     - 1, 96, 1
     - cross link, incoming fragments

Tile connections
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Tile port of u_tile_R_C
     - Connected in the top to
   * - ``north_tx_*``
     - ``south_rx_*`` of u_tile_(R+1)_C, credit in the other direction
   * - ``south_tx_*``
     - ``north_rx_*`` of u_tile_(R-1)_C
   * - ``cross_tx_*``
     - ``cross_rx_*`` of u_tile_R_(1-C)
   * - links toward a missing neighbor
     - ``*_rx_valid``, ``*_rx_data`` and ``*_tx_credit`` tied to 0
   * - ``tile_col``, ``tile_north``, ``tile_south``
     - C, 1 unless R is the top row, 1 unless R = 0
   * - ``rst_n``
     - the tile's own copy of the reset, one register after ``rst_q2``

Measurement beats reach a tile in its raster order, so the tile knows each
beat's position by counting. Both cells of a beat go to the tile's two
half-lanes in the same cycle, and their posterior cells leave together as one
posterior beat.

Credits
=======

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Credit
     - Count after reset
     - Rule
   * - Measurement, per tile
     - 10, held by the top
     - The top issues a beat to a tile only with a credit. The tile returns
       the credit when that beat's posterior beat has left through ``post_``,
       so its half-lanes never stall.
   * - Posterior, per tile
     - 4, held by the tile
     - The tile sends a posterior beat only with a credit. The top returns it
       when the beat leaves the tile's collection queue.
   * - Link, per link direction
     - 4, held by the transmitter
     - See section `Link protocol`_.

Fragment word
=============

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - co
     - occupied mass contribution, unsigned
   * - [23:12]
     - cf
     - free mass contribution, unsigned
   * - [35:24]
     - cx
     - first velocity moment in x, signed
   * - [47:36]
     - cy
     - first velocity moment in y, signed
   * - [59:48]
     - cxx
     - mass-weighted pxx, unsigned
   * - [71:60]
     - cyy
     - mass-weighted pyy, unsigned
   * - [83:72]
     - cxy
     - mass-weighted pxy, signed
   * - [88:84]
     - column
     - target column in the final receiver's sector
   * - [93:89]
     - row
     - target row in the final receiver's sector
   * - [95:94]
     - route
     - 00 deliver here, 01 relay north, 10 relay south, 11 end marker

An end marker has all other bits at 0. Only the cross link carries routes 01
and 10. A relay sends such a fragment on over its north or south link with the
route set to 00 and the other fields unchanged, so the north and south links
carry only routes 00 and 11.

Link protocol
=============

Each link direction has a valid, a 96-bit data word and a credit wire running
the other way. A word transfers in every cycle in which ``*_tx_valid`` is high.
There is no ready. A transmitter starts with 4 credits after reset, spends one
for each word it sends (end markers included) and regains one for each cycle
in which its ``*_tx_credit`` input is high. It sends only while it holds a
credit. The receiver's queue holds 4 words. The receiver pulses
``*_rx_credit`` for one cycle for each word that leaves it, whether the word
waited in the queue or passed straight through.

A north or south receiver delivers all fragments into a bank. A cross
receiver delivers fragments with route 00 into a bank and passes routes 01 and
10 to its north or south transmit queue.

Each tile sends one end marker on each existing outgoing link per prediction.
The cross marker follows the tile's last cross fragment. A north or south
marker follows the tile's last fragment on that link and each fragment
relayed onto it, because it is sent only after the incoming cross link's end
marker has been taken from the head of the cross receive queue. A tile raises ``sts_done`` when its cells are issued,
its bank units are empty and each existing incoming link has delivered its
end marker. The cycle rules and the latency of a fragment are given in the
specification, section Neighbor links.

Accumulator entry
=================

The accumulator entry is internal to a tile. It is given here because
fragments add into it and the update reads and clears it.

.. list-table::
   :header-rows: 1
   :widths: 15 20 10 55

   * - Bits
     - Field
     - Width
     - Meaning
   * - [16:0]
     - so
     - 17
     - sum of co, unsigned
   * - [33:17]
     - sf
     - 17
     - sum of cf, unsigned
   * - [50:34]
     - sx
     - 17
     - sum of cx, signed
   * - [67:51]
     - sy
     - 17
     - sum of cy, signed
   * - [84:68]
     - sxx
     - 17
     - sum of cxx, unsigned
   * - [101:85]
     - syy
     - 17
     - sum of cyy, unsigned
   * - [118:102]
     - sxy
     - 17
     - sum of cxy, signed
   * - [127:119]
     - zero
     - 9
     - always written 0

Cell (r, c) of a sector has its entry in bank (r mod 2, c mod 2) at address
``{r[4:1], c[4:1]}``. The same bank and address hold its state word in the
state banks. After the clearing sweep and after each update read, an entry is
zero.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two contributions for one accumulator entry, at any spacing
     - Both land. Their order is free, and because addition is exact the sum
       does not depend on it.
   * - A fragment and a local cell for one bank in one read cycle
     - The fragment goes first. The local cell waits a whole slot, for all
       of its banks.
   * - Two or three fragments for one bank in one read cycle
     - North first, then south, then cross. The others wait for the next
       read cycle.
   * - A relayed fragment and the tile's own vertical fragment in one
       transmit queue
     - Both are sent. Their order is free.
   * - An end marker and fragments on one link
     - The marker follows each fragment that the link carries in that
       prediction.
   * - A configuration beat during a frame
     - Held as pending until the next frame-start beat. The frame in progress
       keeps its configuration, and the beat does not count as a measurement
       beat.
   * - Two configuration beats before one frame start
     - The later one takes effect.
   * - A frame-start beat before the last measurement beat of a frame
     - The frame is closed with cells that carry no measurement, its output
       keeps its full length, and short is counted. The frame-start beat then
       starts the next frame.
   * - A measurement beat outside a frame
     - Dropped, and stray is counted.
   * - A reserved beat, at any time
     - Dropped, and malformed is counted. It does not count as a measurement
       beat.
   * - An event in the cycle in which a header is formed
     - It counts into the next header.
   * - An event when the error count is 65,535
     - The count stays at 65,535, and the status bit is set.
   * - ``out_ready`` held low
     - Posterior beats wait in the top. The credits then stop the tiles, and
       ``in_ready`` falls once at most 15 x N_TILES + 4 measurement beats
       have been accepted after ``out_ready`` fell (94 at N_TILES = 6, 124
       at N_TILES = 8). No beat is lost or reordered.
   * - A reset in mid-traffic
     - See section `Reset at the ports`_.

Reset at the ports
==================

Number the rising edges of ``clk`` from the first one at which ``rst_n`` is low
as edge 1. ``rst_n`` must stay low for at least the minimum that the
specification derives in its section Reset, 6 cycles.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Behavior
   * - ``in_ready``
     - Low after edge 2, and low until every tile has finished its clearing
       sweep, at least 256 and at most 270 cycles after ``rst_n`` returns
       high. A beat can still transfer on edge 1 or 2, but the ingress logic
       is reset on edge 3, so such a beat is lost. No beat transfers while
       the logic behind the port is in reset.
   * - ``out_valid``
     - Low after edge 2, and low until the first output frame after the
       reset. A beat that transfers on edge 1 or 2 is delivered, and the
       rest of the interrupted output frame is lost.
   * - ``in_valid``, ``in_data``, ``out_ready``
     - Ignored during reset.

Everything held inside the filter is lost at a reset: the beats accepted but
not yet answered, the fragments and contributions in flight, the grid's state,
the active and the pending configuration, the frame number, the status bits
and the error count. After the reset each cell holds the cleared state
(o = f = 0, vx = vy = 0, pxx = pyy = 128, pxy = 0) and the configuration holds
its reset values. A beat that you offer in the first cycle after the reset
ends waits until ``in_ready`` rises. The first output after a reset is the
header beat of the first frame that you start, with its status bits and error
count at zero unless events occur before it.
