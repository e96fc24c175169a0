=======================
Jerez-BIS design review
=======================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who reported
faults they could show with a concrete failing case. Findings R1 to R14 came from that review. R15 to R18 came from a
second reading of the plan's crossing and reset rules, and R19 to R22 from a reading of the clock structure of
release 1.1 (SRAM clock gates, padding removal, SRAM clock advance and scan order by clock leaf) before it was built. Each row gives the fix now in the design plan and the testbench
run or layout record that covers it. Serious findings are marked S and minor ones m. The spare cells of release 1.2
and the metal-only change that follows them have a table of their own at the end.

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
     - Power script on the synthesized, placed and routed netlists, in the run records. Open: with both loaded runs
       measured over the same input blocks on the same cycles, route-17 reads 61.5% (runs/24); what does not scale
       is about 33% of full load, within its budget, and the part that scales keeps more than the plan counts.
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

Spare cells and metal-only changes
==================================

The spare plan (design plan, Spare cells) was read once before it was built, for the power of the spares and their
ties, scan, the clock tree, placement density and what a metal-only change can do, with the flow run in a scratch
build through placement and repair. S1 to S8 came from that reading. E1 to E8 came from a reading of the spare-cell
and metal-only change jobs against the sign-off rules for ``frozen``, ``rebuilt`` and ``record``. E9 and E10 came
from the routing trials of ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 8 5 33 33 21

   * - Finding
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - S1
     - S
     - The placement stage re-creates the objects it made in name order, which destroys them first. The spares and
       their tie nets are dont_touch, and the database refuses to destroy them (ODB-0362 at the first spare tie), so
       placement stopped on every build.
     - The ordering step lifts dont_touch while it re-creates the stage's new objects and sets it again once they are
       connected. Its content check compares the flag before and after.
     - The placement stage of route-13 and of CI, ``scripts/canonical_check.tcl`` in CI
   * - S2
     - S
     - ``global_connect`` skips dont_touch cells (ODB-0383 for each one), so the supply pins of the 864 logic spares
       and ties were on no net, and ``check_power_grid`` lists only the cells already on a net.
     - The spares get their supply pins as they are made. The spare report fails on any spare supply pin off its
       rail, and did so on a spare with VDD disconnected.
     - ``scripts/spare_report.tcl`` on the placed database in CI and on the final one in ``make signoff``,
       ``tests/spare_report_test.sh``, sign-off ``grid``
   * - S3
     - S
     - A taken flop hung on a small gated leaf: 17 um away it adds about 3.4 fF, and an x1 LVT clock gate going from
       6 to 9.4 fF makes every sink behind it 13.1 ps later at SS and 7.0 ps at FF, more than the +6.4 ps hold margin
       at FF.
     - The plan requires a leaf with room for the load (a ``BUFx12`` leaf costs about 2 ps) and timing at every
       corner on extracted parasitics, with the clock report, before a change is accepted.
     - Not exercised: ECO 1 takes no spare flop, and the clock report of the ECO'd layout (route-15) gives the
       same clock arrivals as release 1.2. The rule stays for a change that takes one.
   * - S4
     - m
     - A spare flop that pipelines a clock gate's enable, clocked from behind that gate, stops once the gate closes,
       so the gate never opens again.
     - The plan says that such a flop is clocked from the gate's CLK net.
     - Not exercised: ECO 1 takes no spare flop. The idle and partial-load runs pass on the ECO'd netlist in
       sign-off's gate simulation and in the power script (route-15).
   * - S5
     - m
     - The project's checks did not know a taken spare. ``scripts/cell_stats.tcl`` dropped every spare flop from the
       gated share by name, a taken one too.
     - The cell statistics read the list of taken spares and count a taken one as logic of its unit. The floorplan
       check reads the placed database, which a metal-only change never rewrites, so it needs no list. The change's
       sign-off configuration lists a taken flop under ``frozen.except`` for the clock tree.
     - ``scripts/cell_stats.tcl`` with a list naming one spare flop counted 8,060 flops against 8,059 on the same
       database. On the ECO'd layout the cell statistics and the spare report read ECO 1's table of 38 taken spares
       (route-15). ECO 1 takes no flop, so ``frozen.except`` needs no entry.
   * - S6
     - m
     - With plain spare flops every state bit that a change adds is left out of scan, although putting a scan flop on
       a chain is only a few net edits.
     - The spare flops are ``SDFHx1`` with D, SI, SE and CLK tied. The plan gives the edits that put one on a chain.
     - Floorplan check (a spare flop must be a tied scan flop on no chain), spare report
   * - S7
     - m
     - Islands moved out of the macro halos landed in front of the macro pins: three in the 4.55 um between the
       coefficient and spectrum bank halos, 3 um from the coefficient pins, and two 2.3 um from the ring's pins. The
       hold slot rose from 40.1% to 42.4% at detailed placement, the largest rise of any region.
     - Each macro keeps a further 6 um clear on its pin side, found from its pins. Those islands moved behind or
       beside the macros or were left out (51 islands in place of 54).
     - Utilization by region and the island table of the spare report on route-13
   * - S8
     - m
     - The mix was said to fix a wrong term in the lane sum, but a change to every bit of a word, such as negating a
       16-bit sum in four lanes, needs 64 XOR, while the lane channel's islands hold fewer than 40.
     - The plan states the reach: two XOR-type cells and four AOI or OAI terms an island, so a clamp, a rounding
       carry-in, a forced bit or a decode fix fits, and a word-wide change needs new base layers.
     - The plan. No run covers it.
   * - E1
     - S
     - The ECO's ``frozen`` check compares with the base built in the same run, and ``rebuilt`` and ``record`` allow
       1% and 2%, so a rebuild that differs from release 1.2 by a few places or one threshold swap would pass, and a
       clean checkout has no GDS of release 1.2.
     - Release 1.2 commits a base-layer digest (``views/base_layers``: the sorted instance list with fill and taps,
       and a digest of each GDS layer), written by ``scripts/base_digest.sh``. ``make signoff`` compares every build
       with it, and the metal-only change will compare its GDS with it, metal and via layers allowed.
     - ``scripts/base_compare.sh`` in ``make signoff`` on the release build; ``tests/base_digest_test.sh`` failed a
       moved shape on a base layer, a moved metal shape unless its layer was allowed, and a changed instance line.
       For release 1.3 the ECO build stops before the ECO unless the rebuilt base reproduces the digest, the ECO'd
       GDS is compared with the digest with M1 to M9 and V1 to V9 allowed, and ``scripts/mask_list.py`` lists the
       layers that differ from the base's GDS with their area (route-15; ``tests/mask_list_test.sh`` fails a moved
       base-layer, pin or label shape). A changed layer digest stopped the ECO build before its edit stage. Route-16
       rebuilt the base from a clean checkout and reproduced the digest before the ECO.
   * - E2
     - S
     - Incremental routing moves neighbouring wires and clock trunks next to +6.4 ps of hold and +14.6 ps of setup,
       and a metal-only change can't mend hold by threshold swaps.
     - The change routes only its own nets, every other net held as special wiring, with a goal on ``nets_rerouted``.
     - ``signoff/jerez_bis_eco1.toml`` (``frozen`` with ``nets_rerouted`` at most 81, the ECO's 75 nets and 6 tie
       nets) on route-15 and route-16, and the insertion and port skew against release 1.2 in the integration notes.
   * - E3
     - S
     - A spare report that fails on any read or untied spare fails by design once a change has taken spares.
     - The report reads a list of taken spares (``flow/spares_taken.txt``, empty in release 1.2), checks that each is
       wired as listed, and keeps failing on any other spare that is read or untied. Taken spares keep their names.
     - ``tests/spare_report_test.sh`` (a rewired spare passes when listed, fails when not, and fails when listed with
       another net), and the spare report on the ECO'd layout with ECO 1's table (route-15). That report first
       failed four pins whose nets the table wrote without the database's escapes, and the table now keeps them.
   * - E4
     - S
     - Spares made after global placement are in the placed database that the floorplan check reads in CI, and every
       spare flop failed it.
     - The check takes ``spare_*`` flops apart (tied scan flops on no chain, counted) and still fails on a functional
       flop without its scan twin.
     - Floorplan check in CI and ``make signoff``, ``tests/floorplan_check_test.sh`` (a floating spare input, a read
       spare flop and an unscanned functional flop each fail)
   * - E5
     - S
     - CI for the change would run lock, design and bench only, so the patched RTL would get neither coverage nor
       mutants.
     - CI runs lock, design, bench, coverage and mutants on both configurations, each with its own output folder,
       after ``make eco1-source``.
     - ``.ci/run`` at e7b36ae and at 06f87e5 (route-16's commit), each passing in 636 s, and at afc1008 (release
       1.3) in 654 s.
   * - E6
     - m
     - With the change only in a patch, the specification would still give the old behaviour.
     - The specification's row changes in place with a sentence on earlier releases.
     - Design plan, Data formats (output bin) and Lane sum, at the release 1.3 commit.
   * - E7
     - m
     - Cell power was to rise by no more than the spares' leakage, less than a re-placed block moves.
     - Standard-cell power at TT within 2% of release 1.1 at each load, the spares' leakage given apart, partial-load
       ratio at most 59.0%.
     - ``scripts/power.tcl`` and its breakdown on route-13 and the release build
   * - E8
     - m
     - A second configuration without the base's ``[[allow]]``, ``[[fault]]`` and ``design`` entries fails
       ``structure``, has no faults to judge, or proves its netlist against the frozen RTL.
     - The entries that every configuration shares are in ``signoff/jerez_bis.shared.toml``, which
       ``signoff/jerez_bis.toml`` includes, and a change's configuration will include it too.
     - Sign-off runs of release 1.2 read it, and ``signoff/jerez_bis_eco1.toml`` includes it. The faults rebuild the
       patched copy after their patch (``build = "make eco1-source"``), so the ECO's bench sees them (route-15).
   * - E9
     - S
     - The router keeps the plain spacing from special wiring but not the convex corner-to-corner spacing, so the
       first routing of ECO 1 left seven M3 corners of 18 nm (20 nm needed) between ECO and held wires. Sign-off's
       routing and DRC checks failed on them.
     - The route stage holds the ECO's shapes against the held ones after each routing and, where a corner is too
       close, routes again in a new session with that held shape grown by 3 nm. The final stage checks the final
       DEF again and fails on any corner found.
     - The corner check found exactly sign-off's seven corners on that routing's DEF; route-15's routing sessions
       and sign-off ``routing`` and ``drc``
   * - E10
     - m
     - A spare's output pin could be reached only across a held clock wire, and the first routing ended with a short.
     - Such spares are listed with the reason in ``eco/eco1_blocked.txt`` and left out of the mapping.
     - Route-15's routing (no router marker)
   * - E11
     - m
     - An ECO net routed beside a held clock net couples into it: ``eco1_re_a4`` adds 1.15 fF to the 2.59 fF output
       net of ``output1``'s control-register clock gate, whose registers are clocked 4.6 ps later, and the ``clk``
       port skew rose from 18.1 to 22.5 ps (limit 45.5).
     - Open. Release 1.3 keeps it, within the limit and with the mean register arrival within 0.1 ps. A later ECO
       could hold the clock nets' shapes grown by a track; that is untried.
     - ``scripts/clock_path_probe.tcl`` and ``scripts/spef_coupling.py`` on route-16's base and ECO'd databases
       (runs/21, Port skew)

