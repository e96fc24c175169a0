Block start and APB link repairs: route-17 and grade-2
======================================================

Three faults of release 1.3's RTL, which the 1.25 GHz grade shares, lose or corrupt data: a block whose FFT start
meets a disabling update is lost, SELECT can end apart from the core's bank after ``presetn``, and ``presetn`` alone
can apply the last COMMIT or UPDATE with SWAP again. The design review rows are L1 to L4. The repairs change the RTL
of a laid-out block, so both parts were laid out again: route-17 is the 1.1 GHz part, now built straight from
release 1.2's sources with ECO 1's patch and the repairs, and grade-2 is the grade from the same copy with its own
patch. Grade-2 was built from commit f68e975's stage inputs and route-17 from 3f6c13d's (the part's new stages and repair), side by side on
eight threads each.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Fault
     - Cause
     - Repair
   * - Lost block (L1)
     - ``jerez_fft`` decided a start from ``cfg_desc`` before edge N and sampled the descriptor at N + 1, so a
       configuration applied at N (an UPDATE, or the default loaded when the link reopens) went to the started block.
       With both sub-bands off no bin was stored.
     - ``start_desc`` loads on ``clk`` when ``begin_block`` is high, from the values that decided the start.
       ``jerez_coef`` counts ``fft_begin`` as a block in flight.
   * - SELECT apart (L2)
     - ``jerez_apb`` copied the core's bank only during its unit reset, which ends four ``pclk`` edges after the pin
       rises, while a swap sent before the reset lands in the core 4 to 6 ``clk`` cycles after the toggle.
     - ``select`` follows ``select_seen`` from the unit reset until ``link_open`` (``select_follow``).
   * - False commit or swap (L3)
     - ``apb_alive`` and ``req_toggle`` fall on the same ``pclk`` edge and used to leave the core's synchronizers on
       the same ``clk`` edge, so one edge of skew let ``pending`` rise with the link still open.
     - ``pending`` also needs the unregistered ``apb_alive_seen``. ``func.sdc`` holds both paths to 400 ps.

Each fault has a test that fails on release 1.3's RTL and passes on the repaired RTL (``signoff run --only
lock,design,bench`` with the repair applied to a scratch tree and without it, 96 to 112 s each)::

    BENCH FAIL block 4 never left after both sub-bands were disabled at edge T+2 (cycle 8690)
    BENCH FAIL STATUS 0x05 after an APB reset during UPDATE with SWAP, SELECT and ACTIVE apart (cycle 10770)
    LINK TEST FAIL 48 resets, 15 with apb_alive one clk edge late, 15 changed a bank or the bank selection

The first two run inside ``+test=idle`` and ``+test=apb_reset``, since the bench allows twelve runs. The idle run now
simulates 12 us instead of 5 and the APB reset run 18 us instead of 8, and the bench's twelve runs took 2.46 s of the
3 s budget at 0.909 ns. The grade's bench fails the first test on the old RTL too. The second can't fail at 0.800 ns,
where the swap reaches STATUS before the unit reset ends, and the link test runs at 0.909 ns on both copies.

New layout
----------

A metal-only change would need a new flop and would move the 41 descriptor flops from the FFT's gated unit clock to
``clk``, a change to the clock tree, so the 1.1 GHz part was laid out again. It now takes release 1.2's sources with
``eco/eco1.patch`` (the copy ``make eco1-source`` writes) through the flow as the grade does. ECO 1's layout stages,
its configuration and the mask list stay in the tree outside the build and CI, and run at afc1008.

The first repair stage of route-17 stopped at once::

    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [ERROR RSZ-0025] max utilization reached.

The saturation logic now synthesized into the lane sum left ``lane_sum.sum_re[17]`` at +12.8 ps, inside the repair's
20 ps margin, and the 0.70 utilization bound, which the resizer reads with the macros' area against the rows, stops
any setup repair (the grade met this first, runs/22). ``flow/repair.tcl`` now has no bound on the setup repair, and
the stage reached +22.1 ps.

Builds
------

