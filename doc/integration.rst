=====================
Jerez-BIS integration
=====================

Jerez-BIS is a flat ASAP7 block with seven SRAM macros, clocked by ``clk`` at 1.1 GHz and ``pclk`` at 200 MHz.
From release 1.2 it also carries 918 spare cells for later changes in the metal and via layers alone, and release
1.3 takes 38 of them for ECO 1. This note is for the owner of the level above, and goes with the hand-off package that
``make handoff`` writes.

Every figure names the run it comes from in the column "run" or beside it. ``make handoff`` writes the 1.1 GHz
part's package in ``build/jerez_bis/handoff``. Release 1.3 (tag release-1.3) is release 1.2's layout with ECO 1, a
functional change made in the metal and via layers alone, and its figures come from route-15 and route-16.

Release 1.4 (route-17, not yet released)
========================================

Release 1.4 repairs three faults of block start and of the APB link, which the interface now states as rules (Where
requests meet, Resets, STATUS). The part is laid out again from release 1.2's sources with ECO 1's patch and the
repairs, so its views replace release 1.3's. Route-17 is its first build (stage inputs of commit 3f6c13d), signed off
with ``signoff/jerez_bis.toml`` (runs/23). It is not yet rebuilt by a clean ``make signoff``, so this section is for
planning the top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Route-17
     - Route-13 (release 1.2)
   * - LEF abstract
     - release 1.2's, byte for byte
     - release 1.1's, byte for byte
   * - Mean clk arrival at the registers, SS / TT / FF
     - 434.4 / 319.7 / 254.5 ps
     - 438.8 / 327.7 / 264.0 ps
   * - clk port skew at SS
     - 19.0 ps
     - 18.1 ps
   * - Setup at SS, hold at FF
     - +23.7 ps, +7.5 ps
     - +25.9 ps, +6.4 ps
   * - Power at TT over the workload's window (sign-off), cells with macro estimates
     - 62.16 mW
     - 62.40 mW
   * - Cell power at TT, full / partial / idle, both loaded runs over the same input blocks on the same cycles
       (power script, runs/24)
     - 34.03 / 20.92 / 1.53 mW: partial 61.5%, above the 60% limit
     - not measured so
   * - Static drop at full load
     - 0.83% of VDD
     - 0.89% of VDD

The mean clk arrival moved by up to 9.5 ps, so a top must be balanced again to the new views. The sections below give
release 1.2's figures, which hold for route-17 except where this table differs.

The figures of release 1.2 come from route-13, from its sign-off run and the project's scripts after it, and from the
hand-off checks on that database. Route-13 is the routed trial of the release 1.2 flow, built from the stage inputs of
commit 54bd434. Route-14 is ``make signoff`` in one pass on a fresh clone of commit 3746390, which holds route-13's
views, base-layer digest and record, with an empty build folder. It ended SIGNOFF PASS with ``rebuilt`` and
``record`` passing, its LEF abstract and three timing views are byte for byte route-13's, its base-layer digest equals
route-13's, and its clock report, power figures, spare report, LEF check and view checks are equal to route-13's.
Route-14 is the layout of release 1.2 (tag release-1.2). Figures of release 1.1 name route-11, the layout of release
1.1 (tag release-1.1), and figures of release 1.0.1 name route-7 or route-8, which repeats route-7's figures.

The 1.25 GHz grade (release 2.0, not yet released)
==================================================

