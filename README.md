# Jerez-BIS

Jerez-BIS is the band-interleaving splitter engine of a wideband arbitrary-waveform generator. It takes 128-sample
overlap-save blocks of 12-bit I/Q samples, transforms each with a streaming 128-point FFT, cuts two 64-bin windows out
of the spectrum, and forms every output bin as a four-tap complex combination of a bin, its mirror image and the same
pair in the other window. The two sub-band streams leave on 32-bit valid/ready ports, and an APB slave loads the
offsets, enables, bin ranges and the coefficient banks. The block is one flat ASAP7 layout at 1.1 GHz (SS) with seven
SRAM macros and about 44,600 cells at synthesis.

![Routed Jerez-BIS (route-1)](runs/layout.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and the review of the plan is in
doc/design_review.rst.

## Status

The block is not signed off. The figures below come from the RTL of commit f1741af (frozen since) and the layout
route-1, which was built with the flow scripts of commit 5f403c5, its two clock pins moved inside the die by hand before
detailed routing; each row names its run in runs/. Route-1 is a routed, filled and streamed database with no router
marker. The full `signoff run` on it (figures in runs/signoff.csv) passed 24 checks (equivalence, rtl, gate
simulation, coverage, mutants, crossings, structure, routing, DRC, LVS, grid, placement, macros, power and more) and
failed on four: ir, slack (hold), clocks and electrical, each listed in signoff/pending with its figure and cause.

Closed:
- Function: the bench passes all twelve runs against the reference model, with one block per 128 cycles under full and
  partial load; coverage is 100% of lines and 99.7% of branches; 28 of 30 mutants are caught overall and 18 of 20 in
  control logic.
- Setup at SS in both modes on extracted parasitics, DRC and LVS (ASAP7 stock-block rules), routing, equivalence,
  crossings and gate-level simulation of the routed netlist.
- The project's own checks: the power ratios on the routed netlist, gated flops, SLVT share, scan shift through all
  eight chains, the four-state reset simulation, the clock report and the floorplan check (on the placed database).
- CI (`.ci/run`) passes in about 23.5 minutes on four threads, over the 20-minute aim, mostly in mutants.

Open (signoff/pending):
- Hold at FF misses by 8.8 ps on 45 scan-in endpoints. The scripted swap ECO (flow/eco.tcl) leaves 2 endpoints at
  -2.8 ps (eco-1), and the GDS streamed from it lost four M2 shapes, so route-1 stays the reference layout.
- The committed flow is newer than the one that built route-1: the clock tree script now buffers the ring clock pins
  and trims early branches, global routing repairs timing, and the final stage starts from the ECO database. These
  changes were checked up to the clock tree on placement estimates only; a full rebuild with them has not been run.
- Static IR drop is 3.67% against 2%, at the east bank column under the keep-out, which only the M8/M9 straps feed.
  It needs a denser grid there and a new run from the power grid.
- Slew: two clock gates drive the ring macro's clock pins at 0.40 ns (0.32 allowed), and nine register clock pins
  see 110 ps at TT (60 allowed).
- The hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) were written once, from the ECO database, and
  nothing has checked them against the layout. `make signoff` has not been run from a clean checkout.
- Four mutants survive, each without any effect at the ports (the specification's Verification section lists them).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block rate, workload and partial | 128 cycles a block | 128 and 128 | bench, `+test=workload`, `+test=partial` |
| Setup at SS, func and shift, 0.909 ns, 5% OCV | slack >= 0 | +14.9 ps | route-1, signoff |
| Hold at FF, both modes | slack >= 0 | -8.8 ps (45 endpoints); -2.8 ps (2 endpoints) after the swap ECO | route-1 and eco-1, signoff |
| Port skew at port registers | 5% of the period or 30 ps | 23.9 ps | route-1, signoff |
| Clock skew and insertion, clk at SS | | 55 ps, 519 to 574 ps (macros 540 to 563) | route-1, `scripts/clock_report.tcl` |
| Cells | about 50,000 | 44,580 at synthesis, 51,678 placed after the tree and repair | synth-1, route-1 |
| Utilization | 52% at the start | 52% at the floorplan, 55.4% placed, 59.2% routed | place-1, route-1 |
| SLVT share | at most 32% | 0.7% (377 of 51,676 cells) | route-1, `scripts/cell_stats.tcl` |
| Flops behind clock gates | at least 90% | 98.5% | route-1, `scripts/cell_stats.tcl` |
| Idle power / full load (TT) | at most 15% | 6.0% (2.08 of 34.40 mW) | route-1, `scripts/power.tcl` |
| Partial load / full load (TT) | at most 60% | 59.7% (20.53 of 34.40 mW) | route-1, `scripts/power.tcl` |
| Static IR drop | 2% per rail | 3.67% VDD, 3.52% VSS | route-1, signoff |
| DRC, LVS | no error beyond a stock block's | pass, pass | route-1, signoff |
| Router markers, antennas | none | 0, no antenna rules in the kit | route-1, signoff |

Power figures are standard-cell power at TT with bench activity; the macros have typical-only Liberty, so every figure
that includes them is an estimate.

## Building

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges every check named below),
Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout and Python 3 with numpy, and the ORFS ASAP7
platform in `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command of CI: lock, design, bench and mutants in `signoff`, the flow through global placement, the early sign-off run and the floorplan check |
| `make detail` | synthesis, floorplan, power grid, scan stitching, placement, repair and detailed placement |
| `make final` / `make gds` | clock tree, routing, fill, the final database and the GDS |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/jerez_bis.toml` and the project's own scripts |
| `python3 model/jerez_model.py --selftest` | the reference model against numpy |
| `python3 model/jerez_model.py --cases tests/cases` | writes the vector cases again |

`build/` holds every generated file and can be a link to a cache folder. A stage reruns when the content of its inputs
changes. Thread counts are pinned (`NUM_THREADS`, default 4; detailed routing uses `ROUTE_THREADS`, default 8).

The project's own scripts cover what `signoff` does not measure: `scripts/cell_stats.tcl` (cells by unit, SLVT share,
gated-flop share), `scripts/power.tcl` (full, partial and idle power at TT from bench activity),
`scripts/clock_report.tcl` (insertion delay and skew), `scripts/region_util.tcl` (utilization by region),
`scripts/check_floorplan.tcl` (floorplan and scan targets, in CI), `scripts/scan_shift.sh` (shift through every chain)
and `scripts/reset_xcheck.sh` (four-state reset simulation in Icarus).
