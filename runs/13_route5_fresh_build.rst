Fresh build of the release's stage inputs (route-5) and two routing trials
==========================================================================

Route-5 is ``make signoff`` on a fresh clone of commit 589ff95, with ``build/`` a link to an empty cache folder,
four threads a stage and twelve for detailed routing. Commit 589ff95 holds the same stage inputs as the release
commit e369fef and as route-4's commit bcaa798 (the commits in between change records, documents and the committed
views), so route-5 asks whether a fresh build repeats route-4. It does not: the layout differs, and sign-off fails
the view comparison.

The verdict
-----------

``make signoff`` started at 17:40 UTC and its sign-off run ended::

    FAIL  rebuilt      1 of 4 items passed, 0 s
          fail views/jerez_bis_SS.lib: 104 entries differ from build/jerez_bis/views/jerez_bis_SS.lib:
          jerez_bis/apb_sel/timing/rise_constraint/values (138.55980 against 144.09714), ...
          fail views/jerez_bis_TT.lib: 100 entries differ ...
          fail views/jerez_bis_FF.lib: 103 entries differ ...
    ...
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL jerez_bis (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels

Every other check passed, ``record`` too (every figure within 2% of route-4's record, slack within 2% of the period).
The committed views are route-4's; the LEF was equal, and the three Liberty files differ in 100 to 104 tables
(the check's count), input setup and hold constraints and clock-to-output arcs. Compared number by number, 3,034,
3,084 and 3,228 values differ at SS, TT and FF, by up to 25 ps at SS (clock to ``out1_data[9]``: 771.5 against
796.4 ps at the smallest load), 16 ps at TT and 12 ps at FF, where the check allows 1%. So release 1.0's build
does not repeat from its commit: route-4 passes the comparison only because its views were committed from it.

Where the two builds part
-------------------------

``scripts/db_compare.tcl`` (new) lists each database's instances (name, cell, location, orientation, status) and
nets (name and pins) in sorted order and compares the lists; it does not compare wires. It failed, as it should, on
route-4's detailed placement against trial p1's (below; 22,024 and 22,028 lines apart) and on a missing database.
Run on route-4's and route-5's databases, stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Files byte for byte
     - Content (db_compare)
     - Order in the database
   * - synthesis netlist, floorplan, power grid
     - equal
     - equal
     - equal
   * - placement, repair, detailed placement, clock tree, global route
     - differ
     - equal (92,220 lines at the repair stage)
     - four buffers (``place1640``, ``place1644``, ``place1646``, ``place1649``, made by the timing-driven global
       placement) and their four nets are listed in another order
   * - detailed route
     - differ
     - first iteration 13,192 markers (route-4: 13,218)
     - not compared

The global route's wires were not compared. From the first detailed-routing iteration on, the two builds route
differently, and the ECO made 10 swaps where route-4's made 6. The router's result follows its input, order included:
route-4's global-routed database gave 13,218 first-iteration markers on three, eight and twelve threads, while
route-5's, equal in content but with four buffers listed in another order, gave 13,192.

The placement stage was then run again on route-5's grid database (byte for byte route-4's) to see what changes the
order. Each row is one run of ``flow/place.tcl`` on four threads, compared byte for byte:

.. list-table::
   :header-rows: 1

   * - Runs
     - How started
     - Placed database
   * - route-4's build, and one ``make place`` in a fresh clone
     - ``make``, relative build path
     - equal to each other
   * - route-5's build, and two ``make place`` runs side by side in two more fresh clones
     - ``make``, relative build path, each beside another placement
     - equal to each other, differ from both other groups
   * - six runs: five with address randomization off (``setarch -R``; one of them with a longer build path, one
       with an extra 3 kB environment variable) and one with it on
     - ``openroad`` directly, absolute build path, two at a time beside sign-off and a router trial
     - equal to each other, differ from both other groups

Address randomization, the length of the build path and the size of the environment did not change the result.
What does change it was not found: the outcome took one of three values in twelve runs. The four buffers are among
those that the timing-driven global placement's repair makes (its passes create 1,415 and 1,590 cells and delete
2,767 and 1,247), and no later stage up to global route changes the order of any other cell or net. The placed
cells, their positions and their nets were the same in route-4, route-5 and the first direct run (db_compare). The
build is therefore not repeatable from a commit, and ``rebuilt`` fails on a fresh build whose placement lists those
four buffers in another order than the committed views' build did. Making it repeatable needs the database's
order fixed after placement (for example cells and nets written and read back in sorted order), or the placer's
order found; neither was done.

Route-5's figures
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-4
     - Route-5
   * - Setup, func, SS (ps)
     - +19.7, ``out1_ready`` to ``output1._1017_/ENA``
     - +27.1, the same path
   * - Hold at FF, TT, SS (ps)
     - +6.1, +12.1, +17.9
     - +6.0, +12.0, +17.3
   * - Port skew at SS, clk and pclk (ps)
     - 23.5, 11.8
     - 23.3, 11.5
   * - clk insertion at SS, min / mean / max, skew (ps)
     - 591 / 623 / 649, 58
     - 590 / 623 / 649, 58
   * - Static drop VDD, VSS
     - 1.46%, 1.57%
     - 1.46%, 1.57%
   * - Worst slew (ns)
     - 0.273
     - 0.281
   * - Wire length in sign-off (um)
     - 279,342
     - 279,303
   * - ECO swaps
     - 6
     - 10
   * - Detailed route (12 threads)
     - 2 h 12 min, 22.6 CPU hours
     - 2 h 38 min, 23.9 CPU hours (trials shared the cores, see below)
   * - Sign-off power at TT (mW)
     - 61.66
     - 61.66

The project's own scripts on route-5: floorplan check, clock report, scan shift (8 chains, 9,699 bits, no mismatch),
four-state reset simulation, cell statistics (53,440 cells, SLVT 0.8%, gated flops 98.5%) and the power script
(partial load 59.4%, 20.389 of 34.349 mW; idle 5.5%) passed, and ``make handoff`` built the package with its LEF and
view checks passing. ``make signoff`` took 4 h 34 min and failed at its end on the sign-off run alone.

Detailed-routing trials
-----------------------

runs/11 placed the first iteration's markers in the densest rows of cells, mostly M2 end-of-line keep-outs. Two
causes were tried, each judged at global route and on the first detailed iteration with ``scripts/route_markers.tcl``
(stopped when iteration 1 began):

p1, one site of padding either side of every cell in detailed placement (``set_placement_padding -global -left 1
-right 1`` before each legalization, from route-4's grid database). Padding in the global placement as well was tried
first: the placer then found density 0.62 too low for the padded area, spread the design uniformly at 0.65, and
placement read -731 ps; that version was stopped at the repair stage (maximum utilization reached).

g1, the platform's flat global-route adjustment of 0.25 on M2 to M7 in place of 0.65 on M2, 0.55 on M3 and 0.15 above
(from route-4's tree database), on the reasoning that fewer wires lifted off M2 and M3 would leave fewer via stacks
and short M2 landings at the pins.

.. list-table::
   :header-rows: 1

   * - Trial
     - Global route: setup, hold (ps), wire length (um), overflow
     - Partial load at global route
     - First iteration: markers, CPU time
   * - route-4 (reference)
     - +6.4, +12.0, 362,977, 0
     - 59.2%
     - 13,218, 5 h 16 min on three threads (runs/11)
   * - p1 (padding in detailed placement)
     - +19.1, +11.6, 381,604, 0
     - 59.2% (19.905 of 33.608 mW), idle 4.8%
     - 13,644 (M2 end-of-line keep-out 2,913), 5 h 49 min on three threads
   * - g1 (flat 0.25)
     - +6.1, +12.0, 362,512, 0; M2 use 38% and M3 33% of their larger capacity (route-4: 51% and 46%)
     - not run
     - 17,484 (M2 10,308, M3 5,181, M4 1,296; M2 end-of-line keep-out 4,200), 5 h 20 min on six threads

Padding spread the dense rows without lowering the markers: they are not set by the spacing between neighbouring
cells. The flat adjustment put more wire on M2 and M3 and raised the markers by 32% (by 35 to 48% at the points
of the first iteration that the router reports), on M2 and M3 alone, while M4 fell: the markers follow the wire on
M2 and M3, so the cut of their capacity helps, and a deeper cut is the next trial. Neither change was taken into
the flow.
