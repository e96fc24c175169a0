#!/bin/bash
# Base-layer digest against bad inputs: tests/base_digest_test.sh ODB GDS [WORK_DIR]
#
# Digests the routed block twice (the bytes must match), then builds bad inputs that must each fail: a GDS with one
# shape moved on a base layer, the same on a metal layer (which passes only with that layer allowed), an instance
# listing with one line changed, a missing GDS, a GDS without the top cell and a database without instances.
set -euo pipefail

fail() {
    echo "BASE DIGEST TEST FAIL $*"
    exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: tests/base_digest_test.sh ODB GDS [WORK_DIR]"
odb=$(realpath -m "$1")
gds=$(realpath -m "$2")
cd "$(dirname "$0")/.."
work=$(realpath -m "${3:-${CHECK_DIR:-build/checks}/base_digest}")
[ -f "$odb" ] || fail "no database at $odb"
[ -f "$gds" ] || fail "no GDS at $gds"
[ -n "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE is not set"
base_layer=11/0
metal_layer=20/0

mkdir -p "$work"
for old in good again bad bad_metal bad_instances no_top logs; do
    rm -rf "${work:?}/$old" "$work/$old.gds"
done
rm -f "$work/empty.odb" "$work/empty_db.tcl"
mkdir "$work/logs"

# Runs a step that must pass, keeping its output in WORK_DIR/logs/NAME.log
expect_pass() {
    local name=$1
    shift
    "$@" > "$work/logs/$name.log" 2>&1 || { tail -20 "$work/logs/$name.log"; fail "$name failed on a good input"; }
    echo "pass as expected: $name: $(tail -1 "$work/logs/$name.log")"
}

# Runs a step that must fail with a line matching REASON; a pass or another failure is a test failure
expect_fail() {
    local name=$1 reason=$2
    shift 2
    if "$@" > "$work/logs/$name.log" 2>&1; then
        tail -20 "$work/logs/$name.log"
        fail "$name passed on a bad input"
    fi
    grep -qE "$reason" "$work/logs/$name.log" ||
        { tail -5 "$work/logs/$name.log"; fail "$name failed, but not on '$reason'"; }
    echo "fail as expected: $name: $(tail -1 "$work/logs/$name.log")"
}

# Lines of a comparison that name a difference
differences() {
    grep -E '^  layer .* differs|instances: |^    [-+.]' "$1" | sed 's/^/    /' || true
}

# Moves one shape on a layer by 10 nm: the first shape under the top cell whose move changes the merged layer, since
# a shape inside others leaves the mask as it was. The instance holding it is flattened into the top cell first, so
# that only this one placement changes and the other layers of that instance keep their geometry in another
# hierarchy.
move_shape() {
    "$PYTHON_EXE" - "$@" <<'PYTHON'
import sys

import klayout.db as db

source, target, top_name, layer = sys.argv[1:5]
number, datatype = (int(part) for part in layer.split("/"))


def merged(top, index):
    shapes = top.begin_shapes_rec(index)
    shapes.remove_properties()
    return db.Region(shapes).merged()


def attempt(skip):
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    index = layout.find_layer(number, datatype)
    if top is None or index is None:
        sys.exit(f"no cell {top_name} or no layer {layer} in {source}")
    before = merged(top, index)
    shapes = top.begin_shapes_rec(index)
    for _ in range(skip):
        shapes.next()
    if shapes.at_end():
        sys.exit(f"no shape on {layer} whose move changes the merged layer")
    polygon = shapes.shape().polygon.transformed(shapes.trans())
    path = shapes.path()
    held = "in the top cell"
    if path:
        instance = path[0].inst()
        held = f"in instance {instance.property(1)} of {instance.cell.name}, flattened"
        # KLayout stops with an internal error when the next merge walks the unsorted instance list
        instance.flatten()
        layout.update()
    found = [shape for shape in top.shapes(index).each() if shape.polygon == polygon]
    if not found:
        sys.exit(f"shape {polygon} not found in {top_name} after the flatten")
    step = db.Trans(round(0.010 / layout.dbu), 0)
    found[0].transform(step)
    if (merged(top, index) ^ before).is_empty():
        return False
    layout.update()
    layout.write(target)
    print(f"moved {polygon} on {layer} by {step.disp} dbu ({held})")
    return True


for skip in range(20):
    if attempt(skip):
        sys.exit(0)
sys.exit(f"none of the first 20 shapes on {layer} changes the merged layer when moved")
PYTHON
}

echo "base digest test: $odb, $gds, work in $work"

# Same bytes twice
expect_pass digest_good scripts/base_digest.sh "$odb" "$gds" "$work/good"
expect_pass digest_again scripts/base_digest.sh "$odb" "$gds" "$work/again"
for file in instances.txt.gz layers.txt digest.txt; do
    cmp "$work/good/$file" "$work/again/$file" || fail "two digests of the same block differ in $file"
done
echo "pass as expected: two digests are byte for byte equal"
top=$(awk '$1 == "top" { print $2 }' "$work/good/digest.txt")

# (a) One shape moved on a base layer
expect_pass edit_base move_shape "$gds" "$work/bad.gds" "$top" "$base_layer"
expect_pass digest_bad scripts/base_digest.sh "$odb" "$work/bad.gds" "$work/bad"
expect_fail compare_base "^BASE COMPARE FAIL differs: layer $base_layer\$" \
    scripts/base_compare.sh "$work/good" "$work/bad"
differences "$work/logs/compare_base.log"
expect_fail compare_base_allowed "^BASE COMPARE FAIL differs: layer $base_layer\$" \
    scripts/base_compare.sh "$work/good" "$work/bad" --allow-layers "$metal_layer"

# (b) The same on a metal layer, allowed or not
expect_pass edit_metal move_shape "$gds" "$work/bad_metal.gds" "$top" "$metal_layer"
expect_pass digest_bad_metal scripts/base_digest.sh "$odb" "$work/bad_metal.gds" "$work/bad_metal"
expect_fail compare_metal "^BASE COMPARE FAIL differs: layer $metal_layer\$" \
    scripts/base_compare.sh "$work/good" "$work/bad_metal"
differences "$work/logs/compare_metal.log"
expect_pass compare_metal_allowed scripts/base_compare.sh "$work/good" "$work/bad_metal" \
    --allow-layers "$metal_layer"
differences "$work/logs/compare_metal_allowed.log"
grep -qE "^  layer $metal_layer .* differs \(allowed\)," "$work/logs/compare_metal_allowed.log" ||
    fail "compare_metal_allowed does not report layer $metal_layer as allowed"

# (c) One instance line changed
mkdir -p "$work/bad_instances"
cp "$work/good/layers.txt" "$work/good/digest.txt" "$work/bad_instances/"
gzip -dc "$work/good/instances.txt.gz" | awk 'NR == 1 { $4 += 1 } { print }' | gzip -n > "$work/bad_instances/instances.txt.gz"
expect_fail compare_instances "^BASE COMPARE FAIL differs: 1 instance\$" \
    scripts/base_compare.sh "$work/good" "$work/bad_instances" --instances-only
differences "$work/logs/compare_instances.log"
expect_fail compare_instances_all "^BASE COMPARE FAIL differs: 1 instance\$" \
    scripts/base_compare.sh "$work/good" "$work/bad_instances"

# Digest inputs that can't be read
expect_fail digest_no_gds "^BASE DIGEST FAIL no GDS" scripts/base_digest.sh "$odb" "$work/no_such.gds" "$work/no_top"
"$PYTHON_EXE" -c '
import sys
import klayout.db as db
layout = db.Layout()
layout.create_cell("other").shapes(layout.layer(11, 0)).insert(db.Box(0, 0, 100, 100))
layout.write(sys.argv[1])
' "$work/no_top.gds"
expect_fail digest_no_top "^BASE DIGEST FAIL .*no top cell" \
    scripts/base_digest.sh "$odb" "$work/no_top.gds" "$work/no_top"
[ ! -e "$work/no_top/layers.txt" ] || fail "a failed digest left a listing in $work/no_top"
cat > "$work/empty_db.tcl" <<'TCL'
set db [odb::dbDatabase_create]
set chip [odb::dbChip_create $db [odb::dbTech_create $db tech]]
odb::dbBlock_create $chip empty
odb::write_db $db $::env(EMPTY_DB)
TCL
EMPTY_DB=$work/empty.odb openroad -no_init -exit "$work/empty_db.tcl" > "$work/logs/empty_db.log" 2>&1 ||
    fail "no empty database written (see $work/logs/empty_db.log)"
expect_fail digest_no_instances "^BASE DIGEST FAIL .*has no instance" \
    scripts/base_digest.sh "$work/empty.odb" "$gds" "$work/no_top"

echo "BASE DIGEST TEST PASS"
