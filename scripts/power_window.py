#!/usr/bin/env python3
"""Window of the two loaded power runs (full load and one sub-band disabled).

Usage: power_window.py PERIOD_NS WORKLOAD_LOG PARTIAL_LOG

The logs are whole runs of the testbench inside scripts/power_dump.sv. Each gives its steady state ("steady state
from A ns to B ns"), the blocks over which that steady state is taken ("block period over blocks F to L") and, for
every input block, a line "- block N first C last C end C digest D" in clk cycles.

Both runs get the same input blocks at the same cycles up to the last block of the partial run. The window runs from
the input end of the first block that ends at the input after both steady states have begun, to the input end of the
partial run's last steady-state block. Input and output therefore flow through the whole window in both runs, with no
drain in either, and both runs are measured over the same input blocks on the same cycles.

Prints one line: start and end in ns, the first and the last input block wholly inside the window.
Any missing or repeated line, a difference in the input blocks, or a window under 500 ns is an error (exit 1).
"""
import re
import sys

BLOCK = re.compile(r"^- block (\d+) first (\d+) last (\d+) end (\d+) digest ([0-9a-f]{8})$")
STEADY = re.compile(r"^steady state from (\d+) ns to (\d+) ns$")
PERIOD = re.compile(r"^block period over blocks (\d+) to (\d+):")


def fail(message):
    print(f"power_window: {message}", file=sys.stderr)
    sys.exit(1)


def read_run(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    blocks = {}
    steady = []
    period = []
    for line in lines:
        if line.startswith("- block"):
            match = BLOCK.match(line)
            if not match:
                fail(f"{path}: unparsed block line: {line}")
            number, first, last, end, digest = match.groups()
            if int(number) in blocks:
                fail(f"{path}: block {number} given twice")
            blocks[int(number)] = (int(first), int(last), int(end), digest)
        elif STEADY.match(line):
            steady.append(STEADY.match(line).groups())
        elif PERIOD.match(line):
            period.append(PERIOD.match(line).groups())
    if len(steady) != 1 or len(period) != 1:
        fail(f"{path}: needs one steady-state line and one block-period line, has {len(steady)} and {len(period)}")
    if not blocks or sorted(blocks) != list(range(len(blocks))):
        fail(f"{path}: block lines missing or not numbered from 0")
    first, last = (int(value) for value in period[0])
    if not 0 <= first < last < len(blocks):
        fail(f"{path}: steady-state blocks {first} to {last} outside the {len(blocks)} blocks given")
    return blocks, first, last


def main():
    if len(sys.argv) != 4:
        fail("usage: power_window.py PERIOD_NS WORKLOAD_LOG PARTIAL_LOG")
    try:
        period_ns = float(sys.argv[1])
    except ValueError:
        fail(f"period {sys.argv[1]} is no number")
    if period_ns <= 0:
        fail(f"period {period_ns} is not positive")
    full, full_first, full_last = read_run(sys.argv[2])
    part, part_first, part_last = read_run(sys.argv[3])

    if part_last > full_last:
        fail(f"the partial run's steady state ends at block {part_last}, after the full-load run's ({full_last})")
    for block in range(part_last + 1):
        if full[block][0:2] != part[block][0:2] or full[block][3] != part[block][3]:
            fail(f"input block {block} differs between the runs: {full[block]} against {part[block]}")

    # Both steady states have begun once each run's first steady-state block has left its outputs.
    start_cycle = max(full[full_first][2], part[part_first][2])
    block = part_first
    while block <= part_last and part[block][1] < start_cycle:
        block += 1
    if block >= part_last:
        fail("no whole input block lies between the start of both steady states and the partial run's last block")
    start_ns = round(part[block][1] * period_ns)
    end_ns = round(part[part_last][1] * period_ns)
    if end_ns > full[full_last][2] * period_ns:
        fail("the window ends after the full-load run's steady state")
    if end_ns - start_ns < 500:
        fail(f"the window is {end_ns - start_ns} ns only")
    print(start_ns, end_ns, block + 1, part_last)


if __name__ == "__main__":
    main()
