=====================
Jerez-BIS integration
=====================

Jerez-BIS is a flat ASAP7 block with seven SRAM macros, clocked by ``clk`` at 1.1 GHz and ``pclk`` at 200 MHz.
This note is for the owner of the level above, and goes with the hand-off package that ``make handoff`` writes to
``build/jerez_bis/handoff``.

Every figure names the run it comes from in the column "run" or beside it. They come from route-11, the layout that
``make signoff`` built in one pass from a clean clone of commit d413573 with an empty build folder, from its sign-off
run and the project's scripts after it, and from our own hand-off checks on that database. Route-11 is the layout of
release 1.1 (tag release-1.1). The commits between d413573 and the release add this note and a reset probe to the
checks that ``make signoff`` runs after the stages. No stage reads them, and every stage's input stamp matched at
the release commit. Route-11's LEF abstract and its three timing views are byte for byte the views committed in the
repository, which route-10, an earlier build of the same stage inputs, also wrote.

Changes from release 1.0.1
==========================

Release 1.1 keeps the function, outline, pins, constraints and targets of release 1.0.1 and recovers clock power.
Each spectrum bank's SRAM has a read and a write clock gate in its wrapper, and each coefficient bank's SRAM one
gate. The clock tree is built again with its gates sized by load and no padding beyond what balance needs, the SRAM
clock pins are clocked about 40 ps ahead of the registers on purpose, and the scan chains are ordered again by clock
leaf after the tree.

The LEF abstract of release 1.1 is byte for byte that of release 1.0.1. The timing views differ in almost every
table, because the clock insertion is shorter. The mean clock arrival at the registers, which the port budgets count
from, moved as the table gives (``scripts/check_views.tcl`` on route-8 and route-11).

.. list-table::
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - Clock
     - Corner
     - Release 1.0.1 (ps)
     - Release 1.1 (ps)
     - Change (ps)
     - run
   * - ``clk``
     - SS
     - 596.0
     - 447.7
     - -148.3
     - route-8, route-11
   * - ``clk``
     - TT
     - 440.3
     - 333.8
     - -106.5
     - route-8, route-11
   * - ``clk``
     - FF
     - 350.0
     - 268.3
     - -81.7
     - route-8, route-11
   * - ``pclk``
     - SS
     - 293.5
     - 272.5
     - -21.0
     - route-8, route-11
   * - ``pclk``
     - TT
     - 216.8
     - 202.5
     - -14.3
     - route-8, route-11
   * - ``pclk``
     - FF
     - 172.8
     - 162.4
     - -10.4
     - route-8, route-11

The top's clock tree must be balanced again to the release 1.1 views. A top still balanced to release 1.0.1 clocks
its registers on the far side of each ``clk`` port about 148 ps later at SS (82 ps at FF) than the block now expects.
It then captures the block's outputs late by that much, which comes off their hold, and launches into the block's
inputs late, which comes off their setup.

The next table gives the largest difference at each corner, found by ``scripts/lib_compare.py`` between the two
releases' Liberty files. Of the 762 timing tables a corner, 761 differ at SS and all 762 at TT and FF. The pin
capacitances differ on 192 pins, by at most 3.66 fF on ``clk``, and the cell area is 11,838.338 um2 against
12,155.982 um2.

.. list-table::
   :header-rows: 1
   :widths: 10 22 17 17 17 17

   * - Corner
     - Largest
     - ``clk`` setup and hold
     - ``clk`` insertion tables, min and max
     - ``pclk`` arcs
     - run
   * - SS
     - 248.0 ps (``out0_data[6]`` clock to output)
     - 169.7 ps (``out1_ready`` setup)
     - 211.7 and 165.8 ps
     - 136.8 ps (``apb_rdata[16]``)
     - route-8, route-11
   * - TT
     - 169.5 ps (``out0_data[6]`` clock to output)
     - 118.6 ps (``out0_ready`` setup)
     - 138.6 and 113.0 ps
     - 96.8 ps (``apb_slverr``)
     - route-8, route-11
   * - FF
     - 125.1 ps (``out0_data[6]`` clock to output)
     - 95.6 ps (``out0_ready`` setup)
     - 98.6 and 88.7 ps
     - 75.9 ps (``apb_slverr``)
     - route-8, route-11

A release 1.0.1 package must not be mixed with a release 1.1 layout. The GDS, netlist and SPEF of one release go
with that release's views and SDC only. Release 1.0.1 differs from release 1.0 in its layout and its timing views,
by up to 37.4 ps at SS, and its LEF is that of release 1.0.

