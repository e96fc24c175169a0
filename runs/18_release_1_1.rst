Release 1.1
===========

Release 1.1 is commit 2ee5404 (tag release-1.1) with the layout route-11. Its stage inputs are those of route-10
(runs/17): the SRAM clock gates, the new tree stage and the pins from release 1.0.1's table. The commits after
route-10's build add its views and record, documents, the integration notes for this layout and the reset edge
probe, none of which a stage reads. This record, the runs table row and the README's update are committed after the
tag.

How it was built
----------------

Route-11 is ``make signoff`` in one pass on a fresh clone of commit d413573, with ``build/`` a link to an empty cache
folder. It started at 21:28 UTC and ended at 23:19 (1 h 50 min, with 51 min of detailed routing on twelve threads).
The placed database and the tree stage's list the same instances and nets in the same order as route-10's
(``scripts/db_compare.tcl`` with ``ORDER=1``). The tree stage inserted 1,500 hold buffers and
global routing 18 and 119, as on route-10. Detailed routing went from 13,400 markers after the first iteration
through 1,498, 902, 20, 10 and 1 to none, as route-10's did, and the scripted ECO found nothing to swap. The sign-off
run in ``make signoff`` ended::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    ...
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_block_cycles=128 synth_cells=44746 die_area_um2=21956 core_area_um2=20661 cell_area_um2=7611.6
    wire_length_um=2.9108e+05 power_mw=34.371 period_ns=0.909 setup_slack_ns=0.014647 hold_slack_ns=0.00642
    timed_endpoints=34939 exceptions=16 excepted_endpoints=1040 max_delays_ns=0.909
    SIGNOFF PASS jerez_bis: 31 passed; not applicable: frozen, antenna, levels

``rebuilt`` found route-11's three Liberty views and LEF equal to route-10's committed ones, and ``record`` its
figures equal to route-10's record in runs/signoff.csv. Every project script passed (floorplan check, clock report,
scan shift over 9,683 bits, four-state reset, cell statistics, power), and ``make handoff`` built the package. The
three view checks, the LEF check and the hand-off SDC equal route-10's, and so does the text of every sign-off item
that both runs have, but for the run folders it names.
The routed picture drawn from route-11 is byte for byte route-10's runs/layout.png.

The release commit adds the integration notes for this layout to 48b4a1f, which added ``scripts/reset_edges.sh`` to
the checks of ``make signoff``. In the build clone moved to the release commit, all 20 stage stamps still matched
(``sha256sum -c`` over ``build/jerez_bis/stamps``), ``make handoff`` copied only the new note, and the package's
``integration.rst`` equals the committed one. ``scripts/reset_edges.sh`` passed there (9 resets, at most 2 edges at
a bank, ring up to 46).

The release run
---------------

``signoff run signoff/jerez_bis.toml --release -j 12`` at 2ee5404, on route-11's build and with an output folder of
its own, ran from 23:23 to 23:35 UTC and ended::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  crossings    7 of 7 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  bench        16 of 16 items passed, 99 s
    PASS  parasitics   3 of 3 items passed, 106 s
    PASS  electrical   13 of 13 items passed, 107 s
    PASS  slack        42 of 42 items passed, 110 s
    PASS  corners      11 of 11 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 119 s
    PASS  macros       15 of 15 items passed, 189 s
    PASS  lvs          7 of 7 items passed, 192 s
    PASS  clocks       16 of 16 items passed, 235 s
    PASS  constrained  19 of 19 items passed, 235 s
    PASS  exceptions   3 of 3 items passed, 235 s
    PASS  sdc          21 of 21 items passed, 236 s
    PASS  power        4 of 4 items passed, 312 s
    PASS  ir           2 of 2 items passed, 394 s
    PASS  routing      6 of 6 items passed, 410 s
    PASS  gatesim      24 of 24 items passed, 417 s
    PASS  rtl          6 of 6 items passed, 436 s
    PASS  drc          3 of 3 items passed, 437 s
    PASS  mutants      2 of 2 items passed, 644 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 41 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_block_cycles=128 synth_cells=44746 die_area_um2=21956 core_area_um2=20661 cell_area_um2=7611.6
    wire_length_um=2.9108e+05 power_mw=34.371 period_ns=0.909 setup_slack_ns=0.014647 hold_slack_ns=0.00642
    timed_endpoints=34939 exceptions=16 excepted_endpoints=1040 max_delays_ns=0.909
    SIGNOFF PASS jerez_bis: 31 passed; not applicable: frozen, antenna, levels

