#!/bin/bash
# Constraint check against bad copies of the 1.25 GHz grade's constraints: tests/check_constraints_test.sh NETLIST
#
# NETLIST is the grade's synthesized netlist. Runs scripts/check_constraints.tcl with grade/func.sdc, which must
# pass, and with three bad copies, each of which must fail: a lookup that matches no port, the output budgets of the
# out0 stream left out (unconstrained endpoints), and the clk definition left out (no clock). Prints one line per
# case and stops at the first unexpected result. Needs openroad on PATH.
set -euo pipefail

fail() {
    echo "CONSTRAINT CHECK TEST FAIL $*"
    exit 1
}

cd "$(dirname "$0")/.."
netlist=${1:?netlist}
[ -f "$netlist" ] || fail "no netlist $netlist"
command -v openroad > /dev/null || fail "openroad is not on PATH"
work=$(mktemp -d "${TMPDIR:-/tmp}/check_constraints_test.XXXXXX")
trap 'rm -rf "$work"' EXIT

sdc=grade/func.sdc
grep -q 'get_ports {out0_data\* out0_valid out1_data\* out1_valid}' "$sdc" || fail "no output budget line in $sdc"
grep -q '^create_clock -name clk ' "$sdc" || fail "no clk definition in $sdc"
sed 's/get_ports {in_data\* in_valid}\]$/get_ports {in_data* in_valid in_strobe}]/' "$sdc" > "$work/unmatched.sdc"
sed '/get_ports {out0_data\* out0_valid out1_data\* out1_valid}/d' "$sdc" > "$work/unconstrained.sdc"
sed '/^create_clock -name clk /d; s/set core \[at_mean_arrival clk\]/set core [at_mean_arrival pclk]/; s/ -from \[get_clocks clk\]/ -from [get_clocks pclk]/; s/ -to \[get_clocks clk\]/ -to [get_clocks pclk]/' \
    "$sdc" > "$work/noclock.sdc"
for copy in unmatched unconstrained noclock; do
    cmp -s "$sdc" "$work/$copy.sdc" && fail "the $copy copy is unchanged"
done

run() {
    CHECK_NETLIST="$netlist" SDC_FILE="$1" openroad -no_init -threads 1 -exit scripts/check_constraints.tcl \
        > "$work/run.log" 2>&1
}
if run "$sdc"; then
    echo "pass: $sdc passes"
else
    tail -5 "$work/run.log"
    fail "$sdc fails"
fi
for copy in unmatched unconstrained noclock; do
    if run "$work/$copy.sdc"; then
        tail -5 "$work/run.log"
        fail "the $copy copy passes"
    fi
    echo "pass: the $copy copy fails ($(grep -m1 -o 'constraint matches nothing.*\|CONSTRAINTS FAIL\|Error.*' "$work/run.log" | cut -c1-80))"
done
echo "CONSTRAINT CHECK TEST PASS"
