Repeatable database order and mirroring (can-1 to can-5), route-6 and trial g2
===============================================================================

Route-5 (runs/13) showed that a fresh build does not repeat: the timing-driven global placement listed four of its
buffers in another order from run to run, and the detailed router, which follows database order, then routed
differently. This record covers the fix, the probes that tested it stage by stage, a second cause that they found
(the mirroring pass after the clock tree), and the fresh build route-6 of the fixed flow.

The cause, read in the database
-------------------------------

An OpenDB table hands out free slots last-freed first. The timing-driven global placement removes buffers (2,767 and
1,247 in its two passes) and inserts others, so the slots that its new buffers take, and the order of the free slots
left for later stages, depend on the order in which it freed them. On the three placed databases of runs/13 (route-4,
route-5 and a direct run of the same input), the ten buffers ``place1640`` to ``place1649`` sat in the slots 9, 138
to 144, 177 and 178 in three different assignments.

The fix: ``flow/canonical_order.tcl``
-------------------------------------

At the end of placement, repair and the clock tree stage, before the database is written, the step

- destroys the instances and nets that the stage created (a net on a port keeps its slot);
- fills the instance and net tables with placeholders until a new page of the table is reached with every slot below
  it taken, and destroys the placeholders in descending slot order, so that the free slots are listed in ascending
  order;
- creates the nets and instances again in name order; meanwhile placeholder instances hold every free slot of the
  pin table and 64 fresh pages of it, so that the new instances take their pins in ascending order, and the fresh
  pages are released last, for the next stage's new cells;
