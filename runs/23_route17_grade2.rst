Block start and APB link repairs: route-17 and grade-2
======================================================

Three faults of release 1.3's RTL, which the 1.25 GHz grade shares, lose or corrupt data: a block whose FFT start
meets a disabling update is lost, SELECT can end apart from the core's bank after ``presetn``, and ``presetn`` alone
can apply the last COMMIT or UPDATE with SWAP again. The design review rows are L1 to L4. The repairs change the RTL
of a laid-out block, so both parts were laid out again: route-17 is the 1.1 GHz part, now built straight from
release 1.2's sources with ECO 1's patch and the repairs, and grade-2 is the grade from the same copy with its own
patch. Both were built from commit f68e975's stage inputs (route-17 with the repair stage of 3f6c13d), side by side on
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