Every figure equals route-10's record in runs/signoff.csv, which the ``record`` check compares, and the text of the
slack, clock, drop and electrical items equals that of the sign-off run inside ``make signoff``. The tag
release-1.1 was set on 2ee5404 after this run.

Worst paths
-----------

The table gives the worst path of each check at each mode and corner, from the release run's ``slack`` check. Shift
mode's worst hold paths are the same as func mode's, since both modes time them. Setup in shift mode has a 10 ns
clock, and the output setup figures there count the 3 ns budget against it.

.. list-table::
   :header-rows: 1
   :widths: 8 6 22 22 21 21

   * - Mode
     - Corner
     - Setup
     - Hold
     - Output setup
     - Output hold
   * - func
     - SS
     - +14.6 ps, ``out1_ready to output1.word[15].gate_word.gate/ENA``
     - +25.1 ps, ``apb_addr[4] to apb.index_held[2]$_DFF_P_/D``
     - +273.0 ps, ``output0.out_data[15]$_DFF_P_/QN to out0_data[15]``
     - +94.6 ps, ``apb.apb_rdata[12]$_SDFF_PN0_/QN to scan_out[7]``
   * - func
     - TT
     - +165.6 ps, ``out1_ready to output1.word[15].gate_word.gate/ENA``
     - +16.1 ps, ``crossbar.lane_bin3[10]$_DFF_P_/QN to handshake.sync_req.chain[2]$_DFF_P_/SI``
     - +335.1 ps, ``fft.stage2.delay.file.word[15].value[22]$_DFF_P_/QN to scan_out[5]``
     - +63.8 ps, ``apb.apb_rdata[12]$_SDFF_PN0_/QN to scan_out[7]``
   * - func
     - FF
     - +242.7 ps, ``out0_ready to output0.word[7].gate_word.gate/ENA``
     - +6.4 ps, ``lane3.product[3][27]$_DFF_P_/QN to lane3.product_im[28]$_SDFF_PP0_/D``
     - +371.3 ps, ``fft.stage2.delay.file.word[15].value[22]$_DFF_P_/QN to scan_out[5]``
     - +45.2 ps, ``apb.apb_rdata[12]$_SDFF_PN0_/QN to scan_out[7]``
   * - shift
     - SS
     - +609.6 ps, ``handshake.ack_error$_DFFE_PP_/QN to apb.apb_slverr$_SDFF_PP0_/D``
     - +25.1 ps, ``apb_addr[4] to apb.index_held[2]$_DFF_P_/D``
     - +6719.3 ps, ``apb.apb_ready$_SDFF_PP0_/QN to apb_ready``
     - +94.6 ps, ``apb.apb_rdata[12]$_SDFF_PN0_/QN to scan_out[7]``
   * - shift
     - TT
     - +704.4 ps, ``handshake.ack_error$_DFFE_PP_/QN to apb.apb_slverr$_SDFF_PP0_/D``
     - +16.1 ps, ``crossbar.lane_bin3[10]$_DFF_P_/QN to handshake.sync_req.chain[2]$_DFF_P_/SI``
     - +6786.1 ps, ``fft.stage2.delay.file.word[15].value[22]$_DFF_P_/QN to scan_out[5]``
     - +63.8 ps, ``apb.apb_rdata[12]$_SDFF_PN0_/QN to scan_out[7]``
   * - shift
     - FF
     - +758.3 ps, ``handshake.ack_error$_DFFE_PP_/QN to apb.apb_slverr$_SDFF_PP0_/D``
     - +6.4 ps, ``lane3.product[3][27]$_DFF_P_/QN to lane3.product_im[28]$_SDFF_PP0_/D``
     - +6822.3 ps, ``fft.stage2.delay.file.word[15].value[22]$_DFF_P_/QN to scan_out[5]``
     - +45.2 ps, ``apb.apb_rdata[12]$_SDFF_PN0_/QN to scan_out[7]``

Two figures that fell from route-7 to route-10 were read on route-10's database, which route-11 repeats.

Setup at SS, +14.6 ps (route-7 +23.9). The worst path runs from ``out1_ready``, with its 360 ps budget counted from
the reference register's clock pin (489 ps late arrival), through the port buffer, three gates, a BUFx5 that drives
42 loads and an OR5 to the enable of the word clock gate ``output1.word[15].gate_word.gate``. The path inside the
block takes 310 ps against 259 ps on route-7, where the same logic was mapped partly to SLVT cells. The gate is
clocked 140 ps ahead of the reference register (route-7 166 ps), since it sits above its word's registers, and its
LVT cell needs 54 ps of setup against 71 ps for route-7's RVT gate. Timing repair after the tree works to a 10 ps
margin (``flow/cts.tcl``), and the path ended at +14.6 ps. Route-7's figures are from route-8's sign-off report, which
equals route-7's.

