=======================
Jerez-BIS design review
=======================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who reported
faults they could show with a concrete failing case. Findings R1 to R14 came from that review. R15 to R18 came from a
second reading of the plan's crossing and reset rules, and R19 to R22 from a reading of the clock structure of
release 1.1 (SRAM clock gates, padding removal, SRAM clock advance and scan order by clock leaf) before it was built. Each row gives the fix now in the design plan and the testbench
run or layout record that covers it. Serious findings are marked S and minor ones m.

.. list-table::
   :header-rows: 1
   :widths: 8 5 33 33 21

   * - Finding
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - R1
     - S
     - With two spectrum buffers a buffer lives about L + 253 cycles, because any window holds bin 63 or 127 and
       those leave last. Block k + 2 then waits for block k's buffer, and a block takes 158 to 164 cycles (78% of the
       rate).
     - Each window is stored once in two half banks, so a spectrum is 16 words and each bank holds four buffers. Three
       in rotation carry the rate and the fourth absorbs back-pressure.
     - ``+test=workload`` (``block_cycles`` 128, offsets putting bin 63 or 127 in group 0), ``+test=extremes`` (offsets
       0 and 127)
   * - R2
     - S
     - With the sample in bits 15:4, input (2047, 2047) at n = 16 and its partners reaches (32752, 32752) after stage 2,
       and the product with W128^16 gives 46,321, which wraps. A butterfly difference can also reach 32768.
     - The sample sits in bits 14:3. Halving butterflies and rotations keep the modulus, so no component exceeds 23,200.
       The model raises on any value outside 16 bits.
     - ``+test=fullscale`` with the full-scale vector case, bit-exact against the model (largest value 23,166)
   * - R3
     - S
     - With ``out0_ready`` registered at the pin, a bin taken in cycle c is offered again in c + 1, or a bin is lost
       when ready falls in c.
     - The ready pin drives the port register load and the FIFO read directly. The credits use a registered copy.
     - ``+test=backpressure``, ready random every cycle on both streams, each bin taken once
   * - R4
     - S
     - After one side alone is reset the toggles disagree. After an even number of updates an APB reset leaves the core
       on the old enables, and after an odd number of commits the core writes a stale staging word.
     - Replaced by the link rule of R18. The core loads the held configuration when the link opens.
     - ``+test=core_reset`` and ``+test=apb_reset``, after odd and even numbers of updates and commits, shadow contents
       and applied configuration checked
   * - R5
     - S
     - The input pauses with 50 samples in the ring and its clock gate closes. A pulse on ``rst_n`` does not reach the
       write count, and each later block is shifted by 50 samples.
     - Reset forces the clock-gate enables on, unit reset registers use the ungated clock, and reset lasts at least
       three cycles.
     - ``+test=core_reset``, reset in an input gap, a transfer offered in the first cycle after, bit-exact afterwards
   * - R6
     - S
     - With sub-band 1 disabled, lanes 2 and 3 keep the operands of an earlier bin, and their products add into each
       bin of sub-band 0 (unknown if never loaded).
     - The sum takes zero in place of taps 2 and 3 when the other sub-band is disabled. The hold only saves power.
     - ``+test=partial`` after a full-load block, and the gate-level runs from random starts
   * - R7
     - S
     - Read registers of 64 bits with a half chosen per lane make an 8:1 mux over 256 bits, not the 4:1 over 128 the
       requirements fix.
     - u and u' have the same parity, so the half is chosen when the 32-bit read registers load.
     - ``+test=random`` with random offsets, and the crossbar path in the First placement run record
   * - R8
     - S
     - Offsets took effect at the next FFT start but a swap at the next block begun by the scheduler, about one block
       earlier, so two blocks mixed new coefficients with old windows.
     - The requested bank is sampled at the FFT start with the offsets and travels with the block. The scheduler
       switches banks when it begins that block.
     - ``+test=retune``, offsets and swap in one update mid-stream, each block matches one configuration
   * - R9
     - S
     - Crossbar and lanes (16,200 cells, about 2,455 um2) in a 40 um channel reach 63% at synthesis and 76 to 89% after
       scan and repair, while the FFT side is at 33%.
     - C0 and C1 move to x 61 to 94 and B0/B2 to x 104, for a 54 um channel with about 5,500 um2 of rows.
     - Utilization by region and congestion map in the First placement run record
   * - R10
     - S
     - With one sub-band off only the lanes fall to a quarter, so partial load comes to about 62.6% against 60%.
     - A disabled sub-band's banks are not written and its coefficient words not read, unused bins stay off the bin
       bus, and cross-tap operands hold. What does not scale must stay at or below 38%.
     - Power script on the synthesized, placed and routed netlists, in the run records
   * - R11
     - m
     - Latency was counted to an internal register. The FIFO and port register add two cycles, leaving one spare, not
       three.
     - Latency is counted to the port register, and rounding loads it directly when the FIFO is empty (8 of 11 cycles).
     - Assertion in the design, bank read to port register at most 11 cycles, active in ``+test=workload``
   * - R12
     - m
     - C0's read pins and C1's control pins faced a 4.75 um slot beside B0/B2, too narrow for the hold buffers at the
       macro inputs.
     - The move of R9 leaves a 10 um slot.
     - Placement picture and hold repair report in the First placement run record
   * - R13
     - m
     - 4,000 repair and clock cells are too few, since hold buffers for 9,000 scan flops and at the macro inputs reach
       that alone.
     - The size table carries 8,000, for about 54,000 cells after repair and 46,000 at synthesis.
     - Cell counts at synthesis, placement and routing in the runs table
   * - R14
     - m
     - The clock pins at the south centre lay under C1.
     - ``clk`` and ``pclk`` enter at about x 100, between C1 and the lane channel.
     - Floorplan check in CI (pin sides, no pin behind a macro)
   * - R15
     - S
     - A commit that lands while a swap is pending writes the bank that is about to become active, so blocks already
       queued on the new set read a half-written word.
     - COMMIT ends with ``apb_slverr`` while a swap is pending. A swap with no block in flight takes effect at once, so
       the wait is short.
     - ``+test=retune``, a COMMIT during the pending swap is refused
   * - R16
     - S
     - After a core reset alone the active bank returned to C0 while software still had C1 selected, so playback
       resumed on the wrong set.
     - The APB side keeps SELECT, and the core loads it into both the requested and the active bank when the link opens.
     - ``+test=core_reset``, playback resumes with the selected bank
   * - R17
     - S
     - A core reset in mid-block loses block alignment, because the streams carry no block marker and the distributor
       keeps counting.
     - ``rst_n`` is shared with the distributor and both DAC-side blocks, which restart at a block boundary with the
       engine.
     - ``+test=core_reset``, the testbench restarts its distributor at a block boundary and checks bit-exact output
   * - R18
     - S
     - A ``presetn`` pulse alone changed the request toggle, and the core took the edge as a commit of a stale staging
       word.
     - Link rule. ``alive`` waits for the echo, a side clears its toggle when the other side is down, and toggles cross
       through three flops against two for ``alive``.
     - ``+test=apb_reset``, reset with a staging word partly written and after odd and even commits, shadow contents
       checked by use
   * - R19
     - S
     - The SRAM clock pins are clocked 40 ps ahead of the registers, so the views' insertion range starts at an SRAM
       pin. A top that balances on the range's minimum clocks its registers 38 ps early at FF, and the input hold
       of ``in_data[9]`` (+19.4 ps on the placed trial) fails. Balanced on the maximum it is 24.5 ps late at SS, and
       ``out0_ready`` to a word gate in ``output0`` (+7.9 ps) fails.
     - The plan and the integration note name the mean clock arrival at the registers, which the hand-off SDC's
       reference register marks at each corner, as the point to balance on, and give the SRAM pins apart. The clock
       report gives register-only figures.
     - ``scripts/check_views.tcl`` (reference register within 5 ps of the mean at each corner),
       ``scripts/clock_report.tcl`` register lines, the integration note's clock table
   * - R20
     - m
     - The new tree moves the register mean by 137 ps at SS and 77 ps at FF. A top still balanced to the earlier
       views launches into ``out0_ready`` 137 ps late and captures ``in_ready`` 77 ps late at FF.
     - The integration note gives the move per clock and corner and says that a top must be balanced again to the
       release 1.1 views. The new views are committed with the build that made them.
     - Sign-off ``rebuilt`` against the committed views, the integration note's section on the change
   * - R21
     - m
     - The plan said that the macros see no edge during reset. The ring's gates are forced open by reset, and the
       new gates' enables are cleared only from the second edge of reset, so a bank can see up to two edges.
     - The plan's reset row is restated. No data is lost, because each such edge is either an access already
       issued or an edge with the port disabled, so the RTL is unchanged.
     - ``+test=core_reset`` (bit-exact output after a reset in mid-block). ``scripts/reset_edges.sh`` counts the
       edges at every SRAM clock pin over nine core resets in mid-block and fails above two for a bank. It found at
       most two, all on the first two ``clk`` edges of reset, and failed with the limit set to 0 and with no traffic.
   * - R22
     - m
     - The scan order by clock leaf kept a chain's first flop in place but paired a synchronizer's stages only from
       the second flop on, so a chain that starts on a first stage could lose its second stage behind it.
     - Pairs are formed from the first flop, the first and last units keep their places, and the tree stage stops
       if any first stage is no longer followed by its second stage. The check fired on an ordering with the
       pairing turned off.
     - The tree stage's own check, sign-off ``crossings``, ``scripts/scan_shift.sh``
