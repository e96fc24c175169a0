Release 1.2: spare cells
========================

Release 1.2 keeps the function, RTL, outline, pins, constraints and targets of release 1.1 and adds spare cells, so
that a later functional or timing change can be made in the metal and via layers alone. The plan is in the design
plan (Spare cells), and its review findings S1 to S8 and E1 to E8 are in the design review. Route-13 is the routed
trial of the new flow, and its views, base-layer digest and record are committed (commit 3746390). Route-14, a fresh
one-pass build of that commit, reproduced them, and release 1.2 is commit d07c6a9 (tag release-1.2) with route-14's
layout. This record, the runs table row and the README's update are committed after the tag.

Spares
------

The placement stage makes 51 islands of 18 cells once the timing-driven global placement is done, legalizes them
with the logic and fixes them. Each island holds two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI21x1``, an
``OAI21x1``, an ``AOI22x1``, an ``OAI22x1``, an ``XOR2x2``, an ``XNOR2x2``, a ``BUFx4``, a ``BUFx8`` and two
``SDFHx1`` in LVT, a ``TIEHIx1`` and its own ``TIELOx1`` in RVT, which ties every spare input. The spare report on
route-13's final database::

    total                            918      0     121.20
    Standard-cell area 7633.24 um2, spares 1.59% of it
    Largest over all kinds 22.25 um, oai21 from wire3490
    SPARE REPORT PASS: 918 spares in 51 islands, 0 taken, 121.20 um2, 1.59% of the standard-cell area, largest
    distance 22.25 um (oai21)

The largest distances for each kind lie between 20.1 and 22.3 um, and the worst places are in the hold slot in front
of the coefficient bank pins (x 97, y 40 and 78), where the plan keeps islands away from the hold buffers. The
routed pictures mark the islands in yellow (runs/layout.png with the wires, runs/spares.png with the cells alone).

The review of the plan found two faults that would have stopped or spoiled the build, both fixed before route-13.
The placement stage's canonical ordering destroys and re-creates the stage's new objects, and the database refused
to destroy the dont_touch spares (ODB-0362 on the first trial, so placement failed). ``global_connect`` skips
dont_touch cells, so the first trial's 864 logic spares and ties had no supply pins connected. The spares now get
their supply pins as they are made, and the spare report fails on a supply pin off its rail. The review also moved
the islands 6 um off each macro's pin side (54 islands became 51) and made the spare flops scan flops.

Route-13
--------

Route-13 is a clone of commit 54bd434 built with ``make grt`` (8 threads, 07:08 to 07:23 UTC),
judged there, then ``make route`` (twelve threads, 07:24 to 08:20) and ``make all`` (to 08:26). The detailed placement stage ran twice more on this build after the picture script
changed (once by mistake from another checkout), and the tree stage's input stamp, which sums ``6_detail.odb``, did
not change, so that database came out the same.

