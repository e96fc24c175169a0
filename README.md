# Jerez-BIS

Jerez-BIS is the band-interleaving splitter engine of a wideband arbitrary-waveform generator. It takes 128-sample
overlap-save blocks of 12-bit I/Q samples, transforms each with a streaming 128-point FFT, cuts two 64-bin windows out
of the spectrum, and forms every output bin as a four-tap complex combination of a bin, its mirror image and the same
pair in the other window. The two sub-band streams leave on 32-bit valid/ready ports, and an APB slave loads the
offsets, enables, bin ranges and the coefficient banks. The block is one flat ASAP7 layout at 1.1 GHz (SS) with seven
SRAM macros, about 44,700 cells at synthesis and 49,100 routed.

![Routed Jerez-BIS (route-11, release 1.1)](runs/layout.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review of the plan is in
doc/design_review.rst, and doc/integration.rst is the note for the level above.

## Status

Release 1.1 (commit 2ee5404, tag release-1.1) is the signed-off block. Its layout is route-11, `make signoff` in one
pass on a fresh clone of commit d413573 with an empty build folder (1 h 50 min): it ended `SIGNOFF PASS jerez_bis:
31 passed; not applicable: frozen, antenna, levels`, with `rebuilt` and `record` passing against route-10's committed
views and record, every project script passed, and `make handoff` built the package. The release commit adds the
integration notes for this layout to 48b4a1f, which added the reset edge probe to `make signoff`; every stage stamp
matched there, and `signoff run signoff/jerez_bis.toml --release` at 2ee5404 on route-11's build ended SIGNOFF PASS
with the same 31 checks (runs/18). The figures below come from route-11. After 2ee5404, commit 592efff merged the
flow's repeated nearest-point searches into one procedure. Route-12, `make signoff` in one pass on a fresh clone of
592efff, ended SIGNOFF PASS with the same 31 checks, its views byte for byte release 1.1's and every figure equal
(runs/19). The other commits after 2ee5404 are records and this README.

Release 1.1 is a power and area recovery of release 1.0.1 with the same function, outline, pins, constraints and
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
  and mutants (28 of 30 overall, 18 of 20 in control logic) pass in sign-off.
- Setup and hold in both modes at SS, TT and FF on extracted parasitics with 5% OCV: setup +14.6 ps, hold +6.4 ps at
  FF (route-11), which keeps the 5 ps that the top's flat timing takes from a block. The worst setup path, from
  `out1_ready` to a word clock gate in `output1`, was read on route-10 (runs/18): timing repair after the tree works
  to a 10 ps margin and left it at +14.6 ps.
- Partial-load power: 58.8% of full load at TT (limit 60%, release aim 59.0%). Idle 4.6% (limit 15%).
- Slew, capacitance and fanout; clock slew; port skew (34.2 ps on clk, 27.5 ps on pclk at SS, route-11, where
  `output1.out_valid` sits on a small control branch balanced to the latest leaves); static drop (0.75% VDD, 0.48%
  VSS against 2%); routing, DRC, LVS (ASAP7 stock-block rules), grid, macros, placement, crossings, constraints,
  exceptions and the frozen outline (21,956 um2, goal 21,500 to 22,100).
- The project's own checks on route-11 (and route-10, route-8, route-7 and route-4): scan shift through all eight
  chains (9,683 bits, no mismatch), the four-state reset simulation, the SRAM clock edges during a core reset (at
  most two a bank, `scripts/reset_edges.sh`, on the RTL), the clock report, SLVT share, gated flops, both power
  ratios and the floorplan check.
- The hand-off package (`make handoff`): the LEF leaves the keep-out open and matches the routed DEF, each corner's
  Liberty matches STA on the routed database, and the SDC's reference registers are taken from the routed block
  (`scripts/check_lef.py`, `scripts/check_views.tcl`, runs/11).
- CI (`.ci/run`) runs coverage and the database-order check, and passed in 846 s at commit bcaa798, 801 s at c6c2ddf,
  912 s at fe2f060, 813 s at f62e7f2, 981 s at 3f986d2, 513 s at 1805b31 (on the newly laid machine) 462 s at
  b25abcf (release 1.0.1), 400 s at ea7b5cf (the release 1.1 candidate, with the new RTL and flow), 410 s at
  2ee5404 (release 1.1) and 443 s at 33e4fb5 (after the merged nearest-point search).

Open:
- Detailed routing took 2 h 12 min on twelve threads (22.6 CPU hours) for route-4, 1 h 39 min (17.8 CPU hours,
  12,832 first-iteration markers) for route-6, 38 min (6.7 CPU hours, the same 12,832 markers) for route-7 and
  51 min (13,400 markers) for route-11, where `signoff help closing` gives about 50 minutes on eight cores
  for a flat design of this size. Route-4's 13,218 first-iteration markers lie in the densest rows of standard
  cells (the FFT and the lane channel), 53% on M2 and mostly its end-of-line keep-out,
  not at the macro edges or on the M5 straps (runs/11). Two trials judged on the first iteration did not cure it
  (runs/13): a site of padding beside every cell (13,644 markers) and the platform's flat global-route adjustment
  of 0.25 (17,484 markers, more wire on M2 and M3); a deeper cut of M2 and M3 capacity (g2, runs/14) took 2.5% off
  the first iteration and lowered hold at global route, and was not taken.
- Coefficient bank 0 is not accessed in the bench's workload run, so its full-load power is its idle figure and the
  SRAM idle aim (a tenth of full load) can't be measured for it. Its wrapper and clock gate are those of bank 1,
  which draws 0.129 mW at idle against 1.621 at full load (8%), but bank 0 itself was not measured in use.
- The clk skew of 60 ps at SS is over the registers. With the SRAM clock pins, clocked 40 ps ahead on purpose, the
  spread is 87 ps, and the views' insertion range starts at an SRAM pin, so a top must balance on the mean register
  arrival that the hand-off SDC's reference register marks (doc/integration.rst).
- The reset edge probe simulates the RTL only, not the routed netlist.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block rate, workload and partial | 128 cycles a block | 128 and 128 on RTL, synthesized and final netlists | signoff bench and gatesim, `+test=workload`, `+test=partial` |
| Setup at SS, func and shift, 0.909 ns, 5% OCV | slack >= 0 | +14.6 ps (func, `out1_ready` to a word clock gate in `output1`); shift +609.6 ps | route-11, release run |
| Hold at SS, TT and FF, both modes | slack >= 0; 5 ps at FF for the top | +6.4 ps at FF, +16.1 at TT, +25.1 at SS | route-11, release run |
| Port skew at port registers, clk | 5% of the period (45 ps) | 34.2 ps at SS | route-11, release run |
| Clock insertion and skew, clk at SS | at most 500 ps and 60 ps (release 1.1 aim) | 429 to 490 ps over the registers, skew 60 ps; SRAM pins 403 to 429 ps (route-7: 591 to 651, 60) | route-11, `scripts/clock_report.tcl` |
| Hold buffers | at most 2,000 after the tree (release 1.1 aim) | 1,500 after the tree, 1,637 in all (route-7: 6,205, 7,267) | route-11, stage logs |
| Cells | about 50,000 | 44,746 at synthesis, 49,059 routed | route-11, release run and `scripts/cell_stats.tcl` |
| Outline | 21,500 to 22,100 um2 | 21,956 um2, core 181.764 x 113.670 um | route-11, release run goals |
| Utilization | 52% at the start | 52% at the floorplan, 55.1% placed | route-11, `scripts/check_floorplan.tcl` and the floorplan log |
| SLVT share | at most 32% | 0.9% (429 of 49,059 cells) | route-11, `scripts/cell_stats.tcl` |
| Flops behind clock gates | at least 90% | 98.5% (7,942 of 8,059) | route-11, `scripts/cell_stats.tcl` |
| Idle power / full load (TT) | at most 15% | 4.6% (1.577 of 33.993 mW) | route-11, `scripts/power.tcl` |
| Partial load / full load (TT) | at most 60% | 58.8% (19.995 of 33.993 mW) | route-11, `scripts/power.tcl` |
| SRAM power at idle (estimate) | a tenth of full load (release 1.1 aim) | 0.129 mW each, against 1.62 at full load for the banks in use | route-11, `scripts/power.tcl` |
| Static IR drop | 2% per rail | 0.75% VDD (5.25 mV), 0.48% VSS (3.35 mV) | route-11, release run |
| Slew, capacitance, fanout | Liberty and 0.32 ns | met (worst slew 0.285 ns) | route-11, release run |
| DRC, LVS | no error beyond a stock block's | pass, pass | route-11, release run |
| Router markers, antennas | none | 0, no antenna rules in the kit | route-11, release run |

Power figures are standard-cell power at TT with bench activity; the macros have typical-only Liberty, so every figure
that includes them is an estimate. Cells and macros together draw 48.12, 29.61 and 2.48 mW at full, partial and idle
load (route-11, `scripts/power.tcl`). Signoff's total at TT is 34.4 mW, macros included (route-11, release run).

## Hand-off package

`make handoff` (also run by `make signoff`) writes `build/jerez_bis/handoff/`: the GDS, the LEF abstract, Liberty at
SS, TT and FF (each written in a session of its own, from constraints without a driving cell on the clocks), the gate
netlist, the SPEF, self-contained SDC for `func` and `shift`, a power and drop summary read from the sign-off report
and the power script, and doc/integration.rst. The SDC's reference registers for the port budgets are taken from the routed block by
`flow/handoff_sdc.tcl`. The views in `views/` are release 1.1's, written by `flow/views.tcl` on route-10 and again,
byte for byte, on route-11 (release 1.0.1 holds route-8's, which route-6 and route-7 also wrote, and release 1.0
route-4's).

## Building

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges every check named below),
Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout and Python 3 with numpy, and the ORFS ASAP7
platform in `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command of CI: lock, design, bench, coverage and mutants in `signoff` beside the flow through global placement, then the early sign-off run, the floorplan check and the database-order check |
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
`scripts/reset_xcheck.sh` (four-state reset simulation in Icarus), `scripts/reset_edges.sh` (clock edges
at the SRAM pins during a core reset, in Icarus), `scripts/check_lef.py` (the LEF abstract against
the routed DEF), `scripts/check_views.tcl` (each corner's Liberty against STA on the routed database) and
`scripts/route_markers.tcl` with `scripts/route_markers.py` (the first detailed-routing iteration's markers by layer,
rule and place), `scripts/db_compare.tcl` (two databases' cells and nets compared in sorted order, or with `ORDER=1`
in database order) and `scripts/canonical_check.tcl` (the database-order step of `flow/canonical_order.tcl` on a
placed database, and its content check against a planted fault, in CI), `scripts/clock_depth.tcl` (where each clk
sink's insertion comes from, by kind of clock cell, and the hold misses after the tree by unit and path kind),
`scripts/lib_compare.py` (two Liberty views compared table by table) and `scripts/pin_table.py` (writes
`flow/pins.txt`, the pin places that the floorplan keeps, from release 1.0.1's LEF).
