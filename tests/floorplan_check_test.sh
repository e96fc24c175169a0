#!/bin/bash
# Bad placed databases for the floorplan check's spare-flop rules: tests/floorplan_check_test.sh PLACED_ODB SCRATCH_DIR
set -euo pipefail
cd "$(dirname "$0")/.."
good=$1
work=$2
mkdir -p "$work"
failed=0

edit() {
    local name=$1 body=$2
    cat > "$work/$name.tcl" <<TCL
read_db $good
set block [ord::get_db_block]
[\$block findNet spare_r3c6_lo] setDoNotTouch 0
$body
write_db $work/$name.odb
TCL
    openroad -no_init -exit "$work/$name.tcl" > "$work/$name.edit.log" 2>&1 ||
        { echo "BAD  $name: the edit failed, see $work/$name.edit.log"; exit 1; }
}

expect() {
    local name=$1 want=$2 db=$3
    local status=0
    DB=$db openroad -no_init -exit scripts/check_floorplan.tcl > "$work/$name.log" 2>&1 || status=$?
    if [ "$want" = pass ] && [ $status -eq 0 ]; then
        echo "ok   $name passes"
    elif [ "$want" = fail ] && [ $status -ne 0 ] && grep -q "FLOORPLAN CHECK FAIL" "$work/$name.log"; then
        echo "ok   $name fails: $(grep -m1 '^FAIL' "$work/$name.log")"
    else
        echo "BAD  $name: expected $want, exit $status"
        failed=1
    fi
}

# Spare flop with a floating D
edit spare_floating '[[$block findInst spare_r3c6_dff_0] findITerm D] disconnect'

# Spare flop read by a functional cell
edit spare_read '
set inst [$block findInst spare_r3c6_dff_0]
set net [odb::dbNet_create $block spare_test_read]
[$inst findITerm QN] connect $net
foreach other [$block getInsts] {
    if {[string match INVx* [[$other getMaster] getName]] && ![string match spare_* [$other getName]]} {
        [$other findITerm A] disconnect
        [$other findITerm A] connect $net
        break
    }
}'

# Functional flop without its scan twin
edit unscanned '
foreach inst [$block getInsts] {
    if {[string match SDFHx1* [[$inst getMaster] getName]]} {
        set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] functional_unscanned]
        foreach pin {D CLK} { [$flop findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        $flop setLocation {*}[$inst getLocation]
        $flop setPlacementStatus PLACED
        break
    }
}'

expect good pass "$good"
expect spare_floating fail "$work/spare_floating.odb"
expect spare_read fail "$work/spare_read.odb"
expect unscanned fail "$work/unscanned.odb"
exit $failed
