#!/bin/bash
# Unit test of jerez_output in Icarus over three seeds: tests/grade_output_test.sh [RTL_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "OUTPUT TEST FAIL $*"
    exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

rtl=${1:-build/jerez_bis_1250/src/rtl}
seeds=(1 20 333)
for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in grade/unit/output_tb.sv scripts/clock_gate_models.v "$rtl/jerez_output.v" "$rtl/jerez_clock_gate.v"; do
    [ -f "$file" ] || fail "no file $file"
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Build
timeout 120 iverilog -g2012 -o "$work/sim.vvp" -s output_tb grade/unit/output_tb.sv scripts/clock_gate_models.v \
    "$rtl/jerez_output.v" "$rtl/jerez_clock_gate.v" > "$work/build.log" 2>&1 ||
    fail "iverilog: $(grep -m1 -i 'error' "$work/build.log" || tail -1 "$work/build.log")"

# Seeds
# A failed RTL assertion only prints an ERROR line in Icarus, so those lines fail the run as well.
failures=0
for seed in "${seeds[@]}"; do
    status=0
    timeout 60 vvp -n "$work/sim.vvp" "+seed=$seed" > "$work/sim_$seed.log" 2>&1 || status=$?
    result=$(grep -E '^UNIT (PASS|FAIL)' "$work/sim_$seed.log" | tail -1 || true)
    errors=$(grep -m1 -E '^(ERROR|FATAL)' "$work/sim_$seed.log" || true)
    if [ $status -eq 0 ] && [ "$result" = "UNIT PASS" ] && [ -z "$errors" ]; then
        echo "seed $seed: $result"
    else
        echo "seed $seed: ${result:-no result}${errors:+, $errors} (exit $status)"
        failures=$((failures + 1))
    fi
done

[ $failures -eq 0 ] || fail "$failures of ${#seeds[@]} seeds"
echo "OUTPUT TEST PASS"
