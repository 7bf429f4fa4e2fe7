Uniform motion frame times
==========================

The specification's prediction-time table gave uniform motion of up to two
cells a frame up to 750 cycles of fragments (one slot for each arriving
fragment, at most 375 a tile) and totals of 5,200 to 5,950 cycles at
``N_TILES`` = 6 and 6,225 to 6,975 at ``N_TILES`` = 8. These runs measured
the frames under uniform motion in all four directions on the RTL of commit
4f3db3d.

Runs
----

Each input is two frames, built in a scratch script (not kept) with the
reference model's case builder (``CaseBuilder`` and its ``set_velocity``
solver in the case generator), with the expected beats from the model:

1. A configuration beat with decay 0, q 0, r 0, gate 255 and p_init 255, a
   frame-start beat, and the frame's measurement beats, every cell zo 255,
   zf 0 and the Doppler measurement that sets its velocity to the target.
2. A configuration beat with decay 255, a frame-start beat, and the frame's
   measurement beats with no measurement, so that the frame predicts the
   uniform velocity of frame 1.

The targets were every pair of velocity codes 128, 256, 320, 384, 448 and
512 on each axis (0.5 to 2 cells a frame) with each sign, 144 in all. A few
land up to 4 codes off the target, where the solver found no exact
measurement. The bench ran each input with its diagonal run's settings (the
ingress always valid, the output always ready) and prints each frame's time;
at ``N_TILES`` = 6 it was the sign-off bench's build of that commit, and at
``N_TILES`` = 8 a scratch copy of the top-level testbench with ``N_TILES`` =
8, passed to the DUT. All 288 runs printed BENCH PASS: every output beat
matched the model. The first frame took 5,199 cycles at six tiles and 6,226
at eight in every run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Direction (columns, rows)
     - Longest second frame, N_TILES = 6
     - Longest second frame, N_TILES = 8
     - Velocities at the longest (codes, each axis)
   * - lower, higher
     - 6,183
     - 7,208
     - 320 to 448
   * - higher, higher
     - 5,817
     - 6,845
     - 320 to 448
   * - higher, lower
     - 5,817
     - 6,845
     - 320 to 448
   * - lower, lower
     - 5,801
     - 6,829
     - 320 to 448

At 512 codes on both axes (two whole cells) each source sends one fragment
and the frames are shorter. The input with every cell at zo 255, zf 0, z 759,
hx -127, hy 127 (velocity -384 and +382 codes) gave 6,183 cycles at six
tiles as well.

Outcome
-------

The longest frames, toward lower columns and higher rows, exceed the old
totals by 233 cycles at both tile counts, and stay within 8,000 cycles. Their
prediction runs about 980 cycles beyond the 2,048 of local prediction, where
the old row allowed 750 for arriving fragments: a tile also waits for its
link transmitter to take its own fragments, since the prediction unit steps
to the next cell only when the current cell's fragments have entered its
fragment output register. The specification's table now gives the fragment
row under uniform motion as the measured worst, up to about 1,000 cycles,
with totals of 5,200 to about 6,200 and 6,225 to about 7,225. No bound is
derived for the wait, and no test holds these figures: velocities between
the ones run were not run.
