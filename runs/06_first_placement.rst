First placement
===============

The first placement (place-1) ran the full netlist of synth-1 through the floorplan, the power grid, scan stitching,
global placement, repair and detailed placement on four threads. The outline came from the synthesized area:
6,405 um2 of cells and 4,329 um2 of macros at 52% give a core of 181.76 x 113.67 um (1.60:1), and the keep-out is a
36.45 um square, 6.1% of the outline. The picture is ``runs/placement.png``.

Setup at SS with ideal clocks was +70.8 ps after detailed placement, with no failing endpoint. The worst path is a
ripple adder of 17 MAJx2 gates in the FFT's stage 2 butterfly (about 580 ps). Worst slack by unit (ps):

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack
   * - fft
     - +70.8
   * - lane_sum
     - +81
   * - lane0 to lane3
     - +133 to +209
   * - output0, output1
     - +146, +151
   * - scheduler
     - +193
   * - crossbar
     - +297
   * - every other unit
     - above +177

The one-cycle crossbar (review R7) is not near critical: read register to lane operand register through the 4:1 mux
leaves about 300 ps.

Utilization by region after detailed placement, from ``scripts/region_util.tcl`` (review R9 and R12):

.. list-table::
   :header-rows: 1

   * - Region
     - Utilization
   * - FFT side, west of the coefficient banks
     - 50.8%
   * - Lane channel between the bank columns
     - 54.5%
   * - Outputs, east of B1 and B3
     - 55.4%
   * - Slot between the coefficient pins and B0/B2
     - 40.0%

The lane channel stays below the 65% that the plan allows after scan and repair. The slot in front of the coefficient
pins is 8.55 um wide, not 10 um, because the plan's positions were scaled by 0.97 to this outline; at 40% it has room
for the hold buffers at the macro inputs. The hold repair after the tree (5,748 buffers, the clock tree record) was not
broken down by region.

Global routing on the placed database found no overflow, with 17.2% of the resources used (M2 37%, M3 30%).
Placement with all three corners loaded took 675 s and gave +59 ps before repair; with the slow corner only it took
485 to 531 s and +68.5 ps, so the placement stages load only the slow corner. Routability-driven placement cost no
time and stays on. The floorplan check and ``signoff run --early`` passed on ``4_place.odb``.
