Release 1.3: ECO 1, symmetric output saturation
===============================================

Release 1.3 is release 1.2's layout with one functional change made in the metal and via layers alone: the output
saturation is symmetric, -32767 to +32767, so that a block downstream can negate any output word in 16 bits. The plan
is in the design plan (Lane sum, and ECO 1), and the review rows are S3 to S5 and E1 to E10 in the design review.
Route-15 is the ECO built on a copy of route-14's build folder (release 1.2's layout, stamps matching) in a clone of
commit c334c9f and then 0a90cb8. Its views and record are committed in e7b36ae. Route-16 is ``make signoff`` in one
pass on a fresh clone of 06f87e5 with an empty build folder.

The change
----------

``eco/eco1.patch`` changes the lane sum's saturation, the Python model, the SV reference, the bench and one case word,
and ``make eco1-source`` applies it to a copy of the sources in ``build/jerez_bis/eco1/src``. The released ``tb/``
and ``tests/cases/`` are unchanged. One output word of the three cases changes, ``fullscale.out1.hex`` word 704
(0x80008000 to 0x80018001, sub-band 1, bin 0, I and Q, whose rounded sums lie below -32768); ``eco/eco1_cases.rst``
gives it. The bench allows twelve runs, so the new checks run inside the patched ``extremes`` run: 13 constant blocks
whose levels and taps were searched with the model put each of the four components at -32768 exactly, below it, at
+32767 exactly and above it, with back-pressure. The run prints how often each edge was met::

    out0 I: 1 at -32768, 2 below, 1 at +32767, 2 above
    out0 Q: 2 at -32768, 3 below, 1 at +32767, 2 above
    out1 I: 1 at -32768, 2 below, 1 at +32767, 2 above
    out1 Q: 2 at -32768, 3 below, 1 at +32767, 4 above
    BENCH PASS

The patched bench and cases with release 1.2's RTL (a configuration made for that run only, ``--only bench``) failed
two runs, as they should::

    fail run/test=extremes: BENCH FAIL outputs of blocks 18..30 match no consistent sequence of configurations
    fail run/test=fullscale: BENCH FAIL case fullscale out1 word 704: got 80008000, expected 80018001

The ECO's configuration ran lock, design and bench on the patched copy with every run passing.

Logic and spares
----------------

Only bit 0 of each component changes. The patch keeps the released output bit and ORs in
``in_range & sum[19] & (y | sum[14:0] == 0)``, where ``y`` is the released OR4 of the rounded sum's QN bits 18 to 15
(1 unless those bits are all ones). Each component takes 19 gates. ``eco/eco1_layout.py`` maps them onto the nearest
free spares, with AOI and OAI spares standing in for NAND2 and NOR2 where their other inputs stay on a tie, and it
takes 38 spares on six islands (r1c9, r2c9, r3c8, r3c9, r4c8 and r4c9), no flop and no tie high. The table is written
from the stage's ``reports/eco1_logic.txt`` on route-15. The spare report on the ECO'd layout read the stage's taken
list and passed: 918 spares, 38 taken, every taken spare wired as listed and every other one tied and unread. The
largest distance from a cell to a free NOR2 rose from 22.25 to 43.07 um, since the islands around the lane sum gave up
theirs.

