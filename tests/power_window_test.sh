#!/bin/bash
# Window of the loaded power runs (scripts/power_window.py) on logs in tests/cases/power_window: tests/power_window_test.sh
# The logs are excerpts of whole workload and partial runs of the synthesized 1.1 GHz netlist at 0.909 ns inside
# scripts/power_dump.sv (the steady-state lines and the block lines). The window must be the input end of block 9 to
# the input end of block 21 (cycles 6095 and 7631), and each bad copy of the logs must be refused.
set -uo pipefail

fail() {
    echo "POWER WINDOW TEST FAIL $*"
    exit 1
}

cd "$(dirname "$0")/.."
cases=tests/cases/power_window
for file in scripts/power_window.py $cases/workload.log $cases/partial.log; do
    [ -f "$file" ] || fail "no file $file"
done
command -v python3 > /dev/null || fail "python3 is not on PATH"
work=$(mktemp -d "${TMPDIR:-/tmp}/power_window.XXXXXX")
trap 'rm -rf "$work"' EXIT

got=$(python3 scripts/power_window.py 0.909 $cases/workload.log $cases/partial.log) || fail "good logs refused"
[ "$got" = "5540 6937 10 21" ] || fail "good logs: window '$got', expected '5540 6937 10 21'"
echo "good logs: window $got"

# Each bad copy changes one file with one sed expression, and must be refused with exit 1.
refused=0
bad() {
    local name=$1 run=$2 expression=$3 period=${4:-0.909}
    cp $cases/workload.log $cases/partial.log "$work/"
    sed -i -E "$expression" "$work/$run.log"
    if cmp -s "$work/$run.log" "$cases/$run.log"; then
        fail "bad copy '$name' is equal to the good log"
    fi
    if python3 scripts/power_window.py "$period" "$work/workload.log" "$work/partial.log" > "$work/out" 2> "$work/err"; then
        fail "bad copy '$name' accepted: $(cat "$work/out")"
    fi
    echo "refused $name: $(cat "$work/err")"
    refused=$((refused + 1))
}
bad "other samples in block 12" partial 's/^(- block 12 .* digest )[0-9a-f]{8}$/\100000000/'
bad "block 15 one cycle later" partial 's/^- block 15 first ([0-9]+)/- block 15 first 1\1/'
bad "no steady-state line" workload '/^steady state/d'
bad "two steady-state lines" partial 's/^(steady state .*)$/\1\n\1/'
bad "no block-period line" partial '/^block period/d'
bad "block 7 missing" workload '/^- block 7 /d'
bad "unparsed block line" partial 's/^(- block 3 .*) digest /\1 hash /'
bad "full-load steady state ends before the partial run's" workload 's/^block period over blocks 4 to 23/block period over blocks 4 to 20/'
bad "period zero" workload 's/^test workload$/test  workload/' 0
bad "steady state too late for a window" workload 's/^block period over blocks 4 to 23/block period over blocks 20 to 23/'
[ $refused -eq 10 ] || fail "$refused bad copies refused, expected 10"
echo "POWER WINDOW TEST PASS"
