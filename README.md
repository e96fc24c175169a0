# Jerez-BIS

Jerez-BIS is the band-interleaving splitter engine of a wideband arbitrary-waveform generator. It takes 128-sample
overlap-save blocks of 12-bit I/Q samples, transforms each with a streaming 128-point FFT, cuts two 64-bin windows out
of the spectrum, and forms every output bin as a four-tap complex combination of a bin, its mirror image and the same
pair in the other window. The two sub-band streams leave on 32-bit valid/ready ports, and an APB slave loads the
offsets, enables, bin ranges and the coefficient banks. The block is one flat ASAP7 layout at 1.1 GHz (SS) with seven
SRAM macros and about 44,600 cells at synthesis.

![Placed Jerez-BIS](runs/layout.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and the review of the plan is in
doc/design_review.rst.

## Status

The figures below come from the RTL of commit f1741af (frozen since) and the flow scripts as committed; each row
names its run. Nothing is signed off yet: `signoff run` has not been run in full on a routed database.

Closed:
- Function: the bench passes all twelve runs against the reference model, with one block per 128 cycles under full and
  partial load; coverage is 100% of lines and 99.7% of branches; 28 of 30 mutants are caught overall and 18 of 20 in
  control logic (`signoff run --only lock,design,bench,coverage,mutants`).
- Floorplan, placement and the clock tree: detailed placement meets 0.909 ns at SS with ideal clocks (+70.8 ps), the
  floorplan check and `signoff run --early` pass, and the tree holds clk skew to 41 ps at SS.
- The project's own checks that can run before routing: gated flops, SLVT share, scan shift through all eight chains,
  the four-state reset simulation, and the power ratios on the placed netlist.

Open:
- Detailed routing of the first full pass had not finished when these figures were taken (1,363 router violations
  after its second iteration), so there is no final database, GDS, SPEF or hand-off view yet, and the timing, layout,
  decks, logic and gate-level checks of `signoff` have not run.
- Setup after global routing misses by 9.9 ps on one clock-gating check in the FFT.
- The power ratios are measured on the database after the clock tree with placement-estimated wires, not on the
  routed netlist. The partial-load ratio is 59.6% against 60%, so the routed figure may miss.
- Four mutants survive, each without any effect at the ports (the specification's Verification section lists them).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block rate, workload and partial | 128 cycles a block | 128 and 128 | bench, `+test=workload`, `+test=partial` |
| Setup at SS, func, 0.909 ns | WNS >= 0 | +70.8 ps placed (ideal clocks), +16.5 ps after the tree, -9.9 ps at global route | place-1, cts-1, grt-1 |
| Hold at FF | WNS >= 0 | repaired after the tree (5,748 buffers); not measured after routing | cts-1 |
| Clock skew, clk at SS | ports within 5% or 30 ps | 41 ps over all sinks, insertion 543 to 585 ps | cts-1, `scripts/clock_report.tcl` |
| Cells | about 50,000 | 44,580 at synthesis, 43,903 placed | synth-1, place-1 |
| Utilization at start | 52% | 52% of the core at the floorplan, 55.4% placed, 59% after the tree | place-1, cts-1 |
| SLVT share | at most 32% | 0% | `scripts/cell_stats.tcl` on synth-1 |
| Flops behind clock gates | at least 90% | 98.5% | `scripts/cell_stats.tcl` on synth-1 |
| Idle power / full load (TT) | at most 15% | 5.6% (1.88 of 33.51 mW) with the tree, 1.2% before it | `scripts/power.tcl` on cts-1 and place-1 |
| Partial load / full load (TT) | at most 60% | 59.6% (19.97 of 33.51 mW) with the tree, 58.5% before it | `scripts/power.tcl` on cts-1 and place-1 |
| Static IR drop | 2% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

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
