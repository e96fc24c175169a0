#!/bin/bash
# Two base-layer digests compared: scripts/base_compare.sh COMMITTED_DIR BUILT_DIR [OPTIONS]
#
#   --layers-only           compare layers.txt alone
#   --instances-only        compare instances.txt.gz alone
#   --allow-layers LIST     these layers may differ, e.g. 20/0,21/0; every other layer must be equal
#
# Prints each layer as equal or differs with its polygon counts, then the instance lines that differ (the first
# 20 and a count), and ends with BASE COMPARE PASS (exit 0) or BASE COMPARE FAIL (exit 1).
#
# Layer names come from the kit: the LEF/DEF layer map in platforms/asap7/KLayout/asap7.lyt, then the layer
# table in asap7.lyp for the cell layers the map leaves out. From these, the metal and via layers are
#   metal  M1 19/0, M2 20/0, M3 30/0, M4 40/0, M5 50/0, M6 60/0, M7 70/0, M8 80/0, M9 90/0
#   via    V0 18/0, V1 21/0, V2 25/0, V3 35/0, V4 45/0, V5 55/0, V6 65/0, V7 75/0, V8 85/0, V9 95/0
# with pins on datatype 251 and labels on datatype 2 of each metal. V0 and most of M1 are drawn inside the
# standard cells, so a metal-only ECO that leaves every cell alone allows the routing stack only:
#   --allow-layers 20/0,21/0,25/0,30/0,35/0,40/0,45/0,50/0,55/0,60/0,65/0,70/0,75/0,80/0,85/0,90/0,95/0
# adding 19/0 only when the ECO draws on M1. Keep the pin layers (datatype 251) out of the list: the block's pins
# must stay where the LEF has them.
set -euo pipefail

