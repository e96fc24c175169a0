#!/bin/bash
# Mask list against small made-up layouts: tests/mask_list_test.sh
#
# Writes a few GDS files into a temporary folder (a base block, copies with one shape or label moved, an empty and
# an unreadable file), runs scripts/mask_list.py on each pair and checks the verdict, exit code and listed layers.
# Prints one line per case and stops at the first unexpected result. Needs klayout on PATH, runs in seconds.
set -euo pipefail

fail() {
    echo "MASK LIST TEST FAIL $*"
    exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

cd "$(dirname "$0")/.."
command -v klayout > /dev/null || fail "klayout is not on PATH"
work=$(mktemp -d "${TMPDIR:-/tmp}/mask_list_test.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Cases
cat > "$work/make_cases.py" <<'PYTHON'
import pya

folder = globals()["folder"]


def block(change=None):
    layout = pya.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("jerez_bis")
    cell = layout.create_cell("INVx1")

    def box(target, layer, datatype, left, bottom, right, top_edge):
        shape = pya.DBox(left, bottom, right, top_edge)
        if change and change[0] == (layer, datatype) and not change[2]:
            shape = shape.moved(change[1], 0)
        target.shapes(layout.layer(layer, datatype)).insert(shape)

    def text(target, layer, datatype, string, x, y):
        if change and change[0] == (layer, datatype) and change[2] == string:
            x += change[1]
        target.shapes(layout.layer(layer, datatype)).insert(pya.DText(string, x, y))

    box(cell, 1, 0, 0, 0, 0.216, 0.27)
    box(cell, 7, 0, 0.072, 0, 0.088, 0.27)
    box(cell, 19, 0, 0.02, 0.05, 0.196, 0.068)
    text(cell, 19, 251, "A", 0.1, 0.06)
    for x in (0, 1):
        top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(pya.DVector(x, 0))))
    box(top, 20, 0, 0, 0.5, 3, 0.518)
    box(top, 21, 0, 0.1, 0.5, 0.118, 0.518)
    box(top, 30, 0, 10, 10, 12, 10.2)
    box(top, 30, 251, 20, 0, 20.1, 0.1)
    text(top, 30, 2, "out", 20.05, 0.05)
    return layout


cases = {
    "base": None,
    "same": None,
    "metal_moved": ((30, 0), 0.5, None),
    "gate_moved": ((7, 0), 0.008, None),
    "pin_moved": ((30, 251), 0.05, None),
    "label_moved": ((30, 2), 0.01, "out"),
}
for name, change in cases.items():
    block(change).write(f"{folder}/{name}.gds")

empty = pya.Layout()
empty.create_cell("jerez_bis")
empty.write(f"{folder}/empty.gds")
PYTHON
klayout -zz -r "$work/make_cases.py" -rd folder="$work" > "$work/make_cases.log" 2>&1 ||
    { cat "$work/make_cases.log"; fail "the test layouts were not written"; }
[ -s "$work/metal_moved.gds" ] || fail "the test layouts were not written"
echo "this is not a GDS file" > "$work/garbage.gds"

# Starts the mask list on BASE against ECO under TOP in the background, with any further -rd options. Each KLayout
# start takes about two seconds, so all cases run at once and are checked afterwards.
start() {
    local name=$1 base=$2 eco=$3 top=$4
    shift 4
    local options=()
    for option in "$@"; do
        options+=(-rd "$option")
    done
    (
        status=0
        klayout -zz -r scripts/mask_list.py -rd base="$work/$base" -rd eco="$work/$eco" -rd top="$top" \
            -rd report="$work/$name.txt" "${options[@]}" > "$work/$name.log" 2>&1 || status=$?
        echo "$status" > "$work/$name.status"
    ) &
}

start equal base.gds same.gds jerez_bis
start metal_moved base.gds metal_moved.gds jerez_bis
start gate_moved base.gds gate_moved.gds jerez_bis
start pin_moved base.gds pin_moved.gds jerez_bis
start pin_allowed base.gds pin_moved.gds jerez_bis allow=30/0,30/251
start label_moved base.gds label_moved.gds jerez_bis
start missing_file base.gds no_such.gds jerez_bis
start unreadable_file base.gds garbage.gds jerez_bis
start empty_layout base.gds empty.gds jerez_bis
start wrong_top base.gds same.gds jerez
start bad_allow base.gds same.gds jerez_bis allow=20/0,M3
wait

count=0

# Checks a finished case for its exit code and a last line matching LAST, and that the report holds what was printed
check() {
    local name=$1 status=$2 last=$3 got line
    got=$(cat "$work/$name.status" 2> /dev/null || echo none)
    line=$(tail -1 "$work/$name.log")
    if [ "$got" != "$status" ] || ! [[ $line =~ $last ]]; then
        cat "$work/$name.log"
        fail "$name: exit $got and '$line', expected exit $status and '$last'"
    fi
    cmp -s "$work/$name.log" "$work/$name.txt" || fail "$name: the report file is not what was printed"
    count=$((count + 1))
    echo "case $name: exit $got, $line"
}

# Table row of a layer
row() {
    awk -v layer="$2" '$1 == layer { print }' "$work/$1.log"
}

check equal 0 "^MASK LIST PASS: 0 layers differ, all metal or via$"
[ "$(grep -c ' equal$' "$work/equal.log")" -eq 9 ] || fail "equal: not every layer is listed as equal"

# Box of 2 by 0.2 um moved 0.5 um along its length, so the XOR is two 0.5 by 0.2 um strips
check metal_moved 0 "^MASK LIST PASS: 1 layer differs, all metal or via$"
row metal_moved 30/0 | awk '$2 == "M3" && $3 == "metal" && $NF == "differs" && $6 + 0 > 0 &&
    ($6 - 0.2) ^ 2 < 1e-12 { found = 1 } END { exit !found }' ||
    fail "metal_moved: no M3 row with an XOR area of 0.2 um2: $(row metal_moved 30/0)"
[ "$(grep -cE '^[0-9]+/[0-9]+ .*differs' "$work/metal_moved.log")" -eq 1 ] ||
    fail "metal_moved: a layer other than M3 differs"

check gate_moved 1 "^MASK LIST FAIL: 1 layer differs, not allowed: 7/0( |$)"
row gate_moved 7/0 | grep -q " base .*differs, not allowed$" || fail "gate_moved: 7/0 is not listed as a base layer"

check pin_moved 1 "^MASK LIST FAIL: 1 layer differs, not allowed: 30/251 M3.PIN$"
check pin_allowed 0 "^MASK LIST PASS: 1 layer differs, all in the allow list$"
check label_moved 1 "^MASK LIST FAIL: 1 layer differs, not allowed: 30/2 M3.LABEL$"

check missing_file 1 "^MASK LIST FAIL: no eco file at .*/no_such.gds$"
check unreadable_file 1 "^MASK LIST FAIL: eco file .*/garbage.gds can't be read"
check empty_layout 1 "^MASK LIST FAIL: eco file .*/empty.gds has no shapes under jerez_bis$"
check wrong_top 1 "^MASK LIST FAIL: base file .*/base.gds has no cell jerez$"
check bad_allow 1 "^MASK LIST FAIL: allow list '20/0,M3' is not"

echo "mask_list_test: $count cases passed"
