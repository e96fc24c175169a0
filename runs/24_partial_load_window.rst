Partial-load power over equal windows: route-17 and grade-2
===========================================================

The partial-load limit compares the engine with one sub-band disabled against full load, so both power windows must
hold the same load. ``scripts/power.tcl`` took the first 2 us of each loaded run's steady state, and each steady state
ends with that run's drain: at 0.909 ns the full-load window held 118 of its run's 350 drain cycles and the partial
window all 348 of its own. The script now measures both loaded runs over one window (``scripts/power_window.py``):
from the input end of the first block that ends after both steady states have begun, to the input end of the partial
run's last steady-state block. The runs get the same input blocks on the same cycles up to that block, which the
script checks from a digest of each block's samples, so input and output flow through the whole window in both runs
and neither drains. The idle window (the quiet period, cut to 2 us) is unchanged.

Runs
----

``scripts/power.tcl`` of commit 66e46df, with the environment of ``make checks`` and ``make grade-checks`` (four
threads each, side by side), on:

- route-17's routed database and SPEF (stage inputs of 3f6c13d, runs/23), bench at 0.909 ns;
- grade-2's routed database and SPEF (stage inputs of f68e975, runs/23), grade constraints, bench at 0.800 ns;
- route-17's synthesized netlist, bench at 0.909 ns (the source of ``tests/cases/power_window``).

Each run took 10 to 14 minutes. Every bench run passed on every netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 13 13

   * - Netlist
     - First 2 us of each steady state (earlier rule)
     - Same input blocks, same cycles
     - Partial, earlier
     - Partial, now
   * - route-17, routed
     - full 5,276 to 7,276 ns, 33.740 mW; partial 5,507 to 7,252 ns, 19.959 mW
     - 5,540 to 6,937 ns (input blocks 10 to 21): 34.029 and 20.919 mW
     - 59.2%
     - 61.5%
   * - grade-2, routed
     - full 5,174 to 7,119 ns, 36.350 mW; partial 5,377 to 6,913 ns, 22.789 mW
     - 5,406 to 6,634 ns (input blocks 10 to 21): 38.323 and 23.897 mW
     - 62.7%
     - 62.4%
   * - route-17, synthesized
     - full 5,276 to 7,276 ns, 21.793 mW; partial 5,507 to 7,252 ns, 12.168 mW
     - 5,540 to 6,937 ns (input blocks 10 to 21): 22.020 and 12.760 mW
     - 55.8%
     - 57.9%

The commands of ``make checks`` and ``make grade-checks`` were then run again on the same two databases at commit
52410b5: every script passed but the power script, which failed on the partial-load ratio with the figures above to
the last digit (floorplan, clock report, scan shift with 9,666 and 9,867 bits, four-state reset, reset edges, cell
statistics, spare report, base-layer comparison; on the grade also the output testbench and the first-bin probe).

Idle is unchanged: 4.5% of full load on route-17 (1.526 mW) and 5.0% on grade-2 (1.922 mW, against the new full-load
figure). The earlier figures of the synthesized netlist come from a scratch copy of the script with the earlier rule
(runs/23); the routed ones are the earlier script's own reports.

Result
------

The 60% limit is missed on both layouts: 61.5% on the 1.1 GHz part (route-17) and 62.4% on the 1.25 GHz grade
(grade-2). ``make checks`` and ``make grade-checks`` now fail on the power script. To reach 60% at the same full-load
power, route-17 needs 0.50 mW less at partial load alone, or 1.26 mW less of power that runs at both loads; grade-2
needs 0.90 mW or 2.26 mW. No change to the RTL, constraints or flow against it was tried. Two usual savings in a
streaming FFT are already in its RTL: the feedback delay lines of 8 words or more are register files with a clock gate
on each word, and each twiddle multiplier bypasses index 0 with its operand registers held.

Where the partial-load power goes on route-17 (same window, mW at full and partial load):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - Full
     - Partial
     - Points of the 61.5
   * - FFT (runs at full rate with one sub-band)
     - 9.354
     - 9.320
     - 27.4
   * - of which the twiddle multipliers (``w128``, ``w32``, ``w8``)
     - 4.460
     - 4.460
     - 13.1
   * - of which the feedback delay lines (stages 2 to 7)
     - 2.638
     - 2.638
     - 7.8
   * - Clock tree (above the unit gates: 1.189 at every load)
     - 6.873
     - 4.621
     - 13.6
   * - Repair buffers
     - 3.758
     - 2.441
     - 7.2
   * - Lanes 0 to 3
     - 10.732
     - 2.839
     - 8.3
   * - Crossbar, coefficients, lane sum, outputs
     - 2.604
     - 1.125
     - 3.3
   * - Scheduler, ingest, spectrum store, dummy clock loads, port buffers, APB side, resets and the rest
     - 0.709
     - 0.571
     - 1.7

What does not scale with load, as the power script counts it, is 9.68 mW by unit (the FFT, scheduler, ingest, APB
side, handshake and reset synchronizers: 28.5 points) and 1.47 mW by clock network (the clock above the unit gates,
the clock gates and registers clocked every cycle: 4.3 points) at partial load, about 32.8 of the 61.5 points (the
two lists can share up to 0.14 mW of registers clocked every cycle), within the plan's budget of 38% of full load.
The rest falls from about 22.8 mW at full load to about 9.8 mW, 43%. The plan's estimate (Enables, ranges and idle,
Power) counts a quarter for the lanes (10.73 mW at full load) and half for the rest of it (about 12.1 mW), about
8.7 mW in all, so the part that scales reads about 1 mW above the estimate: the clock tree below the unit gates keeps
62% of its full-load power at partial load (3.757 of 6.030 mW), the repair buffers 65% and ``output0`` 72%. This was
read from the report, and no cause was traced.