Package
=======

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``jerez_bis.gds``
     - layout, with the SRAM macros as empty cells of the kit's names
   * - ``jerez_bis.lef``
     - abstract: outline, signal pins, supply pins and obstructions
   * - ``jerez_bis_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views, one corner each
   * - ``jerez_bis.v``
     - gate netlist without fill and tap cells
   * - ``jerez_bis.spef``
     - parasitics of the routed block
   * - ``jerez_bis_func.sdc``, ``jerez_bis_shift.sdc``
     - the block's constraints in each mode, with every value resolved
   * - ``jerez_bis_power.txt``
     - power and static drop, read from the sign-off report and the power script
   * - ``integration.rst``
     - this note

Outline and pins
================

The outline is 186.084 um wide and 117.990 um high, with its origin at the lower left corner. Signal pins are
0.024 um by 0.084 um shapes that touch the edge: on M4 at the west and east edges and on M5 at the south edge. The
north edge has no pins, and no pin lies beside the keep-out. Positions are along the edge, in um from the origin.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 20 10

   * - Edge
     - Layer
     - Ports
     - Span (um)
     - run
   * - west
     - M4
     - ``in_data[23:0]``, ``in_valid``, ``in_ready`` (26 pins)
     - y 39.036 to 78.972
     - route-11
   * - east
     - M4
     - ``out0_data[31:0]``, ``out0_valid``, ``out0_ready``, ``out1_data[31:0]``, ``out1_valid``, ``out1_ready``
       (68 pins, interleaved)
     - y 71.772 to 79.452
     - route-11
   * - south
     - M5
     - ``apb_*`` (81 pins)
     - x 0.732 to 124.860
     - route-11
   * - south
     - M5
     - ``clk`` at x 98.556, ``pclk`` at x 99.516
     -
     - route-11
   * - south
     - M5
     - ``rst_n`` at x 120.348, ``presetn`` at 121.596, ``test_mode`` at 122.076, ``scan_en`` at 2.652
     -
     - route-11
   * - south
     - M5
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 2.940 to 173.532
     - route-11

The exact place of every pin is in the LEF. ``scripts/check_lef.py`` compares each of them with the routed DEF, and
on route-11 found all 197 signal pins in both (26 west, 68 east, 103 south).

Keep-out
========

The northeast corner is kept free for the die's thermal sensor and process monitor. It is the square from x 149.634
to 186.084 um and y 81.540 to 117.990 um (36.45 um on a side, 6% of the outline). The layout has no rows, cells,
pins or M1 to M7 shapes there, and the abstract leaves it open on M1 to M7 and on the threshold-voltage implant
layers. The top may place the sensor, the monitor and their wiring there on M1 to M7.

M8 and M9 stay the block's over the whole outline, the keep-out included. The block's supply straps cross it on both
layers, so the top must put no shape on M8 or M9 there.

Supply
======

VDD and VSS are pins on M9. Each is nine straps, 1.6 um wide, that run the full height of the block. Below them the
block's own grid has M8 straps across the full width, then M7 straps at 10.8 um, M6 at 5.4 um, M5 at 2.7 um, and
M1 and M2 rails on every row. Every SRAM macro has its own M5 and M7 straps.

.. list-table::
   :header-rows: 1
   :widths: 14 10 46 30

   * - Layer
     - Net
     - Straps (centres in um)
     - run
   * - M9, vertical
     - VDD
     - x = 9.36 + 21.6 k, k = 0 to 8
     - route-11
   * - M9, vertical
     - VSS
     - x = 6.16 + 21.6 k, k = 0 to 8
     - route-11
   * - M8, horizontal
     - VDD
     - y = 9.36 + 10.8 k, k = 0 to 9
     - route-11
   * - M8, horizontal
     - VSS
     - y = 6.16 + 10.8 k, k = 0 to 10
     - route-11

The top connects to the M9 straps, which it can feed anywhere along their length. The M8 straps also end in pin
shapes 0.04 um wide at the east and west edges, which the LEF repeats, but M8 is obstructed over the block and the
drop below assumes a feed on M9.

Static drop
-----------

