#!/bin/bash
# APB link against APB resets alone, tb/unit/link_tb.sv under Icarus: tests/link_test.sh [SOURCE_DIR]
# SOURCE_DIR holds the rtl folder to test (default: this project, or a patched copy such as build/jerez_bis_1250/src).
set -euo pipefail

fail() {
    echo "LINK TEST FAIL $*"
    exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

[ $# -le 1 ] || fail "usage: tests/link_test.sh [SOURCE_DIR]"
src=${1:+$(realpath -m "$1")}
cd "$(dirname "$0")/.."
src=${src:-$(pwd)}

for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
units=(jerez_apb jerez_handshake jerez_coef jerez_coef_ram jerez_clock_gate jerez_sync jerez_reset_sync)
files=(scripts/clock_gate_models.v)
for unit in "${units[@]}"; do
    files+=("$src/rtl/$unit.v")
done
files+=("$src/rtl/macros/fakeram7_64x256.v" tb/unit/link_tb.sv)
for file in "${files[@]}"; do
    [ -f "$file" ] || fail "no file $file"
done

work=$(mktemp -d "${TMPDIR:-/tmp}/link_test.XXXXXX")
trap 'rm -rf "$work"' EXIT
start=$(date +%s%N)

# Build and run
timeout 120 iverilog -g2012 -s link_tb -o "$work/link_tb" "${files[@]}" > "$work/build.log" 2>&1 ||
    fail "iverilog: $(grep -m1 -i 'error' "$work/build.log" || tail -1 "$work/build.log")"
status=0
timeout 300 vvp -n "$work/link_tb" > "$work/run.log" 2>&1 || status=$?
elapsed=$((($(date +%s%N) - start) / 100000000))
seconds="$((elapsed / 10)).$((elapsed % 10))"

# Verdict
# An assertion of the RTL prints ERROR under vvp and the run goes on, so such a line fails the test as well.
grep '^LINK FAIL' "$work/run.log" | head -20 || true
resets=$(sed -n 's/^\([0-9]*\) resets, \([0-9]*\) with .*/\1 resets, \2 with apb_alive one clk edge late/p' \
    "$work/run.log")
changed=$(sed -n 's/^\([0-9]*\) resets changed .*/\1/p' "$work/run.log")
assertion=$(grep -m1 '^ERROR' "$work/run.log" || true)
if [ $status -ne 0 ] || ! grep -qx 'LINK PASS' "$work/run.log" || [ -n "$assertion" ] || [ -z "$resets" ]; then
    fail "${resets:-no summary}, ${changed:-?} changed a bank or the bank selection${assertion:+, $assertion}" \
        "(exit $status, $seconds s)"
fi
echo "LINK TEST PASS $resets, none changed a bank or the bank selection ($seconds s)"
