#!/usr/bin/env python3
"""Standard-cell power by unit and by clock network (scripts/power_breakdown.py WORK_DIR FULL PARTIAL IDLE)."""

import json
import os
import re
import sys

# Cells without a unit in their name
NAMED_GROUPS = [
    ("clock tree", re.compile(r"(clkbuf|delaybuf|clock_trim)_")),
    ("dummy clock loads", re.compile(r"clkload\d+$")),
    ("repair buffers", re.compile(r"(hold|rebuffer|place|wire|max_length|load_slew|split)\d+$")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
]

CLOCK_PLACES = [
    "clock tree above gates",
    "clock gates",
    "clock tree below gates",
    "dummy clock loads",
    "registers, ungated clock",
    "registers, gated clock",
    "other logic",
]

# A group counts as not scaling when its partial-load power is at least this share of its full-load power.
NOT_SCALING = 0.8

# The instance figures are rounded to seven digits, so their sum can differ slightly from the design figure.
TOLERANCE = 1e-3


def fail(message):
    sys.exit(f"power breakdown: {message}")


def unit_of(name, cell):
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    for group, pattern in NAMED_GROUPS:
        if pattern.match(name):
            return group
    if "." in name:
        return name.split(".", 1)[0]
    return "top"


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"no instance list {path}")
    instances = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[2] not in ("cell", "macro") or fields[3] not in CLOCK_PLACES:
                fail(f"{path}:{number}: unparseable line {line.strip()!r}")
            name, cell, kind, clock_place = fields
            if name in instances:
                fail(f"{path}:{number}: {name} listed twice")
            instances[name] = (cell, kind, clock_place)
    if not instances:
        fail(f"{path} lists no instances")
    return instances


def read_json(path):
    if not os.path.isfile(path):
        fail(f"no power report {path}")
    with open(path) as file:
        text = file.read()
    # OpenSTA writes escaped names (bus\[3\]) without doubling the backslash, which JSON does not allow.
    try:
        return json.loads(text.replace("\\", "\\\\"))
    except ValueError as error:
        fail(f"{path} does not parse: {error}")


