# Jerez-BIS

Jerez-BIS is the band-interleaving splitter engine of a wideband arbitrary-waveform generator. It takes 128-sample
overlap-save blocks of 12-bit I/Q samples, transforms each with a streaming 128-point FFT, cuts two 64-bin windows out
of the spectrum, and forms every output bin as a four-tap complex combination of a bin, its mirror image and the same
pair in the other window. The two sub-band streams leave on 32-bit valid/ready ports, and an APB slave loads the
offsets, enables, bin ranges and the coefficient banks. The block is one flat ASAP7 layout at 1.1 GHz (SS) with seven
SRAM macros, about 44,700 cells at synthesis and 49,700 routed, and it carries 918 spare cells in 51 islands for
metal-only changes. A second speed grade runs `clk` at 1.25 GHz.

![Routed Jerez-BIS (route-17), with the spare islands in yellow](runs/layout.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review of the plan is in
doc/design_review.rst, and doc/integration.rst is the note for the level above.

## Status

Figures below come from the runs they name: route-17 and grade-2 (runs/23), and for power the script of commit
66e46df on both routed databases (runs/24). Later commits change only documents.

The 1.1 GHz part's next release, 1.4, repairs three faults of block start and of the APB link (design review L1 to
L3): a block whose FFT start met a disabling update was lost, SELECT could end apart from the core's bank after
`presetn`, and `presetn` alone could apply the last COMMIT or UPDATE with SWAP again. Each has a test that fails on
release 1.3's RTL and passes now (`+test=idle`, `+test=apb_reset`, `tests/link_test.sh`). The part is now laid out
from release 1.2's sources with `eco/eco1.patch` and the repairs, so the symmetric saturation is synthesized rather
than made in metal. Route-17, its first build (stage inputs of 3f6c13d), ended `signoff run signoff/jerez_bis.toml
--record` with `SIGNOFF PASS jerez_bis: 30 passed; not applicable: frozen, antenna, levels, record`: setup +23.7 ps at
SS, hold +7.5 ps at FF, clk port skew 19.0 ps, drop 0.83%, and the LEF byte for byte release 1.2's. Its views,
base-layer digest and record are committed (runs/23). Route-17 misses the partial-load limit: with both loaded runs
measured over the same input blocks on the same cycles, partial load is 61.5% of full load against 60% (idle 4.5%),
so `make checks` fails on the power script, and every other project script passes (runs/24). Release 1.4 is not
tagged: `make signoff` in one pass from a clean checkout and the `--release` run are not yet run, and the integration
notes give release 1.2's figures apart from their summary.

Release 2.0, the 1.25 GHz grade (`clk` at 0.800 ns at SS, a drop-in for the 1.1 GHz part), is in progress and not
released. Its sources are the part's copy with `grade/grade.patch` (a registered ready with two port registers and 18
credits, one more lane-sum edge, the twiddle sums compressed), with its own constraints, synthesis target and repair
stage in `grade/` and `signoff/jerez_bis_1250.toml`. Grade-2, built from the repaired copy (stage inputs of f68e975),
ended `SIGNOFF FAIL jerez_bis_1250: 29 passed; failed: ir`: the static drop on VDD is 2.0011% against 2% at
`coef.word[58]` (grade-1 read 1.50%), not yet traced. Setup is +13.1 ps at SS, hold +4.1 ps at FF (the top takes 5),
clk port skew 26.0 ps, and the LEF is release 1.2's byte for byte. Partial load is 62.4% of full load against 60%,
and the latest clk register sink at SS is 502 ps against the aim of 500 (skew 53 ps). These four stand in
`signoff/pending`. `make grade-checks` passed every other script.

