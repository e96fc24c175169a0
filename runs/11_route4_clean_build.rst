Clean build and full sign-off (route-4)
=======================================

Route-4 is ``make signoff`` on a fresh clone of commit bcaa798, with ``build/`` a link to an empty cache folder, four
threads a stage and twelve for detailed routing. It carries two changes over route-3: the clock tree's delay and trim
stages as BUFx4 (commit 56aa15f, trial t8 in runs/09), and the parasitics read before the constraints in the stages
that time routed wires (commit bcaa798). The RTL is that of commit f1741af.

The cause of route-3's port hold miss
-------------------------------------

Route-3's sign-off failed hold on ``apb_addr[3]`` to ``apb.index_held[1]`` by 3.3 ps at FF, where its ECO had read
+11.0 ps; runs/10 put that down to the ECO's two-corner session choosing another reference register. That was not the
cause. The SDC takes each port budget's reference register with ``at_mean_arrival``, at the moment it is read, and
every stage read its constraints as it loaded its database, before any parasitics. Sign-off reads its SPEF first.

On route-3's final database, in a session with FF alone:

.. list-table::
   :header-rows: 1

   * - Read order
     - Reference register's launch (ps)
     - Slack of the path (ps)
   * - constraints, then the final SPEF (the flow until route-3)
     - 183.8
     - +13.8
   * - SPEF, then constraints (sign-off)
     - 166.8 (``apb.first0[2]``)
     - -3.3

