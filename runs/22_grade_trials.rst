The 1.25 GHz grade: trials and the first routed build
=====================================================

The grade is release 1.3's function at ``clk`` 0.800 ns on release 1.2's outline, pins and spare islands (design
plan, The 1.25 GHz grade). Each trial below was synthesized and placed from the grade's copy of the sources with the
grade's constraints, and judged at placement by ``scripts/path_kinds.tcl`` and ``scripts/power.tcl``. Grade-1 is the
trial of the committed sources that went on to the clock tree, global and detailed routing.

Trials at placement
-------------------

All slacks are setup at SS in ps, with the placement estimate of the wires. "Offsets" is the table of
``scripts/clock_offsets.tcl`` from route-16's release 1.2 database: clock gates 97 to 125 ps and SRAM clock pins 23 to
46 ps ahead of the mean register arrival (478.1 ps). Power is standard-cell power at TT over the bench's windows, with
the placement estimate and no clock tree.

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 14 22

   * - Trial
     - Sources and synthesis
     - Worst, ideal clocks
     - Worst, offsets
     - Full / partial load (mW)
   * - release 1.2
     - route-16's placed base at 0.909 ns, for scale
     - +82.2 (FFT stage 3 adder)
     - +74.8 (FFT to a bank's write mask)
     - 25.604 / 14.287 (55.8%)
   * - t1
     - registered ready, lane sum edge, mapping target 800 ps
     - +6.1 (FFT stage 4 adder)
     - not run
     - 26.629 / 16.006 (60.1%)
   * - t2
     - t1 and two-operand butterfly sums
     - -14.4 (W128 twiddle sum)
     - -14.4
     - 26.686 / 16.028 (60.1%)
   * - t3b
     - t2 and the twiddle sums of four compressed to two
     - +20.6 (FFT stage 5 delay count)
     - +20.6
     - 26.751 / 16.030 (59.9%)
   * - t3c
     - t3b, FFT and lanes mapped without ABC's rewriting at 450 and 600 ps
     - placement diverged
     -
     -
   * - grade-1
     - t3b without the butterfly change (the committed sources)
     - -0.2 (stage 3 adder)
     - -0.2
     - 26.670 / 16.011 (60.0%)

The ready path no longer sets anything. On release 1.2 at 0.909 ns ``out0_ready`` reached a word clock gate with
+81.5 ps on the offsets table, about -28 ps at 0.800 ns before the wires. On every trial it reaches only
``output0.taken`` with +285 to +290 ps.

The FFT's butterfly adders are ripple carries of majority gates whatever the RTL says. ABC's default script rewrites
the logic for area before it maps, and the sum of two operands that t2 wrote out for a parallel-prefix adder came out
as the same chain of 14 ``MAJx2`` (734 ps from clock to D at stage 4, slack +6.5). A target of 520 ps for the FFT
units alone changed nothing, because ABC estimated the chain at 579 ps and could not meet the target without
restructuring. Mapped without the rewriting (t3c), the stage logic took 300 ps but 46% more area, the design grew by
3,650 cells, and global placement did not converge (HPWL 387,000 um against 223,000). The twiddle multipliers' final
sum of four partial products mapped to a ripple too (-14.4 ps on t2), and compressing them to two first gave +24 ps.
The butterfly change brought nothing and was taken out again.

Global placement of the grade depends on the thread count. At six threads t2's second timing-driven pass took the
wire length from 208,000 to 6,300,000 um and never converged; at eight threads the same inputs placed in ten minutes.
The grade's stages are pinned to eight threads.

Grade-1 missed the placement gate (0 ps with the offsets) by 0.2 ps on one path, ``fft.w128.out_im[0]`` to
``fft.stage3.out_im[14]``. The repair stage then met the 20 ps margin by 78 threshold swaps (+20.4 ps), and the build
went on to global route to be judged there.

Repair stage
------------

Release 1.2's repair stage bounds setup repair at 0.70 utilization, and it stopped grade-1 at once::

    [INFO RSZ-0051] Resized 78 instances: 0 up, 0 up match, 0 down, 78 VT
    [ERROR RSZ-0025] max utilization reached.

The resizer holds the macros' area against the rows' area, 11,586 against 13,854 um2, so the bound is exceeded before
any repair. The same call with 0.90 stopped the same way. Release 1.2 met the 20 ps margin at placement and never
entered this repair. The grade's repair stage (``grade/repair.tcl``) is release 1.2's without the bound on setup
repair.

Global route
------------

Before repair, on the global route of the clock tree's database (``scripts/path_kinds.tcl`` on ``7_cts.odb``):

.. literalinclude:: 22_grade_grt_kinds.txt

Every kind is within the -40 ps gate and no layer overflowed (M2 57%, M3 48%). The stage's two rounds of repair ended
at +5.0 ps setup and +15.0 ps hold on the routed estimate, and detailed routing started from there. Trial t3b, the same
sources with the butterfly change, read -16.2 ps before repair and +5.0 ps after.

Power at global route
---------------------

``scripts/power.tcl`` on the global-route databases, with the clock tree and the global-route estimate of the wires
(mW at TT, standard cells):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Database and bench period
     - Full load
     - Partial load
     - Idle
     - Partial / full
   * - release 1.2 (route-16), bench at 0.909 ns
     - 33.188
     - 19.433
     - 1.346
     - 58.6%
   * - release 1.2 (route-16), bench at 0.800 ns
     - 34.788
     - 21.530
     - 1.511
     - 61.9%
   * - grade-1, bench at 0.800 ns
     - 35.258
     - 21.999
     - 1.543
     - 62.4%

Full load is well inside the energy aim (40.5 mW), and idle inside 15%. The partial-load ratio is over 60%, and
almost all of the rise comes from the bench's period, not from the grade's changes: release 1.2's own layout
reads 61.9% with the bench at 0.800 ns. The configuration on ``pclk`` takes the same time at either period, so at
0.800 ns the steady state starts about 660 cycles later in the run, and the power windows (5,174 to 7,119 ns at full
load, 5,377 to 6,913 at partial) hold other blocks of the bench's data. At partial load the grade draws what release
1.2 draws scaled by 1.136 (21.999 against 22.076 mW), but at full load it draws 6.5% less than that (35.258 against
37.702), mostly in the FFT (9.226 against 10.444) and in other logic. By unit at partial load, what does not scale
with load did not grow against release 1.2 scaled to 1.25 GHz: FFT 9.570 against 9.883, clock tree above the gates
1.174 against 1.110, always-clocked registers 0.162 against 0.162. The grade's own additions at partial load are the
lane sum (+0.076), the output units (+0.038) and the crossbar (+0.051). The ratio stays open at the routed figure,
with this cause.

Detailed routing, ECO and sign-off
----------------------------------

Grade-1 routed in 1 h 7 min on eight threads (8 CPU hours, peak 20 GB), with CI running beside it for part of the
time. The first iteration left 14,176 markers (release 1.2's route-16: 13,836) and the sixth none. The scripted hold
ECO swapped 8 cells, and the final database reads +12.3 ps of setup on the stage's own estimate. The views are written
by release 1.2's ``flow/views.tcl`` from the grade's hand-off constraints, and the LEF abstract is byte for byte release
1.2's (``cmp``).

``signoff run signoff/jerez_bis_1250.toml -j 8 --record --out build/signoff/grade1_record`` on grade-1 (its views and
digest committed from the same build)::

    PASS  slack        42 of 42 items passed, 124 s
    PASS  clocks       16 of 16 items passed, 243 s
    PASS  power        4 of 4 items passed, 440 s
    PASS  ir           2 of 2 items passed, 614 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jerez_bis_1250: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.2 (route-13) at 0.909 ns
     - Grade-1 at 0.800 ns
   * - setup at SS, func
     - +25.9 ps
     - +12.3 ps, ``ingest.ring.ring/rdata_out[45]`` to ``fft.stage1.out_re[13]``
   * - output setup at SS
     -
     - +41.0 ps, ``output0.taken`` to ``out0_data[24]``
   * - hold at FF
     - +6.4 ps
     - +5.9 ps, ``scan_in[4]`` to a stage 2 delay word's SI
   * - clk port skew at SS
     - 18.1 ps (limit 45.5)
     - 17.4 ps (limit 40)
   * - static drop at full load
     - 0.89% VDD, 1.05% VSS
     - 1.50% VDD, 1.20% VSS
   * - clk at SS over the registers (``scripts/clock_report.tcl``)
     - 422.0 to 475.6 ps, skew 53.6 ps
     - 449.3 to 509.2 ps, skew 59.9 ps
   * - cells at synthesis, routed
     - 44,746, 50,154
     - 45,237, 50,393
   * - SLVT share, gated flops
     - 0.9%, 98.5%
     - 1.0%, 98.6%
   * - cell power at TT, full / partial / idle
     - 34.031 / 19.994 / 1.564 mW (release 1.3, route-16)
     - 36.148 / 22.607 / 1.777 mW
   * - partial and idle against full load
     - 58.8%, 4.6%
     - 62.5%, 4.9%

Every other project script passed on grade-1 (``make grade-checks``): the floorplan check, scan shift through the
eight chains (9,884 bits, no mismatch), the four-state reset, the reset edges, cell statistics, the spare report, the
output unit's testbench, the first-bin probe (9 cycles) and the base-layer comparison with the committed digest. The
power script failed on the partial-load ratio, as it should at 62.5%.

Two aims are missed on grade-1. The latest ``clk`` register sink at SS is 509.2 ps against 500 (release 1.2's tree
stage on 151 more flops and the grade's new placement); the tree stage is release 1.2's and was not tried otherwise. ``scripts/clock_depth.tcl`` (placement estimate of the
clock wires) reads where it builds up. The FFT's 3,579 gated sinks, which the other branches are padded to, take
364 ps of tree buffers against 336 on route-16 and their first gate 31 ps against 25 (mean 490.0 against 454.2 ps),
and the latest group is the 192 registers behind ``coef.word_gate``, whose gate takes 50 ps against 20 (mean 534.7
against 463.6 ps). A larger gate there and a shallower FFT trunk are the first things to try.
The partial-load ratio is 62.5% against 60%. At final, what does not scale with load stays close to release 1.3
scaled by 1.136: FFT 9.530 against 9.831 mW at partial load, clock tree above the gates 1.403 against 1.348, registers
clocked every cycle 0.161 against 0.162, while full load is 36.148 against 38.659 mW. As at global route, the bench's
window at 0.800 ns gives release 1.2's own layout 61.9%, so the aim can't be met by the design alone with this bench.

``make grade-handoff`` wrote grade-1's hand-off package: the LEF check (0 failures against the routed DEF and the
keep-out) and the view checks at SS, TT and FF (each Liberty against STA on the routed database, 0 failures) pass,
and the power summary reads the sign-off report that judged this database.

Not run on grade-1: ``make signoff`` in one pass from a clean checkout with all three configurations, and the
``--release`` run.