The sign-off analysis is static and holds every M9 pin shape of a rail at the ideal supply. Drops add
through the hierarchy, so the package, the bumps and the top's grid share what is left of the 2% limit on each rail
(14 mV at 0.7 V).

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 22 22 18

   * - Rail
     - Drop
     - Share of VDD
     - Left for the levels above
     - Worst place
     - run
   * - VDD
     - 5.25 mV
     - 0.75%
     - 1.25% (8.75 mV)
     - ``delaybuf_66_clk`` at (80.892, 51.030) um
     - route-11, sign-off
   * - VSS
     - 3.35 mV
     - 0.48%
     - 1.52% (10.65 mV)
     - ``spectrum.bank2.macro`` at (107.428, 44.160) um
     - route-11, sign-off

The macros draw only what their typical-only Liberty gives, so both drops are estimates.

Clocks
======

``clk`` (909 ps in functional mode) and ``pclk`` (5 ns) are asynchronous to each other. Both take 10 ns in shift mode.
They enter on M5 at the south edge. The insertion delays below run from the clock pin to the register and macro
clock pins, as the timing views give them: nominal delays with no driver at the pin and no derate. The mean arrival
at the registers, taken halfway between the early and the late arrival of each clock pin, is the point that the port
budgets count from.

.. list-table::
   :header-rows: 1
   :widths: 12 12 28 28 20

   * - Clock
     - Corner
     - Insertion, min to max (ps)
     - Mean arrival at registers (ps)
     - run
   * - ``clk``
     - SS
     - 389.4 to 488.2
     - 447.7
     - route-11, check_views
   * - ``clk``
     - TT
     - 288.4 to 360.5
     - 333.8
     - route-11, check_views
   * - ``clk``
     - FF
     - 230.6 to 286.2
     - 268.3
     - route-11, check_views
   * - ``pclk``
     - SS
     - 241.2 to 305.3
     - 272.5
     - route-11, check_views
   * - ``pclk``
     - TT
     - 179.8 to 227.9
     - 202.5
     - route-11, check_views
   * - ``pclk``
     - FF
     - 144.8 to 183.6
     - 162.4
     - route-11, check_views

The start of each ``clk`` range is an SRAM clock pin. The seven SRAMs are clocked about 40 ps ahead of the
registers on purpose, which gives their input pins hold margin with fewer hold buffers, so the ``clk`` range does not
centre on the registers. The top must balance on the mean arrival at the registers, which the hand-off SDC's
reference register marks, and not on the middle of the range.

Sign-off times the block with a ``BUFx2_ASAP7_75t_R`` at the clock pins, which moves every arrival later. With that
driver the means are 455 and 272 ps for ``clk`` and 281 and 166 ps for ``pclk`` at SS and FF. The skew at SS is 60 ps
over the ``clk`` registers, 87 ps with the SRAM clock pins, whose arrivals are 403 to 430 ps, and 54 ps for ``pclk``
(route-11, ``scripts/clock_report.tcl``, which does not measure TT).

The top's tree must allow for this insertion. The port budgets assume that the top's registers on the other side of
each port are clocked about one mean arrival after the edge at the block's clock pin, as the block's own registers
are. A top that clocks them earlier meets the hold arcs of the views with less than they need.

Port budgets
============

Each input is captured in a flop next to its pin, except ``out0_ready`` and ``out1_ready``, which drive the port
register load and the FIFO read directly. Each output comes from a flop next to its pin. The budgets below are the
time outside the block, counted from the mean clock arrival at the block's registers, and the minimum delays are
zero. The hand-off SDC names a reference register for each clock whose clock pin sits at that mean, so the budgets
hold at every corner. ``flow/handoff_sdc.tcl`` takes them from the routed block, as the register whose largest
offset from the mean over SS, TT and FF is the smallest, and the check of the views fails when a reference is more
than 5 ps from the mean at any corner.

.. list-table::
   :header-rows: 1
   :widths: 10 46 11 11 11 11

   * - Clock
     - Reference register
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - run
   * - ``clk``
     - ``output0.word[8].value[31]$_DFF_P_``
     - +0.05
     - -0.09
     - -0.09
     - route-11, check_views
   * - ``pclk``
     - ``apb.published_config[22]$_SDFF_PP1_``
     - +0.69
     - -0.14
     - -0.66
     - route-11, check_views