.. list-table::
   :header-rows: 1
   :widths: 6 6 8 22 10 28 20

   * - Part
     - Gate
     - Function
     - Spare
     - Cell
     - Inputs (pin=net)
     - Output net
   * - re
     - a0
     - nand2
     - ``spare_r3c9_nand2_0``
     - NAND2x1
     - ``A=_35472_ B=_35509_``
     - ``eco1_re_a0``
   * - re
     - a1
     - nand2
     - ``spare_r3c9_oai22_0``
     - OAI22x1
     - ``A1=_35508_ B1=_35507_``
     - ``eco1_re_a1``
   * - re
     - a2
     - nand2
     - ``spare_r4c9_oai21_0``
     - OAI21x1
     - ``A1=_35506_ B=_35505_``
     - ``eco1_re_a2``
   * - re
     - a3
     - nand2
     - ``spare_r4c9_nand2_1``
     - NAND2x1
     - ``A=_35504_ B=_35503_``
     - ``eco1_re_a3``
   * - re
     - a4
     - nand2
     - ``spare_r4c9_oai22_0``
     - OAI22x1
     - ``A1=_35502_ B1=_35501_``
     - ``eco1_re_a4``
   * - re
     - a5
     - nand2
     - ``spare_r4c8_nand2_1``
     - NAND2x1
     - ``A=_35500_ B=_35499_``
     - ``eco1_re_a5``
   * - re
     - a6
     - nand2
     - ``spare_r3c8_nand2_0``
     - NAND2x1
     - ``A=_35498_ B=_35497_``
     - ``eco1_re_a6``
   * - re
     - i14
     - inv
     - ``spare_r3c8_inv_0``
     - INVx1
     - ``A=_35496_``
     - ``eco1_re_i14``
   * - re
     - b0
     - nor2
     - ``spare_r3c9_nor2_0``
     - NOR2x1
     - ``A=eco1_re_a0 B=eco1_re_a1``
     - ``eco1_re_b0``
   * - re
     - b1
     - nor2
     - ``spare_r4c9_nor2_0``
     - NOR2x1
     - ``A=eco1_re_a2 B=eco1_re_a3``
     - ``eco1_re_b1``
   * - re
     - b2
     - nor2
     - ``spare_r4c8_nor2_1``
     - NOR2x1
     - ``A=eco1_re_a4 B=eco1_re_a5``
     - ``eco1_re_b2``
   * - re
     - b3
     - nor2
     - ``spare_r3c8_nor2_1``
     - NOR2x1
     - ``A=eco1_re_a6 B=eco1_re_i14``
     - ``eco1_re_b3``
   * - re
     - c0
     - nand2
     - ``spare_r3c8_nand2_1``
     - NAND2x1
     - ``A=eco1_re_b0 B=eco1_re_b1``
     - ``eco1_re_c0``
   * - re
     - c1
     - nand2
     - ``spare_r3c8_oai22_0``
     - OAI22x1
     - ``A1=eco1_re_b2 B1=eco1_re_b3``
     - ``eco1_re_c1``
   * - re
     - x
     - inv
     - ``spare_r3c8_inv_1``
     - INVx1
     - ``A=_35775_``
     - ``eco1_re_x``
   * - re
     - cond
     - oai21
     - ``spare_r3c8_oai21_0``
     - OAI21x1
     - ``A1=eco1_re_c0 A2=eco1_re_c1 B=eco1_re_x``
     - ``eco1_re_cond``
   * - re
     - g
     - nor2
     - ``spare_r3c8_nor2_0``
     - NOR2x1
     - ``A=_35460_ B=lane_sum.limit_re[0]``
     - ``eco1_re_g``
   * - re
     - nn
     - aoi21
     - ``spare_r3c8_aoi21_0``
     - AOI21x1
     - ``A1=eco1_re_g A2=eco1_re_cond B=eco1_re_old``
     - ``eco1_re_nn``
   * - re
     - new
     - inv
     - ``spare_r4c8_inv_0``
     - INVx1
     - ``A=eco1_re_nn``
     - ``lane_sum.result_data[0]``
   * - im
     - a0
     - nand2
     - ``spare_r3c9_nand2_1``
     - NAND2x1
     - ``A=_35491_ B=_35490_``
     - ``eco1_im_a0``
   * - im
     - a1
     - nand2
     - ``spare_r3c9_oai21_0``
     - OAI21x1
     - ``A1=_35489_ B=_35488_``
     - ``eco1_im_a1``
   * - im
     - a2
     - nand2
     - ``spare_r3c9_aoi21_0``
     - AOI21x1
     - ``A1=_35487_ A2=_35486_``
     - ``eco1_im_a2``
   * - im
     - a3
     - nand2
     - ``spare_r4c9_nand2_0``
     - NAND2x1
     - ``A=_35485_ B=_35484_``
     - ``eco1_im_a3``
   * - im
     - a4
     - nand2
     - ``spare_r3c9_aoi22_0``
     - AOI22x1
     - ``A1=_35483_ A2=_35482_``
     - ``eco1_im_a4``
   * - im
     - a5
     - nand2
     - ``spare_r4c9_aoi22_0``
     - AOI22x1
     - ``A1=_35481_ A2=_35480_``
     - ``eco1_im_a5``
   * - im
     - a6
     - nand2
     - ``spare_r2c9_nand2_1``
     - NAND2x1
     - ``A=_35479_ B=_35478_``
     - ``eco1_im_a6``
   * - im
     - i14
     - inv
     - ``spare_r3c9_inv_0``
     - INVx1
     - ``A=_35477_``
     - ``eco1_im_i14``
   * - im
     - b0
     - nor2
     - ``spare_r3c9_nor2_1``
     - NOR2x1
     - ``A=eco1_im_a0 B=eco1_im_a1``
     - ``eco1_im_b0``
   * - im
     - b1
     - nor2
     - ``spare_r4c9_nor2_1``
     - NOR2x1
     - ``A=eco1_im_a2 B=eco1_im_a3``
     - ``eco1_im_b1``
   * - im
     - b2
     - nor2
     - ``spare_r1c9_nor2_0``
     - NOR2x1
     - ``A=eco1_im_a4 B=eco1_im_a5``
     - ``eco1_im_b2``
   * - im
     - b3
     - nor2
     - ``spare_r2c9_nor2_0``
     - NOR2x1
     - ``A=eco1_im_a6 B=eco1_im_i14``
     - ``eco1_im_b3``
   * - im
     - c0
     - nand2
     - ``spare_r2c9_aoi21_0``
     - AOI21x1
     - ``A1=eco1_im_b0 A2=eco1_im_b1``
     - ``eco1_im_c0``
   * - im
     - c1
     - nand2
     - ``spare_r2c9_oai22_0``
     - OAI22x1
     - ``A1=eco1_im_b2 B1=eco1_im_b3``
     - ``eco1_im_c1``
   * - im
     - x
     - inv
     - ``spare_r3c9_inv_1``
     - INVx1
     - ``A=_35766_``
     - ``eco1_im_x``
   * - im
     - cond
     - oai21
     - ``spare_r2c9_oai21_0``
     - OAI21x1
     - ``A1=eco1_im_c0 A2=eco1_im_c1 B=eco1_im_x``
     - ``eco1_im_cond``
   * - im
     - g
     - nor2
     - ``spare_r2c9_nor2_1``
     - NOR2x1
     - ``A=_35460_ B=lane_sum.limit_im[0]``
     - ``eco1_im_g``
   * - im
     - nn
     - aoi21
     - ``spare_r4c9_aoi21_0``
     - AOI21x1
     - ``A1=eco1_im_g A2=eco1_im_cond B=eco1_im_old``
     - ``eco1_im_nn``
   * - im
     - new
     - inv
     - ``spare_r4c8_inv_1``
     - INVx1
     - ``A=eco1_im_nn``
     - ``lane_sum.result_data[16]``

