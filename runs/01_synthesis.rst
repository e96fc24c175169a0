First synthesis
===============

The first synthesis of the full RTL (commit f1741af) gave 44,580 cells, including the seven macros, against the
plan's 46,000. The standard cells take 6,405 um2 and the macros 4,222 um2 (Yosys area, LVT at SS). We keep four
MAC lanes. Each lane is about 3,750 cells, so two lanes would bring the block to about 37,000 cells, further from the
50,000 of the requirements, and would halve the lane rate for no gain in timing (the lanes are not the worst paths).

Cells by unit, from ``scripts/cell_stats.tcl`` on ``1_synth.v``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Gated flops
   * - FFT
     - 19,622
     - 3,590
     - 3,579
   * - Four MAC lanes
     - 15,094
     - 1,792
     - 1,788
   * - Lane sum
     - 1,010
     - 56
     - 55
   * - Outputs (two)
     - 3,204
     - 1,114
     - 1,112
   * - Crossbar
     - 1,442
     - 257
     - 256
   * - Coefficient store
     - 1,187
     - 294
     - 288
   * - Spectrum store and scheduler
     - 755
     - 228
     - 202
   * - Ingest
     - 142
     - 40
     - 26
   * - APB and crossing
     - 2,006
     - 682
     - 636
   * - Reset synchronizers, top level
     - 118
     - 6
     - 0

The FFT is 9% over its 18,000 estimate, mostly in the two twiddle multipliers (4,358 and 4,138 cells), and
the outputs are 28% over, since each FIFO is 16 words of 32 flops. The APB side is smaller than estimated because the
staging word is 192 bits, not 256. The script reports 98.5% of flops behind clock gates and no SLVT cell; the
ungated flops are the unit reset registers and the reset synchronizers.

The 1,146 buffers that ABC left in the FFT were kept; ``repair_design`` removes most of them at placement.
