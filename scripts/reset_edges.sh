#!/bin/bash
# Clock edges at the SRAM macro pins during a core reset, Icarus: scripts/reset_edges.sh [DESIGN_JSON] [+PLUSARG ...]
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "RESET EDGES FAIL $*"
    exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

design=design.json
if [ $# -gt 0 ] && [[ $1 != +* ]]; then
    design=$1
    shift
fi
[ -f "$design" ] || fail "no design description at $design"
work=${CHECK_DIR:-build/checks}/reset_edges
rm -rf "$work"
mkdir -p "$work"

# Sources
# The kit clock gate has no model in the RTL, so its own model file is added.
options=$(python3 - "$design" 2>&1 <<'PYTHON'
import json
import os
import sys

design = json.load(open(sys.argv[1]))
words = ["-I" + folder for folder in design.get("inc") or []]
for name, value in (design.get("defines") or {}).items():
    words.append("-D%s=%s" % (name, value))
for name in design["files"]:
    if not os.path.isfile(name):
        sys.exit("missing source " + name)
    words.append(name)
print(" ".join(words))
PYTHON
) || fail "design description: $(tail -1 <<< "$options")"
[ -n "$options" ] || fail "no sources in $design"

# Build and run
timeout 300 iverilog -g2012 -o "$work/sim.vvp" -s reset_edges_tb scripts/reset_edges_tb.v \
    scripts/clock_gate_models.v $options > "$work/build.log" 2>&1 ||
    fail "iverilog: $(grep -m1 -i 'error' "$work/build.log" || tail -1 "$work/build.log")"
status=0
timeout 600 vvp -n "$work/sim.vvp" "$@" > "$work/sim.log" 2>&1 || status=$?
grep -E '^(EDGES|RESET EDGES (reset|note))' "$work/sim.log" || true
result=$(grep -E '^RESET EDGES (PASS|FAIL)' "$work/sim.log" | tail -1 || true)
[ -n "$result" ] || fail "simulation exit $status with no result: $(tail -1 "$work/sim.log")"
assertions=$(grep -ci 'assert' "$work/sim.log" || true)
echo "$result, $assertions assertion messages"
[ $status -eq 0 ] && [[ $result == "RESET EDGES PASS"* ]] || exit 1
