Closure trials after route-2
============================

These trials decided the flow changes of commits df3f0d2 to ea1fbfa. Each started from a database of route-2
(runs/08) and ran one stage in a scratch folder, on three or four threads beside other work.

Tie-low net
-----------

Route-2's only electrical misses were 12 gate inputs in ``fft.stage2`` at 0.61 ns against 0.32 ns, all on one
TIELO cell that also drove the SRAMs' unused write-data pins (172 loads). The constant comes from the first FFT stage
(``jerez_fft_first``), whose outputs carry two low bits that are registers loaded with zero. Synthesis removes those
registers inside the stage, so ``out_re[1:0]`` and ``out_im[1:0]`` become constant ports. They feed stage2's adder,
subtractor and selects, but synthesis mapped each unit on its own with the hierarchy kept, so the constant reached
stage2 only at ``flatten``, after ABC. From there only ``opt_clean`` ran, which cannot simplify kit cells, and
``hilomap -singleton`` put the 12 inputs on the design's one tie cell.

Synthesis now runs ``opt -hier`` after the registers are named and before mapping, which passes the constants across
the unit boundary. It must come after the renaming: ``synth -hieropt`` moved two unused output ports off their
registers and left them unnamed (``fft.bin_desc[8]`` and ``[15]``). ``hilomap`` now makes one tie cell per pin, and
the repair stage runs ``repair_tie_fanout`` so that every tie sits beside its load.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Gates with a constant input
     - Tie cells (low / high)
     - Largest tie fanout
     - Cells
     - Area (um2)
   * - route-2 (commit 904ab2d)
     - 12, all in ``fft.stage2``
     - 1 / 1
     - 200
     - 44,589
     - 10,632.3
   * - commit ea1fbfa
     - 0
     - 188 / 8
     - 1
     - 44,743
     - 10,638.0

``fft.stage2`` fell from 550 to 524 cells. The 8,059 register names are unchanged, and every register that a
crossing entry of the sign-off configuration names is still there. The netlists were not proved equal to each
other here (a Yosys induction run was stopped after 16 minutes). Sign-off's equivalence check (final netlist
against this synthesis) and its RTL check (final netlist against the RTL) passed on route-3 (runs/10).

Clock tree
----------

Route-2 read 521 to 665 ps of insertion at SS (skew 144 ps), 311 to 392 ps at FF. The path to the latest sinks shows
where it builds up. The builder pads every shallower branch to the deepest nest (``fft.gate_fft``, then a word gate of
a stage's delay file): 14 delay buffers at 21 to 24 ps each in front of the free registers' tree, 7 more ahead of
``lane0.gate_product``, and our trim then lifted every branch to the latest group at 651 ps with 4 more stages at the
root. An excerpt at SS on route-2's final database::

     2    6.9   57.2   26.3   26.3 ^ clk (in)
     1    1.7   13.4   37.0   63.3 ^ delaybuf_77_clk/Y (BUFx12_ASAP7_75t_L)
     ...                                 (delaybuf_78 to delaybuf_89, 21 to 24 ps each)
     1    1.2   10.6   23.4  402.0 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
     ...
                31.3    4.2  669.3 ^ core_reset_sync.chain[2]$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)

Below a gate the tree is short: the ICGx1 drives one BUFx12 (26 to 36 ps), which drives two to eight leaf buffers.
The gates are not what makes the insertion, and the trial did not change them. The unit reset registers were the
earliest sinks (``output1.unit_reset`` at 521 ps, ``lane_sum`` 546, ``lane2`` and ``lane3`` 573), because they share
leaf nets with later branches and the trim could only delay whole nets.

Four tree stages were built on route-2's detailed placement (placement estimate, SS):

.. list-table::
   :header-rows: 1

   * - Trial
     - clk sinks after the builder (ps)
     - Trim stages
     - clk sinks after the trim (ps)
     - Hold buffers after the tree
     - Clock power (mW, TT, activity 0.1)
   * - route-2's stage (builder's padding, trim by nets)
     - 426 to 652
     - 128 (97 delay buffers)
     - 537 to 680
     - 5,860
     - 11.2
   * - t1: ``-delay_buffer_derate 0``
     - 426 to 652 (no change: 97 delay buffers)
     - 128
     - 537 to 680
     - not run
     - not run
   * - t5: ``-no_insertion_delay``, trim by nets and registers
     - 182 to 496
     - 1,524
     - 469 to 515
     - 402
     - 20.0
   * - t7: builder's padding, trim by nets and registers
     - 426 to 652
     - 184 (97 delay buffers)
     - 620 to 680
     - 4,400
     - not run

Without the builder's padding the tree is 150 ps shorter and needs far fewer hold buffers, because less of each
path's clock is unshared and derated. But the trim then has to delay every shallow branch on its own, mostly ahead of
gates that never stop, and the clock network took 8.8 mW more at activity 0.1. At route-2's partial load (20.9 of
34.9 mW at TT, 59.8%) that much unscaled power would break the 60% limit, so t5 was not taken. t7 is the flow now:
the trim adds stages in front of a register that shares a net with later branches, which brings the unit resets up
and took the post-tree hold repair from 5,860 to 4,400 buffers for 56 more stages.

Global route capacity
---------------------

Route-2 reduced M2 by 0.5, M3 by 0.4 and M4 to M7 by 0.25. Its global route used 49% of M2 and 41% of M3 against
5 to 22% above, and 90% of the first detailed iteration's 15,152 markers were on M2 and M3 (runs/08). Global route
alone on route-2's tree database with M2 0.65, M3 0.55 and M4 to M7 0.15:

.. list-table::
   :header-rows: 1

   * - Layer
     - Demand, route-2
     - Demand, trial
   * - M2
     - 131,934
     - 94,581
   * - M3
     - 170,711
     - 146,732
   * - M4
     - 94,303
     - 124,771
   * - M5
     - 50,975
     - 70,515
   * - M6
     - 40,772
     - 45,505
   * - M7
     - 15,899
     - 18,448

Neither had overflow. The trial was not taken through detailed routing; route-3 is the first run with it.

Hold margin
-----------

Route-2 closed hold at +1.2 ps at FF. The top's flat timing reads hold inside a block a few ps worse than the block
alone, so the repair after global route now keeps 12 ps (was 8) and the ECO works to 6 ps (was 1).