def figure(record, key, path):
    value = record.get(key) if isinstance(record, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        fail(f"{path}: no number for {key} in {record!r}")
    return value


def design_power(path):
    report = read_json(path)
    if not isinstance(report, dict):
        fail(f"{path} is no design power report")
    total = figure(report.get("Total"), "total", path)
    macro = figure(report.get("Macro"), "total", path)
    return total - macro, macro


def run_power(work_dir, run, instances):
    path = os.path.join(work_dir, f"{run}.instances.json")
    report = read_json(path)
    if not isinstance(report, list) or not report:
        fail(f"{path} holds no instance records")
    power = {}
    spare_leakage = 0.0
    for record in report:
        name = record.get("name") if isinstance(record, dict) else None
        if not isinstance(name, str):
            fail(f"{path}: record without a name {record!r}")
        total = figure(record, "total", path)
        for key in ("internal", "switching", "leakage"):
            figure(record, key, path)
        if name.startswith("spare_"):
            spare_leakage += figure(record, "leakage", path) * 1e3
        if name in power:
            fail(f"{path}: {name} reported twice")
        if name not in instances:
            if total != 0:
                fail(f"{path}: {name} draws {total:g} W but is not in the instance list")
            continue
        power[name] = total * 1e3
    missing = [name for name in instances if name not in power]
    if missing:
        fail(f"{path} misses {len(missing)} instances, such as {missing[0]}")

    # Both sums must match the design report, so that no instance is lost or counted twice.
    cells, macros = design_power(os.path.join(work_dir, f"{run}.power.json"))
    cells *= 1e3
    macros *= 1e3
    if cells <= 0:
        fail(f"run {run} has no standard-cell power")
    cell_sum = sum(value for name, value in power.items() if instances[name][1] == "cell")
    macro_sum = sum(value for name, value in power.items() if instances[name][1] == "macro")
    for label, found, expected in (("cell", cell_sum, cells), ("macro", macro_sum, macros)):
        if abs(found - expected) > TOLERANCE * max(expected, cells):
            fail(f"run {run}: {label} instances add up to {found:.3f} mW, the design report gives {expected:.3f} mW")
    return power, cells, spare_leakage


def table(title, groups, runs, totals, order):
    lines = [title, f"{'group':<26}" + "".join(f"{run:>18}" for run in runs)]
    for group in order:
        line = f"{group:<26}"
        for run in runs:
            value = groups[run].get(group, 0.0)
            line += f"{value:10.3f} {100 * value / totals[run]:6.1f}%"
        lines.append(line)
    lines.append(f"{'total':<26}" + "".join(f"{totals[run]:10.3f} {100.0:6.1f}%" for run in runs))
    return lines


def not_scaling(label, groups, runs, totals):
    full, partial = runs[0], runs[1]
    items = []
    partial_sum = 0.0
    for group in sorted(groups[full], key=lambda group: -groups[full][group]):
        # Groups that round to nothing at full load are left out of the line.
        if groups[full][group] < 0.0005 or groups[partial].get(group, 0.0) < NOT_SCALING * groups[full][group]:
            continue
        figures = "/".join(f"{groups[run].get(group, 0.0):.3f}" for run in runs)
        points = 100 * groups[partial].get(group, 0.0) / totals[full]
        items.append(f"{group} {figures} ({points:.1f})")
        partial_sum += groups[partial].get(group, 0.0)
    if not items:
        return f"not scaling by {label}: none"
    return (f"not scaling by {label} ({'/'.join(runs)} mW, points of the partial ratio): " + ", ".join(items)
            + f"; {partial_sum:.3f} mW at partial load, {100 * partial_sum / totals[full]:.1f} of the"
            + f" {100 * totals[partial] / totals[full]:.1f} points")


def main():
    if len(sys.argv) != 5:
        fail("usage: power_breakdown.py WORK_DIR FULL PARTIAL IDLE")
    work_dir, runs = sys.argv[1], sys.argv[2:]
    instances = read_instances(os.path.join(work_dir, "instances.txt"))

    by_unit, by_clock, macros, totals, spare_leakage = {}, {}, {}, {}, {}
    for run in runs:
        power, totals[run], spare_leakage[run] = run_power(work_dir, run, instances)
        by_unit[run], by_clock[run], macros[run] = {}, {}, {}
        for name, value in power.items():
            cell, kind, clock_place = instances[name]
            if kind == "macro":
                macros[run][name] = value
                continue
            unit = unit_of(name, cell)
            by_unit[run][unit] = by_unit[run].get(unit, 0.0) + value
            by_clock[run][clock_place] = by_clock[run].get(clock_place, 0.0) + value

    full = runs[0]
    units = sorted(by_unit[full], key=lambda unit: -by_unit[full][unit])
    places = [place for place in CLOCK_PLACES if any(place in by_clock[run] for run in runs)]
    lines = table("Standard-cell power by unit (mW, share of cell power)", by_unit, runs, totals, units)
    lines.append("spare cells' leakage (mW): " + ", ".join(f"{run} {spare_leakage[run]:.4f}" for run in runs))
    lines.append("")
    lines += table("Standard-cell power by clock network (mW, share of cell power)", by_clock, runs, totals, places)
    lines.append("")
    lines.append("Macro power (mW)")
    lines.append(f"{'instance':<26}" + "".join(f"{run:>10}" for run in runs))
    for name in sorted(macros[full]):
        lines.append(f"{name:<26}" + "".join(f"{macros[run][name]:10.3f}" for run in runs))
    lines.append("")
    lines.append(not_scaling("unit", by_unit, runs, totals))
    lines.append(not_scaling("clock network", by_clock, runs, totals))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