fail() {
    echo "BASE COMPARE FAIL $*"
    exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

usage="usage: scripts/base_compare.sh COMMITTED_DIR BUILT_DIR [--layers-only|--instances-only] [--allow-layers LIST]"
[ $# -ge 2 ] || fail "$usage"
committed=$(realpath -m "$1")
built=$(realpath -m "$2")
shift 2
parts=both
allowed=""
while [ $# -gt 0 ]; do
    case $1 in
        --layers-only | --instances-only)
            [ "$parts" = both ] || fail "--layers-only and --instances-only exclude each other"
            parts=${1#--}
            parts=${parts%-only}
            ;;
        --allow-layers)
            [ $# -ge 2 ] || fail "--allow-layers needs a list"
            allowed=$2
            [[ $allowed =~ ^[0-9]+/[0-9]+(,[0-9]+/[0-9]+)*$ ]] ||
                fail "--allow-layers takes LAYER/DATATYPE pairs separated by commas, not '$allowed'"
            shift
            ;;
        *)
            fail "unknown option $1; $usage"
            ;;
    esac
    shift
done
[ -z "$allowed" ] || [ "$parts" != instances ] || fail "--allow-layers with --instances-only compares no layer"

files=()
[ "$parts" = instances ] || files+=(layers.txt)
[ "$parts" = layers ] || files+=(instances.txt.gz)
for dir in "$committed" "$built"; do
    for file in "${files[@]}"; do
        [ -s "$dir/$file" ] || fail "no $file in $dir"
    done
done

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's layer map can't be found"
kit=$FLOW_HOME/platforms/asap7/KLayout
for file in asap7.lyt asap7.lyp; do
    [ -s "$kit/$file" ] || fail "no layer map at $kit/$file"
done
command -v python3 > /dev/null || fail "python3 is not on PATH"

# The comparison exits 3 on a verdict or a bad listing, which it reports itself
status=0
python3 - "$committed" "$built" "$parts" "$allowed" "$kit/asap7.lyt" "$kit/asap7.lyp" <<'PYTHON' || status=$?
import gzip
import re
import sys
import xml.etree.ElementTree as xml

committed, built, parts, allowed, lyt, lyp = sys.argv[1:7]
allowed = {"/".join(str(int(part)) for part in pair.split("/")) for pair in allowed.split(",") if pair}
LAYER = re.compile(r"^(\d+)/(\d+) (\d+) ([0-9a-f]{64})$")
INSTANCE = re.compile(r"^inst (\S+) \S+ -?\d+ -?\d+ \S+ \S+$")


def stop(message):
    print(f"BASE COMPARE FAIL {message}")
    sys.exit(3)


def layer_names():
    names = {}
    # Cell layers from the display table, then the LEF/DEF map over them
    for props in xml.parse(lyp).getroot().iter("properties"):
        name = (props.findtext("name") or "").strip()
        match = re.match(r"^(\d+/\d+)@\d+$", (props.findtext("source") or "").strip())
        if name and match:
            names[match.group(1)] = re.sub(r"^\d+\s*/\s*\d+\s+", "", name)
    mapping = xml.parse(lyt).getroot().findtext("reader-options/lefdef/layer-map") or ""
    for name, layer in re.findall(r"'([^':]+?)\s*:\s*(\d+/\d+)'", mapping):
        names[layer] = name
    if not names:
        stop(f"no layer name read from {lyt} or {lyp}")
    return names


def read_layers(folder):
    layers = {}
    with open(f"{folder}/layers.txt") as listing:
        for number, line in enumerate(listing, 1):
            match = LAYER.match(line.rstrip("\n"))
            if not match:
                stop(f"{folder}/layers.txt line {number} does not read 'LAYER/DATATYPE POLYGONS SHA256'")
            layer = f"{int(match.group(1))}/{int(match.group(2))}"
            if layer in layers:
                stop(f"{folder}/layers.txt lists {layer} twice")
            layers[layer] = (int(match.group(3)), match.group(4))
    return layers


def read_instances(folder):
    lines = {}
    with gzip.open(f"{folder}/instances.txt.gz", "rt") as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            match = INSTANCE.match(line)
            if not match:
                stop(f"{folder}/instances.txt.gz line {number} does not read 'inst NAME MASTER X Y ORIENT STATUS'")
            if match.group(1) in lines:
                stop(f"{folder}/instances.txt.gz lists instance {match.group(1)} twice")
            lines[match.group(1)] = line
    return lines


print(f"base_compare: {committed} (committed) against {built} (built)")
failures = []

if parts != "instances":
    names = layer_names()
    old = read_layers(committed)
    new = read_layers(built)
    key = lambda layer: tuple(int(part) for part in layer.split("/"))
    for layer in sorted(set(old) | set(new), key=key):
        label = f"{layer} {names[layer]}" if layer in names else layer
        count_old = old[layer][0] if layer in old else "none"
        count_new = new[layer][0] if layer in new else "none"
        if old.get(layer) == new.get(layer):
            print(f"  layer {label:<22} equal, polygons {count_old}")
            continue
        verdict = "differs (allowed)" if layer in allowed else "differs"
        print(f"  layer {label:<22} {verdict}, polygons {count_old} against {count_new}")
        if layer not in allowed:
            failures.append(f"layer {layer}")
    for layer in sorted(allowed - set(old) - set(new), key=key):
        print(f"  allowed layer {layer} is in neither digest")

if parts != "layers":
    old = read_instances(committed)
    new = read_instances(built)
    changed = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
    print(f"  instances: {len(old)} against {len(new)}, {len(changed)} differ")
    shown = 0
    for name in changed:
        for sign, lines in (("-", old), ("+", new)):
            if name in lines and shown < 20:
                print(f"    {sign} {lines[name]}")
                shown += 1
    if shown < sum((name in old) + (name in new) for name in changed):
        print("    ... (first 20 lines; - committed, + built)")
    if changed:
        failures.append(f"{len(changed)} instance" + ("s" if len(changed) > 1 else ""))

if failures:
    stop("differs: " + ", ".join(failures))
print("BASE COMPARE PASS")
PYTHON
[ "$status" -eq 0 ] || [ "$status" -eq 3 ] || fail "the comparison stopped with exit $status"
[ "$status" -eq 0 ] || exit 1
