"""Design description of the ECO 1 copy: python3 eco/eco1_design.py COPY OUTPUT

COPY is the patched copy of the sources (BUILD/eco1/src). The written description names the copy's RTL, macro
models, bench, cases and model, counted from the project's root as sign-off reads them, names the case folder to
the bench. The saturation edges run inside the extremes run.
"""

import json
import os
import sys

copy, output = sys.argv[1], sys.argv[2]
copy = os.path.normpath(copy)
with open(os.path.join(copy, "design.json")) as handle:
    design = json.load(handle)


def in_copy(path):
    moved = os.path.join(copy, path)
    if not os.path.exists(moved):
        sys.exit(f"eco1_design: {moved} does not exist")
    return moved


design["files"] = [in_copy(path) for path in design["files"]]
design["model"] = in_copy(design["model"])
bench = design["bench"]
bench["files"] = [in_copy(path) for path in bench["files"]]
bench["data"] = [in_copy(path) for path in bench["data"]]
if bench.get("defines"):
    sys.exit("eco1_design: the released bench has defines of its own")
bench["defines"] = {"JEREZ_CASES": f'"{os.path.join(copy, "tests", "cases")}/"'}

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
