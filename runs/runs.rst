Runs
====

Each row is one run of the flow that decided something. WNS and TNS are setup at SS in ``func`` with 5% derates and
30 ps uncertainty, hold is at FF, and area is the standard-cell and macro area inside the core.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - synth-1 (first synthesis)
     - f1741af
     - synthesis
     - 182 (FFT alone, no wires)
     - 0
     - not run
     - not run
     - not run
     - 10,631
     - 44,580
   * - place-1 (first placement)
     - f1741af
     - detailed placement, ideal clocks
     - +70.8
     - 0
     - not run
     - 0 (global route estimate)
     - not run
     - 11,437
     - 43,903
   * - cts-1 (clock tree, hold repair)
     - f1741af
     - clock tree
     - +16.5
     - 0
     - repaired (5,748 buffers)
     - not run
     - not run
     - 12,222
     - not counted
   * - grt-1 (global route)
     - f1741af
     - global route
     - -9.9
     - -9.9
     - not measured
     - 0
     - not run
     - 12,222
     - not counted
   * - route-1 (detailed route, fill, stream-out, full sign-off)
     - f1741af
     - GDS and ``signoff run``
     - +14.9
     - 0
     - -8.8 (45 endpoints)
     - 0
     - 0 router markers, DRC pass
     - 12,128 (7,799 cells, 4,329 macros)
     - 51,678
   * - eco-1 (hold ECO on route-1)
     - f1741af
     - swapped database and GDS
     - +29.3 (flow timing)
     - 0
     - -2.8 (2 endpoints)
     - 0
     - not run
     - not measured
     - not counted
   * - try-1 (grid and repair trials, scratch build)
     - f1741af
     - global route
     - +5.2 (routed estimate)
     - 0
     - +8.1 (routed estimate)
     - 0
     - not run
     - not measured
     - not counted
   * - route-2 (clean build of 904ab2d, ECO, full sign-off)
     - f1741af
     - GDS, views, ``signoff run`` and own scripts
     - +24.4
     - 0
     - +1.2
     - 0
     - 0 router markers, DRC pass
     - 12,199 (7,870 cells, 4,329 macros)
     - 52,482
   * - t5, t7, t8 (tree trials on route-2's and route-3's placements)
     - f1741af
     - clock tree; t8 to global route and the power script
     - t8: +11.5 at global route
     - 0
     - t8: +7.1 at global route
     - 0 (t8)
     - not run
     - t8: 12,351 (design area)
     - not counted
   * - route-3 (clean build of bfb15f0, ECO, full sign-off)
     - f1741af
     - GDS, views, ``signoff run`` and own scripts
     - +20.3
     - 0
     - -3.7 (one port path, at every corner)
     - 0
     - 0 router markers, DRC pass
     - 12,332 (8,003 cells, 4,329 macros)
     - 53,838
   * - route-3b (ECO pass of route-3 at 0766132, full sign-off)
     - f1741af
     - GDS, views, ``signoff run`` and own scripts
     - +1.9
     - 0
     - +0.27
     - 0
     - 0 router markers, DRC pass
     - 12,332 (8,003 cells, 4,329 macros)
     - 53,838

   * - route-4 (clean build of bcaa798, full sign-off; release build)
     - f1741af
     - GDS, views, ``signoff run`` and own scripts
     - +19.7
     - 0
     - +6.1
     - 0
     - 0 router markers, DRC pass
     - 12,257 (7,928 cells, 4,329 macros)
     - 53,440
   * - route-5 (clean build of 589ff95, the release's stage inputs; full sign-off)
     - f1741af
     - GDS, views, ``signoff run`` (fails ``rebuilt`` only) and own scripts
     - +27.1
     - 0
     - +6.0
     - 0
     - 0 router markers, DRC pass
     - 12,257 (7,928 cells, 4,329 macros)
     - 53,440
   * - p1, g1 (routing trials on route-4's databases: cell padding, flat global-route adjustment)
     - f1741af
     - global route and the first detailed iteration
     - p1: +19.1, g1: +6.1 at global route
     - 0
     - p1: +11.6, g1: +12.0 at global route
     - 0
     - first iteration p1 13,644, g1 17,484 markers
     - p1: 12,333, g1: 12,366 (design area)
     - not counted
   * - can-1 to can-5 (database order and mirroring probes, placement to global route)
     - f1741af
     - global route (can-1 and can-4: single steps on saved databases)
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - not measured
     - not counted
   * - route-6 (clean build of c3c74f3, the repeatable flow; full sign-off)
     - f1741af
     - GDS, views, ``signoff run`` (fails ``rebuilt`` only, against route-4's views) and own scripts
     - +23.9
     - 0
     - +6.2
     - 0
     - 0 router markers, DRC pass
     - 12,257 (7,928 cells, 4,329 macros)
     - 53,607
   * - g2 (routing trial on p3's databases: M2 at 0.75, M3 at 0.65)
     - f1741af
     - global route and the first detailed iteration
     - +11.9 at global route
     - 0
     - +2.9 at global route
     - 0
     - first iteration 12,506 markers
     - not measured
     - not counted
   * - build A of can-3 (``make signoff`` of cb3554d, stopped in detailed routing)
     - f1741af
     - global route
     - +8.3 at global route
     - 0
     - +11.8 at global route
     - 0
     - not run
     - not measured
     - not counted
   * - route-7 (fresh make signoff of 1805b31, SIGNOFF PASS, runs/15)
     - f1741af
     - sign-off
     - +23.9
     - 0
     - +6.2
     - 0
     - pass
     - 7,928 (cells)
     - 53,439
   * - route-8 (fresh make signoff of ac5e8ba, release 1.0.1 at b25abcf, SIGNOFF PASS, runs/16)
     - f1741af
     - sign-off and release run
     - +23.9
     - 0
     - +6.2
     - 0
     - pass
     - 7,928 (cells)
     - 53,439
   * - route-9 (make signoff of 5130748, the 1.1 clock tree, runs/17)
     - 244f7e2
     - sign-off (rebuilt and record failed, as expected)
     - +26.8
     - 0
     - +4.4
     - 0
     - pass
     - 7,571 (cells)
     - 48,524
   * - route-10 (make signoff of 5bbdf8d, pins from the 1.0.1 table, record run at b14daf2, runs/17)
     - 244f7e2
     - sign-off and record run
     - +14.6
     - 0
     - +6.4
     - 0
     - pass
     - 7,612 (cells)
     - 49,059
   * - route-11 (fresh make signoff of d413573, release 1.1 at 2ee5404, SIGNOFF PASS, runs/18)
     - 244f7e2
     - sign-off and release run
     - +14.6
     - 0
     - +6.4
     - 0
     - pass
     - 7,612 (cells)
     - 49,059
   * - route-12 (fresh make signoff of 592efff, one nearest-point search, SIGNOFF PASS, runs/19)
     - 244f7e2
     - sign-off
     - +14.6
     - 0
     - +6.4
     - 0
     - pass
     - 7,612 (cells)
     - 49,059
   * - route-13 (routed trial of the spare cells, 51 islands, record run SIGNOFF PASS, runs/20)
     - 244f7e2
     - sign-off (record)
     - +25.9
     - 0
     - +6.4
     - 0
     - pass
     - 7,754 (cells, spares included)
     - 50,154
   * - route-14 (fresh make signoff of 3746390, release 1.2 at d07c6a9, SIGNOFF PASS, runs/20)
     - 244f7e2
     - sign-off and release run
     - +25.9
     - 0
     - +6.4
     - 0
     - pass
     - 7,754 (cells, spares included)
     - 50,154
   * - route-15 (ECO 1 on route-14's base, 38 spares, 81 nets routed, record run SIGNOFF PASS on the ECO configuration, runs/21)
     - 244f7e2 and eco/eco1.patch
     - sign-off (record)
     - +25.5
     - 0
     - +6.5
     - 0
     - pass
     - 7,754 (cells, spares included)
     - 50,154
   * - route-16 (fresh make signoff of 06f87e5, base and ECO 1, release 1.3, SIGNOFF PASS on both configurations, runs/21)
     - 244f7e2 and eco/eco1.patch
     - sign-off and release run
     - +25.5
     - 0
     - +6.5
     - 0
     - pass
     - 7,754 (cells, spares included)
     - 50,154
   * - t1 (1.25 GHz grade trial, runs/22)
     - 244f7e2, eco/eco1.patch and the grade's first patch
     - placement, ideal clocks
     - +6.1
     - 0
     - not run
     - not run
     - not run
     - 11,586 (design area)
     - 45,161 at synthesis
   * - t3b (grade trial, runs/22)
     - as t1, with the twiddle sums compressed
     - global route before repair, after repair
     - -16.2, +5.0
     - not recorded
     - -3.1, +15.0
     - 0
     - not run
     - 12,203 (after the tree)
     - 45,274 at synthesis
   * - t3c (grade trial, runs/22)
     - as t3b, FFT and lanes mapped without ABC's rewriting
     - placement, diverged (HPWL 387,000 um)
     - -733 (coef)
     - not recorded
     - not run
     - not run
     - not run
     - 12,037 (design area)
     - 48,929 at synthesis
   * - grade-1 (the grade's first routed build, runs/22)
     - 244f7e2, eco/eco1.patch and grade/grade.patch of 78f5fd8
     - sign-off (--record), SIGNOFF PASS
     - +12.3
     - 0
     - +5.9
     - 0 (global route)
     - pass
     - 7,817 (cells)
     - 50,393
   * - route-17 (the 1.1 GHz part from the ECO 1 copy with the repairs, runs/23)
     - 3f6c13d
     - sign-off (--record), SIGNOFF PASS
     - +23.7
     - 0
     - +7.5
     - 0 (global route)
     - pass
     - 7,700 (cells)
     - 49,712
   * - grade-2 (the grade from the repaired copy, runs/23)
     - f68e975
     - sign-off (--record), SIGNOFF FAIL (ir, 2.0011%)
     - +13.1
     - 0
     - +4.1
     - 0 (global route)
     - pass
     - 7,828 (cells)
     - 50,697

eco-1 was judged by signoff's logic, timing, layout and deck checks only: hold -2.8 ps on 2 endpoints, and LVS fails on
four M2 shapes missing from its GDS (runs/05).

try-1 is recorded in runs/07, route-2 in runs/08, the tree trials in runs/09, route-3 in runs/10 and route-4 in runs/11, with
the release run of route-4 in runs/12; route-5 and the routing trials p1 and g1 are in runs/13; the order and
mirroring probes can-1 to can-5, build A, route-6 and trial g2 are in runs/14; route-7, the fresh build that passed sign-off, is in runs/15, and route-8 with the release run of release 1.0.1 in
runs/16; the 1.1 clock trials a1 to a3, route-9 and route-10 are in runs/17, route-11 with the release run
of release 1.1 in runs/18, route-12 in runs/19, route-13 and route-14 with the release run of release 1.2 in runs/20, and route-15 and route-16 with the release run of release 1.3 in runs/21. The 1.25 GHz grade's trials t1 to t3c and grade-1 are in runs/22, and route-17 and grade-2 in runs/23.
Route-2's hold figure is after the scripted ECO (2 swaps), route-3's after 18 swaps, route-3b's after 58 and route-4's
after 6, route-5's after 10, route-6's after 8.