Release 1.3 (commit afc1008, tag release-1.3, ECO 1) is the last signed-off and tagged block, and it has the three
faults above. It is release 1.2's layout with the output saturation made symmetric (-32767 to +32767) in the metal
and via layers alone, on 38 spares and 81 nets (runs/21). Route-16, `make signoff` in one pass on a fresh clone of
commit 06f87e5, rebuilt release 1.2's base (`SIGNOFF PASS jerez_bis: 31 passed`, views and base-layer digest
reproduced) and applied the ECO (`SIGNOFF PASS jerez_bis_eco1: 32 passed`, `frozen` with no change), and
`signoff run signoff/jerez_bis_eco1.toml --release` at afc1008 ended SIGNOFF PASS: setup +25.5 ps, hold +6.5 ps at FF,
clk port skew 22.5 ps. ECO 1's layout stages, its configuration and the mask list now stay outside the build and CI;
they run at afc1008.

Release 1.2 (commit d07c6a9, tag release-1.2), the base of release 1.3, is rebuilt at its own commit (route-16
reproduced it). It has the layout route-14, `make signoff` in one
pass on a fresh clone of commit 3746390 with an empty build folder (1 h 50 min): it ended `SIGNOFF PASS jerez_bis: 31
passed; not applicable: frozen, antenna, levels`, with `rebuilt` and `record` passing against route-13's committed
views and record, the base-layer digest reproduced exactly, every project script passed, and `make handoff` built the
package. `signoff run signoff/jerez_bis.toml --release` at d07c6a9 on route-14's build ended SIGNOFF PASS with the same
31 checks (runs/20). Route-14's views and figures are route-13's, the routed trial of the same stage inputs, and the
figures below name route-13. The commits after 3746390 are documents and records, which no stage reads.

Release 1.2 adds spare cells to release 1.1, with the same function, RTL, outline, pins, constraints and targets.
The placement stage makes 51 islands of 18 cells (inverters, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2, two
buffers, two scan flops and a tie high) on a 10 x 7 grid, each tied to its own tie cell, fixed and kept off the macro
pin fronts: 121.2 um2, 1.59% of the standard-cell area, with every cell at most 22.3 um from an island of each kind.
The plan is doc/plan.rst (Spare cells) and its review is in doc/design_review.rst (S1 to S8, E1 to E8). Sign-off now
judges power and the static drop at full load, over the workload run's steady state. A base-layer digest of the
routed block (views/base_layers, `scripts/base_digest.sh`) is committed, and `make signoff` compares every build with
it, so that a metal-only change can be checked against the base layers of this release. Every aim against release
1.1 is met (runs/20): cell power at TT within 0.8% at each load, the spares leaking 0.0012 mW, partial load 58.8%,
clk at SS 475.6 ps at the latest sink with 53.6 ps of skew over the registers, 1,715 hold buffers after the tree,
setup +25.9 ps and hold +6.4 ps at FF, and the LEF byte for byte release 1.1's. The mean clk arrival at the registers
moved by -8.9 ps at SS, so a top should be balanced again to the 1.2 views (doc/integration.rst).

