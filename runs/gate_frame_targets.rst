Gate-level frames with targeted preloads
========================================

``make gate-frame`` simulates the routed netlists of both levels in
Verilator. Its 23 seeds each shift random bits into all 26 scan chains, hold
the reset for the minimum 6 cycles and match every beat of the smoke frame.
A random start seldom closes a clock gate during reset, because the valids
and pending flags in the cone of its enable come up set. With the reset term
taken out of the prediction stage's second gate, 5 of 33 seeds failed, and
with it taken out of the update lanes' gate, none of 23.

Targeted preloads
-----------------

The script now adds one targeted run for each clock gate whose enable has a
reset term. It finds them in the tile netlist exported from the database:
the eight ICG cells (two lane gates, three link receiver queue gates and the
prediction stage's first, second and both gates). The top has no clock gate.
Each target is applied in all six tiles at once.

#. Two learning runs preload complementary random states, hold the reset for
   32 cycles and shift the whole state out. A flop that reads the same after
   both is taken as reset. Every flop whose data input the netlist fixes
   while the reset flops are asserted (2,098 flops) must read that value, and
   the reset pipeline (``u_reset.rst_q1``, ``rst_q2``, ``tile_rst_n[0]`` and
   each tile's ``reset_n``) must read asserted. Since SDFHx1 has only QN,
   this also checks the polarity that the script derives for those chain
   positions.
#. The flops in the cone of the gate's enable are held at their reset
   values, so that with the reset released the enable evaluates to 0 in a
   three-valued evaluation of the netlist's cells. A flop behind the gate is
   then released from the cone while the enable still evaluates to 0 (for
   example ``a_valid`` and ``d_valid`` behind the first gate, whose enable
   ``write_cycle`` and ``start`` already close). Every other flop behind the
   gate is set away from its reset value, and the rest of the design is
   random.
#. The targeted preload is shifted in, the reset held for 6 cycles, and the
   state shifted out again. Every flop behind the gate that the netlist
   resets must hold its reset value.
#. The smoke frame runs from the same preload.

A first version had only step 4. It passed on the good netlists, and failed
on the mutants of the two lane gates only: the other six mutants left the
queue and pipeline flops behind their gates unreset, and the frame still
matched. Step 3 was added for that reason.

Mutants
-------

The mutants were made in the exported tile netlist, in a scratch folder.
For each gate, the cells between its ENA pin and the flops that the tile's
``reset_n`` flop reaches were copied, with the reset net at the copied
cell's input tied to its released value, and the ICG's ENA was moved to the
copy. The original cells stay, because several drive other logic as well.
All eight mutants were built into one netlist, with a select read from a
file at the start of the simulation, so that one build served all eight.

.. list-table::
   :header-rows: 1

   * - Gate
     - Cell and pin tied
     - Cells copied
   * - ``g_lane[0].u_lane.u_clock_gate``
     - AND2x2 ``_168482_`` B to 1 (the AND with ``lane_cell_valid`` that
       both lanes share)
     - 6
   * - ``g_lane[1].u_lane.u_clock_gate``
     - AND2x2 ``_168482_`` B to 1
     - 4
   * - ``u_cross_rx.u_queue_gate``
     - OR3x1 ``_168945_`` C to 0
     - 1
   * - ``u_north_rx.u_queue_gate``
     - OR3x1 ``_168949_`` C to 0
     - 1
   * - ``u_predict.u_both_gate``
     - AO21x2 ``_110022_`` B to 0
     - 2
   * - ``u_predict.u_first_gate``
     - NAND2x1 ``_167976_`` B to 1
     - 2
   * - ``u_predict.u_second_gate``
     - AO21x1 ``_168989_`` B to 0
     - 1
   * - ``u_south_rx.u_queue_gate``
     - OR3x1 ``_169313_`` C to 0
     - 1

Results
-------

The netlists are those of copies of the routed databases (stage 6_final) of
the top at commit 039edd6 and of the tile at commit 6e5d744. The top was
built on the tile views of 039edd6, but the two tiles have the same ports,
and the chains traced and shifted without a wrong bit. The targeted runs on
the mutants took the reset state learned on the good netlists.

.. code-block:: text

   PASS target 3 (u_cross_rx.u_queue_gate.u_icg in 6 tiles): 18 flops held at their reset value, 559 set away from it; after the 6-cycle reset 84 of 84 flops behind the gate hold their reset value; frame 5849 cycles from reset, 3073 of 3073 beats matched; 25 s
   FAIL target 3 (u_cross_rx.u_queue_gate.u_icg in 6 tiles): 18 flops held at their reset value, 559 set away from it; after the 6-cycle reset 6 of 84 flops behind the gate hold their reset value; frame 5849 cycles from reset, 3073 of 3073 beats matched; 31 s

.. list-table::
   :header-rows: 1

   * - Target
     - Flops checked after reset
     - Good netlists
     - Mutant, read-back
     - Mutant, frame
   * - 1, lane 0 gate
     - 300
     - PASS
     - FAIL, 234 unreset
     - FAIL, beat 1 differs
   * - 2, lane 1 gate
     - 294
     - PASS
     - FAIL, 228 unreset
     - FAIL, beat 1 differs
   * - 3, cross receiver gate
     - 84
     - PASS
     - FAIL, 78 unreset
     - matched
   * - 4, north receiver gate
     - 84
     - PASS
     - FAIL, 78 unreset
     - matched
   * - 5, prediction both gate
     - 24
     - PASS
     - FAIL, 24 unreset
     - matched
   * - 6, prediction first gate
     - 84
     - PASS
     - FAIL, 84 unreset
     - matched
   * - 7, prediction second gate
     - 18
     - PASS
     - FAIL, 18 unreset
     - matched
   * - 8, south receiver gate
     - 84
     - PASS
     - FAIL, 78 unreset
     - matched

With the reset state learned from each mutant itself, as a plain ``make
gate-frame`` on such a netlist would do, every mutant still failed. For the
receiver gates and the prediction stage's first and second gates the
learning check failed: 5 to 20 of the 2,098 flops with a reset value had not
stored it after 32 reset cycles from a random start (for example
``u_tile_0_1/u_cross_rx.count[1]``). The lane gates and the both gate failed
in their targeted runs. The both gate's frame then stopped on the watchdog
with no beat out, because its preload differed.

The whole run on the good netlists at commit a7faa18, with the build kept,
took 598 s. The 23 seeds took 338 s, the two learning runs 30 s and the
eight targeted runs 202 s, the rest being the export and the netlist
analysis (peak 0.6 GB). The build before it takes about 23 minutes at four
jobs (Verilator 490 s at 6.6 GB, then the compile).

Open
----

- The runs are two-state and zero-delay. The ICG latches and SRAM arrays,
  which no chain reaches, start from Verilator's random values.
- The reset state is learned from the netlist under test. The check against
  the netlist's own reset values catches a flop that a long reset leaves
  unset, but not a flop whose reset value is wrong in the netlist itself.
- Only the reset term of each enable is targeted. The other terms are left
  to the bench and the mutant check.
- Only the smoke case runs from the targeted preloads. For six of the eight
  gates, the unreset flops did not change an output of that frame.
- The netlist drives all six tiles' ``rst_n`` from one flop,
  ``u_reset.tile_rst_n[0]``, through a buffer tree. The RTL gives each tile
  its own copy, which synthesis merged.