The 1.25 GHz grade
==================

The grade's plan and job were read against the requirements, the locked limits and bench, the sign-off command's rules
and the project as released in 1.3. Findings G1 to G9 and where each is covered:

.. list-table::
   :header-rows: 1
   :widths: 8 5 33 33 21

   * - Finding
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - G1
     - S
     - ECO 1's patch applies without fuzz, and its lane-sum hunk holds the saturation lines and ``result_valid`` and
       ``result_subband`` as context. A lane-sum pipeline edge made in place under a parameter rejects the hunk, so
       ``make eco1-source``, CI and release 1.3's rebuild fail, and a parameter can't reach the locked bench, which
       instantiates the block with its defaults.
     - Every file that release 1.2's stages or ECO 1's patch read stays byte for byte. The grade's changes are in
       ``grade/``: a patch applied to ECO 1's copy, its own constraints and synthesis script, its own build folder.
     - ``make eco1-source`` and ``make grade-source`` in CI (both patches without fuzz); ``signoff lock``;
       ``git diff release-1.3 -- rtl constraints flow eco/eco1.patch`` empty at the grade's commits. Reproducing
       releases 1.2 and 1.3 in one ``make signoff`` with the grade is open.
   * - G2
     - S
     - The FFT was missing from the paths that set the period: the ring read into stage 1 and the butterfly ripple.
       A new FFT stage changes its 81-cycle latency, which the locked ``flow`` run checks through the ring drain, and
       ``in_ready`` would differ from the 1.1 GHz part.
     - The FFT's latency and ring timing are fixed. Its paths close by a faster structure where synthesis keeps it
       (the twiddle sums of four compressed to two), sizing and threshold swaps.
     - The grade's bench runs (all twelve pass at 0.8 ns, ``flow`` among them, in sign-off on grade-1); the trials'
       path-kind tables (runs/22). Grade-1 signed off at +12.3 ps, its worst path the ring read into stage 1.
   * - G3
     - S
     - The partial-load ratio is 58.8%, so about 1.2 mW that does not scale with load can be added at 1.25 GHz before
       it passes 60%, and an upsized or faster-mapped FFT alone can spend it.
     - The power script runs beside timing on every trial, and FFT changes that add no switching come first.
     - ``scripts/power.tcl`` on each trial's placed database and on grade-1 (runs/22). What does not scale with
       load stays within 0.3 mW of release 1.3 scaled to 1.25 GHz, but the partial-load ratio is 62.5%, open: the
       bench's windows at 0.800 ns give release 1.2's own layout 61.9%. Over the same input blocks on the same cycles
       grade-2 reads 62.4% (runs/24).
   * - G4
     - S
     - A placement gate of -40 ps accepts trials that can't close, since release 1.2 lost about 123 ps from
       ideal-clock placement to global route before repair; the ready path looks +46 ps with ideal clocks and is
       -94 ps with its gate clocked early.
     - Ideal-clock setup at placement +80 ps or better, or 0 or better with the known clock offsets, then global
       route before repair -40 ps or better by kind of path with no overflow, before detailed routing.
     - ``scripts/path_kinds.tcl`` with and without ``scripts/clock_offsets.tcl``'s table, on every trial (runs/22).
       Grade-1 missed the placement gate by 0.2 ps on one FFT path and met the global-route gate (-32.8 ps, no
       overflow).
   * - G5
     - m
     - The energy aim of 40.6 mW allowed 5.1% more energy per block (34.0 x 0.909 / 0.800 x 1.05 = 40.56).
     - 40.5 mW.
     - Grade-1: 36.148 mW at full load (runs/22)
   * - G6
     - m
     - The integration note was to say how many bins arrive after ready falls. With exact valid/ready none do, and a
       design built to that wording would fail the locked bench.
     - The note gives what changes: ready reaches only a register, one more entry of storage, the protocol exact.
     - Integration notes, The 1.25 GHz grade (from grade-1; release 2.0 open)
   * - G7
     - m
     - CI checked only the grade's function, so a grade SDC entry that matches nothing or an unconstrained endpoint
       would show only in a full build.
     - CI also synthesizes the grade and checks its constraints: every pattern of every lookup must match on its
       own, every functional endpoint must be constrained, clk and pclk defined.
     - ``.ci/run`` (``scripts/check_constraints.tcl`` on both modes; ``tests/check_constraints_test.sh`` fails a
       lookup with one unknown port in a list, a missing output budget and a missing clock). Release 1.2's lookup
       check passes a list with one unknown name, which only warns; the grade's check fails it. CI passed in 960 s
       at c5925c9 and in 1,093 s at d18f8da.
   * - G8
     - m
     - The grade was to be signed off by a target of its own, while ``make signoff`` must rebuild every level and
       configuration.
     - ``make signoff`` builds all three configurations, and the README says which signs off which release.
     - Open: a fresh ``make signoff`` with all three
   * - G9
     - m
     - The shared sign-off entries held the power window for 0.909 ns and fault entries that rebuild ECO 1's copy,
       and included files can't override one another.
     - The modes, the power window and the faults are in each configuration; only what all share stays in
       ``signoff/jerez_bis.shared.toml``.
     - ``signoff validate`` on the three configurations; the grade's function run in CI

