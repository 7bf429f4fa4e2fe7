==========================================
Bench against the mutant survivors
==========================================

The mutant check on commit e9f58fa left six survivors (see Mutants at the
first passing bench). The RTL has not changed since, so the same 150 mutants
were drawn again. This record covers the tests added for them, the run time
of the bench and the coverage figures. All runs below are
``signoff run signoff/dog_filter.toml --only ...`` at four cores on the RTL
of commit e9f58fa.

Survivors and tests
===================

Three survivors only needed stimulus that the cases did not have. The
saturation case now places the same cells in every tile and both half-lanes:

* Sector row 24 holds cells that meet total conflict beside cells that fuse
  normally, in both orders, so a conflict flag taken from the wrong slot
  changes the posterior masses.
* Sector row 28 holds Doppler updates on a prior of pxx = pyy = 255 that
  leave pxy at each side of its bound: 120 with both variances above 127,
  above a variance between 119 and 126, below the negative variance, near
  -120, and 128 before the bound with a variance of 127.
* Sector row 12 holds a small mass that splits into two sums below 16 with
  non-zero moments, one in each half-lane.
* One isolated mover at each outgoing link sends two fragments back to back.
  The second waits in the receive queue and leaves it in a cycle with no
  arrival, which the receiver's clock gate must still pass.

The stalls run also holds ``out_ready`` low for 40 cycles at the last beat of
each frame. With the milder stall odds below, the random holds alone no
longer caught mutant 100 (``out_last`` loaded while the output is held), and
the directed hold now catches it in the stalls run by a hang.

Three survivors remain, and no test that follows the specification can
catch them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - 15, bit 5 of ``~tile_done`` inverted in ``dog_sequencer``
     - From the second frame on, the stale done arms tile 2_1 at once, as
       the fault-free logic does a few cycles later. In the first frame after
       a reset the fault only delays the header by one cycle when tile 2_1
       finishes last. The specification leaves that cycle free.
   * - 30, ``small_6`` inverted in ``u_tile_2_1.g_lane[1]``
     - The inverted output also feeds the register's own hold path, so the
       stored value flips on each of the three cycles between loads and
       ``small_10`` still takes the right value. The mutant is equivalent,
       but the proof did not finish within its minute.
   * - 99, reset removed from the south receiver's queue gate in tile 1_1
     - The gate enable still holds ``!queue_empty``, so a reset with words
       in the queue clears it. Only a start state with the count at zero and
       the pointers apart shows the fault, which only a random start can give.