The grade is a second speed grade of the block, with ``clk`` at 0.800 ns (1.25 GHz) at SS and release 1.3's
function. It is a drop-in for the 1.1 GHz part: the same cell name, outline, keep-out, pins and LEF, and the same
cycle behaviour at the ports. Its figures come from grade-1, the grade's first routed build, which passed sign-off
with ``signoff/jerez_bis_1250.toml`` (runs/22). Grade-1 is not yet rebuilt by a clean ``make signoff``, and two of its
aims are open (clock insertion and the partial-load ratio), so this section is for planning the top only. The committed
grade views are grade-2's, built from the repaired sources, which fails sign-off on the static drop (2.0011% of
VDD, runs/23); its mean clk arrival at SS is 477.0 ps and its hold at FF +4.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.1 GHz part (release 1.3)
     - 1.25 GHz grade (grade-1)
   * - ``clk`` in func; ``pclk``; shift
     - 0.909 ns; 5 ns; 10 ns
     - 0.800 ns; 5 ns; 10 ns
   * - Port budgets outside the block
     - ``in_`` 410 ps, ``out0_`` and ``out1_`` 360 ps, ``apb_`` 2.5 ns
     - the same
   * - Mean ``clk`` arrival at the registers, SS / TT / FF (views, nominal)
     - 438.8 / 327.7 / 264.0 ps (route-13, the tree that release 1.3 keeps)
     - 447.1 / 332.0 / 265.8 ps
   * - Mean ``pclk`` arrival, SS / TT / FF
     - 273.7 ps at SS (route-13)
     - 247.9 / 184.4 / 147.9 ps
   * - Timing views
     - ``views/eco1/``
     - ``views/grade/`` (SS, TT, FF, each written in a session of its own)
   * - LEF abstract
     - release 1.2's
     - release 1.2's, byte for byte
   * - Cell power at TT, full / partial / idle
     - 34.03 / 19.99 / 1.56 mW (route-16, first 2 us of each loaded run's steady state)
     - 36.15 / 22.61 / 1.78 mW (first 2 us of each loaded run's steady state); grade-2 over the same input blocks on
       the same cycles: 38.32 / 23.90 / 1.92 mW, partial 62.4% (runs/24)
   * - Static drop at full load, VDD / VSS
     - 0.89% / 1.05% (route-13)
     - 1.50% / 1.20%
   * - Setup at SS, hold at FF, clk port skew at SS
     - +25.5 ps, +6.5 ps, 22.5 ps (route-15)
     - +12.3 ps, +5.9 ps, 17.4 ps

The top re-simulates with release 1.3's reference: the grade's function, model and cases are release 1.3's, and
the bench passes unchanged at 0.800 ns. The macro power for a top's drop analysis scales with the clock, 1.7 mW for
each register file and 4.55 mW for each coefficient bank.

Output side
-----------

``out0_ready`` and ``out1_ready`` now reach only a register. Each stream has one more entry of storage, two port
registers in front of its 16-word FIFO, and the output pins are driven by a two-to-one multiplexer of those registers
whose select is the registered transfer. Valid/ready is exact and unchanged: a bin stays offered until the edge that
takes it, and none is offered twice, lost or sent after ready falls. The first bin of a group reaches the port 9
cycles after its bank read (8 on release 1.3), within the 11 of the fixed-latency slot. The output paths meet the 360 ps
budget with 41 ps to spare at SS (``output0.taken`` to ``out0_data[24]``), and the ready inputs had 144 ps to spare on
the global route before repair.

Changes from release 1.2
========================

Function
--------

From release 1.3 each output component (I and Q of both sub-bands) saturates to the symmetric range -32767 to
+32767. A rounded sum of -32768 or below leaves as -32767 (0x8001), where release 1.2 and earlier give -32768
(0x8000). Rounding, positive saturation and every other value are unchanged. A top that negates or conjugates the
block's samples no longer meets -32768. The top must simulate again with the new reference: the model, the SV
reference and one case word changed (``eco/eco1.patch``, ``eco/eco1_cases.rst``). Word 704 of the full-scale case's
sub-band 1 output is 0x80018001 instead of 0x80008000.

Masks
-----

The ECO takes 38 spare cells and routes 81 nets. No cell is added, removed, moved, resized or swapped, so every base
layer is release 1.2's: the ECO'd GDS reproduces release 1.2's base-layer digest with the metal and via layers
allowed, and sign-off's ``frozen`` check finds no change on base layers, placement, clock tree, pins and outline
(route-15, route-16). A top that holds release 1.2's masks changes these eleven (``scripts/mask_list.py``, route-15):

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS layer
     - Changed area (um2)
     - run
   * - M1
     - 19/0
     - 0.022
     - route-15
   * - V1
     - 21/0
     - 0.093
     - route-15
   * - M2
     - 20/0
     - 3.629
     - route-15
   * - V2
     - 25/0
     - 0.332
     - route-15
   * - M3
     - 30/0
     - 12.566
     - route-15
   * - V3
     - 35/0
     - 0.126
     - route-15
   * - M4
     - 40/0
     - 3.744
     - route-15
   * - V4
     - 45/0
     - 0.049
     - route-15
   * - M5
     - 50/0
     - 3.373
     - route-15
   * - V5
     - 55/0
     - 0.027
     - route-15
   * - M6
     - 60/0
     - 9.817
     - route-15

M1 changes only in the enclosures of new V1 vias on the spares' pins and where the taken spares' tie wiring was
removed. V0, M7, M8, M9 and their vias, and every pin and
label shape, are release 1.2's.

Clocks and port skew
--------------------

The clock tree's cells and wires are unchanged. The mean register arrival, which the top balances to, is within
0.1 ps of release 1.2 at every corner (route-15, view checks):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Release 1.2 (ps)
     - Release 1.3 (ps)
     - run
   * - ``clk``
     - SS
     - 438.8
     - 438.8
     - route-13, route-15
   * - ``clk``
     - TT
     - 327.7
     - 327.7
     - route-13, route-15
   * - ``clk``
     - FF
     - 264.0
     - 264.0
     - route-13, route-15
   * - ``pclk``
     - SS
     - 273.7
     - 273.7
     - route-13, route-15
   * - ``pclk``
     - TT
     - 203.4
     - 203.5
     - route-13, route-15
   * - ``pclk``
     - FF
     - 163.3
     - 163.3
     - route-13, route-15

A top balanced to release 1.2 stays balanced. The ``clk`` port skew at SS rose from 18.1 to 22.5 ps (limit 45.5 ps),
because the port register ``output1.write_pointer[2]`` is clocked 4.4 ps later than in release 1.2: an ECO wire
runs beside the output net of the clock gate of ``output1``'s control registers (1.15 fF of coupling added to
2.59 fF; route-16, runs/21), and the registers behind that gate move with it. The ``pclk`` port skew is 30.5 ps as before (route-15 sign-off).

Timing views and abstract
-------------------------

The LEF abstract is byte for byte release 1.2's. Of the 762 timing tables a corner, 180 differ at SS, 172 at TT and
176 at FF, by at most 6.6 ps at SS, 4.6 ps at TT and 3.3 ps at FF, all on the clock to output of ``out0_data[17]``.
The ``clk`` setup and hold tables move by at most 4.4 ps (hold of ``out1_ready`` at SS). Pin capacitances and the
cell area are unchanged (``scripts/lib_compare.py``, route-15 against release 1.2's committed views). A release 1.2
package must not be mixed with a release 1.3 layout.

Margins
-------

Setup at SS is +25.5 ps (release 1.2: +25.9) on the same path from ``out1_ready``, hold at FF +6.5 ps (+6.4), power
at full load 62.43 mW with the macros estimated (62.40), and the static drop 0.89% on VDD and 1.05% on VSS as before
(route-15 sign-off; route-16's sign-off gave the same figures). The paths through the ECO keep over 228 ps of setup at SS and 70 ps of hold at FF.

The sections that follow give release 1.2's figures. They hold for release 1.3 except where this section says
otherwise, since the ECO leaves every cell, the clock tree and every other wire as they were.

Changes from release 1.1
========================

Release 1.2 keeps the function, RTL, outline, pins, constraints and targets of release 1.1 and adds spare cells, so
that a late functional or timing fix can be made in the metal and via layers alone. The plan for them is in the
design plan (Jerez-BIS design plan, section Spare cells).

Spare cells
-----------

The block holds 918 spare cells in 51 islands of 18 cells each. They take 121.2 um2, which is 1.59% of the
standard-cell area of 7,633 um2 (route-13, spare report). The islands sit on a grid of 10 columns and 7 rows over
the core, 18.18 um apart in x and 16.24 um in y. An island that would touch a macro halo, the keep-out or the 6 um in
front of a macro's pins is moved out of it, and grid points inside the coefficient banks, the keep-out and the ring's
pin front have no island. Every standard cell lies within 22.25 um of a spare of each kind (route-13, spare report).

.. list-table::
   :header-rows: 1
   :widths: 12 32 14 22 20

   * - Kind
     - Cell
     - Each island
     - In the block
     - run
   * - ``inv``
     - ``INVx1_ASAP7_75t_L``
     - 2
     - 102
     - route-13
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 102
     - route-13
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 102
     - route-13
   * - ``aoi21``, ``oai21``
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - 51 each
     - route-13
   * - ``aoi22``, ``oai22``
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - 51 each
     - route-13
   * - ``xor2``, ``xnor2``
     - ``XOR2x2_ASAP7_75t_L``, ``XNOR2x2_ASAP7_75t_L``
     - 1 each
     - 51 each
     - route-13
   * - ``buf4``, ``buf8``
     - ``BUFx4_ASAP7_75t_L``, ``BUFx8_ASAP7_75t_L``
     - 1 each
     - 51 each
     - route-13
   * - ``dff``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - 102
     - route-13
   * - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - 51
     - route-13
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 51
     - route-13

The logic spares and the flops are LVT and the two ties RVT. A spare is named after its island's grid row and column,
its kind and its index, as ``spare_r<row>c<column>_<kind>_<index>`` (``spare_r3c9_nand2_1`` is the second NAND2 of
the island in row 3, column 9). The island's tie is ``spare_r<row>c<column>_tielo`` and drives the net
``spare_r<row>c<column>_lo``.

Each island's ``TIELOx1`` ties every input of its spares low, the flops' D, SI, SE and CLK included. The outputs are
left open, and so is the ``TIEHIx1`` output until a change takes it. The spares are placed FIXED, and the 102 spare
flops are on no scan chain (route-13, floorplan check). A spare is therefore static, draws only leakage and adds no
clock load.

For the top, the spare cells are part of the block's GDS, netlist and SPEF, with their tie nets. They connect to no
port, so they have no effect on the ports, the pins or the port budgets. Together they draw 0.0012 mW of leakage at
TT at every load (route-13, ``scripts/power.tcl``). A later metal-only release will change only the block's metal and
via layers, so the base layers that the top takes with release 1.2 stay as they are.

Clock arrival
-------------

The mean clock arrival at the registers, which the port budgets count from, moved as the table gives
(``scripts/check_views.tcl`` on route-11 and route-13).

.. list-table::
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - Clock
     - Corner
     - Release 1.1 (ps)
     - Release 1.2 (ps)
     - Change (ps)
     - run
   * - ``clk``
     - SS
     - 447.7
     - 438.8
     - -8.9
     - route-11, route-13
   * - ``clk``
     - TT
     - 333.8
     - 327.7
     - -6.1
     - route-11, route-13
   * - ``clk``
     - FF
     - 268.3
     - 264.0
     - -4.3
     - route-11, route-13
   * - ``pclk``
     - SS
     - 272.5
     - 273.7
     - +1.2
     - route-11, route-13
   * - ``pclk``
     - TT
     - 202.5
     - 203.4
     - +0.9
     - route-11, route-13
   * - ``pclk``
     - FF
     - 162.4
     - 163.3
     - +0.9
     - route-11, route-13

The ``clk`` registers are now clocked 8.9 ps earlier at SS and 4.3 ps earlier at FF, and the ``pclk`` registers at
most 1.2 ps later. A top balanced to release 1.1 should be balanced to the release 1.2 figures, and it must be timed
again with the release 1.2 views and SDC in any case. Left as it is, such a top captures the block's ``clk`` outputs
up to 4.3 ps late at FF, which comes off their hold, and launches into the ``clk`` inputs up to 8.9 ps late at SS,
which comes off their setup. The block's own margins are larger than those shifts (route-13 sign-off): the worst
output hold at FF is +41.4 ps, and the worst setup at SS is +25.9 ps, on a path from the input ``out1_ready``. The
top's own margins on those paths are for the top to check.

Timing views and abstract
-------------------------

The LEF abstract of release 1.2 is byte for byte that of release 1.1. The timing views differ in almost every table,
because the block was placed, clocked and routed again with the spares among the logic. Of the 762 timing tables a
corner, 759 differ at SS and TT and 760 at FF. The pin capacitances differ on 191 pins, by at most 0.83 fF on
``in_data[19]``, and the cell area is 11,981.264 um2 against 11,838.338 um2. The table gives the largest difference
at each corner, found by ``scripts/lib_compare.py`` between the two releases' Liberty files.

.. list-table::
   :header-rows: 1
   :widths: 8 17 17 15 13 16 14

   * - Corner
     - Largest
     - ``clk`` setup and hold
     - ``clk`` clock to output
     - ``clk`` insertion tables, min and max
     - ``pclk`` arcs
     - run
   * - SS
     - 42.9 ps (``in_data[20]`` setup)
     - 42.9 ps (``in_data[20]`` setup)
     - 38.3 ps (``out0_data[21]``)
     - 3.6 and 13.5 ps
     - 37.0 ps (``apb_addr[4]`` hold)
     - route-11, route-13
   * - TT
     - 33.3 ps (``apb_addr[3]`` setup)
     - 28.4 ps (``in_data[20]`` setup)
     - 26.7 ps (``out0_data[21]``)
     - 3.4 and 7.8 ps
     - 33.3 ps (``apb_addr[3]`` setup)
     - route-11, route-13
   * - FF
     - 25.9 ps (``apb_addr[3]`` setup)
     - 19.8 ps (``in_data[20]`` setup)
     - 20.0 ps (``out0_data[21]``)
     - 3.3 and 1.3 ps
     - 25.9 ps (``apb_addr[3]`` setup)
     - route-11, route-13

Power window
------------

Sign-off now judges power and the static drop over the steady state of the workload run at full load, from 5,300
to 7,450 ns of the 7,951 ns run, in which ``clk`` has a period of 0.910 ns. Release 1.1's sign-off figure covered the
whole run, with reset, configuration and fill. The sign-off power of release 1.2 (62.40 mW on route-13) and that of
release 1.1 (34.37 mW on route-11) are therefore not comparable, and neither are the two releases' drops. The power
script's cell figures, which the section Power gives, moved by less than 1% (route-11, route-13).

Packages and older tops
-----------------------

A release 1.1 package must not be mixed with a release 1.2 layout. The GDS, netlist and SPEF of one release go with
that release's views and SDC only. The views of the two releases differ by up to 42.9 ps, their SDC name different
reference registers, and only the release 1.2 GDS holds the spares that a later metal-only release is built on.

A top still balanced to release 1.0.1 must be balanced again. The mean ``clk`` arrival at SS moved -148.3 ps from
release 1.0.1 to release 1.1 (route-8, route-11) and -8.9 ps more to release 1.2 (route-13), -157.2 ps in all, and
-86.0 ps at FF. Such a top clocks its registers that much later than the block now expects, which comes off the
hold of the block's outputs at the top and the setup of its inputs.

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
     - gate netlist with the spare cells, without fill and tap cells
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
     - route-13
   * - east
     - M4
     - ``out0_data[31:0]``, ``out0_valid``, ``out0_ready``, ``out1_data[31:0]``, ``out1_valid``, ``out1_ready``
       (68 pins, interleaved)
     - y 71.772 to 79.452
     - route-13
   * - south
     - M5
     - ``apb_*`` (81 pins)
     - x 0.732 to 124.860
     - route-13
   * - south
     - M5
     - ``clk`` at x 98.556, ``pclk`` at x 99.516
     -
     - route-13
   * - south
     - M5
     - ``rst_n`` at x 120.348, ``presetn`` at 121.596, ``test_mode`` at 122.076, ``scan_en`` at 2.652
     -
     - route-13
   * - south
     - M5
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 2.940 to 173.532
     - route-13

The exact place of every pin is in the LEF. ``scripts/check_lef.py`` compares each of them with the routed DEF, and
on route-13 found all 197 signal pins in both (26 west, 68 east, 103 south).

Keep-out
========

The northeast corner is kept free for the die's thermal sensor and process monitor. It is the square from x 149.634
to 186.084 um and y 81.540 to 117.990 um (36.45 um on a side, 6% of the outline). The layout has no rows, cells,
pins or M1 to M7 shapes there, and the abstract leaves it open on M1 to M7 and on the threshold-voltage implant
layers (route-13, ``scripts/check_lef.py``). No spare island lies there. The top may place the sensor, the monitor
and their wiring there on M1 to M7.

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
     - route-13
   * - M9, vertical
     - VSS
     - x = 6.16 + 21.6 k, k = 0 to 8
     - route-13
   * - M8, horizontal
     - VDD
     - y = 9.36 + 10.8 k, k = 0 to 9
     - route-13
   * - M8, horizontal
     - VSS
     - y = 6.16 + 10.8 k, k = 0 to 10
     - route-13

The top connects to the M9 straps, which it can feed anywhere along their length. The M8 straps also end in pin
shapes 0.04 um wide at the east and west edges, which the LEF repeats, but M8 is obstructed over the block and the
drop below assumes a feed on M9.

Static drop
-----------

The sign-off analysis is static. It takes the power of the workload run's steady state at full load (5,300 to
7,450 ns) and holds every M9 pin shape of a rail at the ideal supply. Drops add through the hierarchy, so the
package, the bumps and the top's grid share what is left of the 2% limit on each rail (14 mV at 0.7 V).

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
     - 6.20 mV
     - 0.89%
     - 1.11% (7.80 mV)
     - ``delaybuf_65_clk`` at (80.892, 51.030) um
     - route-13, sign-off
   * - VSS
     - 7.32 mV
     - 1.05%
     - 0.95% (6.68 mV)
     - ``clock_trim_95`` at (2.619, 76.680) um
     - route-13, sign-off

VSS is now the worse rail, and its worst place lies at the west edge, within the span of the west pins. The figures
are not comparable with release 1.1's, which took the power of the whole run. The macros draw only what their
typical-only Liberty gives, so both drops are estimates.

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
     - 392.9 to 474.6
     - 438.8
     - route-13, check_views
   * - ``clk``
     - TT
     - 291.6 to 352.7
     - 327.7
     - route-13, check_views
   * - ``clk``
     - FF
     - 233.6 to 286.0
     - 264.0
     - route-13, check_views
   * - ``pclk``
     - SS
     - 245.1 to 309.6
     - 273.7
     - route-13, check_views
   * - ``pclk``
     - TT
     - 182.4 to 231.4
     - 203.4
     - route-13, check_views
   * - ``pclk``
     - FF
     - 146.7 to 186.9
     - 163.3
     - route-13, check_views

The start of each ``clk`` range is an SRAM clock pin. The seven SRAMs are clocked ahead of the registers on purpose,
which gives their input pins hold margin with fewer hold buffers, so the ``clk`` range does not centre on the
registers. The top must balance on the mean arrival at the registers, which the hand-off SDC's reference register
marks, and not on the middle of the range. The spare flops are no sinks of the tree, since their clock pins are
tied.

Sign-off times the block with a ``BUFx2_ASAP7_75t_R`` at the clock pins, which moves every arrival later. With that
driver the means are 446.5 and 267.4 ps for ``clk`` and 282.4 and 167.2 ps for ``pclk`` at SS and FF. At SS the skew
is 53.6 ps over the ``clk`` registers, 69.4 ps with the SRAM clock pins, and 53.9 ps for ``pclk``. The SRAM clock pins
arrive at 406.2 to 428.3 ps, 18 to 40 ps ahead of the ``clk`` registers' mean (route-13, ``scripts/clock_report.tcl``,
which does not measure TT).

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
     - ``lane2.product[2][25]$_DFF_P_``
     - +0.05
     - -0.15
     - -0.11
     - route-13, check_views
   * - ``pclk``
     - ``apb.published_config[19]$_SDFF_PP0_``
     - +0.20
     - -0.05
     - -0.15
     - route-13, check_views

The figures are each reference's clock arrival less the mean of its clock. The registers are chosen for each build,
so a new layout may name others, and route-13 names other registers than route-11.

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
through three-flop synchronizers, so a pulse of any length takes effect and the domain's registers stay in reset
through the fourth edge of its clock after the pin rises. The first APB access that completes without a wait state is
therefore one captured at the fifth ``pclk`` edge. The streams carry no block marker, so the input distributor and both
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
     - ``apb_ready`` low from the third ``pclk`` edge after the fall until the reset has ended, and an access is held
       until then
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
with ``apb_slverr`` valid in the same cycle. A plain register access completes in its first access cycle. An UPDATE
or COMMIT that the core answers completes after six access cycles at the rated clocks, as the interface document
(Jerez-BIS interface, section UPDATE and COMMIT) describes. All APB ports have 2.5 ns outside the block in each
direction.

Scan
====

There are eight chains, stitched after global placement and ordered again by clock leaf after the clock tree.
Chains 0 to 6 hold ``clk`` flops (1,089 to 1,092 each) and chain 7 the ``pclk`` flops (422). No chain mixes the
clocks, and the two reset synchronizers and the 102 spare flops stay off the chains (route-13,
``build/jerez_bis/scan_chains.txt`` and the floorplan check). A shift through every chain passed in the project's
simulation of the route-13 netlist, with no mismatch over 9,683 bits (``scripts/scan_shift.sh``).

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

Power is at TT with bench activity. The cell figures of this section come from release 1.2's power script on the
routed netlist, which took the first 2 us of each run's steady state (5,276 to 7,276 ns at full load on route-13).
That window holds more of the partial run's drain than of the full-load run's, so it reads the partial-load ratio
low; the power script now measures both loaded runs over the same input blocks on the same cycles, and route-17
reads 61.5% so (runs/24). The macros have typical-only Liberty, so every figure that includes them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 18 24

   * - Load
     - Cells
     - Macros (estimate)
     - Total (estimate)
     - run
   * - full (``+test=workload``)
     - 34.00 mW
     - 14.13 mW
     - 48.13 mW
     - route-13, ``scripts/power.tcl``
   * - partial (``+test=partial``)
     - 19.98 mW
     - 9.61 mW
     - 29.59 mW
     - route-13, ``scripts/power.tcl``
   * - idle (``+test=idle``)
     - 1.56 mW
     - 0.90 mW
     - 2.47 mW
     - route-13, ``scripts/power.tcl``

Idle is 4.6% of full load in the cells, within its 15% limit. Partial load reads 58.8% over these windows, which does
not show the 60% limit met (see above). The
spare cells draw 0.0012 mW of leakage at each load (route-13, ``scripts/power.tcl``). Sign-off's own figure for the
workload run's steady state at full load (5,300 to 7,450 ns), macros included, is 62.40 mW (estimate), of which
29.18 mW is the macros and 0.97 mW leakage (route-13, sign-off). Release 1.1's sign-off figure of 34.37 mW (route-11)
covered the whole run and is not comparable. The SRAM clocks are gated, so each SRAM draws 0.13 mW at idle (route-13),
against 4.36 mW on average in release 1.0.1 (route-7). Coefficient bank 0 is not accessed in the workload run, so
its full-load figure is its idle figure.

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
     - up to 39.1 ps
     - up to 44.3 ps
     - up to 31.3 and 26.8 ps
     - route-13, check_views
   * - TT
     - up to 27.8 ps
     - up to 32.0 ps
     - up to 22.9 and 19.2 ps
     - route-13, check_views
   * - FF
     - up to 19.4 ps
     - up to 26.0 ps
     - up to 18.1 and 14.9 ps
     - route-13, check_views

The check compares each view with STA on the routed database at its corner, with the derates set aside as the tool
does. It covers the insertion of both clocks, the setup and hold of 11 inputs (``in_valid``, ``in_data[0]``,
``in_data[23]``, ``out0_ready``, ``out1_ready``, ``apb_sel``, ``apb_write``, ``apb_addr[2]``, ``apb_wdata[31]``,
``scan_in[0]``, ``scan_in[7]``) for rising and falling data, and the clock-to-output of 9 outputs at their load. A
figure passes within 2 ps or 0.5%, whichever is larger. On route-13 all 66 figures passed at each corner, and the
largest difference was 0.55 ps (``in_ready`` clock to output at SS).

The views are of functional mode only. The LEF abstract is checked against the routed DEF by
``scripts/check_lef.py`` for the outline, every pin's name, direction, layer, shape and edge, the supply pins, the
obstructions and the keep-out, which holds no cell, wire or via on M1 to M7 in the layout. On route-13 it passed
with no failure, over 268,526 cells and 2,241,121 wire and via shapes.

Not checked
===========

* The views against flat timing of a top. The check compares each view with the block's own STA only.
* Shift mode in the views, which have no arcs for it.
* The drop with the top's real supply feed. Sign-off holds every M9 pin shape at the ideal supply.
* The macros' timing and power beyond their typical-only Liberty, which the block derates by 10% at every corner.
* The GDS against the LEF. The LEF is compared with the DEF that the GDS is streamed from.
* Route-13's worst hold path at FF is +6.4 ps (``fft.bin_data[6]`` to the data pin ``wdata_in[38]`` of
  ``spectrum.bank1.macro``), its worst output hold +41.4 ps at FF (``output0.out_data[0]`` to ``out0_data[0]``), and
  its worst setup path +25.9 ps at SS from ``out1_ready`` to a word clock gate in ``output1`` (route-13, sign-off).
  The worst hold path ends at an SRAM pin, whose timing is an estimate. Flat timing at the top reads hold inside a
  block 4 to 6 ps worse than the block alone, so the FF hold margin is about what it takes, not more.
* A taken spare flop. ECO 1 takes 38 logic spares and no flop; the taken logic spares are simulated and timed in
  sign-off's gate-level simulation and STA of the ECO'd database (route-15, route-16), but no spare flop has been
  taken, simulated in use or timed.
* The clock edges that an SRAM sees during a core reset, beyond the project's RTL simulation. A bank's gates can pass
  up to two edges after ``rst_n`` falls, each of them either an access already issued or an edge with the port
  disabled, while the input ring's gates stay open. ``scripts/reset_edges.sh`` counted at most two a bank over nine
  resets in mid-block, on the first two ``clk`` edges of reset only. It simulates the RTL, not the netlist.