Block start and the APB link
============================

Three faults of release 1.3's RTL, which the grade's sources share, lose or corrupt data. Each was shown by a test
that fails on release 1.3's RTL and passes on the repaired one, and the repairs are laid out once (route-17 and
grade-2, runs/23).

.. list-table::
   :header-rows: 1
   :widths: 8 5 33 33 21

   * - Finding
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - L1
     - S
     - The FFT decided a start from ``cfg_desc`` before edge N but sampled the block's descriptor at N + 1. An UPDATE
       with CTRL = 0 that took effect at N (or the default configuration loaded when the link reopened after
       ``presetn`` alone) gave the started block both sub-bands disabled, so no bin was stored and the block never
       left.
     - The descriptor is sampled on the edge that decides the start, from the configuration and bank select that
       decided it, on ``clk`` since the unit clock is off there when the FFT is idle. A block whose start is being
       decided counts as in flight for the coefficient store, so a swap on that edge stays pending.
     - ``+test=idle``: both sub-bands disabled at T + 1, T + 2 and T + 3 of a block's start, by UPDATE and by
       ``presetn`` alone, each block checked to leave once, complete, with the old or new configuration. On
       release 1.3's RTL: ``BENCH FAIL block 4 never left after both sub-bands were disabled at edge T+2`` at 0.909
       and 0.800 ns
   * - L2
     - S
     - ``presetn`` just after an UPDATE with SWAP: the core applied the swap 4 to 6 ``clk`` cycles after the toggle,
       after the APB side had stopped copying the core's bank at the end of its unit reset. STATUS read 0x05 or 0x0c,
       SELECT apart from ACTIVE with nothing pending.
     - SELECT follows the core's requested bank from the APB reset until the link is open again.
     - ``+test=apb_reset``: 16 pulses of 30 ps to 14 ns started 0.9 to 1.4 ``pclk`` after the setup phase, each
       followed by a STATUS check and a swap whose blocks are checked against its bank. Release 1.3's RTL failed 4 of
       16 at 0.909 ns (``STATUS 0x05 ... SELECT and ACTIVE apart``). At 0.800 ns the swap reaches STATUS before the
       unit reset ends, so the run can't show the fault on the grade's clock
   * - L3
     - S
     - ``apb_alive`` and ``req_toggle`` fall at the same ``pclk`` edge and left the core's synchronizers at the same
       ``clk`` edge. With ``alive`` captured one edge after the toggle, ``pending`` was high for a cycle and the held
       COMMIT or UPDATE with SWAP was applied again after ``presetn`` alone.
     - ``pending`` needs the unregistered ``apb_alive_seen``, as the acknowledge's clear already did, so ``alive`` may
       arrive one core edge after its toggle. The functional constraints hold both paths to 400 ps (clock latency
       ignored), and the crossing waiver says what holds each pair.
     - ``tests/link_test.sh`` (``tb/unit/link_tb.sv``, ``apb_alive`` 300 ps late, 48 resets after odd numbers of
       commits and swaps), in CI on both copies. Release 1.3's RTL: ``LINK TEST FAIL 48 resets, 15 with apb_alive one
       clk edge late, 15 changed a bank or the bank selection``
   * - L4
     - m
     - A metal-only change on release 1.3 would need a new flop (``select_follow``) and would move 41 descriptor
       flops from the FFT's gated unit clock to ``clk``, which changes the clock tree.
     - The 1.1 GHz part is laid out again from release 1.2's sources with ECO 1's patch and the repairs, as the grade
       is, and ECO 1's layout stages leave the build.
     - Route-17 (runs/23)
