Release 1.0
===========

Release 1.0 is commit e369fef with the layout route-4 (runs/11).

How it was built
----------------

Route-4 is ``make signoff`` in one pass on a fresh clone of commit bcaa798, with an empty build folder. The two
commits after it, 1c0cd95 (route-4's timing views) and e369fef (route-4's record, the records and documents), change
no file that a stage reads: in the build clone moved to e369fef, every stage's input stamp (``sha256sum -c`` over the
20 stamp files in ``build/jerez_bis/stamps``, synthesis to the hand-off checks) still matched, so ``make`` at e369fef
reruns nothing. A fresh build of e369fef itself was not run; the flow's first three stages were byte for byte the
same in route-3 and route-4, and route-4's placement put every cell where route-3's stood.

The release run
---------------

``signoff run signoff/jerez_bis.toml --release -j 12`` at e369fef, on route-4's build and with an output folder of its
own, ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  crossings    7 of 7 items passed, 143 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  bench        16 of 16 items passed, 151 s
    PASS  macros       15 of 15 items passed, 165 s
    PASS  coverage     3 of 3 items passed, 186 s
    PASS  parasitics   3 of 3 items passed, 195 s
    PASS  electrical   13 of 13 items passed, 196 s
    PASS  slack        42 of 42 items passed, 200 s
    PASS  corners      11 of 11 items passed, 200 s
    PASS  lvs          7 of 7 items passed, 352 s
    PASS  power        4 of 4 items passed, 536 s
    PASS  exceptions   3 of 3 items passed, 548 s
    PASS  clocks       16 of 16 items passed, 548 s
    PASS  constrained  19 of 19 items passed, 549 s
    PASS  sdc          21 of 21 items passed, 549 s
    PASS  routing      6 of 6 items passed, 640 s
    PASS  gatesim      24 of 24 items passed, 753 s
    PASS  rtl          6 of 6 items passed, 776 s
    PASS  ir           2 of 2 items passed, 824 s
    PASS  drc          3 of 3 items passed, 881 s
    PASS  mutants      2 of 2 items passed, 1033 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 84 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS jerez_bis: 31 passed; not applicable: frozen, antenna, levels

and read these figures::

    bench_block_cycles=128 synth_cells=44736 die_area_um2=21956 core_area_um2=20661 cell_area_um2=7927.9
    wire_length_um=2.7934e+05 power_mw=61.66 period_ns=0.909 setup_slack_ns=0.019704 hold_slack_ns=0.00611
    timed_endpoints=34919 exceptions=16 excepted_endpoints=1040 max_delays_ns=0.909

Against the README
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README (route-4)
     - Release run
   * - Setup at SS
     - +19.7 ps
     - +19.704 ps
   * - Hold, worst corner (FF)
     - +6.1 ps
     - +6.11 ps
   * - Block rate
     - 128 cycles a block
     - 128
   * - Cells at synthesis
     - 44,736
     - 44,736
   * - Outline
     - 21,956 um2
     - 21,956 um2
   * - Sign-off power at TT, macros included (estimate)
     - 61.7 mW
     - 61.66 mW
   * - Static drop, VDD and VSS
     - 1.46%, 1.57%
     - 1.4634%, 1.5656%
   * - Port skew at SS, clk and pclk
     - 23.5 ps, 11.8 ps
     - 23.477 ps, 11.762 ps
   * - Coverage, lines and branches
     - 100%, 99.7%
     - 100% (709 of 709), 99.724% (361 of 362)
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - DRC, LVS
     - pass, pass
     - pass, pass

The project's scripts were not run again for the release: their figures in the README are route-4's, from the
``make signoff`` of bcaa798 (runs/11), on the same databases.
