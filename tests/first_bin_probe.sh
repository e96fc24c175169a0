#!/bin/bash
# First bin latency of idle group reads in three bench runs at 0.8 ns: tests/first_bin_probe.sh [SOURCE_DIR]
set -euo pipefail

fail() {
    echo "FIRST BIN PROBE FAIL $*"
    exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

[ $# -le 1 ] || fail "usage: tests/first_bin_probe.sh [SOURCE_DIR]"
src=${1:+$(realpath -m "$1")}
cd "$(dirname "$0")/.."
src=${src:-$(realpath -m build/jerez_bis_1250/src)}
tests=(workload partial backpressure)
period_ns=0.8

for tool in verilator make timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
verilator --version | grep -q '^Verilator 5\.' || fail "needs Verilator 5, found $(verilator --version)"
for file in grade/unit/first_bin_probe.sv scripts/clock_gate_models.v "$src/rtl/jerez_bis.v" \
    "$src/tb/jerez_ref.sv" "$src/tb/jerez_tb.sv"; do
    [ -f "$file" ] || fail "no file $file"
done
[ -d "$src/rtl/macros" ] || fail "no folder $src/rtl/macros"
[ -d "$src/tests/cases" ] || fail "no folder $src/tests/cases"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Build
timeout 600 verilator --binary --timing --assert -j 8 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module first_bin_probe_top "-DJEREZ_CASES=\"$src/tests/cases/\"" --Mdir "$work/obj" \
    "$src"/rtl/*.v "$src"/rtl/macros/*.v scripts/clock_gate_models.v "$src/tb/jerez_ref.sv" "$src/tb/jerez_tb.sv" \
    grade/unit/first_bin_probe.sv > "$work/build.log" 2>&1 ||
    fail "verilator: $(grep -m1 '%Error' "$work/build.log" || tail -1 "$work/build.log")"

# Runs
# Failed RTL assertions don't stop a run, so that the probe still prints its count. Verilator then exits 0, and
# their %Error lines fail the run instead.
failures=0
for test in "${tests[@]}"; do
    log="$work/$test.log"
    status=0
    timeout 300 "$work/obj/Vfirst_bin_probe_top" "+test=$test" "+period_ns=$period_ns" \
        +verilator+error+limit+1000 > "$log" 2>&1 || status=$?
    grep -E '^(FIGURE|FIRST_BIN) ' "$log" | sed "s/^/$test: /" || true
    reads=$(sed -n 's/^FIRST_BIN reads \([0-9]*\) .*/\1/p' "$log" | tail -1)
    errors=$(grep -m1 '%Error' "$log" || true)
    if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' "$log" || ! grep -qx 'FIRST_BIN PASS' "$log" ||
        [ "${reads:-0}" -eq 0 ] || [ -n "$errors" ]; then
        echo "$test: $(grep -m1 -E '^BENCH (PASS|FAIL)' "$log" || echo 'no bench result')${errors:+, $errors} (exit $status)"
        failures=$((failures + 1))
    fi
done

[ $failures -eq 0 ] || fail "$failures of ${#tests[@]} runs"
echo "FIRST BIN PROBE PASS"
