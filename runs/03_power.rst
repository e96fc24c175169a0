==============================
Power before the clock tree
==============================

``scripts/power.tcl`` runs the testbench on the gate netlist under a wrapper that dumps a VCD window, and reads that
window into OpenROAD at the typical corner. The workload and partial-load windows are the steady state that the
testbench prints, cut to 2 us. The idle window is the quiet period of ``+test=idle``, with the block configured and no
input. Every pin of the netlist was annotated from the simulation (149,291 pins at synthesis, 164,039 after
placement), and every run passed bit-exact on the gate netlist before its window was dumped.

The targets are on standard-cell power, so the script leaves the macros out of the ratios. The macros' typical-only
Liberty gives them 30 to 36 mW in every run, idle included, which would hide the ratios completely.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 16 22

   * - Netlist
     - Full load (mW)
     - Partial (mW)
     - Idle (mW)
     - Ratios (limits 60%, 15%)
   * - ``1_synth.v``
     - 21.50
     - 11.94
     - 0.27
     - 55.5%, 1.3%
   * - ``6_detail.odb``, estimated wires
     - 24.19
     - 14.15
     - 0.29
     - 58.5%, 1.2%

Neither netlist has a clock tree yet, so these idle figures hold only the clock pins of the registers and the clock
gates. The tree above the unit gates runs in every mode and adds the same power to each run. With the placed figures,
the partial-load ratio stays below 60% only while that common part is under 0.9 mW, because
(14.15 + X) / (24.19 + X) reaches 0.6 at X = 0.9 mW. So the partial-load target is at risk once the tree is built.

Where the partial-load power goes
=================================

Per unit on the placed netlist, standard cells only (a scratch run of the same windows):

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 16

   * - Unit
     - Full load (mW)
     - Partial (mW)
     - Partial / full
   * - ``lane0`` to ``lane3``
     - 9.79
     - 2.84
     - 29%
   * - ``fft``
     - 8.37
     - 8.00
     - 96%
   * - top level (port and repair buffers)
     - 3.15
     - 1.85
     - 59%
   * - ``crossbar``
     - 0.78
     - 0.25
     - 32%
   * - ``coef``
     - 0.64
     - 0.30
     - 47%
   * - ``output0``, ``output1``
     - 0.55
     - 0.31
     - 55%
   * - ``lane_sum``
     - 0.53
     - 0.24
     - 45%
   * - rest
     - 0.38
     - 0.37
     - 96%

The FFT is 35% of full-load power and does not scale, which is close to the 38% that the design plan (Sizes, power and
Vt) allows for everything that does not scale. The FFT is therefore the place to save power before the tree is built.

Not checked
===========

The clock tree, routing and extracted parasitics are not in these figures, and the macros' figures rest on their
typical-only model. The synthesized run takes about 10 minutes, most of it in the Verilator build of the netlist.

With the clock tree
===================

The same script on the database after the clock tree and hold repair (cts-1, placement-estimated wires) gave a full
load of 33.51 mW, a partial load of 19.97 mW (59.6%) and an idle power of 1.88 mW (5.6%). The tree and the 5,748 hold
buffers added 9.3 mW at full load, and the common part of the partial-load run grew as expected, which leaves the
partial-load ratio 0.4 points under its limit. The routed figure has not been measured yet.

Routed netlist
==============

On the routed database (route-1), with the extracted SPEF that the final stage writes, the script gave a full load of
34.40 mW, a partial load of 20.53 mW (59.7%) and an idle power of 2.08 mW (6.0%), so both ratios pass, the partial one
by 0.3 points. The script first failed on this database, because the simulated netlist still held the fill cells,
which have no model; it now leaves out every cell without a signal pin and reads the SPEF beside a routed database.
