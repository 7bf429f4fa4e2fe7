Update lane: area and timing rework
===================================

The first update half-lane was a plain pipeline with a multiplier for every
product of the update, so a cell could enter every cycle. A lane only receives
a cell every eight cycles at six or eight tiles, and the tile never gives it
two cells less than four cycles apart, so most of that hardware stood idle.
Its first synthesis put the tile at 164,155 cells, of which the two lanes held
about 95,000.

Cause and fix
-------------

The lane was rebuilt around its four-cycle slot. A 2-bit phase counter selects
the step that each shared unit serves: one reciprocal, three quotient engines,
a fusion unit, two dot-product units and two small multipliers. The
arithmetic and the port list did not change, and the testbench stayed bit
exact against the reference model at every step.

The unplaced estimate (Yosys mapping to the LVT slow-corner library, then
``repair_design`` and ``repair_timing`` in OpenROAD at 909 ps with 27 ps
uncertainty and 5% derates, no placement) then pointed at the shared product
units. Each failing path was an operand multiplexer, about ten levels of
partial-product compression, a rippling carry chain and a load-enable
multiplexer. Two steps followed:

#. Every operand of a shared unit is loaded into a register one cycle before
   the phase that uses it, so no multiplexer sits in front of a multiplier.
#. A new module, ``dog_product_sum``, forms up to two products with their
   addends, compresses the partial products to two rows and adds them once.
   The quotient's rounding bit is decoded one stage earlier.

Results
-------

.. list-table::
   :header-rows: 1

   * - Lane version
     - Cells
     - Flops
     - Worst slack (ps)
     - TNS (ns)
   * - Full pipeline
     - 47,617
     - 6,416
     - -270
     - -32
   * - Time-shared over four cycles
     - 21,049
     - 2,468
     - -254
     - -24.2
   * - Operands registered ahead
     - 20,988
     - 2,591
     - -144
     - -7.7
   * - Products reduced to two rows
     - 21,883
     - 2,641
     - -38
     - -0.49

These figures are unplaced estimates of one lane, not flow results. Changes
of under about 30 ps were seen to be noise of the mapping (two unused ports
moved one result by 32 ps). Two further attempts made the estimate worse and
were dropped: a prefix adder written out in the RTL (-113 ps, flattened by
synthesis) and keeping two rows between quotient stages (-79 ps).

Open
----

- A lane still maps to about 21,900 cells against the plan's 26,000 for the
  whole tile.
- Product 1 and the first two quotient stages still miss by about 38 ps in
  the estimate. The next step is to spread each of them over two cycles and
  reschedule the phases that use their results.
