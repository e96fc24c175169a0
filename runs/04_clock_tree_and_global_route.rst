Clock tree and global route
===========================

The first clock tree (``flow/cts.tcl``) was built on place-1 with clock wires estimated on M5, LVT clock buffers, the
two coefficient banks and the spectrum banks given a buffer of their own beside their clock pins, and the SDC read
again after ``clock_tree_built``. Scan enable and test mode stay free in the flow, so the shift paths get hold repair.

``scripts/clock_report.tcl`` on the resulting database::

    CLOCK SS clk 543/563/585 skew 41 macros 561-579, SS pclk 268/275/282 skew 14,
          FF clk 298/324/354 skew 56 macros 298-334, FF pclk 146/151/159 skew 13 ps

The macro clock pins land inside the spread of the registers, which was the point of the separate macro buffers.
Hold repair at FF in both modes inserted 5,748 buffers, far more than the tool notes' 800 for 2,900 flops. Most of
them sit on the scan paths between flops of one chain, where the shift path has no logic at all. The area rose from
11,437 to 12,222 um2 (59% of the core).

Setup after the tree was +16.5 ps at SS. After global routing (no overflow, 18.8% of the routing resources used) it
was -9.9 ps, on one path into a clock gate that synthesis inferred in the FFT::

    fft.output_position[3]$_SDFF_PP0_/CLK   clock network delay 622.66
    ...
    fft._310_/ENA (ICGx1_ASAP7_75t_R)       1320.55 data arrival time
    fft._310_/CLK                           clock network delay 474.22
                                            -9.86   slack (VIOLATED)

The gate is clocked 148 ps before the flop that launches its enable, because gates sit near the root of the tree. The
enable logic is a 9-level decode of the output position. We leave it for the ECO stage on the routed database (sizing
along the path), since the miss is 1% of the period.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Area (um2)
     - Utilization
   * - Detailed placement, ideal clocks
     - +70.8
     - 11,437
     - 55.4%
   * - Clock tree and repair
     - +16.5
     - 12,222
     - 59%
   * - Global route
     - -9.9
     - 12,222
     - 59%

Not checked at this stage: hold after global routing, the shift mode's setup, and power with the tree in place.