With the SPEF read first, the ECO's two-corner choice lies 0.02 to 0.44 ps from each one-corner choice on route-3
(the ECO's own log), so the corners were never the cause. The ECO on route-3's routed database now reads -3.7 ps before
its swaps, as sign-off did, where it read -0.2 ps.

``load_design`` now takes a script that runs before the constraints: the global route and its estimate in the global
route stage, the extraction in the ECO, and the ECO's SPEF in the final stage. The ECO's port target of 20 ps is
replaced by the hold target (6 ps) plus the measured offset between its two-corner register and each corner's own,
and its setup reserve grows by the same offset. The hand-off constraints, which named route-3's reference registers,
are now written from templates by ``flow/handoff_sdc.tcl`` on each routed block; on route-3 it chose the same two
registers as had been chosen by hand, and the views written from them equalled the committed ones byte for byte.

The build
---------

``make signoff`` started at 12:26 UTC. Synthesis to global route took 32 minutes, detailed routing 2 h 17 min
(on a machine that also ran a trial of the router on three threads for most of that time, see below), and the ECO,
final stage, GDS, hand-off constraints and the three timing views 12 minutes. Synthesis, the floorplan and the grid are
byte for byte route-3's. The placed cells stand where route-3's stood, though the database lists a few buffers in
another order.

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-3
     - Route-4
   * - clk sinks after the builder / after the trim, SS estimate (ps)
     - 415 to 593 / 562 to 627
     - 405 to 631 / 599 to 681
   * - Trim stages (clk and pclk), cell
     - 273, BUFx12
     - 263, BUFx4 (and 75 of the builder's delay buffers swapped to BUFx4)
   * - Hold buffers after the tree / at global route
     - 2,375 / 1,051
     - 6,205 / 1,062
   * - Design area after the tree / after global route
     - not recorded / 12,427 um2 (60%)
     - 12,274 um2 (59%) / 12,352 um2 (60%)
   * - Global route: setup, hold (ps), overflow
     - +11.0, +12.0, 0
     - +6.4, +12.0, 0
   * - Global route wire length (um)
     - 368,323
     - 362,977
   * - Partial load at global route (power script)
     - 60.6% at the final stage
     - 59.2% (19.872 of 33.560 mW), idle 5.0%

The BUFx4 stages are slower than the BUFx12 ones, so the tree is longer and the builder's delay buffers leave more
skew to the hold repair after the tree (6,205 buffers, 4,704 endpoints at up to -100 ps before it). The clock tree
above the unit gates, which draws its power at every load, fell from 2.13 mW (route-3 at global route) to 1.34 mW,
and the partial-load ratio at global route from 60.6% to 59.2%, as trial t8 had read on route-3's placement.

Detailed routing
----------------

Route-4 routed to zero violations. The tool's counts and times::

    iteration   route-3 (12 threads)       route-4 (12 threads)
    0           13,226   28 min 18 s       13,218   29 min 23 s
    1            1,626   36 min 38 s        1,500   46 min 06 s
    2            1,021   24 min 47 s          917   25 min 57 s
    3               36   15 min 29 s           36   16 min 08 s
    4                3    2 min 43 s            4    6 min 37 s
    5                3    0 min 30 s            4    0 min 07 s
    6                0    4 min 46 s            0    7 min 46 s
    total                1 h 53 min 16 s            2 h 12 min 08 s
    cpu time             20 h 16 min                22 h 38 min

The first iteration's markers by rule and layer (the router's own table)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    200      0    104      0     23      0     10      0
    EOL                  0    361      0     85      0     98      0     17      0      5      0      0
    Metal Spacing       51    426      0   1152      0    303      0     38      0     16      0      1
    Recheck              8   2587      0   1817      0    593      0     86      0     15      0      1
    Short                0    561     13    219     23    315     14     84      3     41      1      7
    eolKeepOut           0   3042      0    284      0    510      0     91      0     13      0      0

After the first iteration the routed wires held 512,086 vias (156,368 from M1 and 265,606 from M2 up) on 280,766 um of
wire. The first iteration's count and time are the same as route-3's, and iteration 1 took longer while a trial of
the router shared the cores. The route stage left 0 router markers and the 14 power-grid markers that it does not
count.

Where the first iteration's markers are
----------------------------------------

``scripts/route_markers.tcl`` ran the router on route-4's global-routed database (eight threads, with the debug level
that makes it write iteration 0's marker file; it was stopped when iteration 1 began), and
``scripts/route_markers.py`` read the file. Its 13,218 markers equal the count of route-4's own first iteration. The
summary, with the map in 20 um tiles (north up; the die is 186 x 118 um)::

    By layer: M2 6,977 (52.8%), M3 3,557 (26.9%), M4 1,819 (13.8%), M5 316 (2.4%), M6 90, M7 9, vias 391
    Largest rules: Lef58EolKeepOut M2 3,042, Recheck M2 2,587, Recheck M3 1,817, Metal Spacing M3 1,152,
                   Recheck M4 593, Short M2 561, Lef58EolKeepOut M4 510, Metal Spacing M2 426
    Distance from the nearest macro edge: over a macro 85, 0 to 2 um 330, 2 to 5 um 1,227, 5 to 10 um 2,329,
                   over 10 um 9,247 (70.0%)

      y \ x      0    20    40    60    80   100   120   140   160   180
        100    194   119   128     0    53   204   491   181     0     0
         80    149   467   350     0    40   192   685   233    35     0
         60    145   278   310    36    76   243   225   416   112    24
         40    177   343   392    90   128   206   300   311   128    25
         20    376   703   447     0   168   297   380   415   125    28
          0    531   805   213    53   166   256   201   320   211    37

The markers are not where runs/10 looked for them. Only 12.4% lie within 5 um of a macro edge, 2.4% are on M5, and
the power grid's categories are not among them. They lie in the rows of standard cells, in proportion to their
density: the FFT west of the coefficient banks (x 0 to 60, up to 805 in a tile) and the lane and crossbar channel
between the bank columns (x 120 to 140). The largest single rule is M2's end-of-line keep-out, where short M2 pin
jogs meet the M2 rails and each other; the M2 layer alone carries 53% of the markers, after the global route's M2
capacity was already cut to 35%. The long first iterations therefore come from pin access in the densest rows. A
cure would spread those rows (cell padding or a density cap in the FFT region and the lane channel), which moves
placement and timing; it was not tried in this build. The ``Recheck`` markers are the router's own requests to look
again at a place, not rule breaks.

ECO and final database
----------------------

The extracted routed database read setup +23.6 ps and hold +3.1 ps. The ECO measured its reference registers against
each corner's own (0.00 to 0.16 ps apart), slowed 6 cells in one pass, and the final stage read::

    worst slack min 6.1
    worst slack max 23.6

Sign-off
--------

``signoff run`` in full (signoff 1.6d, four jobs) ended::

    SIGNOFF FAIL jerez_bis (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels

The one failed check compared the committed Liberty views, still route-3b's, with route-4's (678, 670 and 689 entries
apart at SS, TT and FF); the LEF was equal. Every other check passed, ``record`` too (all 14 figures within 2% of
route-3b's record).

.. list-table::
   :header-rows: 1

   * - Worst path
     - Route-3b
     - Route-4
   * - setup, func, SS
     - +1.9 ps, ``out1_ready`` to a word clock gate in ``output1``
     - +19.7 ps, the same kind of path (``output1._1017_/ENA``)
   * - hold, func and shift, SS
     - +8.6 ps, ``apb_addr[3]`` to ``apb.index_held[1]``
     - +17.9 ps, ``fft.stage2.out_im[13]`` to ``fft.w128.operand_im[13]``
   * - hold, func and shift, TT
     - not read
     - +12.1 ps, ``fft.w8.upper_im[12]`` to a scan input in ``output1``
   * - hold, func and shift, FF
     - +0.27 ps, ``apb_addr[3]`` to ``apb.index_held[1]``
     - +6.1 ps, ``fft.bin_data[13]`` to ``spectrum.bank1.macro/wdata_in[45]``
   * - setup, shift, SS
     - +648 ps, ``handshake.ack_error`` to ``apb.select``
     - +648 ps, the same path

Port skew is 23.5 ps on clk and 11.8 ps on pclk at SS (limit 45 and 250 ps), clock slew at TT 45.9 ps (limit 60),
static drop 1.46% on VDD and 1.57% on VSS (spectrum bank 2), worst slew 0.273 ns (limit 0.32), DRC and LVS pass,
coverage 100% of lines and 99.7% of branches, mutants 28 of 30 and 18 of 20, both planted slow-block faults caught.
Sign-off's power at TT on the workload run is 61.66 mW, 48.15 mW of it in the macros (estimates).

The project's scripts
---------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Route-3
     - Route-4
   * - ``clock_report.tcl``, clk at SS (min, mean, max, skew in ps)
     - 557, 581, 606, 50
     - 591, 623, 649, 58
   * - ``clock_report.tcl``, clk at FF
     - 324, 341, 362, 37
     - 341, 361, 377, 37
   * - ``clock_report.tcl``, pclk at SS
     - 273, 301, 332, 59
     - 278, 302, 322, 44
   * - ``cell_stats.tcl``: cells, SLVT, gated flops
     - 53,838, 0.8%, 98.5%
     - 53,440, 0.8% (423), 98.5%
   * - ``scan_shift.sh``
     - pass, 8 chains, 0 mismatches
     - pass, 8 chains, 9,699 bits, 0 mismatches
   * - ``reset_xcheck.sh``
     - pass, 0 unknown
     - pass, 0 unknown
   * - ``check_floorplan.tcl``
     - pass, 55.0%, the frozen outline
     - pass, 55.0%, the frozen outline
   * - ``power.tcl``: full, partial, idle (mW at TT)
     - 35.495, 21.502 (60.6%, fail), 2.684 (7.6%)
     - 34.351, 20.392 (59.4%), 1.894 (5.5%)

The power script's breakdown on route-4 puts the clock tree above the unit gates at 1.56 mW at every load (route-3
at its final stage: about 2.1 mW), 4.5% of full load and 7.7% of partial load. What does not scale with the
sub-band enables is 26.1 of the 59.4 points in the units (the FFT alone 25.0) and 5.3 points in the clock network.
The ratio moved from 59.2% at global route to 59.4% on the routed netlist. The margin to the limit is 0.6 points.

``make handoff`` built the package after sign-off. The hand-off constraints took ``output0.word[4].value[22]`` for clk
(within 0.41 ps of the mean at SS, TT and FF) and ``apb.apb_rdata[29]`` for pclk (within 1.91 ps). The view checks
passed all 66 figures at each corner (largest difference 0.27 ps), and the LEF check passed with no failure.

Record and views
----------------

Route-4's Liberty views were committed (1c0cd95). ``signoff run --record`` on route-4's build at that commit, with its
own output folder and eight jobs, ended::

    SIGNOFF PASS jerez_bis: 30 passed; not applicable: frozen, antenna, levels, record

and wrote runs/signoff.csv from route-4's figures.
