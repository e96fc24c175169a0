# Stream-out of the final DEF with the kit's cell layouts, run by KLayout:
#   klayout -zz -r flow/gds.py -rd def=DEF -rd gds=GDS -rd top=NAME
# The SRAM macros have no layout in the kit and are written as empty cells.

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
allow_empty = re.compile(r"fake.*")

# LEF files with absolute paths, since the technology's own list counts from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef, "asap7_tech_1x_201209.lef"),
    *(os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")),
    *(os.path.join(lef, f"{macro}.lef") for macro in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x256")),
]

layout = pya.Layout()
layout.read(def_file := globals()["def"], options)
top_index = layout.cell(top).cell_index()

# Cells keep their instances and take their layout from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
result.write(gds)
print(f"GDS: {gds}, {sum(1 for _ in result.each_cell())} cells")