Both builds ran side by side on a 15-core machine, eight threads each in detailed routing, from 15:52 to 19:30 UTC
(route-17) and 15:36 to 19:42 (grade-2). Sharing the cores slowed the router about threefold: route-17 took 2 h 51 min
(19.6 CPU hours, 13,580 first-iteration markers to none) against 57 min on twelve threads alone for route-16, and
grade-2 3 h 13 min (21.2 CPU hours, 13,905 markers to none) against grade-1's 1 h 7 min alone. The pin of eight
threads is kept, since the results depend on it. Before the tree route-17 read +10.1 ps and grade-2 at global route
+4.4 ps, both from the stage reports. The hold ECO swapped 4 cells on route-17 and 2 on grade-2.

Sign-off and scripts
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Route-17 (1.1 GHz)
     - Grade-2 (1.25 GHz)
     - Before (route-16 / grade-1)
   * - ``signoff run --record``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF FAIL, 29 passed, ``ir`` failed
     - PASS 31 (base) / PASS 30
   * - Setup at SS
     - +23.7 ps
     - +13.1 ps
     - +25.9 / +12.3
   * - Hold at FF
     - +7.5 ps
     - +4.1 ps
     - +6.4 / +5.9
   * - clk port skew at SS
     - 19.0 ps
     - 26.0 ps
     - 18.1 / 17.4
   * - Static drop, VDD
     - 0.83%
     - 2.0011% (limit 2%)
     - 0.89% / 1.50%
   * - Cells at synthesis, placed
     - 44,714, 49,712
     - 45,201, 50,697
     - 44,746, 50,154 / 45,237, 50,393
   * - clk at SS, registers (min / mean / max, skew)
     - 403.0 / 434.4 / 468.5, 65.5 ps
     - 449 / 477 / 502, 53 ps (script rounds to 1 ps)
     - 422.0 to 475.6, 53.6 / 449.3 to 509.2, 59.9
   * - Cell power at TT, full / partial / idle
     - 33.740 / 19.959 / 1.526 mW (59.2%, 4.5%)
     - 36.350 / 22.789 / 1.922 mW (62.7%, 5.3%)
     - 33.999 / 19.978 / 1.564 (58.8%) / 36.148 / 22.607 / 1.777 (62.5%)
   * - Scan shift, four-state reset, reset edges, spares, base compare, SLVT, gated flops
     - pass (9,666 bits), 0.9%, 98.5%
     - pass (9,867 bits)
     - pass

Route-17's LEF is release 1.2's byte for byte, as is grade-2's, and both views were written again. Mutants kill 93.3%
(95.0% in control logic), and the survivor on the scheduler's slot activity flag is now killed by the new checks.
``make handoff`` built route-17's package.

Grade-2's drop reads 2.0011% at ``coef.word[58]`` (80.1, 51.0 um), over its power window of 5,200 to 7,100 ns, where
grade-1 read 1.50% with the same grid. The cause is not traced yet; the hot spot lies among the coefficient word
registers, whose placement moved with the new netlist. The partial-load ratio, the latest register sink (502 ps
against the aim of 500) and a hold margin of 4.1 ps against the 5 ps that a top takes are open too. The four stand in
``signoff/pending``. The bench's twelve runs took 2.43 s of the 3 s budget in route-17's sign-off run and 2.80 s in
CI with the layouts routing beside it.

Partial-load window
-------------------

The power script takes the first 2 us of each loaded run's steady state. On the synthesized netlists the full and
partial runs see the same blocks of bench data on the same cycles, but those 2 us hold different parts of the runs:
at 0.909 ns the full run's window keeps 118 of its 350 drain cycles and the partial run's all of its 348, which pulls
the partial figure down. A window of the same input blocks on the same cycles in both runs, before the drain, reads
(scratch copies of the script, not kept, synthesized netlists, 0.8 and 0.909 ns bench periods):

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Netlist
     - Bench
     - First 2 us (the script)
     - Same blocks, no drain
   * - 1.1 GHz part (route-17's netlist)
     - 0.909 ns
     - 55.8%
     - 57.9%
   * - grade (grade-2's netlist)
     - 0.800 ns
     - 59.4%
     - 58.8%

The script's rule therefore reads about 2 points low at 0.909 ns and about 0.6 high at 0.8 ns. Routed layouts read
about 3 points above their netlists, so route-17's 59.2% may be near 61% on equal data. This was not measured on a
routed database, and the script's rule is unchanged. The FFT is 37.7 of the 58.8 points on the grade's netlist
(9.17 mW full, 9.11 partial), which sets the floor of the ratio.