- connects every pin again in name order, copies cell, position, orientation, status, source, flags and a net's
  routing rule (the clock tree's nets carry one), and fails if the sorted content before and after differs.

A cell has at least two pins, so the pin table's older free slots cannot be put in order one by one; they stay below
the fresh pages in whatever order the stage left them. The step takes 12 to 20 s on the placed database, and the
placed database grows from 27.7 to 29.0 MB.

``scripts/canonical_check.tcl`` runs the step on a placed database and then again with a planted fault (one
re-created buffer gets another cell); the content check stopped the planted fault (``canonical_order: the database
content changed``) on route-4's placed database after the step, and CI runs the check on its own placement.
``scripts/db_compare.tcl`` gained an ordered mode (``ORDER=1``: database order, each net's pins in the order the
database keeps them, each instance's pin slots).

Probes
------

can-1, the step alone on the three placed databases of runs/13 (commit cb3554d's step):

.. list-table::
   :header-rows: 1

   * - Comparison
     - Result
   * - raw route-4 against raw route-5, ``db_compare`` ``ORDER=1``
     - fails at the first instance line: ``place1644`` against ``place1640``
   * - after the step, route-4 against route-5 and route-4 against the direct run, ``ORDER=1``
     - same content in the same order
   * - after the step, 3,000 probe buffers and 3,000 probe nets created in each
     - the same instance, net and pin slots in all three
   * - after the step, files byte for byte
     - 272 and 249 bytes differ (the pin table's older free slots)

The first version of the step (f2841d2) gave the new objects back their own set of slots, which was not the same set
in route-4's and route-5's databases (``place1618`` ended in slot 140 against 138); the second (b7c14bc)
stopped at a page start inside the table and was corrected to accept only a page above every slot in use; the third
(b7b6d19, amended as cb3554d) added the fresh pin pages, after can-2 below showed that the pin slots mattered.

can-2 and can-3, the flow from the same power-grid database in three contexts: ``make signoff`` on a fresh clone
(build A), ``make`` in a second clone (p1), and the stage scripts run directly (p2), four threads each.

.. list-table::
   :header-rows: 1

   * - Database
     - can-2 (b7c14bc: no fresh pin pages)
     - can-3 (cb3554d)
   * - 3_pdn (also equal to route-4's)
     - equal in all three
     - equal in all three
   * - 4_place, 5_repair, 6_detail
     - A and p1 byte-equal; p2 differs in about 200 bytes, same order
     - byte-equal in all three
   * - 7_tree (the clock tree before its repair)
     - A and p1 byte-equal; p2 the same cells and nets, other pin slots
     - byte-equal in all three
   * - 7_cts
     - p1 and p2: ``delaybuf_99_clk`` mirrored in one and not in the other
     - each pair differs in one delay buffer's orientation (``delaybuf_99_clk``, ``delaybuf_5_pclk``); 16,554,
       16,553 and 16,552 cells mirrored (route-4 and route-5: 16,551 both)

So the step repeats placement, repair and detailed placement in every context tried, and the clock tree itself; the
difference arises after 7_tree. can-4 replayed the post-tree steps of ``flow/cts.tcl`` on build A's 7_tree, with the
database listed in order after each step:

.. list-table::
   :header-rows: 1

   * - Runs
     - Setup repair, hold repair (6,212 buffers), detailed placement
     - Mirroring in the same session
   * - three on one thread
     - equal
     - equal (16,541)
   * - two on two threads
     - equal, and equal to the one-thread runs
     - differ in one cell (16,541 and 16,542)
   * - eight on the detailed placement written and read back (four on four threads, four on one)
     - not run
     - equal (16,540)

The pass is repeatable on a database as read, on any thread count, and not after the repairs in the same session,
even with the same database content, order and pin slots. A first change (327e55c) ran the pass on one thread in the
same session; it was reverted before its build reached the clock tree, since the replays pointed at the session's
history rather than the pass's threads. The pass now runs first in the global route stage, on 7_cts as read (c3c74f3).
The pass in detailed placement already runs on a database as read, and 6_detail was byte-equal in all six runs of
can-2 and can-3.

can-5 ran the fixed flow (c3c74f3) in three contexts: route-6 (below), ``make grt`` in a second clone (p3), and CI's
placement (``.ci/run`` on a fresh clone of f62e7f2, which has the same stage inputs up to placement):

.. list-table::
   :header-rows: 1

   * - Database
     - route-6 against p3 (and CI)
   * - 4_place
     - same content in the same order (``db_compare`` ``ORDER=1``); 222 bytes differ, and p3's and CI's files are
       byte-equal; route-6's is byte-equal to build A's of can-3
   * - 5_repair, 6_detail, 7_tree, 7_cts
     - same content in the same order; the same 222 bytes differ
   * - 8_grt (after the mirroring pass and the global route with its two repair rounds)
     - same content in the same order; the same 222 bytes differ, so the global route guides are equal too

The 222 bytes were not located in the file; the residue named above (the pin table's older free slots) is the one
difference that the step leaves by design. The ordered listings include every cell's pin slots, and those were equal
at every stage.

Build A of can-3 reached detailed routing (global route: setup +8.3 ps, hold +11.8 ps at FF, 362,830 um, against
route-4's +6.4, +12.0 and 362,977) and was stopped there, since its clock tree stage was not repeatable.

Route-6
-------

Route-6 is ``make signoff`` on a fresh clone of commit c3c74f3 with ``build/`` a link to an empty cache folder, four
threads a stage and twelve for detailed routing. It started at 00:35 UTC and ended at 04:03 (3 h 28 min). Detailed
routing took 1 h 39 min (17.8 CPU hours), from 12,832 markers after the first iteration (route-4: 13,218) to none
after the fourth; route-4's took 2 h 12 min, route-5's 2 h 38 min beside routing trials. The sign-off run ended::

    FAIL  rebuilt      1 of 4 items passed, 0 s
          fail views/jerez_bis_SS.lib: 446 entries differ from build/jerez_bis/views/jerez_bis_SS.lib: ...
          fail views/jerez_bis_TT.lib: 441 entries differ ...
          fail views/jerez_bis_FF.lib: 445 entries differ ...
    ...
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL jerez_bis (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels

The committed views were route-4's, so this failure was expected; the LEF was equal. Every other check passed, and
so did every project script after it and ``make handoff``:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6
     - route-5
   * - Setup at SS, func (ps)
     - +23.9
     - +27.1
   * - Hold at FF / TT / SS (ps)
     - +6.2 / +11.8 / +14.2
     - +6.0 / +12.0 / +17.3
   * - Port skew, clk (ps)
     - 22.3
     - 23.3
   * - Static drop, worst rail
     - 1.57%
     - 1.57%
   * - Placed cells, wire length
     - 53,607, 279,352 um
     - 53,608, 279,303 um
   * - Router markers, DRC
     - 0, pass
     - 0, pass
   * - clk at SS, min / mean / max, skew (``scripts/clock_report.tcl``)
     - 591 / 624 / 651 ps, 60
     - 590 / 623 / 649 ps, 58
   * - Scan shift (``scripts/scan_shift.sh``)
     - 8 chains, 9,699 bits, 0 mismatches
     - the same
   * - Reset four-state simulation
     - pass
     - pass
   * - SLVT share, gated flops (``scripts/cell_stats.tcl``)
     - 0.8% (418 of 53,439), 98.5% (7,942 of 8,059)
     - 0.8%, 98.5%
   * - Partial and idle load against full (``scripts/power.tcl``, TT)
     - 59.4% (20.387 of 34.333 mW), 5.5% (1.895 mW)
     - 59.4%, 5.5%

Route-6's Liberty views were then committed (ade6860). A fresh ``make signoff`` of a commit that holds them and the
same stage inputs is the run that can close the block; it was not run in this session.

Routing trial g2
----------------

runs/13 left a deeper cut of M2 and M3 capacity as the next routing trial. g2 took p3's 7_cts (the same content and
order as route-6's), ran the global route stage with M2 at 0.75 and M3 at 0.65 (0.65 and 0.55 in the flow) on three
threads, and the first detailed iteration on three threads (``scripts/route_markers.tcl``), beside route-6's
detailed routing:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at global route (ps)
     - Hold at global route, FF (ps)
     - First-iteration markers
   * - route-6 (flow, four threads; twelve in routing)
     - +9.4
     - +11.9
     - 12,832
   * - g2 (M2 0.75, M3 0.65; three threads)
     - +11.9
     - +2.9
     - 12,506 (M2 5,990, M3 3,301, M4 2,086; end-of-line keep-out on M2 2,556)

The deeper cut takes 2.5% off the first iteration and still leaves 48% of the markers on M2; the global route stage's
hold repair ended 9 ps lower (on three threads, so not compared like for like). It is not taken into the flow.
