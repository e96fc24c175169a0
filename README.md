# Jerez-BIS

Jerez-BIS is the band-interleaving splitter engine of a wideband arbitrary-waveform generator. It takes 128-sample
overlap-save blocks of 12-bit I/Q samples, transforms each with a streaming 128-point FFT, cuts two 64-bin windows out
of the spectrum, and forms every output bin as a four-tap complex combination of a bin, its mirror image and the same
pair in the other window. The two sub-band streams leave on 32-bit valid/ready ports, and an APB slave loads the
offsets, enables, bin ranges and the coefficient banks. The block is one flat ASAP7 layout at 1.1 GHz (SS) with seven
SRAM macros, about 44,700 cells at synthesis and 53,800 routed.

![Routed Jerez-BIS (route-3)](runs/layout.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review of the plan is in
doc/design_review.rst, and doc/integration.rst is the note for the level above.

## Status

The block is not signed off. No release has been made.

The figures below come from the RTL of commit f1741af (frozen since) and the layout route-3, which `make signoff`
built from a fresh clone of commit bfb15f0 with an empty build folder, and its ECO pass route-3b, a `make signoff` at
commit 0766132 that went on from route-3's routed database and reran the hold ECO and every later stage (runs/10).
Route-3's sign-off failed one hold path by 3.7 ps; route-3b's ended SIGNOFF FAIL with 29 checks passed and only
`record` failed, because its ECO moved the setup slack from the recorded +20.3 ps to +1.9 ps. A `--record` run on
the same build then ended `SIGNOFF PASS jerez_bis: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
record`, and its figures are in runs/signoff.csv. That is not the one-pass clean run the block needs, and the
partial-load power fails the project's power script, so the block is not signed off.

Closed:
- Function: the bench passes all its runs against the reference model, and the workload and partial runs now fail
  when the block period exceeds 128 cycles (seen on a planted one-cycle stall, which is also a sign-off fault entry).
  Coverage (100% of lines, 99.7% of branches), gate-level simulation of the synthesized and final netlists,
  equivalence, rtl and mutants (28 of 30 overall, 18 of 20 in control logic) pass in signoff.
- Setup and hold in both modes at SS, TT and FF on extracted parasitics with 5% OCV (route-3b: setup +1.9 ps, hold
  +0.27 ps).
- Slew, capacitance and fanout: the tie-low net of route-2 is gone. Synthesis now passes the first FFT stage's
  constant low bits into stage2 before mapping, and every tie cell drives one pin beside it.
- Clock slew, port skew (20 ps on clk, 16 ps on pclk at SS), static drop (1.47% VDD, 1.57% VSS against 2%),
  routing, DRC, LVS (ASAP7 stock-block rules), grid, macros, placement, crossings, constraints, exceptions and the
  frozen outline (21,956 um2, goal 21,500 to 22,100).
- The project's own checks on route-3 and again on route-3b: scan shift through all eight chains, the four-state
  reset simulation, the clock report, SLVT share, gated flops, idle power and the floorplan check.
- The hand-off package (`make handoff`, built by route-3b's `make signoff`): the LEF leaves the keep-out open and
  matches the routed DEF, and each corner's Liberty matches STA on the routed database (scripts/check_lef.py,
  scripts/check_views.tcl: 0 failures at SS, TT and FF). The committed views are route-3b's, and sign-off's rebuilt
  check passed 4 of 4 against that build.
- CI (`.ci/run`) runs coverage as well and passed in 936 s at commit ba86eec on a loaded machine.

Open:
- Partial-load power is 60.6% of full load at TT on route-3, against at most 60% (route-2 59.8%), under
  `power_partial` in signoff/pending. The clock tree above the unit gates draws 2.1 mW at every load, most of it in
  BUFx12 delay-buffer and trim chains that never stop. Commit 56aa15f (after the figures' commit 0766132) makes those
  stages BUFx4, which read 59.2% on route-3's placement at global route (runs/09). It has not been routed, and a build
  of this checkout reruns the flow from the clock tree, so its figures and views will differ from those below.
- The hold margin for the top is not there: route-3b's worst hold is +0.27 ps at FF on `apb_addr[3]` to
  `apb.index_held[1]`, and its worst setup +1.9 ps at SS on `out1_ready` to a word clock gate in `output1`. Sign-off
  takes port budgets from a reference register that it picks in a session of one corner, and the ECO's two-corner
  session picks another, so the ECO misjudges port paths in both directions by up to 15 ps. The ECO should time
  port paths one corner at a time.
- Detailed routing took 1 h 53 min on twelve threads (route-2: 2 h 58 min on eight) with the same CPU time. Lighter
  M2 and M3 at global route cut the first iteration's markers on those layers by a sixth, but the cause of the long
  route was not found, and the place of the markers was not recorded (runs/10).
- The `[[rebuilt]]` comparison of committed views and the release run (`signoff run --release`) have not been run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block rate, workload and partial | 128 cycles a block | 128 and 128 on RTL, synthesized and final netlists | signoff bench and gatesim, `+test=workload`, `+test=partial` |
| Setup at SS, func and shift, 0.909 ns, 5% OCV | slack >= 0 | +1.9 ps (+20.3 ps before the ECO pass) | route-3b, signoff |
| Hold at SS, TT and FF, both modes | slack >= 0 | +0.27 ps at FF (route-3: -3.7 ps at SS) | route-3b, signoff |
| Port skew at port registers, clk | 5% of the period (45 ps) | 19.9 ps at SS | route-3, signoff |
| Clock insertion and skew, clk at SS | no limit (OCV and hold repair grow with both) | 557 to 606 ps, skew 50 ps (route-2: 521 to 665, 144) | route-3, `scripts/clock_report.tcl` |
| Cells | about 50,000 | 44,736 at synthesis, 53,838 routed | route-3, signoff and `scripts/cell_stats.tcl` |
| Outline | 21,500 to 22,100 um2 | 21,956 um2, core 181.764 x 113.670 um | route-3, signoff goals |
| Utilization | 52% at the start | 52% at the floorplan, 55.0% placed, 60% at global route | route-3, `scripts/check_floorplan.tcl` |
| SLVT share | at most 32% | 0.8% (416 of 53,838 cells) | route-3, `scripts/cell_stats.tcl` |
| Flops behind clock gates | at least 90% | 98.5% (7,942 of 8,059) | route-3, `scripts/cell_stats.tcl` |
| Idle power / full load (TT) | at most 15% | 7.6% (2.68 of 35.50 mW) | route-3, `scripts/power.tcl` |
| Partial load / full load (TT) | at most 60% | 60.6% (21.50 of 35.50 mW), open | route-3, `scripts/power.tcl` |
| Static IR drop | 2% per rail | 1.47% VDD (10.3 mV), 1.57% VSS (11.0 mV) | route-3, signoff |
| Slew, capacitance, fanout | Liberty and 0.32 ns | met | route-3, signoff |
| DRC, LVS | no error beyond a stock block's | pass, pass | route-3, signoff |
| Router markers, antennas | none | 0, no antenna rules in the kit | route-3, signoff |

Power figures are standard-cell power at TT with bench activity; the macros have typical-only Liberty, so every figure
that includes them is an estimate. Signoff's total at TT is 62.6 mW, macros included.

## Hand-off package

`make handoff` (also run by `make signoff`) writes `build/jerez_bis/handoff/`: the GDS, the LEF abstract, Liberty at
SS, TT and FF (each written in a session of its own, from constraints without a driving cell on the clocks), the gate
netlist, the SPEF, self-contained SDC for `func` and `shift`, a power and drop summary read from the sign-off report
and the power script, and doc/integration.rst. The views in `views/` are route-3's, written by `flow/views.tcl`.

## Building

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges every check named below),
Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout and Python 3 with numpy, and the ORFS ASAP7
platform in `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command of CI: lock, design, bench, coverage and mutants in `signoff` beside the flow through global placement, then the early sign-off run and the floorplan check |
| `make detail` | synthesis, floorplan, power grid, scan stitching, placement, repair and detailed placement |
| `make final` / `make gds` | clock tree, global and detailed routing (about two hours on twelve threads), the hold ECO by cell swaps, fill, the final database and the GDS |
| `make signoff` | every stage from a clean checkout, the hand-off views, then `signoff run signoff/jerez_bis.toml`, the project's own scripts and `make handoff`; each check runs even after one fails, and the target fails at the end if any did |
| `make handoff` | the hand-off package and its two checks, after `make signoff` |
| `python3 model/jerez_model.py --selftest` | the reference model against numpy |
| `python3 model/jerez_model.py --cases tests/cases` | writes the vector cases again |

`build/` holds every generated file and can be a link to a cache folder. A stage reruns when the content of its inputs
changes. Thread counts are pinned (`NUM_THREADS`, default 4; detailed routing uses `ROUTE_THREADS`, default 12).

The project's own scripts cover what `signoff` does not measure: `scripts/cell_stats.tcl` (cells by unit, SLVT share,
gated-flop share), `scripts/power.tcl` (full, partial and idle power at TT from bench activity, by unit and by clock network),
`scripts/clock_report.tcl` (insertion delay and skew), `scripts/region_util.tcl` (utilization by region),
`scripts/check_floorplan.tcl` (floorplan and scan targets, in CI), `scripts/scan_shift.sh` (shift through every chain)
`scripts/reset_xcheck.sh` (four-state reset simulation in Icarus), `scripts/check_lef.py` (the LEF abstract against
the routed DEF) and `scripts/check_views.tcl` (each corner's Liberty against STA on the routed database).