Release 1.1 (commit 2ee5404, route-11, runs/18), now replaced, is a power and area recovery of release 1.0.1 with the same function, outline, pins, constraints and
targets (runs/17, runs/18). Each SRAM port has a clock gate in its wrapper, the clock tree stage sizes its gates by
load, removes the builder's excess padding and clocks the SRAMs 40 ps ahead of the registers, and each scan chain is
ordered again by clock leaf after the tree. Against route-7 (release 1.0.1's figures) the clk tree at SS reaches
490 ps instead of 651, 1,637 hold buffers replace 7,267, routed cells fell from 53,439 to 49,059, cell power at TT
is 33.993 / 19.995 / 1.577 mW at full, partial and idle load (34.333 / 20.387 / 1.895), and the SRAMs draw 0.129 mW
each at idle instead of up to 6.05. Cells and macros together draw 48.12, 29.61 and 2.48 mW, an estimate, against
70.67, 55.99 and 32.39. The LEF is release 1.0.1's byte for byte. The views differ by up to 248 ps at SS, because
the mean clk arrival at the registers moved from 596.0 to 447.7 ps at SS, so a top must be balanced again to the
1.1 views. doc/integration.rst gives the changes.

Release 1.0.1 (commit b25abcf, route-8, runs/16) and release 1.0 (commit e369fef, route-4, runs/12) are replaced.
Release 1.0 does not rebuild its own views from a clean checkout.

Closed (route-17 unless named):
- Function: the bench passes all twelve runs against the reference model on the part's copy and on the grade's, and
  the workload and partial runs fail when the block period exceeds 128 cycles (a planted one-cycle stall, a sign-off
  fault entry). Coverage (100% of lines, 99.2% of branches), gate-level simulation of the synthesized and final
  netlists, equivalence, rtl and mutants (93.3% overall, 95.0% in control logic) pass in sign-off. The three
  block-start and link faults of release 1.3 fail their tests on release 1.3's RTL and pass now (runs/23).
- Setup and hold in both modes at SS, TT and FF on extracted parasitics with 5% OCV: setup +23.7 ps, hold +7.5 ps at
  FF, which keeps the 5 ps that the top's flat timing takes from a block.
- Idle power: 4.5% of full load at TT (limit 15%); cell power 34.029 / 20.919 / 1.526 mW at full, partial and idle
  load (`scripts/power.tcl`, runs/24).
- Slew, capacitance and fanout; clock slew; clk port skew 19.0 ps at SS; static drop at full load 0.83% of VDD;
  routing, DRC, LVS (ASAP7 stock-block rules), grid, macros, placement, crossings, constraints, exceptions and the
  outline (21,956 um2, goal 21,500 to 22,100).
- Spare cells: 918 in 51 islands, 1.60% of the standard-cell area, tied, unread and fixed (`scripts/spare_report.tcl`,
  in `make checks` and on the placed database in CI, seen to fail on 12 bad copies).
- The project's own checks (`make checks`): scan shift through all eight chains (9,666 bits, no mismatch), the
  four-state reset simulation, the SRAM clock edges during a core reset (at most two a bank, on the RTL), the clock
  report, SLVT share 0.9%, gated flops 98.5%, the idle ratio, the floorplan check, the spare report and the
  base-layer comparison with `views/base_layers` pass; the power script fails on the partial-load ratio (Open).
  `make handoff` built route-17's package.
- CI (`.ci/run`) runs lock, design, bench, coverage and mutants on the part's copy and the grade's, the flow through
  global placement with the early sign-off run, the floorplan check, the database-order check, the spare report and
  the tests of the floorplan check and spare report, the link unit testbench on both copies, the power script's
  window test, and for the grade the output unit's testbench, the first-bin probe, synthesis and the constraint check
  with its test. It passed in 1,192 s at d366213 on a fresh clone with an empty HOME.

Open:
- Release 1.4 (the 1.1 GHz part with the repairs): `make signoff` in one pass from a clean checkout, the `--release`
  run and the tag are not run. The clk skew over the registers at SS is 65.5 ps against release 1.1's aim of 60
  (latest sink 468.5 ps, aim 500). The integration notes give release 1.2's figures except for route-17's summary.
- Partial load on the 1.1 GHz part: 61.5% of full load at TT on route-17 against the 60% limit, with both loaded
  runs measured over the same input blocks on the same cycles (runs/24); `make checks`, and with it `make signoff`,
  fail on the power script. The FFT, which runs at full rate with one sub-band, is 27.4 points of it. Reaching 60%
  at the same full-load power needs 0.50 mW less at partial load, or 1.26 mW less of power that runs at both loads.
  No change to the RTL, constraints or flow against it was tried. It stands in `signoff/pending`.
- Release 2.0 (the 1.25 GHz grade): grade-2 fails sign-off on the static drop (2.0011% of VDD against 2%, at
  `coef.word[58]`), not yet traced. Partial load is 62.4% against 60%, the latest clk register sink 502 ps against
  500, and hold at FF +4.1 ps against the 5 ps that a top takes. The four stand in `signoff/pending`. The FFT, about
  27 points of the ratio, runs at full rate with one sub-band (runs/23, runs/24).
- The bench's twelve runs took 2.80 s of the 3 s budget in CI with the layouts routing beside it (2.43 s in
  route-17's sign-off run), since the idle and APB reset runs now simulate 12 and 18 us.
- The apb_reset run can't show the SELECT fault at 0.800 ns, where the swap reaches STATUS before the unit reset ends.
- `grade/repair.tcl` now equals `flow/repair.tcl` but for its comments, and `grade/synth.tcl` repeats
  `flow/synth.tcl` with the grade's mapping target; they stay apart until the next grade build, since merging them
  changes the grade's stage inputs.
- Detailed routing took 2 h 51 min for route-17 and 3 h 13 min for grade-2 on eight threads each, side by side,
  against 57 min on twelve threads alone for route-16.
- Coefficient bank 0 is not accessed in the bench's workload run, so its full-load power is its idle figure.
- The clk skew is over the registers; the SRAM clock pins are clocked ahead on purpose, and the views' insertion
  range starts at an SRAM pin, so a top must balance on the mean register arrival that the hand-off SDC's reference
  register marks (doc/integration.rst).
- The reset edge probe simulates the RTL only, not the routed netlist. No spare flop has been taken in a metal-only
  change yet.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block rate, workload and partial | 128 cycles a block | 128 and 128 on RTL, synthesized and final netlists | route-17, sign-off bench and gatesim |
| Block start and link faults | no block lost, SELECT with the core, no commit or swap from `presetn` | the three tests pass (release 1.3's RTL fails each) | `+test=idle`, `+test=apb_reset`, `tests/link_test.sh` |
| Setup at SS, func and shift, 0.909 ns, 5% OCV | slack >= 0 | +23.7 ps func, +645.0 ps shift | route-17, sign-off |
| Hold at SS, TT and FF, both modes | slack >= 0; 5 ps at FF for the top | +7.5 ps at FF, +16.1 at TT, +19.6 at SS | route-17, sign-off |
| Port skew at port registers, clk | 5% of the period (45 ps) | 19.0 ps at SS | route-17, sign-off |
| Output saturation | -32767 to +32767 | the four edges met on both sub-bands, I and Q | route-17, sign-off bench (`+test=extremes` of the copy) |
| Clock insertion and skew, clk at SS | at most 500 ps and 60 ps (release 1.1 aim) | 403.0 to 468.5 ps over the registers, skew 65.5 ps (missed, open) | route-17, `scripts/clock_report.tcl` |
| Cells | about 50,000 | 44,714 at synthesis, 49,712 placed | route-17, sign-off |
| Outline | 21,500 to 22,100 um2 | 21,956 um2, core 181.764 x 113.670 um | route-17, sign-off goals |
| SLVT share | at most 32% | 0.9% (433 of 49,442 cells) | route-17, `scripts/cell_stats.tcl` |
| Flops behind clock gates | at least 90% | 98.5% (7,942 of 8,060) | route-17, `scripts/cell_stats.tcl` |
| Idle power / full load (TT) | at most 15% | 4.5% (1.526 of 34.029 mW) | route-17, `scripts/power.tcl` at 66e46df |
| Partial load / full load (TT) | at most 60% | 61.5% (20.919 of 34.029 mW, same input blocks on the same cycles; missed, open) | route-17, `scripts/power.tcl` at 66e46df |
| Spare cells | 1 to 2% of the cell area, tied, unread, fixed | 918 cells, 121.2 um2 (1.60%), largest distance 22.2 um | route-17, `scripts/spare_report.tcl` |
| Static IR drop at full load | 2% per rail | 0.83% VDD (5.8 mV) | route-17, sign-off |
| Slew, capacitance, fanout; DRC, LVS; router markers | Liberty and 0.32 ns; stock block's; none | met; pass, pass; 0 | route-17, sign-off |
| 1.25 GHz grade: setup at SS, 0.800 ns | slack >= 0 | +13.1 ps | grade-2, sign-off |
| 1.25 GHz grade: hold at FF | 5 ps for the top | +4.1 ps (missed, open) | grade-2, sign-off |
| 1.25 GHz grade: port skew, clk | 40 ps | 26.0 ps at SS | grade-2, sign-off |
| 1.25 GHz grade: static drop | 2% per rail | 2.0011% VDD (fails, open) | grade-2, sign-off |
| 1.25 GHz grade: clk at SS | at most 500 ps and 60 ps | 449 to 502 ps, skew 53 ps (missed, open) | grade-2, `scripts/clock_report.tcl` |
| 1.25 GHz grade: cell power at TT | full at most 40.5 mW; idle 15%, partial 60% of full | 38.323 mW; 5.0%; 62.4% (missed, open) | grade-2, `scripts/power.tcl` at 66e46df |
| 1.25 GHz grade: first bin, block rate | 11 cycles; 128 cycles a block | 9; 128 | `tests/first_bin_probe.sh`, sign-off bench |
| 1.25 GHz grade: LEF | release 1.2's | byte for byte | grade-2 |

Power figures are standard-cell power at TT with bench activity; the macros have typical-only Liberty, so every figure
that includes them is an estimate. Sign-off's figure at TT over the workload run's full-load window is 62.16 mW,
29.19 mW of it macro estimates (route-17).

## Hand-off package

`make handoff` (also run by `make signoff`) writes the 1.1 GHz part's package to `build/jerez_bis/handoff/`, and
`make grade-handoff` the grade's to `build/jerez_bis_1250/handoff/`. Each holds the GDS, the LEF abstract, Liberty at
SS, TT and FF (each written in a session of its own, from constraints without a driving cell on the clocks), the gate
netlist, the SPEF, self-contained SDC for `func` and `shift`, a power and drop summary read from the sign-off report
and the power script, and doc/integration.rst. The SDC's reference registers for the port budgets are taken from the
routed block by `flow/handoff_sdc.tcl`. The views in `views/` are route-17's, written by `flow/views.tcl`, with the
base-layer digest of that layout in `views/base_layers`; `views/grade/` holds grade-2's. `views/eco1/` holds release
1.3's ECO views (route-15), which only the ECO configuration reads. Release 1.3's views and digest are those of
commit afc1008.

## Building

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges every check named below),
Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout and Python 3 with numpy, and the ORFS ASAP7
platform in `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command of CI: lock, design, bench, coverage and mutants in `signoff` on the 1.1 GHz part and the grade (after `make eco1-source grade-source`), beside the flow through global placement, then the early sign-off run, the floorplan check, the database-order check, the spare report and the tests of the floorplan check and the spare report; the link unit testbench on both copies; the power script's window test; for the 1.25 GHz grade the output unit's testbench, the first-bin probe, synthesis and the constraint check with its test |
| `make eco1-source` | the copy of the sources with `eco/eco1.patch` in `build/jerez_bis/eco1/src`, and its design description for sign-off; the 1.1 GHz part and the grade are built from it |
| `make detail` | synthesis of that copy, floorplan, power grid, scan stitching, placement, repair and detailed placement |
| `make final` / `make gds` | clock tree, global and detailed routing (eight threads), the hold ECO by cell swaps, fill, the final database and the GDS |
| `make signoff` | every configuration from a clean checkout: the 1.1 GHz part with its views (`make all`) and beside it the grade (`make grade`), eight threads each; then `signoff run` on `signoff/jerez_bis.toml` with `make checks` and `make handoff`, and on `signoff/jerez_bis_1250.toml` with `make grade-checks` and `make grade-handoff`; each check runs even after one fails, and the target fails at the end if any did |
| `make checks` | the project's scripts on the 1.1 GHz part: floorplan check, clock report, scan shift, four-state reset and reset edges, cell statistics, power, spare report and the base-layer digest against `views/base_layers` |
| `make handoff` | the 1.1 GHz part's hand-off package and its two checks, after its sign-off run |
| `make digest` | the base-layer digest of the routed block in `build/jerez_bis/base_layers` |
| `make grade` | the 1.25 GHz grade in `build/jerez_bis_1250`: its patched copy (`make grade-source`: ECO 1's copy with `grade/grade.patch`), its netlist (`make grade-synth`, `grade/synth.tcl`), the 1.1 GHz part's stages on its own folder with `grade/func.sdc` and its own repair stage (`make grade-place`, `grade-grt`, `grade-route`, `grade-final`, `grade-gds`, on eight threads), and its views (`make grade-views`) |
| `make grade-handoff` | the grade's hand-off package in `build/jerez_bis_1250/handoff`, with the LEF and view checks, after its sign-off run (`GRADE_SIGNOFF_REPORT` names the report) |
| `make grade-checks` | the project's scripts on the grade: floorplan check, clock report, scan shift, four-state reset, reset edges, cell statistics, power at 0.8 ns, spare report, the output unit's testbench, the first-bin probe and the grade's base-layer digest against `views/grade/base_layers` (`make grade-digest`) |
| `make picture` | the routed pictures with the spare islands highlighted, with and without the wires |
| `python3 model/jerez_model.py --selftest` | the reference model against numpy |
| `python3 model/jerez_model.py --cases tests/cases` | writes the vector cases again |

`build/` holds every generated file and can be a link to a cache folder. A stage reruns when the content of its inputs
changes. Thread counts are pinned (`NUM_THREADS`, default 4; detailed routing uses `ROUTE_THREADS`, default 8).

The project's own scripts cover what `signoff` does not measure: `scripts/cell_stats.tcl` (cells by unit, SLVT share,
gated-flop share), `scripts/power.tcl` (full, partial and idle power at TT from bench activity, by unit and by clock network),
`scripts/clock_report.tcl` (insertion delay and skew), `scripts/region_util.tcl` (utilization by region),
`scripts/check_floorplan.tcl` (floorplan and scan targets, in CI), `scripts/scan_shift.sh` (shift through every chain)
`scripts/reset_xcheck.sh` (four-state reset simulation in Icarus), `scripts/reset_edges.sh` (clock edges
at the SRAM pins during a core reset, in Icarus), `scripts/check_lef.py` (the LEF abstract against
the routed DEF), `scripts/check_views.tcl` (each corner's Liberty against STA on the routed database) and
`scripts/route_markers.tcl` with `scripts/route_markers.py` (the first detailed-routing iteration's markers by layer,
rule and place), `scripts/db_compare.tcl` (two databases' cells and nets compared in sorted order, or with `ORDER=1`
in database order) and `scripts/canonical_check.tcl` (the database-order step of `flow/canonical_order.tcl` on a
placed database, and its content check against a planted fault, in CI), `scripts/clock_depth.tcl` (where each clk
sink's insertion comes from, by kind of clock cell, and the hold misses after the tree by unit and path kind),
`scripts/lib_compare.py` (two Liberty views compared table by table), `scripts/pin_table.py` (writes
`flow/pins.txt`, the pin places that the floorplan keeps, from release 1.0.1's LEF), `scripts/spare_report.tcl`
(spare cells by kind and island, their distance from every cell, their ties, and the spares that a change took, as
`flow/spares_taken.txt` lists them) and `scripts/base_digest.sh` with `scripts/base_compare.sh` (the base-layer
digest of a routed block and its comparison, layer by layer and instance by instance), and `scripts/mask_list.py`
(the GDS layers that differ between two layouts, with the changed area on each, failing on any layer outside the
allowed metal and via layers; `tests/mask_list_test.sh`). `tests/link_test.sh` runs the link unit testbench
(`tb/unit/link_tb.sv`) on a copy of the sources. ECO 1's layout stages (`eco/eco1_layout.mk`, `eco/eco1_layout.py`,
`eco/eco1_final.tcl`, `eco/eco1_handoff.mk`, `eco/eco1_picture.tcl`), the mask list and `signoff/jerez_bis_eco1.toml`
stay in the tree outside the build and CI: they build and check release 1.3 at commit afc1008 (tag release-1.3),
where `make eco1`, `make eco1-checks` and `make handoff` run them. `eco/eco1_design.py` still writes the copy's
design description.
