"""Design description of the 1.25 GHz grade: python3 grade/grade_design.py INPUT OUTPUT

INPUT is the description that eco/eco1_design.py writes for the grade's patched copy of the sources (its RTL,
macro models, release 1.3's patched bench, cases and model, and the case folder named to the bench). The output is
the same with clk at the grade's period of 0.800 ns.
"""

import json
import sys

PERIOD_NS = 0.800

source, output = sys.argv[1], sys.argv[2]
with open(source) as handle:
    design = json.load(handle)
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1 or clocks[0]["period_ns"] != 0.909 or clocks[0]["target_ns"] != 0.909:
    sys.exit("grade_design: expected clk at release 1.2's 0.909 ns")
clocks[0]["period_ns"] = PERIOD_NS
clocks[0]["target_ns"] = PERIOD_NS

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