Routing
-------

Only the ECO's 81 nets are routed: the 36 nets of the patch, 35 released nets that gain a load (register outputs,
``in_range_pipe[4]`` and the two OR4 outputs), the two released bit-0 nets that now feed the patch, the two output
nets whose driver changes, and six island tie-low nets that lost loads. In a scratch session read from the edited DEF
every other net is special wiring with its own shapes, and the routed nets' wiring is copied back into the edited
database.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Why the net is routed
     - Nets
     - Names
   * - patch
     - 36
     - ``eco1_im_a0``, ``eco1_im_a1``, ``eco1_im_a2``, ``eco1_im_a3``, ``eco1_im_a4``, ``eco1_im_a5``, ``eco1_im_a6``, ``eco1_im_b0``, ``eco1_im_b1``, ``eco1_im_b2``, ``eco1_im_b3``, ``eco1_im_c0``, ``eco1_im_c1``, ``eco1_im_cond``, ``eco1_im_g``, ``eco1_im_i14``, ``eco1_im_nn``, ``eco1_im_x``, ``eco1_re_a0``, ``eco1_re_a1``, ``eco1_re_a2``, ``eco1_re_a3``, ``eco1_re_a4``, ``eco1_re_a5``, ``eco1_re_a6``, ``eco1_re_b0``, ``eco1_re_b1``, ``eco1_re_b2``, ``eco1_re_b3``, ``eco1_re_c0``, ``eco1_re_c1``, ``eco1_re_cond``, ``eco1_re_g``, ``eco1_re_i14``, ``eco1_re_nn``, ``eco1_re_x``
   * - released net, one more load
     - 35
     - ``_35460_``, ``_35472_``, ``_35477_``, ``_35478_``, ``_35479_``, ``_35480_``, ``_35481_``, ``_35482_``, ``_35483_``, ``_35484_``, ``_35485_``, ``_35486_``, ``_35487_``, ``_35488_``, ``_35489_``, ``_35490_``, ``_35491_``, ``_35496_``, ``_35497_``, ``_35498_``, ``_35499_``, ``_35500_``, ``_35501_``, ``_35502_``, ``_35503_``, ``_35504_``, ``_35505_``, ``_35506_``, ``_35507_``, ``_35508_``, ``_35509_``, ``_35766_``, ``_35775_``, ``lane_sum.limit_im[0]``, ``lane_sum.limit_re[0]``
   * - released bit 0, now into the patch
     - 2
     - ``eco1_im_old``, ``eco1_re_old``
   * - output bit 0, now from the patch
     - 2
     - ``lane_sum.result_data[0]``, ``lane_sum.result_data[16]``
   * - island tie low, loads taken
     - 6
     - ``spare_r1c9_lo``, ``spare_r2c9_lo``, ``spare_r3c8_lo``, ``spare_r3c9_lo``, ``spare_r4c8_lo``, ``spare_r4c9_lo``

