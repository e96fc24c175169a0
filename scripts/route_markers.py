#!/usr/bin/env python3
"""Markers of a detailed-routing report by layer, rule and place.

Usage: route_markers.py REPORT MACROS [TILE_UM]

REPORT is the router's -output_drc file and MACROS the outline list that scripts/route_markers.tcl writes. Each
marker is counted by layer, by rule, by its distance from the nearest macro edge, and on a map of square tiles.
A report without a marker, a marker that cannot be read, or a missing file stops the script with an error.
"""

import collections
import re
import sys

MARKER = re.compile(r"^violation type:\s*(.+?)\s*$")
BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def read_markers(path):
    markers = []
    rule = None
    for number, line in enumerate(open(path), 1):
        found = MARKER.match(line.strip())
        if found:
            if rule is not None:
                sys.exit("%s:%d: marker '%s' has no box" % (path, number, rule))
            rule = found.group(1)
            continue
        found = BOX.search(line)
        if found:
            if rule is None:
                sys.exit("%s:%d: box without a marker" % (path, number))
            x0, y0, x1, y1 = (float(value) for value in found.groups()[:4])
            markers.append((rule, found.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
            rule = None
    if rule is not None:
        sys.exit("%s: marker '%s' has no box" % (path, rule))
    if not markers:
        sys.exit("%s: no marker read" % path)
    return markers


def read_outlines(path):
    die = None
    macros = []
    for line in open(path):
        words = line.split()
        if words[0] == "die":
            die = tuple(float(value) for value in words[1:5])
        elif words[0] == "macro":
            macros.append((words[1], tuple(float(value) for value in words[2:6])))
        else:
            sys.exit("%s: cannot read '%s'" % (path, line.strip()))
    if die is None:
        sys.exit("%s: no die line" % path)
    return die, macros


def edge_distance(x, y, box):
    """Distance from a point to a box's edge, negative inside."""
    x0, y0, x1, y1 = box
    if x0 <= x <= x1 and y0 <= y <= y1:
        return -min(x - x0, x1 - x, y - y0, y1 - y)
    dx = max(x0 - x, 0.0, x - x1)
    dy = max(y0 - y, 0.0, y - y1)
    return (dx * dx + dy * dy) ** 0.5


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    markers = read_markers(sys.argv[1])
    die, macros = read_outlines(sys.argv[2])
    tile = float(sys.argv[3]) if len(sys.argv) == 4 else 20.0
    total = len(markers)
    print("%d markers in %s" % (total, sys.argv[1]))

    print("\nBy layer")
    for layer, count in sorted(collections.Counter(m[1] for m in markers).items()):
        print("  %-6s %6d  %5.1f%%" % (layer, count, 100.0 * count / total))

    print("\nBy rule and layer (largest 12)")
    for (rule, layer), count in collections.Counter((m[0], m[1]) for m in markers).most_common(12):
        print("  %-40s %-6s %6d" % (rule, layer, count))

    print("\nBy distance from the nearest macro edge")
    bands = [(-1e9, 0.0, "over a macro"), (0.0, 2.0, "0 to 2 um"), (2.0, 5.0, "2 to 5 um"),
             (5.0, 10.0, "5 to 10 um"), (10.0, 1e9, "over 10 um")]
    counts = collections.Counter()
    nearest = collections.Counter()
    for rule, layer, x, y in markers:
        if macros:
            distance, name = min((edge_distance(x, y, box), name) for name, box in macros)
        else:
            distance, name = 1e9, "-"
        for low, high, label in bands:
            if low <= distance < high:
                counts[label] += 1
                if high <= 5.0:
                    nearest[name] += 1
    for low, high, label in bands:
        print("  %-14s %6d  %5.1f%%" % (label, counts[label], 100.0 * counts[label] / total))
    if nearest:
        print("  within 5 um, by macro: " + ", ".join("%s %d" % item for item in nearest.most_common()))

    print("\nMap: markers per %.0f um tile, north up (x and y of the lower left corner)" % tile)
    grid = collections.Counter((int((x - die[0]) // tile), int((y - die[1]) // tile)) for _, _, x, y in markers)
    columns = int((die[2] - die[0]) // tile) + 1
    rows = int((die[3] - die[1]) // tile) + 1
    print("  y \\ x " + "".join("%6d" % (die[0] + column * tile) for column in range(columns)))
    for row in range(rows - 1, -1, -1):
        print("  %5d " % (die[1] + row * tile) + "".join("%6d" % grid.get((column, row), 0) for column in range(columns)))


if __name__ == "__main__":
    main()
