# Jerez-BIS

Jerez-BIS is the band-interleaving splitter engine of a wideband arbitrary-waveform generator. It takes 128-sample
overlap-save blocks of 12-bit I/Q samples, transforms each with a streaming 128-point FFT, cuts two 64-bin windows out
of the spectrum, and forms every output bin as a four-tap complex combination of a bin, its mirror image and the same
pair in the other window. The two sub-band streams leave on 32-bit valid/ready ports, and an APB slave loads the
offsets, enables, bin ranges and the coefficient banks. The block is one flat ASAP7 layout at 1.1 GHz (SS) with seven
SRAM macros, about 44,700 cells at synthesis and 50,200 routed, and from release 1.2 it carries 918 spare cells in 51
islands for metal-only changes. Release 1.3 takes 38 of them for ECO 1, which makes the output saturation symmetric.

![Routed Jerez-BIS (route-13, release 1.2), with the spare islands in yellow](runs/layout.png)

![ECO 1's routed nets (green) among the spare islands (yellow), route-15](runs/eco1_nets.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review of the plan is in
doc/design_review.rst, and doc/integration.rst is the note for the level above.

## Status

Release 2.0, the 1.25 GHz grade (`clk` at 0.800 ns at SS, a drop-in for the 1.1 GHz part with release 1.3's
function), is in progress and not released. Its plan is in doc/plan.rst (The 1.25 GHz grade), its review rows are G1
to G9 in doc/design_review.rst, and its trials and first routed build (grade-1) are in runs/22. The grade's sources are release 1.2's RTL
with `eco/eco1.patch` and `grade/grade.patch` (a registered ready with two port registers and 18 credits, one more
lane-sum edge, the twiddle sums compressed), its own constraints, synthesis target and repair stage in `grade/`, and
`signoff/jerez_bis_1250.toml` with the locked limits. Grade-1, its first routed build (stage inputs of commit
78f5fd8), ended `signoff run signoff/jerez_bis_1250.toml --record` with `SIGNOFF PASS jerez_bis_1250: 30 passed`:
setup +12.3 ps at SS, hold +5.9 ps at FF, clk port skew 17.4 ps (limit 40), drop 1.50% and 1.20%, the LEF byte for
byte release 1.2's, the first bin 9 cycles after its bank read (limit 11), 128 cycles a block. Its views and
base-layer digest are in `views/grade/`, its record rows in runs/signoff.csv, and `make grade-handoff` builds its
hand-off package with the LEF and view checks passing. Two aims are missed and open: the
latest clk register sink at SS is 509.2 ps (aim 500), and partial load is 62.5% of full load (aim 60%), where
release 1.2's own layout reads 61.9% with the bench at 0.800 ns, because the power windows then hold other blocks of
the bench's data (runs/22). The power script therefore fails on grade-1, and `make grade-checks` and `make signoff`
fail with it. Release 2.0 is not tagged: the fresh `make signoff` of all three configurations in one pass and the
`--release` run have not been run. Release 1.3 remains the signed-off block.

Release 1.3 (commit afc1008, tag release-1.3, ECO 1) is the signed-off block. Its layout is route-16, and
`signoff run signoff/jerez_bis_eco1.toml --release` at afc1008 on route-16's build ended `SIGNOFF PASS
jerez_bis_eco1: 32 passed; not applicable: antenna, levels`, with `frozen` judged and passing (runs/21); the base
configuration's release run on the same build ended SIGNOFF PASS with 31 checks. It is release 1.2's layout with the output saturation made symmetric
(-32767 to +32767) in the metal and via layers alone. The RTL, model, reference, bench and one case word change in
`eco/eco1.patch`, which `make eco1-source` applies to a copy, so release 1.2's sources still build its base. The ECO
stage maps the change onto 38 spares of six islands near the lane sum, routes only its 81 nets with every other net
held as special wiring, and checks its corners against the held wiring (doc/plan.rst, ECO 1). On route-15, the ECO on
route-14's base, `signoff run signoff/jerez_bis_eco1.toml --record` ended SIGNOFF PASS with 31 checks: `frozen`
found no change on ports, base layers, pins, pin order, outline, clock tree and placement, no cell was added,
removed, moved or resized, 81 nets were rerouted (goal at most 81), and equivalence with the patched RTL's netlist
passed. The ECO'd GDS reproduces release 1.2's base-layer digest with the metal and via layers allowed, and eleven
layers differ from the base, M1 to M6 and V1 to V5 (runs/21). Setup +25.5 ps, hold +6.5 ps at FF, the LEF byte for
byte release 1.2's, the mean register arrival within 0.1 ps, the views within 6.6 ps at SS (doc/integration.rst).
Route-16 is `make signoff` in one pass on a fresh clone of commit 06f87e5 with an empty build folder (2 h 46 min,
detailed routing of the base 57 min on twelve threads, the same 13,836 first-iteration markers to none). It rebuilt
release 1.2's base, whose sign-off ended `SIGNOFF PASS jerez_bis: 31 passed` with its views byte for byte release
1.2's and the base-layer digest reproduced, applied the ECO (the same 38 spares, 81 nets and three routing sessions
as route-15), and ended `SIGNOFF PASS jerez_bis_eco1: 32 passed; not applicable: antenna, levels`, with `rebuilt`
(the ECO views byte for byte route-15's), `record`, `frozen` and the goals passing. Every project script on the ECO'd
layout passed (scan shift, four-state reset, reset edges, clock report, cell statistics, power, spare report, base
comparison, mask list) and `make handoff` wrote the ECO'd package. Its figures equal route-15's.

Release 1.2 (commit d07c6a9, tag release-1.2), now the base of release 1.3, is rebuilt by every `make signoff`
(route-16 reproduced it). It has the layout route-14, `make signoff` in one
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

Closed:
- Function: the bench passes all its runs against the reference model, and the workload and partial runs fail when
  the block period exceeds 128 cycles (seen on a planted one-cycle stall, also a sign-off fault entry). Coverage
  (100% of lines, 99.2% of branches), gate-level simulation of the synthesized and final netlists, equivalence, rtl
  and mutants (28 of 30 overall, 18 of 20 in control logic) pass in sign-off (route-13).
- Setup and hold in both modes at SS, TT and FF on extracted parasitics with 5% OCV: setup +25.9 ps, hold +6.4 ps at
  FF (route-13), which keeps the 5 ps that the top's flat timing takes from a block. The worst setup path is still
  `out1_ready` to a word clock gate in `output1` (runs/18 reads it).
- Partial-load power: 58.8% of full load at TT (limit 60%, release aim 59.0%). Idle 4.6% (limit 15%). Cell power at
  TT is within 0.8% of release 1.1's at every load, and the spares leak 0.0012 mW (route-13).
- Slew, capacitance and fanout; clock slew; port skew (18.1 ps on clk, 30.5 ps on pclk at SS, route-13); static
  drop at full load (0.89% VDD, 1.05% VSS against 2%); routing, DRC, LVS (ASAP7 stock-block rules), grid, macros,
  placement, crossings, constraints, exceptions and the frozen outline (21,956 um2, goal 21,500 to 22,100).
- Spare cells: 918 in 51 islands, 1.59% of the standard-cell area, every one tied to its island's tie cell, unread
  and FIXED (`scripts/spare_report.tcl`, in `make signoff`, and on the placed database in CI). The spare report and
  the floorplan check were seen to fail on bad copies of a database (`tests/spare_report_test.sh`,
  `tests/floorplan_check_test.sh`, both in CI), and the base-layer comparison on a moved shape and a changed instance
  (`tests/base_digest_test.sh`).
- The project's own checks on route-13 (and on route-11 and earlier layouts): scan shift through all eight chains
  (9,683 bits, no mismatch), the four-state reset simulation, the SRAM clock edges during a core reset (at most two a
  bank, `scripts/reset_edges.sh`, on the RTL), the clock report, SLVT share, gated flops, both power ratios, the
  floorplan check, the spare report and the base-layer comparison.
- The hand-off package (`make handoff`): the LEF leaves the keep-out open and matches the routed DEF, each corner's
  Liberty matches STA on the routed database, and the SDC's reference registers are taken from the routed block
  (`scripts/check_lef.py`, `scripts/check_views.tcl`, runs/11). Release 1.2's LEF is release 1.1's byte for byte.
- CI (`.ci/run`) runs lock, design, bench, coverage and mutants on all three configurations, the database-order check, the
  spare report and the tests of the floorplan check, the spare report and the mask list, and for the grade the output
  unit's testbench, the first-bin probe, synthesis and the constraint check with its test. It passed in 968 s at 5d9e701
  and in 960 s at c5925c9 (fresh clones with an empty HOME) and in 1,093 s at d18f8da (with grade-1's detailed routing on eight threads
  beside it). Before the grade it passed in 636 s at
  e7b36ae (the ECO configuration's first commit), in 636 s at 06f87e5 (route-16's commit) and in 654 s at afc1008
  (release 1.3, a fresh clone of the tag), and in 661 s at 075741a (the port-skew probes after the tag). Earlier, without the ECO configuration, it passed in
  846 s at commit bcaa798, 801 s at c6c2ddf, 912 s at fe2f060, 813 s at f62e7f2, 981 s at 3f986d2, 513 s at 1805b31
  (on the newly laid machine) 462 s at b25abcf (release 1.0.1), 400 s at ea7b5cf (the release 1.1 candidate, with
  the new RTL and flow), 410 s at 2ee5404 (release 1.1), 443 s at 33e4fb5 (after the merged nearest-point
  search) 443 s at 3746390 (the release 1.2 candidate, with the spares) and 360 s at
  d07c6a9 (release 1.2).

Open:
- Release 2.0 (the 1.25 GHz grade): the latest clk register sink at SS is 509.2 ps against the aim of 500 on
  grade-1, built by release 1.2's tree stage; no other tree was tried. Partial load is 62.5% of full load against
  60%; release 1.2's layout reads 61.9% with the bench at 0.800 ns, so the bench's windows, not the grade's changes,
  move the ratio (runs/22), and no design change to lower it was tried. `make signoff` of all three configurations
  in one pass from a clean checkout and the release run are not run, and no tag is set.
- The grade's placement gate (0 ps with release 1.2's clock offsets) was missed by 0.2 ps on one FFT adder path of
  grade-1; the repair stage took it to +20.4 ps and global route before repair read -32.8 ps (gate -40).
- Release 1.2's repair stage stops any setup repair with RSZ-0025 at its 0.70 utilization bound, because the
  resizer counts the macros' area against the rows; the grade uses its own copy without the bound.
- The `clk` port skew of release 1.3 is 22.5 ps at SS against release 1.2's 18.1 (limit 45.5), because the port
  register `output1.write_pointer[2]` is clocked 4.4 ps later with an unchanged tree. The ECO net `eco1_re_a4` runs
  beside the output net of `output1`'s control-register clock gate and adds 1.15 fF of coupling to its 2.59 fF, which
  slows the gate and the next buffer by 5 ps (route-16, `scripts/clock_path_probe.tcl`, `scripts/spef_coupling.py`,
  runs/21). The ECO's routing keeps no extra space from clock nets; holding them grown by a track in a later ECO is
  untried.
- ECO 1 takes no spare flop, so the plan's rules for a taken flop (a leaf with room for its load, a flop that feeds a
  clock gate's enable clocked from that gate's CLK net) are still untried. The free NOR2 nearest some cells is now
  43.1 um away (route-15), since the islands around the lane sum gave theirs.
- The ECO's routing keeps the kit's corner spacing against held wiring by its own check and a grown copy of each
  held shape that is too close, because the router keeps only the plain spacing from special wiring. Sign-off's DRC
  deck ran on 46 of the die's 228 windows on route-15, drawn by sign-off.
- The grade's `grade/synth.tcl` and `grade/repair.tcl` repeat release 1.2's `flow/synth.tcl` and `flow/repair.tcl`
  with one change each (the mapping target, the repair's utilization bound), because release 1.2's stage files stay
  byte for byte.
- The ECO's final stage repeats eleven lines of `flow/final.tcl`, which stay because sharing them would make release
  1.2's base run again.
- Route-13 has 2,880 hold buffers against release 1.1's 1,637. The tree stage inserted 1,715 (aim at most 2,000),
  and global route 1,165, where route-11's first global-route hold repair stopped after 18 buffers for a reason not
  traced. The extra buffers cost 0.04 mW at full load on the global-route databases (runs/20).
- Detailed routing took 2 h 12 min on twelve threads (22.6 CPU hours) for route-4, 1 h 39 min (17.8 CPU hours,
  12,832 first-iteration markers) for route-6, 38 min (6.7 CPU hours, the same 12,832 markers) for route-7,
  51 min (13,400 markers) for route-11 and 55 min (13,836 markers) for route-13, where `signoff help closing` gives
  about 50 minutes on eight cores for a flat design of this size. Route-4's 13,218 first-iteration markers lie in
  the densest rows of standard cells (the FFT and the lane channel), 53% on M2 and mostly its end-of-line keep-out,
  not at the macro edges or on the M5 straps (runs/11). Two trials judged on the first iteration did not cure it
  (runs/13): a site of padding beside every cell (13,644 markers) and the platform's flat global-route adjustment
  of 0.25 (17,484 markers, more wire on M2 and M3); a deeper cut of M2 and M3 capacity (g2, runs/14) took 2.5% off
  the first iteration and lowered hold at global route, and was not taken.
- Coefficient bank 0 is not accessed in the bench's workload run, so its full-load power is its idle figure and the
  SRAM idle aim (a tenth of full load) can't be measured for it. Its wrapper and clock gate are those of bank 1,
  which draws 0.129 mW at idle against 1.621 at full load (8%), but bank 0 itself was not measured in use.
- The clk skew of 53.6 ps at SS is over the registers. With the SRAM clock pins, clocked about 40 ps ahead on
  purpose, the spread is 69.4 ps (route-13), and the views' insertion range starts at an SRAM pin, so a top must
  balance on the mean register arrival that the hand-off SDC's reference register marks (doc/integration.rst).
- The reset edge probe simulates the RTL only, not the routed netlist.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block rate, workload and partial | 128 cycles a block | 128 and 128 on RTL, synthesized and final netlists | signoff bench and gatesim, `+test=workload`, `+test=partial` |
| Setup at SS, func and shift, 0.909 ns, 5% OCV | slack >= 0 | +25.5 ps (func, `out1_ready` to a word clock gate in `output1`); shift +609.8 ps (release 1.2: +25.9) | route-15, sign-off |
| Hold at SS, TT and FF, both modes | slack >= 0; 5 ps at FF for the top | +6.5 ps at FF, +14.7 at TT, +20.1 at SS (release 1.2: +6.4 at FF) | route-15, sign-off |
| Port skew at port registers, clk | 5% of the period (45 ps) | 22.5 ps at SS (release 1.2: 18.1) | route-15, sign-off |
| ECO 1 on release 1.2's base layers | no cell added, removed, moved or resized; at most the ECO's 75 nets and 6 tie nets rerouted; base layers equal | 0, 0, 0, 0; 81 nets; `frozen` 0 changes, digest reproduced, 11 metal and via layers differ | route-15, sign-off, `scripts/base_compare.sh`, `scripts/mask_list.py` |
| Output saturation | -32767 to +32767 (release 1.3) | the four edges met on both sub-bands, I and Q; release 1.2's RTL fails the run | route-15, sign-off bench (`+test=extremes` of the patched copy) |
| Clock insertion and skew, clk at SS | at most 500 ps and 60 ps (release 1.1 aim) | 422.0 to 475.6 ps over the registers, skew 53.6 ps; SRAM pins 406.2 to 428.3 ps (route-11: 429 to 490, 60) | route-13, `scripts/clock_report.tcl` |
| Hold buffers | at most 2,000 after the tree (release 1.1 aim) | 1,715 after the tree, 2,880 in all (route-11: 1,500, 1,637) | route-13, stage logs |
| Cells | about 50,000 | 44,746 at synthesis, 50,154 routed (spares included, ties aside) | route-13, sign-off and `scripts/cell_stats.tcl` |
| Outline | 21,500 to 22,100 um2 | 21,956 um2, core 181.764 x 113.670 um | route-13, sign-off goals |
| Utilization | 52% at the start | 52% at the floorplan, 55.6% placed | route-13, `scripts/check_floorplan.tcl` and the floorplan log |
| SLVT share | at most 32% | 0.9% (433 of 50,154 cells) | route-13, `scripts/cell_stats.tcl` |
| Flops behind clock gates | at least 90% | 98.5% (7,942 of 8,059, spare flops aside) | route-13, `scripts/cell_stats.tcl` |
| Idle power / full load (TT) | at most 15% | 4.6% (1.564 of 33.999 mW) | route-13, `scripts/power.tcl` |
| Partial load / full load (TT) | at most 60% (59.0% release aim) | 58.8% (19.978 of 33.999 mW) | route-13, `scripts/power.tcl` |
| Spare cells | 1 to 2% of the cell area, tied, unread, fixed (release 1.2 aim) | 918 cells, 121.2 um2 (1.59%), 0.0012 mW leakage at TT, largest distance 22.3 um (route-13); 38 taken by ECO 1, largest distance to a free spare 43.1 um (NOR2, route-15) | route-13, route-15, `scripts/spare_report.tcl`, `scripts/power.tcl` |
| SRAM power at idle (estimate) | a tenth of full load (release 1.1 aim) | 0.129 mW each, against 1.62 at full load for the banks in use | route-11, `scripts/power.tcl` |
| Static IR drop at full load | 2% per rail | 0.89% VDD (6.2 mV), 1.05% VSS (7.3 mV), over the workload's steady state | route-13, sign-off |
| Slew, capacitance, fanout | Liberty and 0.32 ns | met (worst slew 0.280 ns) | route-13, sign-off |
| DRC, LVS | no error beyond a stock block's | pass, pass | route-13, sign-off |
| Router markers, antennas | none | 0, no antenna rules in the kit | route-13, sign-off |
| 1.25 GHz grade: setup at SS, 0.800 ns | slack >= 0 | +12.3 ps (ring read into FFT stage 1) | grade-1, sign-off |
| 1.25 GHz grade: hold at FF | 5 ps for the top | +5.9 ps | grade-1, sign-off |
| 1.25 GHz grade: port skew, clk | 40 ps | 17.4 ps at SS | grade-1, sign-off |
| 1.25 GHz grade: clk at SS | at most 500 ps and 60 ps | 449.3 to 509.2 ps, skew 59.9 ps (missed, open) | grade-1, `scripts/clock_report.tcl` |
| 1.25 GHz grade: cell power at TT | full at most 40.5 mW; idle 15%, partial 60% of full | 36.148 mW; 4.9%; 62.5% (missed, open) | grade-1, `scripts/power.tcl` |
| 1.25 GHz grade: first bin, block rate | 11 cycles; 128 cycles a block | 9; 128 | `tests/first_bin_probe.sh`, sign-off bench |
| 1.25 GHz grade: LEF, drop, SLVT, gated flops | release 1.2's LEF; 2%; 32%; 90% | byte for byte; 1.50% VDD, 1.20% VSS; 1.0%; 98.6% | grade-1 |

Power figures are standard-cell power at TT with bench activity; the macros have typical-only Liberty, so every figure
that includes them is an estimate. Cells and macros together draw 48.13, 29.59 and 2.47 mW at full, partial and idle
load (route-13, `scripts/power.tcl`). Sign-off's figure at TT over the workload run's full-load window is 62.40 mW,
29.18 mW of it macro estimates (route-13, sign-off); release 1.1's 34.4 mW covered the whole run.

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
| `.ci/run` | the test command of CI: lock, design, bench, coverage and mutants in `signoff` on the 1.1 GHz part and the grade (after `make eco1-source grade-source`), beside the flow through global placement, then the early sign-off run, the floorplan check, the database-order check, the spare report and the tests of the floorplan check and the spare report; the link unit testbench on both copies; for the 1.25 GHz grade the output unit's testbench, the first-bin probe, synthesis and the constraint check with its test |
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