Port skew at SS, 34.2 ps (route-7 22.3). The register furthest from the mean is ``output1.out_valid``, at 489.6 ps
against a mean of 455.4. It is one of seven control registers behind ``output1.gate_control``, whose branch takes
six trim buffers ahead of the gate and two delay buffers after it, so the tree balanced that small branch to the
latest leaves and not to the mean. The limit is 45.45 ps (5% of the period), and ``pclk``'s worst is 27.5 ps
(``apb.apb_rdata[21]``).

Aims against route-7
--------------------

Each aim of the release is measured on route-11 by the project's scripts and sign-off, against route-7's figure
(route-8 repeats route-7's, runs/16). Route-7's hold-buffer counts are route-8's logs, read in runs/17.

.. list-table::
   :header-rows: 1

   * - Aim
     - Route-7 (release 1.0.1)
     - Route-11 (release 1.1)
     - Met
   * - ``clk`` insertion at SS, latest sink, at most 500 ps
     - 651 ps
     - 490 ps (429 / 455 / 490 over the registers)
     - yes
   * - skew at SS at most 60 ps
     - 60 ps
     - 60 ps over the registers, 87 with the SRAM pins (40 ps ahead on purpose)
     - yes, registers
   * - hold buffers after the tree at most 2,000, fewer in all
     - 6,205, 7,267 in all
     - 1,500, 1,637 in all
     - yes
   * - cell power at TT, full / partial / idle, no higher
     - 34.333 / 20.387 / 1.895 mW
     - 33.993 / 19.995 / 1.577 mW
     - yes
   * - partial-load ratio at most 59.0%
     - 59.4%
     - 58.8%
     - yes
   * - SRAM power at idle at most a tenth of full load, lower at partial load (estimate)
     - 30.495 mW at idle, 35.604 at partial
     - 0.902 mW at idle (0.129 each), 9.611 at partial
     - yes, but coefficient bank 0 is not accessed in the workload run
   * - SIGNOFF PASS
     - 31 passed
     - 31 passed, release run too
     - yes
   * - setup at SS, both modes
     - +23.9 ps
     - +14.6 ps func, +609.6 ps shift
     - yes
   * - hold at FF at least 5 ps, both modes
     - +6.2 ps
     - +6.4 ps
     - yes
   * - port skew, clk at SS, at most 45 ps
     - 22.3 ps
     - 34.2 ps
     - yes
   * - outline and pins, LEF abstract equal to release 1.0.1's
     - equal
     - equal
     - yes
   * - drop, scan shift, reset, SLVT, gated flops
     - 1.57%, pass, pass, 0.8%, 98.5%
     - 0.75%, pass (9,683 bits), pass, 0.9%, 98.5%
     - yes

Other figures, before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-7 (release 1.0.1)
     - Route-11 (release 1.1)
   * - Cells at synthesis, routed
     - 44,736, 53,439
     - 44,746, 49,059
   * - Standard-cell area (sign-off)
     - 7,927.7 um2
     - 7,611.6 um2
   * - Wire length
     - 279,350 um
     - 291,080 um
   * - Total power at TT, cells and macros, full / partial / idle (estimate)
     - 70.67 / 55.99 / 32.39 mW
     - 48.12 / 29.61 / 2.48 mW
   * - Sign-off power for the workload run, macros included (estimate)
     - 61.65 mW
     - 34.37 mW
   * - Mean ``clk`` arrival at the registers, SS / TT / FF (views)
     - 596.0 / 440.3 / 350.0 ps
     - 447.7 / 333.8 / 268.3 ps
   * - Mean ``pclk`` arrival at the registers, SS / TT / FF (views)
     - 293.5 / 216.8 / 172.8 ps
     - 272.5 / 202.5 / 162.4 ps
   * - Static drop, VDD and VSS
     - 1.46%, 1.57%
     - 0.75%, 0.48%
   * - Detailed routing, first-iteration markers and time on twelve threads
     - 12,832, 38 min
     - 13,400, 51 min

Wire length grew by 4% while the routed cells fell by 8%. How much of the growth the reordered scan chains take was
not measured.

Not run
-------

A fresh build of 2ee5404 itself (route-11 is a build of d413573 whose stamps match 2ee5404). The views against a
top's flat timing. The reset edge probe on the routed netlist (it simulates the RTL).

CI (``.ci/run``) at 2ee5404, on a fresh clone with an empty build folder and an empty HOME, passed in 410 s.
