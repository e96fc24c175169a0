Detailed route and the first full sign-off run
==============================================

Detailed routing of grt-1 on M2 to M7 with eight threads took 2 h 19 min. The first attempt stopped at once with
``[ERROR DRT-0255] Maze Route cannot find path of net pclk``: the clock pins sat on the die edge, half outside it.
``flow/cts.tcl`` now moves both clock pins up by half their length, and the second attempt converged::

    [INFO DRT-0199]   Number of violations = 16855.     (after the first pass)
    [INFO DRT-0199]   Number of violations = 2116.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Route: 0 router markers

Most of the time went into the first two passes, around the pin columns of the banks and the coefficient macros.
``flow/final.tcl`` then placed fill, wrote the database, DEF, netlist and SPEF, and timed both corners on extracted
parasitics: setup +29.3 ps at SS and hold -8.9 ps at FF (TNS -104 ps).

The full ``signoff run`` on that database (route-1) gave SIGNOFF FAIL with 23 checks passed, among them equivalence,
rtl, gate simulation, coverage, mutants, crossings, routing, DRC, LVS, grid, placement and macros. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, hold at FF
     - -8.8 ps, 45 endpoints
     - scan-in paths in the FFT twiddle multiplier, short after routing
   * - electrical, slew at SS
     - 0.405 and 0.385 ns (0.32)
     - the two clock gates in front of the ring macro drive its clock pins with no buffer
   * - clocks, slew at TT
     - 110.6 ps (60), 9 pins
     - the unit reset registers hang on the ungated root and were left off the balanced tree
   * - ir
     - 3.67% VDD, 3.52% VSS (2%)
     - the east bank column under the keep-out is fed only by the M8/M9 straps
   * - structure
     - 3 unread inputs
     - ``apb_addr[1:0]`` and ``apb_enable``, now listed with their reason
   * - record
     - no row
     - first run; the ``--record`` run that followed wrote ``runs/signoff.csv``, and there structure and record pass

Signoff's figures for route-1: setup slack +14.9 ps, hold slack -8.8 ps, clock latency 548 ps, clock skew 55 ps,
port skew 23.9 ps, 51,678 placed cells (fill excluded), utilization 59.2%, wire length 275,465 um, power 61.8 mW of
which 48.2 mW is in the macros (typical-only Liberty, an estimate).

The scripted ECO (``flow/eco.tcl``) on the routed database repairs hold at FF with the extracted parasitics and
routes the changed nets again: its log ends at ``worst slack min 0.2`` with ``tns min 0.0``. It was not streamed out and
signed off in this pass. The IR miss needs a denser grid over the east column, which is a new run from the power grid,
and the two slew misses need a buffer at each ring clock pin and a resized driver at the reset registers.

Our own scripts on route-1: scan shift passes through all eight chains (8,053 flops, no mismatch), the four-state reset
simulation passes, the clock report gives ``SS clk 519/548/574 skew 55 macros 540-563``, the SLVT share is 0.7%
(377 of 51,676 cells) and 98.5% of flops are gated. The floorplan check fails on the final database because fill
cells count toward its utilization (88%); it is meant for the placed database, where it passes.

ECO on the routed database (eco-1)
----------------------------------

``flow/eco.tcl`` slows, one flavour at a time, the cell nearest each hold endpoint that still has setup slack to
spare, so footprints and wires stay as routed. On route-1 it swapped 51 cells and its own timing ended at +0.2 ps at
FF, with setup unchanged at +29.3 ps. A first ECO that inserted buffers started a full reroute and was stopped.

Signoff's timing, logic, layout and deck checks on the swapped database (eco-1) read::

    fail hold/func/FF: -0.002765 ns (at least 0), scan_in[0] to fft.stage2.delay.file.word[13].value[7]$_DFF_P_/SI;
         2 of 17142 endpoints miss
    fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS: on M2 at 142.494 23.337 um, ...

So the swaps took hold from 45 endpoints and -8.8 ps to 2 endpoints and -2.8 ps, both from the ``scan_in[0]`` port,
which the ECO's endpoint search left out. The GDS streamed from the swapped database lost four M2 shapes, so LVS
fails on eco-1, while route-1's GDS passes. We keep route-1 as the reference layout of this pass; eco-1 needs the port
paths in the ECO and a fresh stream-out.
