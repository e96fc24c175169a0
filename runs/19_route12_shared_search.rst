Route-12: one nearest-point search
==================================

Commit 592efff, after release 1.1, replaces three copies of the nearest-point search (the scan stitching in
``flow/scan.tcl`` and the scan order by clock leaf in ``flow/cts.tcl``) by one procedure in ``flow/setup.tcl``, and
two copies of the slot check in ``flow/canonical_order.tcl`` by one. The procedure keeps the first of equally near
points, as each copy did, so the order it picks should not change. The ``duplicates`` tool finds no repeated code in
``flow/`` after the change, where it found three pairs before. The change touches stage inputs (``flow/setup.tcl``
is read by every stage from the floorplan on), so the whole flow was built again to show that nothing moved.

Route-12 is ``make signoff`` in one pass on a fresh clone of 592efff with an empty build folder, from 23:47 to 01:36
UTC (1 h 50 min). Its sign-off run ended ``SIGNOFF PASS jerez_bis: 31 passed; not applicable: frozen, antenna,
levels``, with ``rebuilt`` passing (the three Liberty views and the LEF byte for byte release 1.1's) and ``record``
passing (every figure equal to runs/signoff.csv). Every project script passed, ``scripts/reset_edges.sh`` among them,
and ``make handoff`` built the package.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-11 (release 1.1)
     - Route-12
   * - Scan chains after placement and after the tree
     - as listed
     - equal files
   * - Placed and tree databases (``scripts/db_compare.tcl``, ``ORDER=1``)
     - as built
     - same content in the same order
   * - Hold buffers after the tree, at global route
     - 1,500, then 18 and 119
     - 1,500, then 18 and 119
   * - Detailed-routing markers by iteration
     - 13,400, 1,498, 902, 20, 10, 1, 1, 0
     - 13,400, 1,498, 902, 20, 10, 1, 1, 0
   * - ECO swaps
     - 0
     - 0
   * - View checks, LEF check, hand-off SDC
     - as listed in runs/18
     - equal reports
   * - Cell power at TT, full / partial / idle
     - 33.993 / 19.995 / 1.577 mW
     - 33.993 / 19.995 / 1.577 mW

HEAD after 592efff therefore builds release 1.1's layout and views. The release itself stays at 2ee5404.
