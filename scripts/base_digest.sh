#!/bin/bash
# Base-layer digest of a routed block: scripts/base_digest.sh ODB GDS OUT_DIR
#
# Writes three files into OUT_DIR, the same bytes for the same layout:
#   instances.txt.gz  every instance, fill and taps included, as scripts/db_compare.tcl lists it, sorted
#                     (gzip -n, so the bytes carry no name or date)
#   layers.txt     LAYER/DATATYPE POLYGONS SHA256 for each GDS layer of the top cell, flattened and merged
#   digest.txt     top cell, units, counts and the SHA-256 of the two listings
# scripts/base_compare.sh compares two digests. Layers run in parallel on NUM_THREADS processes (default 4).
set -euo pipefail

fail() {
    echo "BASE DIGEST FAIL $*"
    exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

[ $# -eq 3 ] || fail "usage: scripts/base_digest.sh ODB GDS OUT_DIR"
odb=$(realpath -m "$1")
gds=$(realpath -m "$2")
out=$(realpath -m "$3")
cd "$(dirname "$0")/.."
[ -f "$odb" ] || fail "no database at $odb"
[ -s "$gds" ] || fail "no GDS at $gds"
command -v openroad > /dev/null || fail "openroad is not on PATH"
python=${PYTHON_EXE:-}
[ -n "$python" ] && [ -x "$python" ] || fail "PYTHON_EXE does not name a Python interpreter"
"$python" -c 'import klayout.db' 2> /dev/null || fail "$python has no klayout module"
threads=${NUM_THREADS:-4}
[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "NUM_THREADS is not a count: $threads"

# A failed run leaves no digest behind, old or partial
mkdir -p "$out"
rm -f "$out/instances.txt.gz" "$out/layers.txt" "$out/digest.txt"
work=$(mktemp -d "$out/.base_digest.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Instances
DIGEST_DB=$odb DIGEST_WORK=$work openroad -no_init -exit scripts/base_digest.tcl > "$work/openroad.log" 2>&1 ||
    fail "instance listing of $odb: $(grep -m1 -E '^(Error|ERROR)' "$work/openroad.log" ||
        tail -1 "$work/openroad.log")"
[ -s "$work/instances.txt" ] && [ -s "$work/block.txt" ] || fail "no instance listing from $odb"
bad=$(grep -cvE '^inst \S+ \S+ -?[0-9]+ -?[0-9]+ \S+ \S+$' "$work/instances.txt" || true)
[ "$bad" -eq 0 ] || fail "$bad lines of the instance listing do not read 'inst NAME MASTER X Y ORIENT STATUS'"
top=$(awk '$1 == "top" { print $2 }' "$work/block.txt")
dbu=$(awk '$1 == "dbu_per_micron" { print $2 }' "$work/block.txt")
instances=$(wc -l < "$work/instances.txt")
[ -n "$top" ] && [ -n "$dbu" ] || fail "no block name or units from $odb"
[ "$instances" -eq "$(awk '$1 == "instances" { print $2 }' "$work/block.txt")" ] ||
    fail "instance listing of $odb is cut short"

# Layers
# Each layer's shapes in the top cell are flattened through the whole hierarchy and merged, so the digest depends on
# the drawn geometry alone: another cell tree, cell order or shape split gives the same digest, while a moved, added
# or removed shape changes it unless it lies wholly inside other shapes of its layer (the mask is then the same).
# Texts are left out, so a layer holding only labels gets no line (on this block 1/251, 3/251, 19/251, 20/251 and
# 40/2 to 90/2); pin shapes drawn as polygons stay in. Shape properties (the DEF's net names) are dropped first,
# since shapes with different properties would not merge. A full flatten is fast enough: the routed block
# (272,000 instances with fill, 37 layers) takes 120 s on one process and 40 s on four.
if ! "$python" - "$gds" "$top" "$work" "$threads" 2> "$work/layers.log" <<'PYTHON'; then
import concurrent.futures
import hashlib
import multiprocessing
import sys

import klayout.db as db

gds, top_name, work, threads = sys.argv[1:5]

layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
if top is None or not top.is_top():
    names = ", ".join(cell.name for cell in layout.top_cells())
    sys.exit(f"the GDS has no top cell {top_name} (top cells: {names or 'none'})")


def digest(layer_index):
    shapes = top.begin_shapes_rec(layer_index)
    shapes.remove_properties()
    region = db.Region(shapes)
    region.remove_properties()
    merged = region.merged()
    count = merged.count()
    if count == 0:
        return count, ""
    # KLayout stores each contour from its lowest point in a fixed direction and sorts the holes,
    # so equal polygons give equal text, one parenthesised group each.
    text = merged.to_s(count)
    polygons = text[1:-1].split(");(")
    if len(polygons) != count or not text.startswith("(") or not text.endswith(")"):
        raise RuntimeError(f"layer {layout.get_info(layer_index)}: {len(polygons)} polygons read for {count}")
    polygons.sort()
    return count, hashlib.sha256(("\n".join(polygons) + "\n").encode()).hexdigest()


numbers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
layers = sorted(numbers, key=numbers.get)
# Workers fork from this process and share the layout read above. A worker that dies stops the whole pool here,
# where multiprocessing.Pool would wait for its lost layer for ever.
context = multiprocessing.get_context("fork")
with concurrent.futures.ProcessPoolExecutor(int(threads), mp_context=context) as pool:
    results = list(pool.map(digest, layers))

lines = []
for index, (count, sha) in zip(layers, results):
    if count:
        lines.append(f"{numbers[index][0]}/{numbers[index][1]} {count} {sha}\n")
if not lines:
    sys.exit(f"no polygon under {top_name} in {gds}")
with open(f"{work}/layers.txt", "w") as out:
    out.writelines(lines)
with open(f"{work}/gds_dbu.txt", "w") as out:
    out.write(f"{layout.dbu:.10g}\n")
PYTHON
    fail "layer digest of $gds: $(tail -1 "$work/layers.log")"
fi
[ -s "$work/layers.txt" ] || fail "no layer listing from $gds"
layers=$(wc -l < "$work/layers.txt")

{
    echo "top $top"
    echo "dbu_per_micron $dbu"
    echo "gds_dbu_um $(cat "$work/gds_dbu.txt")"
    echo "instances $instances"
    echo "layers $layers"
    echo "instances.txt $(sha256sum < "$work/instances.txt" | cut -d' ' -f1)"
    echo "layers.txt $(sha256sum < "$work/layers.txt" | cut -d' ' -f1)"
} > "$work/digest.txt"
gzip -n -9 "$work/instances.txt"
mv "$work/instances.txt.gz" "$work/layers.txt" "$work/digest.txt" "$out/"
echo "base_digest: $top, $instances instances, $layers layers in $out"
