Route-7: a fresh build that ends SIGNOFF PASS
=============================================

Route-7 is ``make signoff`` on a fresh clone of commit 1805b31 (which holds route-6's committed views), with
``build/`` a link to an empty cache folder on a newly laid machine (OpenROAD 26Q2, Yosys 0.69+post), four threads a
stage and twelve for detailed routing. It started at 07:26 UTC and ended at 09:00 (1 h 34 min). Global route read
setup +9.4 ps and hold +11.9 ps at FF, as route-6's did; detailed routing went from 12,832 markers after the first
iteration (route-6: 12,832) through 1,663, 991, 13, 2 and 2 to none, in 38 min (6 h 42 min CPU). The sign-off run in
``make signoff`` ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 0 s
    ...
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_block_cycles=128 synth_cells=44736 die_area_um2=21956 core_area_um2=20661 cell_area_um2=7927.7
    wire_length_um=2.7935e+05 power_mw=61.654 period_ns=0.909 setup_slack_ns=0.02389 hold_slack_ns=0.006214
    timed_endpoints=34919 exceptions=16 excepted_endpoints=1040 max_delays_ns=0.909
    SIGNOFF PASS jerez_bis: 31 passed; not applicable: frozen, antenna, levels

Every project script in ``make signoff`` passed, and ``make handoff`` built the package: floorplan check, clock report
(clk at SS 591 / 624 / 651 ps, skew 60; pclk 278 / 302 / 321, skew 44; FF clk 341 / 361 / 379, skew 38), scan shift
(8 chains, 8,053 flops, 9,699 bits, 0 mismatches), four-state reset (0 unknown), SLVT 0.8% (418 of 53,439), gated
flops 98.5% (7,942 of 8,059), idle 5.5% (1.895 of 34.333 mW) and partial 59.4% (20.387 of 34.333 mW) at TT.

The rebuilt views equalled the committed ones (route-6's) within the comparison, and every figure above equals
route-6's, so two fresh builds of the repeatable flow on different machines gave the same layout figures.

``signoff run signoff/jerez_bis.toml -j 14 --record`` then ran at 1805b31 on route-7's build with an output folder of
its own and ended ``SIGNOFF PASS jerez_bis: 30 passed; not applicable: frozen, antenna, levels, record``; it wrote
runs/signoff.csv (committed with this record).

Worst paths (route-7, sign-off's slack check)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - setup func SS / TT / FF
     - 0.02389 / 0.16527 / 0.24855
     - out1_ready to output1.word[13].gate_word.gate/ENA (FF: word[3])
   * - hold func and shift SS
     - 0.014162
     - apb_addr[4] to apb.index_held[2]$_DFF_P_/D
   * - hold func and shift TT
     - 0.011786
     - apb.apb_rdata[14]$_SDFF_PN0_/QN to apb.stage[2].word[14]$_DFF_P_/SI
   * - hold func and shift FF
     - 0.006214
     - handshake.commit_addr[5]$_DFF_P_/QN to coef.bank1.macro/addr_in[5]
   * - setup shift SS / TT / FF
     - 0.64507 / 0.72426 / 0.77094
     - handshake.ack_error$_DFFE_PP_/QN to apb.select$_DFFE_PP_/D

Port skew on clk at SS 22.3 ps (limit 45.45), clock slew at TT 38.5 ps (limit 60), worst data slew 0.294 ns (limit
0.32), static drop 1.46% VDD and 1.57% VSS (limit 2%), 0 router markers, DRC and LVS pass.

The routed picture runs/layout.png is route-7's 10_final.odb drawn by ``DB=build/jerez_bis/10_final.odb openroad
-exit scripts/picture.tcl`` and reduced by ``scripts/shrink_png.py`` (600 pixels across, 256 colours); given a file that is not a PNG it exits with status 1 (tried once).

Not run: a ``--release`` run on route-7's build; a comparison of route-7's stage databases with route-6's (route-6's
build was on the earlier machine and is gone).