The figures are each reference's clock arrival less the mean of its clock. The registers are chosen for each build,
so a new layout may name others.

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 15 15

   * - Edge
     - Ports
     - Clock
     - func, each way
     - shift, each way
   * - west
     - ``in_data``, ``in_valid``, ``in_ready``
     - ``clk``
     - 410 ps
     - 3 ns
   * - east
     - ``out0_*``, ``out1_*``
     - ``clk``
     - 360 ps
     - 3 ns
   * - south
     - ``apb_*``
     - ``pclk``
     - 2.5 ns
     - 3 ns
   * - south
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 360 ps
     - 3 ns
   * - south
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 2.5 ns
     - 3 ns

The block assumes a ``BUFx2_ASAP7_75t_R`` driving each data input, 3 fF on each output, and clock uncertainty of
30 ps for setup and 8 ps for hold. The resets take one core period (909 ps) from the pin to their synchronizers,
with no hold check. Crossings between ``clk`` and ``pclk`` are bounded by one core period inside the block. At the
west edge 909 - 410 - 30 = 469 ps remain for the pin to the first flop, and at the east edge 519 ps.

Resets
======

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low, asserted asynchronously and released
through three-flop synchronizers, so a pulse of any length takes effect and the domain stays in reset for three more
cycles of its clock after the pin rises. The streams carry no block marker, so the input distributor and both
DAC-side blocks must share ``rst_n`` with the engine and restart at a block boundary with it. ``presetn`` can be
asserted alone. The table is taken from the interface document (Jerez-BIS interface, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Seen at
     - ``rst_n`` alone
     - ``presetn`` alone
   * - ``in_ready``
     - low within two ``clk`` cycles and during reset, high again once the link is open and the configuration loaded
     - unchanged until the link opens again, then low, because the defaults disable both sub-bands
   * - ``out0_valid``, ``out1_valid``
     - low within two ``clk`` cycles and during reset, and the bins in flight are lost
     - unchanged, the blocks in flight finish
   * - ``apb_ready``, ``apb_slverr``
     - plain accesses complete, UPDATE and COMMIT end with ``apb_slverr``
     - ``apb_ready`` low during reset, an access is held until the reset has ended
   * - ``apb_rdata``
     - registers unchanged, STATUS shows CORE_READY 0
     - registers back to their reset values, staging word kept

A sample or bin taken in the two cycles before ``in_ready`` or ``outs_valid`` falls is lost with its block. After
``rst_n`` the first sample taken starts a block, and UPDATE and COMMIT are refused until CORE_READY is 1.

APB
===

The slave decodes an access in its setup phase. At the first ``pclk`` edge with ``apb_sel`` high while it is idle,
it captures ``apb_addr``, ``apb_write`` and ``apb_wdata``, and the access phase then works on the captured copy.
``apb_enable`` is not read, and the netlist leaves it unconnected (no load in the views). A master must therefore
hold address, direction and write data valid at the edge that ends the setup phase, which the APB protocol already
requires, and may change them after it. ``apb_ready`` comes from a flop and is high only in the last access cycle,
with ``apb_slverr`` valid in the same cycle. A plain register access completes in its first access cycle. UPDATE
and COMMIT wait a few ``pclk`` cycles for the core, as the interface document (Jerez-BIS interface, section APB)
describes. All APB ports have 2.5 ns outside the block in each direction.

Scan
====

There are eight chains, stitched after global placement and ordered again by clock leaf after the clock tree.
Chains 0 to 6 hold ``clk`` flops (1,089 to 1,092 each) and chain 7 the ``pclk`` flops (422). No chain mixes the
clocks, and the two reset synchronizers stay off the chains (route-11, ``build/jerez_bis/scan_chains.txt``). A
shift through every chain passed in the project's simulation of the route-11 netlist, with no mismatch over 9,683
bits (``scripts/scan_shift.sh``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Effect
   * - func
     - 0
     - 0
     - normal operation, the top ties both low
   * - shift
     - 1
     - 1
     - all clock gates open, both resets held released, 10 ns clocks

Power
=====

Power is at TT with bench activity. Cell figures come from the power script on the routed netlist. The macros have
typical-only Liberty, so every figure that includes them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 18 24

   * - Load
     - Cells
     - Macros (estimate)
     - Total (estimate)
     - run
   * - full (``+test=workload``)
     - 33.99 mW
     - 14.13 mW
     - 48.12 mW
     - route-11, ``scripts/power.tcl``
   * - partial (``+test=partial``)
     - 20.00 mW
     - 9.61 mW
     - 29.61 mW
     - route-11, ``scripts/power.tcl``
   * - idle (``+test=idle``)
     - 1.58 mW
     - 0.90 mW
     - 2.48 mW
     - route-11, ``scripts/power.tcl``

Idle is 4.6% of full load in the cells, within its 15% limit, and partial load 58.8%, within its 60% limit.
Sign-off's own figure for the workload run, macros included, is 34.37 mW (estimate), of which 21.21 mW is the macros
and 0.98 mW leakage (route-11, sign-off). The SRAM clocks are gated, so each SRAM draws 0.13 mW at idle, against
4.36 mW on average in release 1.0.1. Coefficient bank 0 is not accessed in the workload run, so its full-load figure
is its idle figure.

Timing views
============

Each corner's view is written by ``write_timing_model`` from the routed database and its SPEF, in an OpenROAD
session that loads that corner alone, because with several corners loaded the fast view takes the slow
clock-to-output and hides hold at the top. The session reads the functional hand-off constraints without their
driving cells, since the tool adds a port's driving cell to every arc from that port.

The tool sets the constraints' derates, port delays and loads aside while it writes, so the views hold nominal
delays. The top's own derates then act on the insertion and clock-to-output arcs, but not on the setup and hold
arcs, which come out smaller than the block's own 5% derates would make them. ``scripts/check_views.tcl`` lists the
difference at each corner, and the table gives the largest over the checked ports. The top should add the input
figures as margin on the setup and hold arcs, or time the block flat from the netlist and SPEF. The clock-to-output
figures are what the top's own 5% derate covers on those arcs.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - ``clk`` inputs, setup and hold
     - ``pclk`` inputs, setup and hold
     - Clock to output, ``clk`` and ``pclk``
     - run
   * - SS
     - up to 35.5 ps
     - up to 43.4 ps
     - up to 32.5 and 26.1 ps
     - route-11, check_views
   * - TT
     - up to 24.0 ps
     - up to 31.4 ps
     - up to 23.6 and 18.7 ps
     - route-11, check_views
   * - FF
     - up to 19.2 ps
     - up to 24.6 ps
     - up to 18.5 and 14.5 ps
     - route-11, check_views

The check compares each view with STA on the routed database at its corner, with the derates set aside as the tool
does. It covers the insertion of both clocks, the setup and hold of 11 inputs (``in_valid``, ``in_data[0]``,
``in_data[23]``, ``out0_ready``, ``out1_ready``, ``apb_sel``, ``apb_write``, ``apb_addr[2]``, ``apb_wdata[31]``,
``scan_in[0]``, ``scan_in[7]``) for rising and falling data, and the clock-to-output of 9 outputs at their load. A
figure passes within 2 ps or 0.5%, whichever is larger. On route-11 all 66 figures passed at each corner, and the
largest difference was 0.30 ps.

The views are of functional mode only. The LEF abstract is checked against the routed DEF by
``scripts/check_lef.py`` for the outline, every pin's name, direction, layer, shape and edge, the supply pins, the
obstructions and the keep-out, which holds no cell, wire or via on M1 to M7 in the layout. On route-11 it passed
with no failure, over 272,192 cells and 2,216,170 wire and via shapes.

Not checked
===========

* The views against flat timing of a top. The check compares each view with the block's own STA only.
* Shift mode in the views, which have no arcs for it.
* The drop with the top's real supply feed. Sign-off holds every M9 pin shape at the ideal supply.
* The macros' timing and power beyond their typical-only Liberty, which the block derates by 10% at every corner.
* The GDS against the LEF. The LEF is compared with the DEF that the GDS is streamed from.
* Route-11's worst hold path at FF is +6.4 ps (``lane3.product[3][27]`` to ``lane3.product_im[28]``), its worst
  output hold +45.2 ps (``apb.apb_rdata[12]`` to ``scan_out[7]``), and its worst setup path +14.6 ps at SS from
  ``out1_ready`` to a word clock gate in ``output1``. Flat timing at the top reads hold inside a block 4 to 6 ps worse
  than the block alone, so the FF hold margin is about what it takes, not more.
* The clock edges that an SRAM sees during a core reset, beyond the project's RTL simulation. A bank's gates can pass
  up to two edges after ``rst_n`` falls, each of them either an access already issued or an edge with the port
  disabled, while the input ring's gates stay open. ``scripts/reset_edges.sh`` counted at most two a bank over nine
  resets in mid-block, on the first two ``clk`` edges of reset only. It simulates the RTL, not the netlist.
