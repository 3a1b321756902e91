First synthesis and the choice of LANES
=======================================

We synthesized both levels as soon as the RTL was complete, to size the partition with LANES and to check both
levels against their planned sizes. Synthesis ran at the slow corner with the project's script (registers kept,
technology LEF for wires) and the partition as a black box at the top.

.. list-table::
   :header-rows: 1

   * - Level and LANES
     - Cells
     - Logic cells (buffers and ties aside)
     - Registers
     - Worst slack (synthesis report)
   * - cs_antenna, 14
     - 18,354
     - 17,661
     - 5,749
     - -0.39 ns
   * - cs_antenna, 16
     - 18,895
     - 18,147
     - 5,843
     - -0.30 ns
   * - cs_antenna, 20
     - 25,813
     - 24,775
     - 8,623
     - -1.06 ns
   * - livorno_cs (own logic)
     - 42,509
     - about 39,500
     - 7,101
     - not timed (area run)

Each lane below 16 is worth only about 270 cells, because the fixed parts dominate: the rotator's accumulator ring
(about 6,100 cells), the ten exact squarers of the metric (about 4,500) and the history (about 3,400). Above 16 lanes
the rotator needs its second port, about 7,000 cells more. LANES = 14 brings the partition nearest the planned 16,000
placed instances, so it was set there. The correlator then needs 426 of the 504 cycles in which a batch arrives.

Neither level meets its estimate. The partition has about 6,100 registers, against the plan's 3,500, because the
accumulators of 14 lanes by five hypotheses, the 156-sample history and the pipeline registers that the clock needs
all count. The top's own logic is 2.8 times its estimate of 15,000 cells: the secondary step alone is about 26,000
cells (FFT 9,600, read-back 12,400, match 4,200) and the candidate list 6,500. No function was cut and nothing was
padded, so the planned sizes are corrected in the specification instead. The top stays under the sign-off ceiling of
45,000 logic cells, but with little room.

The worst synthesis paths at LANES 14 were in the rotator (a product sum and rounding adder built as one carry chain)
and led to the pipelining recorded in the table of runs. Later runs also set synthesis to aim at 90% of the period,
because with the default aim every unit reported 0.0 to 0.2 ns of slack however shallow its logic.

After both changes (commit 617a40f):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells
     - Registers
     - Worst slack (synthesis report)
   * - cs_antenna, LANES 14
     - 18,916
     - 18,318
     - 6,207
     - +0.96 ns
   * - livorno_cs (own logic)
     - 44,059 (with the 7 macros)
     - 42,731
     - 7,243
     - -0.38 ns (report), +0.76 ns (synthesis's layout estimate)
