==============
Bench run time
==============

The top-level bench runs eight cases, 116,388 clock cycles in all, and the
bench check of ``signoff run`` adds up the processor time of the runs. That
total was 26.5 to 30.3 s on a quiet machine and 39.7 s and 44 s beside other
jobs, against the 40 s that sign-off allows. All sign-off runs below are
``signoff run signoff/dog_filter.toml --only ...`` at three cores with
Verilator 5.046, on commit de20a59 with the change described here.

Cause
=====

Each run was built with the flags of the bench check and profiled with
``perf record``. In the converging run, 70% of the samples fall in
Verilator's evaluation of the active region's triggers:

.. code-block:: text

   38.44%  Vbench___024root___eval_triggers_vec__act__0
   26.26%  Vbench___024root___eval_triggers_vec__act__1
    4.67%  Vbench___024root___eval_triggers_vec__act__2
    0.18%  Vbench___024root___act_sequent__TOP__1

The last line is the testbench's own per-cycle process, with its output
comparison, cell checks and reset schedule. Reading the case files and
filling the bench's arrays took under 1% more. A bench with only the clock,
the reset and the stimulus, and no checks, ran no faster, so the testbench
was not the cause.

Of the 270 triggers, 204 are of this kind, one for each of the 17
``dog_product_sum`` instances in each of the 12 update lanes:

.. code-block:: text

   'act' region trigger index 65 is active: @([hybrid] dog_filter_tb.dut.u_tile_0_0.g_lane[0].u_lane.u_reciprocal.u_residual.rows)

``dog_product_sum`` assigns every level of its compression tree into one
unpacked array, ``rows``. Verilator takes the array as a combinational loop
(UNOPTFLAT, a warning that the bench build does not print) and schedules it
as hybrid logic. Every scheduling pass then compares each of the 204 arrays
with its copy from the pass before, and after a clock edge that loads the
lanes the tree settles one level per pass. Counted in the smoke run, a rising
edge took 12 passes when the lanes were busy (3,464 of 5,849 edges) and 4
when they were idle, and a falling edge took 3.

Fix
===

``tb/dog_filter_tb.vlt``, a Verilator configuration file listed among the
bench's files in ``designs/dog_filter.json``, splits ``rows`` into one
variable per row (``split_var``). The RTL is unchanged. The tree becomes
ordered logic, no hybrid trigger is left, and every clock edge takes 3 or 4
passes. The output of all eight runs is the same as before line by line,
frame times and reset points included. The testbench, the runs and their
seeds are unchanged.

The setting takes effect where the bench is built on the RTL, in the bench
and coverage checks. The mutant check simulates Yosys's flat netlist of the
RTL, and gate-level simulation the synthesized netlists, which have no
``rows`` array. Verilator ignores the rule there without a warning.

Results
=======

.. code-block:: text

   PASS  bench        11 of 11 items passed, 58 s
   PASS  mutants      2 of 2 items passed, 1049 s
   PASS  coverage     3 of 3 items passed, 115 s

Processor time of each run, as the bench check reports it. The runs before
the fix were taken at a load average near 8 and those after at a load average
near 6.5, on a machine of 15 cores.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Before (s)
     - After (s)
   * - smoke
     - 5,849
     - 1.49
     - 0.34
   * - diagonal
     - 16,951
     - 4.95
     - 0.92
   * - short_malformed
     - 16,942
     - 4.88
     - 1.46
   * - converging
     - 17,663
     - 4.84
     - 1.18
   * - saturation
     - 11,410
     - 2.85
     - 0.94
   * - stalls
     - 7,909
     - 2.08
     - 0.51
   * - reset
     - 28,233
     - 5.67
     - 1.65
   * - workload
     - 11,431
     - 3.06
     - 0.87
   * - All runs
     - 116,388
     - 29.8
     - 7.9

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bench time in the sign-off report
     - 29.8 s (load 8)
     - 8.4 s (load 5), 7.9 s (load 6.5)
   * - The eight runs one after another, twice each, back to back at a load
       average near 6.5
     - 31.5 s, 30.1 s
     - 7.8 s, 6.3 s
   * - Lines and branches covered
     - 100% (1,254 lines, 482 branches)
     - 100% (1,254 lines, 482 branches)
   * - Mutants caught, all
     - 28 of 30
     - 28 of 30
   * - Mutants caught, control
     - 19 of 20
     - 19 of 20
   * - Mutant check time, three cores
     - 994 s
     - 1,049 s

The survivors are 16, 21 and 111, as before. The mutant check takes as long
as before, because its runs on the flat netlist already took 0.2 to 1.4 s
each and most of its time goes to the proofs.

Not checked
-----------

Gate-level simulation was not run, and the setting does not change its run
time. The tile's sign-off runs the same testbench through
``designs/dog_tile.json``, which does not list ``tb/dog_filter_tb.vlt``, so
the tile's bench time is unchanged. The load average stayed between 4 and 10 during this work, so the
bench was not timed under the heavier load that gave 44 s before. The mutant
and coverage figures before the fix are those of the run record Bench against
the mutant survivors, not a new run.
