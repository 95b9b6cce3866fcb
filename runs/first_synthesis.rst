First synthesis and the choice of LANES
=======================================

The RTL at commit b673eca was synthesized with the project's synthesis script
(``make synth``) for both accepted lane counts, with every register kept under
its RTL name. The planned size is about 105,000 standard cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area with SRAMs (um2)
     - SRAMs
     - distance from 105,000
   * - 3
     - 138,670 (128,247 without buffers)
     - 24,411
     - 4,049,041
     - 12
     - +33,670 (+23,247)
   * - 2
     - 109,786
     - 22,023
     - 3,077,103
     - 8
     - +4,786

Two lanes come nearest to the planned size by either count, so ``LANES`` is
set to 2. The write FIFOs account for much of the growth over the plan: the
cycle model needs four FIFOs of 46 words where the plan assumed about 48 words
per parity. With 3 lanes the die at 62% starting utilization would be
3086 x 2205 um (6.80 mm2), and 7.33 mm2 if the scan flops were counted in the
starting utilization, over the 7 mm2 limit.

The throughput goal follows the lane count. With 2 lanes the requirement is
one parallel view per 96 cycles, and the cycle model gives 75.5. The locked
goal of 64 cycles per view was written for 3 lanes, so it stays open in
``signoff/pending`` with the measured figure.