At placement the spares added 0.8 points of utilization overall, and the densest regions stayed under the 65% bar
(detailed placement, ``scripts/region_util.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Region
     - Route-11 (release 1.1)
     - Route-13
   * - ring and input
     - 41.0%
     - 42.0%
   * - FFT side
     - 51.2%
     - 52.0%
   * - coefficient gap
     - 34.0%
     - 34.9%
   * - hold slot
     - 40.1%
     - 40.6%
   * - lane channel
     - 55.7%
     - 56.5%
   * - outputs
     - 51.7%
     - 53.1%
   * - all
     - 51.4%
     - 52.2%

The ideal-clock setup slack after placement and detailed placement was that of route-11 (+82.2 and +83.2 ps). The
tree stage inserted 1,715 hold buffers (route-11 1,500) and left setup at +20.2 ps. At global route, setup before
repair was -40.9 ps (``lane_sum.sum_re[18]``) and hold -4.5 ps. The first hold repair found 1,022 endpoints under its
15 ps margin and inserted 1,053 buffers, and the second 112 more, so global route ended at +6.2 ps setup and +7.0 ps
hold with no overflow. Route-11's first hold repair had found 927 endpoints and inserted only 18 buffers before it
ended without its closing line, and its second 119, so route-13 has 2,880 hold buffers in all against 1,637. The
reason that route-11's repair stopped early was not traced. The power script on both global-route databases read
33.188 against 33.174 mW at full load and 58.6% at partial load for both, so the extra buffers were judged harmless
and the trial was routed.

Detailed routing went from 13,836 markers after the first iteration to none in 55 minutes. The scripted ECO swapped
two cells (hold +4.4 ps before it), and the final stage read +27.1 ps setup and +6.4 ps hold. The LEF abstract is
byte for byte release 1.1's, and the three Liberty views differ (see the integration notes).

Sign-off
--------

``signoff run signoff/jerez_bis.toml --record -j 11`` on route-13's build, with the new views committed, ended::

    figures: bench_block_cycles=128 synth_cells=44746 die_area_um2=21956 core_area_um2=20661 cell_area_um2=7754.4
    wire_length_um=2.9304e+05 power_mw=62.402 period_ns=0.909 setup_slack_ns=0.025931 hold_slack_ns=0.006361
    SIGNOFF PASS jerez_bis: 29 passed; not applicable: lock, frozen, antenna, levels, record

``lock`` was not run because the clone lay outside the project's work folder, and ``record`` wrote the figures that
runs/signoff.csv now holds. Power and the static drop are now judged over the workload run's steady state at full load
(5,300 to 7,450 ns at sign-off's 0.910 ns period), so ``power_mw`` is 62.40 mW (29.18 mW of it macro estimates)
where route-11's whole-run figure was 34.37 mW, and the drop is 0.89% on VDD and 1.05% on VSS (limit 2%).

Worst paths of route-13's sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 64

   * - Check
     - Corner
     - Slack (ps)
     - Path
   * - setup, func
     - SS
     - +25.9
     - ``out1_ready`` to ``output1.word[15].gate_word.gate/ENA``
   * - setup, func
     - TT
     - +171.9
     - ``out1_ready`` to ``output1.word[15].gate_word.gate/ENA``
   * - setup, func
     - FF
     - +249.5
     - ``out0_ready`` to ``output0.word[7].gate_word.gate/ENA``
   * - hold, func
     - SS
     - +20.1
     - ``apb_sel`` to ``apb.access``
   * - hold, func
     - TT
     - +14.7
     - ``coef.word[45]`` to ``handshake.sync_req.chain[0]`` (SI)
   * - hold, func
     - FF
     - +6.4
     - ``fft.bin_data[6]`` to ``spectrum.bank1.macro/wdata_in[38]``
   * - output hold, func
     - FF
     - +41.4
     - ``output0.out_data[0]`` to ``out0_data[0]``
   * - setup, shift
     - SS
     - +609.8
     - ``handshake.ack_error`` to ``apb.apb_slverr``
   * - hold, shift
     - FF
     - +6.4
     - ``fft.bin_data[6]`` to ``spectrum.bank1.macro/wdata_in[38]``
   * - port skew, ``clk``
     - SS
     - 18.1 (limit 45.45)
     - ``output1.write_pointer[2]`` at 464.6 ps against a mean of 446.5
   * - port skew, ``pclk``
     - SS
     - 30.5 (limit 250)
     - ``apb.apb_rdata[21]`` at 313.0 ps against a mean of 282.4

Every project script passed on route-13: floorplan check (102 spare flops, tied and on no chain), clock report, scan
shift (8 chains, 8,053 flops, 9,683 bits, no mismatch), four-state reset, reset edges at the SRAMs (at most 2 a
bank), cell statistics (SLVT 0.9%, gated flops 98.5%), power, spare report and the base-layer comparison, and
``make handoff`` built the package.

Aims against release 1.1
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Aim
     - Route-11 (release 1.1)
     - Route-13
     - Met
   * - spare area 1 to 2% of the standard cells
     - none
     - 121.2 um2, 1.59%
     - yes
   * - every spare tied, unread and fixed
     -
     - spare report pass
     - yes
   * - SIGNOFF PASS
     - 31 checks
     - 29 passed, lock not run there
     - fresh build below
   * - setup at SS
     - +14.6 ps
     - +25.9 ps
     - yes
   * - hold at FF, 5 ps margin
     - +6.4 ps
     - +6.4 ps
     - yes
   * - ``clk`` latest sink at SS at most 500 ps
     - 490 ps
     - 475.6 ps
     - yes
   * - ``clk`` skew over the registers at most 60 ps
     - 60 ps
     - 53.6 ps
     - yes
   * - hold buffers after the tree at most 2,000
     - 1,500 (1,637 in all)
     - 1,715 (2,880 in all)
     - yes
   * - partial-load ratio at most 59.0%
     - 58.8%
     - 58.8%
     - yes
   * - cell power at TT within 2%, full load
     - 33.993 mW
     - 33.999 mW (+0.02%)
     - yes
   * - partial load
     - 19.995 mW
     - 19.978 mW (-0.09%)
     - yes
   * - idle
     - 1.577 mW
     - 1.564 mW (-0.8%)
     - yes
   * - spares' own leakage at TT
     -
     - 0.0012 mW
     -
   * - static drop at full load
     - not judged at full load
     - 0.89% VDD, 1.05% VSS
     - yes
   * - port skew, ``clk`` at SS
     - 34.2 ps
     - 18.1 ps
     - yes
   * - LEF abstract
     - release 1.0.1's
     - release 1.1's, byte for byte
     - yes

The project's new checks were seen to fail on bad inputs: the floorplan check on a floating spare flop input, a read
spare flop and an unscanned functional flop (``tests/floorplan_check_test.sh``), the spare report on a floating, an
unpowered, a read and a crossed spare input, a taken spare wired otherwise than listed and unreadable lists
(``tests/spare_report_test.sh``, 13 cases), and the base-layer comparison on a moved base-layer shape, a moved metal
shape not allowed and a changed instance line (``tests/base_digest_test.sh``). The first two run in CI on the placed
database.

Route-14, the fresh build
-------------------------

Route-14 is ``make signoff`` in one pass on a fresh clone of commit 3746390 in the work folder, with ``build/`` a
link to an empty cache folder. It started at 08:42 UTC and ended at 10:32 (1 h 50 min, detailed routing 55 min on
twelve threads). Its placed, tree and global-route databases list the same instances and nets in the same order as
route-13's (``scripts/db_compare.tcl`` with ``ORDER=1``), global route inserted the same 1,053 and 112 hold buffers,
and detailed routing went through the same 13,836, 1,611, 955, 35, 15, 10 and 10 markers to none. The sign-off run in
``make signoff`` ended::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    ...
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS jerez_bis: 31 passed; not applicable: frozen, antenna, levels

``rebuilt`` found its LEF and three Liberty views equal to route-13's committed ones, and ``record`` its figures equal
to route-13's record. Every project script passed, and the base-layer comparison found the digest equal to the
committed one, layer by layer and instance by instance (``BASE COMPARE PASS``). Its clock report, power figures,
spare report, LEF check and view checks are equal to route-13's.

The release commit d07c6a9 adds the integration notes' account of route-14 to 3746390 and the record commit after
it, none of which a stage reads. In the build clone moved to d07c6a9 all 20 stage stamps matched, ``make handoff``
copied only the new note, and the package's ``integration.rst`` equals the committed one.

The release run
---------------

``signoff run signoff/jerez_bis.toml --release -j 12`` at d07c6a9, on route-14's build and with an output folder of
its own, ran from 10:34 to 10:45 UTC and ended::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    ...
    PASS  mutants      2 of 2 items passed, 599 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 36 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS jerez_bis: 31 passed; not applicable: frozen, antenna, levels

The tag release-1.2 was set on d07c6a9 after that run. CI (``.ci/run``) on a fresh clone of the tag with an empty
HOME then passed in 360 s.

Not done
--------

The metal-only change of release 1.3 is not made, so no spare has been taken, wired, routed or simulated in use. The
rules for a taken flop (S3, S4) and the second sign-off configuration (E2, E5, E8) are untried. The cause of route-11's
early stop in the first global-route hold repair, which makes route-11's hold-buffer count lower than route-13's, was
not traced.