Four routings were tried before route-15's.

- First: the router left one short between a spare's output pin and a held clock leaf wire on M2
  (``spare_r2c9_nand2_0``). That spare is listed in ``eco/eco1_blocked.txt``.
- Second: no router marker, but sign-off's ``routing`` (7 corner-spacing violations on M3) and ``drc`` (3 of
  M3.S.6) failed. The ECO's wires came 18 nm corner to corner from held wires, against 20 nm. Everything else passed,
  ``frozen`` and ``equiv`` included.
- Third: every held shape grown by 2 nm on M2 to M7. The router stayed at 44 violations for ten iterations, since the
  tracks beside held wires closed, and the run was stopped.
- Fourth: the corner check and a second routing in the same session with the offending held shapes grown. The second
  routing gave the same wires, and did not see the grown shapes.
- Route-15: each session runs the corner check (``ECO_STAGE=check`` run alone on the second routing's DEF found exactly
  sign-off's seven corners) and, on a miss, exits so that the next session holds those shapes grown by 3 nm. The first
  session found the seven M3 corners, the second one new corner on M2, the third none, with no router marker in any.
  The final stage's corner check on the final DEF found none.

Sign-off of route-15
--------------------

``signoff run signoff/jerez_bis_eco1.toml --record`` (10 jobs) ended ``SIGNOFF PASS jerez_bis_eco1: 31 passed; not
applicable: antenna, levels, record`` and wrote the configuration's rows of runs/signoff.csv. ``frozen`` reported no
change on ports, base layers, pins, pin order, outline, clock tree and placement, and the goals held: 0 cells added,
removed, moved and resized, and 81 nets rerouted (at most 81). ``equiv`` proved the ECO'd netlist against the patched
RTL's netlist and ``rtl`` against the patched RTL. The DRC deck ran on 46 of the die's 228 windows, drawn by
sign-off. The ``rebuilt`` check compared the views just committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (route-14 release run)
     - Route-15
   * - Setup at SS
     - +25.9 ps
     - +25.5 ps (``out1_ready`` to ``output1.word[15]`` gate ENA, as before)
   * - Hold at FF
     - +6.4 ps
     - +6.5 ps (``fft.bin_data[6]`` to spectrum bank 1 ``wdata_in[38]``)
   * - Port skew, ``clk`` at SS
     - 18.1 ps
     - 22.5 ps (``output1.write_pointer[2]`` 469.0 ps against a mean of 446.5, limit 45.5)
   * - Port skew, ``pclk`` at SS
     - 30.5 ps
     - 30.5 ps
   * - Power, full load (macros estimated)
     - 62.40 mW
     - 62.43 mW
   * - Static drop, VDD and VSS
     - 0.89% and 1.05%
     - 0.89% and 1.05%
   * - Wire length
     - 293,039 um
     - 293,920 um
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

Worst setup and hold path for each mode and corner (route-15 sign-off):

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 10 66

   * - Check
     - Mode
     - Corner
     - Slack (ps)
     - Path
   * - setup
     - func
     - SS
     - +25.5
     - ``out1_ready to output1.word[15].gate_word.gate/ENA``
   * - hold
     - func
     - SS
     - +20.1
     - ``apb_sel to apb.access$_SDFF_PP0_/D``
   * - setup
     - func
     - TT
     - +169.9
     - ``out1_ready to output1.word[15].gate_word.gate/ENA``
   * - hold
     - func
     - TT
     - +14.7
     - ``coef.word[45]$_DFF_P_/QN to handshake.sync_req.chain[0]$_DFF_P_/SI``
   * - setup
     - func
     - FF
     - +248.1
     - ``out0_ready to output0.word[7].gate_word.gate/ENA``
   * - hold
     - func
     - FF
     - +6.5
     - ``fft.bin_data[6]$_DFF_P_/QN to spectrum.bank1.macro/wdata_in[38]``
   * - setup
     - shift
     - SS
     - +609.8
     - ``handshake.ack_error$_DFFE_PP_/QN to apb.apb_slverr$_SDFF_PP0_/D``
   * - hold
     - shift
     - SS
     - +20.1
     - ``apb_sel to apb.access$_SDFF_PP0_/D``
   * - setup
     - shift
     - TT
     - +704.6
     - ``handshake.ack_error$_DFFE_PP_/QN to apb.apb_slverr$_SDFF_PP0_/D``
   * - hold
     - shift
     - TT
     - +14.7
     - ``coef.word[45]$_DFF_P_/QN to handshake.sync_req.chain[0]$_DFF_P_/SI``
   * - setup
     - shift
     - FF
     - +758.4
     - ``handshake.ack_error$_DFFE_PP_/QN to apb.apb_slverr$_SDFF_PP0_/D``
   * - hold
     - shift
     - FF
     - +6.5
     - ``fft.bin_data[6]$_DFF_P_/QN to spectrum.bank1.macro/wdata_in[38]``

The paths through the patch keep a wide margin. At SS the worst setup through ``lane_sum.result_data[0]`` is
+228.9 ps (``in_range_pipe[4]`` through the released AOI21, ``spare_r3c8_aoi21_0`` and ``spare_r4c8_inv_0`` to
``output0.out_data[0]``), and at FF the worst hold through it is +70.3 ps. Through ``lane_sum.result_data[16]`` they
are +296.3 ps and +82.0 ps (final stage report). The ``clk`` port
register ``output1.write_pointer[2]`` is clocked 4.4 ps later at SS than in release 1.2, although the tree's cells and
wires did not change (``frozen`` clock_tree). The cause is traced below (Port skew). The clock report gives the same insertion within 0.2 ps: clk at SS 422.0 to 475.5 ps over the registers,
53.5 ps of skew.

Project scripts on the ECO'd layout (route-15, ``make eco1-checks``): scan shift over 8 chains and 9,683 bits with 0
mismatches, the four-state reset and reset-edge simulations of the patched RTL, cell statistics with the taken list,
power with the patched bench, the spare report, the ECO'd GDS against release 1.2's base-layer digest (BASE COMPARE
PASS, M1 to M9 and V1 to V9 allowed, instance list equal) and the mask list all passed.

Port skew
---------

The rise of the ``clk`` port skew from 18.1 to 22.5 ps was traced on route-16's two databases (base and ECO'd, each
with its own SPEF) after the release run, with ``scripts/clock_path_probe.tcl`` (the clock path to
``output1.write_pointer[2]``, stage by stage, at SS with the flow's timing set-up) and ``scripts/spef_coupling.py``
(the capacitance of one net in two SPEF files, partner by partner)::

    PROBE_ODB=build/jerez_bis/10_final.odb PROBE_SPEF=build/jerez_bis/10_final.spef \
      PROBE_PIN='output1.write_pointer[2]$_SDFF_PP0_/CLK' openroad -no_init -exit scripts/clock_path_probe.tcl
    scripts/spef_coupling.py build/jerez_bis/10_final.spef build/jerez_bis/eco1/10_final.spef 'output1\.clk_control'

The two clock paths differ by at most 0.5 ps up to the clock gate of ``output1``'s control registers,
``output1.gate_control.gate``. Its output net ``output1.clk_control`` grew from 2.585 to 3.215 fF, 1.152 fF of it
coupling to the ECO net ``eco1_re_a4`` (none in the base); the gate's output slew rose from 55.1 to 62.7 ps, its delay
from 36.6 to 39.9 ps and the next buffer's from 37.9 to 39.6 ps. The register's clock arrives at 499.3 ps instead of
494.7 in this probe (4.6 ps later; sign-off's port skew check gives 4.4 ps), and every register behind that gate moves
with it (``output1.write_pointer[3]`` and ``output1.out_valid`` by the same 4.6 ps). The routing stage keeps the
plain and corner spacing from held wires, but it does not keep an ECO net a track away from a clock net, so a later
ECO could hold the clock nets' shapes grown by a track. This was not tried for release 1.3: the skew is within its
limit (45.5 ps), and a top balanced to release 1.2 stays balanced on the mean register arrival (within 0.1 ps).

Masks
-----

``scripts/mask_list.py`` compares the ECO'd GDS with the base's layer by layer (route-15, about 4 minutes). Eleven
layers differ, all metal or via, and every base layer, pin and label layer is equal.

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS
     - Changed area (um2)
   * - M1
     - 19/0
     - 0.022
   * - V1
     - 21/0
     - 0.093
   * - M2
     - 20/0
     - 3.629
   * - V2
     - 25/0
     - 0.332
   * - M3
     - 30/0
     - 12.566
   * - V3
     - 35/0
     - 0.126
   * - M4
     - 40/0
     - 3.744
   * - V4
     - 45/0
     - 0.049
   * - M5
     - 50/0
     - 3.373
   * - V5
     - 55/0
     - 0.027
   * - M6
     - 60/0
     - 9.817

M1 changes only where new V1 vias land on the spares' pins (their M1 enclosures) and where removed tie wiring left
pins. V0, M7 to M9 and their vias are unchanged. The routed picture with the ECO's nets highlighted is
runs/eco1_nets.png.

Checks seen failing
-------------------

- The patched bench with release 1.2's RTL failed the ``extremes`` and ``fullscale`` runs (above).
- The ECO build's base check, with one layer's digest in a copy of ``views/base_layers/layers.txt`` changed, ended
  ``BASE COMPARE FAIL differs: layer 1/0`` and make stopped before the edit stage. With the committed file back, the
  check passed and no later stage ran again.
- The corner check (``ECO_STAGE=check``) on the second routing's final DEF found the seven corners that sign-off
  reported, and none on route-15's.
- ``tests/mask_list_test.sh`` (11 cases, in CI): a moved base-layer, pin or label shape, a missing, unreadable or empty
  file, a wrong top cell and a bad allow list fail; equal layouts and a moved metal shape pass with the right area.
- The spare report on route-15 first failed four taken pins, listed with net names without the database's escapes,
  and passed once the table kept them.
- ``make handoff`` on route-15 first stopped in the power summary, which took the frozen start database in the ECO's
  report for a second judged database. It now matches the full path.
- ``scripts/spef_coupling.py`` ended with status 1 on a net missing from a SPEF (``output1\\.clk_contro``), a missing
  file and a SPEF whose capacitance unit was changed to 1 FF.
- ``duplicates --change`` since 576dd5d finds the ECO's final stage repeating eleven lines of ``flow/final.tcl`` (the
  filler list and the extraction). They stay repeated, because moving them into the shared setup would make every
  stage of release 1.2's base run again.

Views
-----

The LEF abstract is byte for byte release 1.2's. Of the 762 timing tables a corner, 180 differ at SS, 172 at TT and 176
at FF, by at most 6.6 ps at SS, 4.6 ps at TT and 3.3 ps at FF (``out0_data[17]`` clock to output); the
``clk`` setup and hold tables move by at most 4.4 ps (``out1_ready`` hold at SS). Pin capacitances and the area are
unchanged.

Route-16
--------

Route-16 is ``make signoff`` in one pass on a fresh clone of commit 06f87e5 with an empty build folder, 19:30 to 22:16
UTC (2 h 46 min). The stages read no document, so its stage stamps are those of every later commit that changes only
documents and records.

- Base: detailed routing 57 min on twelve threads, 13,836 first-iteration markers to none, as route-13 and route-14.
  ``signoff run signoff/jerez_bis.toml`` ended ``SIGNOFF PASS jerez_bis: 31 passed; not applicable: frozen, antenna,
  levels`` with ``rebuilt`` and ``record`` passing; its LEF and three timing views are byte for byte the committed
  ones (release 1.2's). The floorplan check passed, and the base-layer digest of the rebuilt base equals
  ``views/base_layers`` (BASE COMPARE PASS, 268,526 instance lines, 0 differ), which the ECO build checked again
  before its edit stage.
- ECO: the same 38 spares and 81 nets as route-15. The first routing session found the same seven M3 corners, the
  second the same M2 corner, the third none, and the final DEF none.
- ``signoff run signoff/jerez_bis_eco1.toml`` ended ``SIGNOFF PASS jerez_bis_eco1: 32 passed; not applicable:
  antenna, levels``, with ``rebuilt`` (the ECO views byte for byte route-15's committed ones), ``record`` (16 of 16
  figures equal to runs/signoff.csv), ``frozen`` (7 of 7) and ``goals`` (8 of 8) passing: setup +25.5 ps, hold
  +6.5 ps, power 62.433 mW, wire length 293,920 um, 34,939 timed endpoints.
- Project scripts on the ECO'd layout (``make eco1-checks``): clock report clk at SS 422.0 to 475.5 ps over the
  registers (mean 446.5, skew 53.5), with the SRAM pins 406.2 to 428.1; pclk 259.1 to 313.0; scan shift 8 chains,
  9,683 bits, 0 mismatches; four-state reset (2,237 clk and 407 pclk samples, 0 unknown); reset edges (9 resets, at
  most 2 bank edges); cell statistics; power; spare report (38 taken, largest distance 43.07 um, NOR2); the ECO'd GDS
  against ``views/base_layers`` (BASE COMPARE PASS with M1 to M9 and V1 to V9 allowed); the mask list (MASK LIST
  PASS, the same eleven layers and areas as route-15 to the last digit given above). ``make handoff`` wrote the ECO'd
  package, its LEF and view checks passing.

Release run
-----------

Route-16's clone was moved to afc1008, the release commit, which adds only documents and records to 06f87e5. Every
stage stamp matched there: ``make handoff`` ran no stage and copied only the new integration note into the ECO'd
package. On that build:

- ``signoff run signoff/jerez_bis_eco1.toml --release -j 12`` with its own output folder (22:19 to 22:32 UTC) ended
  ``SIGNOFF PASS jerez_bis_eco1: 32 passed; not applicable: antenna, levels``, with ``frozen`` judged and passing
  (ports, base layers, pins, pin order, outline, clock tree and placement: 0 changes each), the goals met (0 cells
  added, removed, moved and resized, 81 nets rerouted against at most 81), ``rebuilt`` and ``record`` passing.
- ``signoff run signoff/jerez_bis.toml --release -j 12`` with its own output folder (22:33 to 22:47 UTC) ended
  ``SIGNOFF PASS jerez_bis: 31 passed; not applicable: frozen, antenna, levels`` on release 1.2's base in the same
  build.

The tag release-1.3 was set on afc1008 after these runs.

CI
--

``.ci/run``, each time on a fresh clone with an empty HOME, passed at e7b36ae and at 06f87e5 (route-16's commit) in
636 s each, and at afc1008 (release 1.3, a clone of the tag) in 654 s, with lock, design, bench, coverage and
mutants on both configurations.