Random starts on more runs were tried for mutant 99. In 18 of 40 seeds of
the smoke run the RTL's own assertions fail within the first three cycles
(``edge_fragment_reaches_bank``, ``not_relayed``, ``relayed_north_leaves``,
``relayed_south_leaves``, ``credits_bounded``). Their ``reset_seen`` guard is
set by a random low bit still in the reset pipeline, before the real reset
reaches the tile, so the assertions judge a random state. The guard now arms
only after six consecutive reset cycles (commit 624cf2a), and the reset run
of plan 2 then passed from twelve random starts (seeds 11 to 22, run outside
the bench's list). The bench still holds only the random-start run with
seed 5, because of its time budget.

Hand-seeded faults
==================

Each fault was placed in one instance of a copy of the RTL, and both the
previous bench (with the previous saturation case) and the new one were run.

.. list-table::
   :header-rows: 1

   * - Fault
     - Previous bench
     - New bench
   * - ``WIDTH'(127)`` as 119 in the bound of ``u_tile_2_0.g_lane[0]``
     - all runs pass
     - saturation fails at output beat 5772 (tile 2_0, sector row 28)
   * - ``conflict_4`` loaded on phases 0 to 2 in ``u_tile_2_1.g_lane[1]``
     - all runs pass
     - saturation fails at output beat 5431 (tile 2_1, sector row 24)
   * - ``!queue_empty`` inverted in ``u_tile_0_1.u_cross_rx``
     - all runs pass
     - saturation fails on ``credits_bounded`` in the cross transmitter
   * - reset removed from the gate of ``u_tile_1_1.u_south_rx``
     - all runs pass
     - all runs pass
   * - ``small_6`` inverted in ``u_tile_2_1.g_lane[1]``
     - all runs pass
     - all runs pass
   * - bit 5 of ``~tile_done`` inverted
     - all runs pass
     - all runs pass

Mutant 100 was also run by hand on the mutated netlist of the sign-off run
with the new bench. The stalls run on the short_malformed case hangs with it
and passes without it. The final mutant check took 879 s at four cores.

Run time
========

The bench took 60 s in all (over the 40 s bar) before these changes. To make
room, the reset runs were split into two plans that together reset the filter
once with each tile's update beat in flight, and the last pass of each stops
after one frame (``+frames=1``). Plan 2 adds a reset in the prediction of the
second frame, the first prediction with link traffic and a changed
configuration. The two drain resets, the reset between update beats, and the
stalls run on the smoke case were dropped, the stall odds were lowered (a
hold starts on one cycle in 16 at the ingress and one in 32 at the output)
and the quiet tail after the last beat was shortened to 100 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Runs
     - 11
     - 10
   * - Cycles, all runs
     - 272,888
     - 171,078
   * - Run time in the bench report (four cores)
     - 60 s
     - 38.8 s
   * - Largest frame time (workload)
     - 5,664
     - 5,664
   * - Lines covered
     - 100% (1,035)
     - 100% (1,035)
   * - Branches covered
     - 100% (412)
     - 100% (412)
   * - Mutants caught, all
     - 26 of 30
     - 28 of 30
   * - Mutants caught, control
     - 17 of 20
     - 19 of 20

Run times depend on the machine's load. The bench report of the final set
gave 38.8 s with a load average near 12 on the machine. No coverage
exclusion was needed.

What was not checked
====================

The bench cannot see inside the filter, so it does not confirm that a
receive queue held fragments at the moment of a reset, nor the cycle in which
a cross fragment meets a loaded bank. Only one random start state is run, for
the reason above. The frame time printed by the reset and stall runs is not
judged.

Survivors after the timing rework
=================================

Commit 624cf2a reworked the update lane and the prediction pipeline for
timing without changing their function. The mutant check on its RTL passed
with 28 of 30 mutants caught over all modules and 18 of 20 in control logic.
Of its four survivors, one needed another start state. The other three
cannot be caught by any test written from the specification.

Start states
------------

Mutant 100 removes the reset from the queue gate enable of
``u_tile_1_1.u_south_rx``. The gate then opens in reset only while
``arrival_valid`` or ``stored`` is high, so an idle receiver keeps its count,
pointers and one-hot read select through the reset. The bench already
catches this on the RTL. From a zero start ``read_select`` holds 0000, and
``select_matches`` fails in the first cycle after the tile's reset. The
mutant check runs the netlist as Yosys reads it, without assertions, and
starts every run from all ones unless the run sets its own start. With all
ones ``stored`` is 1, so the gate opens in the first reset cycle and the
queue is reset anyway.

The workload run now states its zero start (``+verilator+rand+reset+0``),
so the mutant check uses it too. With the read select at 0000, every fragment
that waits in that queue is added into bank 0, and the posterior of tile 1_1
differs from the model in the second frame.

Seven more runs now start from random states (``+verilator+rand+reset+2``
with seeds 27, 34, 37, 42, 50, 55 and 59). A sweep of 400 random starts of
the reset run with the fault seeded in the RTL left the receiver out of step
after the reset in 69 of them, and these seeds were taken from that list.
The first was seed 27, so seed 5 of the other reset run could not show it.
Verilator derives each start value from the seed and the variable's scope
and name, so the netlist of the mutant check gets other states from the same
seeds. The short and malformed run keeps the default start, which is zeros
in the bench and all ones in the mutant check. The bench now runs eight
random starts, where review row 3 asked for several.

Survivors that stay
-------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test can catch it
   * - 16, bit 5 of ``~tile_done`` inverted in ``dog_sequencer``
     - The earlier analysis holds. After a reset ``tile_done`` is low, and
       the mutant arms tile 2_1 one cycle after its done rises instead of at
       once. When tile 2_1 finishes last, the header is formed one cycle
       later. From the second frame on, the stale done arms it at once, and
       the AND still waits for the new done. Only the cycle of the header
       moves, and the interface specification leaves it free.
   * - 21, bit 0 of ``level4[0]`` stuck at 0 in ``level5[0]`` of the
       ``e2_cf_next`` product in ``u_tile_2_1.u_predict``
     - The fault lowers the product of the column weight and the
       row-weighted free mass by one exactly when both are odd. That product
       is then odd, so the change stays in bits [3:0], which the stage drops
       with the shift by 4 of ``cf``. A sweep of all 16 weights and 4,096
       masses through a bit-level copy of the reduction found no change in
       bits [15:4]. The mutant is equivalent.
   * - 111, ``result_phase[1]`` inverted for ``zo_2`` in
       ``u_tile_2_1.g_lane[0]``
     - ``zo_2`` is an operand of the fusion sums of ``fn`` and ``on`` only,
       which take it in phases 3 and 2. The phase 0 operand set gives a sum
       in phase 1 that no register loads. ``zo_2`` copies ``meas_0[7:0]``,
       which changes only at a slot start. Loaded in phases 0, 2 and 3
       instead of phase 1, it holds the same value in phases 2 and 3 of every
       slot, whatever the cells. The mutant is equivalent.

Hand-seeded faults
------------------

Each fault was placed in one instance of a copy of the RTL, and the whole
bench was run with ``signoff run signoff/dog_filter.toml --only bench -j 4``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Previous bench
     - New bench
   * - reset removed from the queue gate of ``u_tile_1_1.u_south_rx``
     - nine runs fail on ``select_matches`` at 10 ns, the reset run with
       seed 5 passes
     - the same nine runs fail on ``select_matches`` at 10 ns
   * - bit 5 of ``~tile_done`` inverted
     - all runs pass
     - all runs pass
   * - ``zo_2`` loaded on the inverted phase in ``u_tile_2_1.g_lane[0]``
     - all runs pass
     - all runs pass

With the sequencer fault the first frame after each reset took 5,538 cycles
instead of 5,537 in seven of the ten runs. In converging and saturation
another tile finished last, and in the stalls run the shift moved the random
stalls. Later frames moved by a few cycles, because the update then meets
the bank phases at another offset (workload frame 2 took 5,575 cycles instead
of 5,582). Every output beat still matched the model.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Runs
     - 10
     - 10
   * - Cycles, all runs
     - 171,078
     - 171,078
   * - Run time of all runs in the bench report (four cores, back to back)
     - 48 s
     - 46 s
   * - Mutants caught, all
     - 28 of 30
     - 28 of 30
   * - Mutants caught, control
     - 18 of 20
     - 19 of 20

The bench on the RTL already failed with the seeded fault, so the table
above shows no change for it. The change shows in the mutant check, which took
872 s at four cores. Mutant 100 is now caught by the workload run:

.. code-block:: text

   +test=workload +verilator+rand+reset+0 +period_ns=0.909 +signoff_mutant=100
   mismatch at output beat 3107 (frame 1, position 34)
   BENCH FAIL: output beat 3107 differs from the model (cycle 8050, workload)

The random starts change no cycle after the reset, so the runs take the same
171,078 cycles as before. Their time in the bench report depends on the
machine's load, and over this round it ranged from 41 s to 54 s for both
sets. The table gives two runs made back to back at a load average near 10.
The largest workload frame is still 5,664 cycles.

Not checked
-----------

Mutants 21 and 111 were shown equivalent by the reasoning and the sweep
above, not by a formal proof on the RTL. Mutant 21 was not seeded by hand.
Coverage and gate-level simulation were not run in this round.

Review rows with weak tests
===========================

Rows 3, 4, 5, 7 and 14 of the design review table named tests that the bench
did not hold in full. For each, the bench now holds what the row names, or
this record says what it cannot hold and what covers it instead. Rows 8 to 10
are flow and CI checks and were not read here. Every fault and wrong value
below was placed in a scratch copy outside the repository.

Row 3
-----

The row asks for resets at the minimum length from random start states over
several seeds. Six runs start from random states (seeds 27, 34, 42, 50, 55
and 59), and each begins with the 6-cycle reset. The reset run applies ten
more resets of that length from its random start. To see whether these runs
catch the fault of the row, the reset term was removed from the enable of the
first clock gate in ``dog_predict``, so a random issue-stage valid can survive
the reset. Five of the six random-start runs failed, on a posterior mismatch
or on the tile assertion ``not_relayed``, and smoke (seed 27) passed. The short
and malformed run and the workload run, which start from zeros, passed.

The bench part of the row is therefore met. Its other two parts are not. The
gate-level runs from random starts belong to the sign-off gatesim check, which
was not run in this round, and no frame is run after the scan shift
simulation.

Row 4
-----

The short and malformed case now holds the configuration beat at position
2,000 of its short frame, next to the reserved beat at position 1,000. The beat
stays pending while the top fills the 96 missing beats and takes effect at the
next frame start. The case also took over the content of the former
configuration run: two configuration beats before the first frame, of which
the second counts, and a configuration beat within a frame.

To see the check fail, the expected beats of a copy of the case were computed
by the model without the beat at 2,000. The run failed at the first posterior
beat of frame 0x0202, where the filter applied p_init 200 and q 1 (0xc9) and
the wrong expected values kept those of the earlier configuration (0x75):

.. code-block:: text

   mismatch at output beat 3074 (frame 1, position 1)
     got      00c9c9000000000000c9c90000000000
     expected 00757500000000000075750000000000

Row 5
-----

The reset run resets the filter in the places below, each time for the
minimum of 6 cycles, and offers the next beat in the first cycle after each
reset:

* in the clearing sweep after the power-on reset,
* in the idle stream of three stray beats, two configuration beats and a
  reserved beat before the first frame, so that the beat refused on edge 3 is
  a configuration beat,
* as the frame-start beat is taken,
* after 120 to 125 update beats, once with each tile's beat in flight,
* in the second prediction, as a burst of twelve cross fragments from
  ``u_tile_1_0`` reaches ``u_tile_1_1``.

The port monitor fails any ingress handshake from edge 3 of a reset until the
clearing sweep has ended, as the interface specification requires in its
section Reset at the ports. A new check fails a reset that was planned in a
stream but saw no handshake on edge 1 or 2. It failed on its first run, while
the update-beat resets still followed update beats 96 to 101 as in the
previous plans:

.. code-block:: text

   BENCH FAIL: reset 7 was planned in a stream, but no beat was taken on its first two edges (cycle 10491, reset)

In the update the ingress pauses for two cycles three times in every 54 beats,
first before update beats 100, 102 and 108 (counted from 0), so some of those
resets fell into a pause. The previous plans had the same fault, and in the
second of them two update-beat resets were asserted after the same 101
accepted beats. The resets now follow 120 to 125 update beats, and beats 109
to 149 pass without a pause. The check fails again if the pauses move.

With ``in_ready`` cleared by the second reset register (``rst_q2``) instead of
the first in a copy of the RTL, which is the failing case of the row, the
reset run failed on its reset in the idle stream:

.. code-block:: text

   BENCH FAIL: ingress handshake while the logic behind the port is in reset or clearing (cycle 385, reset)

The previous bench also caught that fault, at its first update-beat reset.

Row 7
-----

The third frame of the diagonal case now sends cross fragments into
``u_tile_0_0`` early in its sector row 10 and into ``u_tile_0_1`` at the turn
from its sector row 20 to 21. The receiving tile then issues cells that move
by half a cell on both axes, so each of its four banks has a local cell
waiting. The bench cannot see from the ports in which cycle a fragment reaches
its bank, because a fragment that waits a slot adds the same sums. The tile
assertion ``edge_fragment_reaches_bank`` sees it. It requires that an edge
fragment arriving in a write cycle with no fragment of higher priority for its
bank is read in the next cycle. A counter added to a copy of the RTL found one
such arrival with all four banks wanted in each of the two tiles, and none in
the previous diagonal case. The converging and workload runs already had 29
and 20 of them.

To see the check fail, the bank unit of a copy of the RTL let a waiting local
cell win against a cross fragment. The diagonal run then failed:

.. code-block:: text

   %Error: dog_tile.sv:575: Assertion failed in dog_filter_tb.dut.u_tile_0_0.g_edge_latency[0].edge_fragment_reaches_bank: 'assert' failed.

The previous diagonal case passed with that fault, and the converging and
workload runs failed on the same assertion. Built without assertions, every
run passed, and only the last converging frame grew from 6,272 to 7,414
cycles.

Row 14
------

The race of the row needs a relayed fragment in the cross receive queue of the
relay tile behind an entry that waits, with the cross end marker behind it,
as the prediction ends. The RTL sends the vertical end marker only after the
cross marker has left the head of that queue, and its transmitter also takes a
relayed fragment at the head of the queue before its marker. The bench cannot
hold back a tile's credits or bank grants, and no case was written that makes
an entry wait there at the end of the prediction, so no bench run reproduces
the race. The single relayed fragment through an idle array in the diagonal
case checks the relay path and its latency only.

The link model at two credits covers the race. It passed in this round
(``make model-link-credits2``, 3,789,108 states in 110 s), and a copy in which
the cross marker counts as received when it enters the queue failed with
``fragment after end marker``. The review table now names the link model alone
for this row.

Bench run time
==============

The bench check reported 42 s for all runs at a load average between 7 and 9,
against the 40 s that the sign-off tool allows:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 54 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

The total time follows the simulated cycles. A run simulates about 4,000
cycles a second alone and up to 40% fewer beside two others. The cycles were
cut as follows, with every run's purpose kept and no check removed:

* The configuration run was removed, and its content moved into the short and
  malformed case (row 4).
* The two reset plans became one run on a case of its own, which starts with
  the idle stream and has two frames. The reset in the first prediction was
  dropped, because the reset in the second prediction meets the same units
  with fragments in flight.
* The smoke case has one frame, and the stalls run uses it.
* The workload case has two frames, the first after reset and the first with
  motion.
* The quiet tail after the last beat is 40 cycles instead of 100. ``in_ready``
  must still return within 32.

The old and the new bench were run back to back, and the mutant check ran on
the new bench with ``signoff run signoff/dog_filter.toml --only
bench,mutants -j 3``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Runs
     - 10
     - 8
   * - Runs from random start states
     - 8
     - 6
   * - Cycles, all runs
     - 171,078
     - 116,388
   * - Run time in the bench report, three cores, back to back at a load
       average near 6
     - 37.9 s
     - 30.1 s
   * - Run time in the bench report, three cores, other runs
     - 42.5 s (load 7 to 9)
     - 26.5 s and 28.2 s (load 2 to 4), 30.3 s (load 1 to 4)
   * - Run time of the same runs in the tile's bench report, three cores
     - not run
     - 29.7 s and 39.7 s (load 4 to 7)
   * - Largest frame time, workload
     - 5,664
     - 5,582
   * - Largest frame time, converging motion
     - 6,272
     - 6,272
   * - Lines and branches covered
     - not run
     - 100% (1,254 lines, 482 branches)
   * - Mutants caught, all
     - 28 of 30
     - 28 of 30
   * - Mutants caught, control
     - 19 of 20
     - 19 of 20
   * - Mutant check time
     - 872 s at four cores
     - 994 s at three cores

The survivors are mutants 16, 21 and 111, which the section Survivors after
the timing rework shows no test can catch, so none survives because of these
changes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 994 s
           note: survivor 16 (all): rtl/top/dog_sequencer.sv:194: bit 5 of '~tile_done' inverted, in the logic of u_sequencer.armed (Yosys's $not, pin Y, bit 5 of 6)
           note: survivor 21 (all): rtl/tile/dog_predict.sv:93: bit 0 of 'level3[0] ^ level3[1]' stuck at 0 in 'level4[0] ^ level4[1]', in the logic of u_tile_2_1.u_predict.e2_cf_next (Yosys's $xor, pin A, bit 0 of 16)
           note: survivor 111 (control): rtl/tile/dog_update_lane.sv:707: u_tile_2_1.g_lane[0].u_lane.result_phase[1] inverted as the condition of 'if (result_phase[1]) begin', in the logic of u_tile_2_1.g_lane[0].u_lane.zo_2

The workload's largest frame time is now that of its second frame, because
its heaviest frame (the fourth, 5,664 cycles) is no longer run. Its activity
for power now covers one frame from the cleared grid and one with motion,
against one and three before, so a power figure taken from it will be lower.

Not checked
-----------

The load average did not reach 12 during this work, so the run time at that
load was not measured. The 39.7 s of the tile's report came while the load
average rose from 4 to 7, and a repeat a minute later gave 29.7 s, so a busy
machine can still bring the total near 40 s. Gate-level simulation and power
were not run. The reset in the second prediction was placed on the burst of
cross fragments with a probe in a scratch copy of the bench, which showed the
reset of ``u_tile_1_1`` with a word in its cross receive queue. No check holds
that timing, so a change in the prediction's timing can move the reset off the
burst without a failure.
