Run 01: trial synthesis and the branch count
============================================

The full RTL was synthesized at the slow corner for each accepted branch
count with ``make synth-trials`` (high effort, all three threshold-voltage
flavours, registers kept). The counts below are those of that run.

.. list-table:: Synthesized cells by branch count
   :header-rows: 1

   * - BRANCHES
     - Cells
     - Logic without buffers
     - Registers
     - Macros
   * - 1
     - 64,694
     - 64,480
     - 11,954
     - 25
   * - 2
     - 117,497
     - 117,180
     - 20,214
     - 26
   * - 3
     - 171,631
     - 171,251
     - 28,474
     - 27

Each branch costs about 53,000 cells against the plan's estimate of about
35,000. Most of it is the eight-lane FIR (about 17,000 cells), the segment
evaluator with its lane-local coefficient copies (about 13,000) and the
adaptation engine (about 19,000).

Decision. BRANCHES is set to 1, which is 15,300 cells below 80,000, while 2 is
37,500 above it. The block then carries 25 macros (24 capture SRAMs and one
calibration SRAM) in place of the planned 26. No function was added or
removed to move the count.
