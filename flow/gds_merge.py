"""Streams the final DEF to GDS with the kit's cell layouts, in KLayout.

Run as: klayout -zz -r flow/gds_merge.py -rd def=DEF -rd out=GDS -rd top=DESIGN -rd platform=DIR
"""
import re
import sys

import pya

kit = platform
top_name = globals()["top"]

# The buffer macro has no layout in the kit. Its cell is left empty, a black box for the decks.
allowed_empty = re.compile(r"fakeregfile_.*")

technology = pya.Technology()
technology.load(f"{kit}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    f"{kit}/lef/asap7_tech_1x_201209.lef",
    f"{kit}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{kit}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{kit}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{kit}/lef/fakeregfile_64x64.lef",
]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top_index = layout.cell(top_name).cell_index()

# CELL LAYOUTS
# The abstracts from LEF are emptied and the kit's layouts read on top of them, which fills cells of equal name.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()

for flavour in ("L", "R", "SL"):
    layout.read(f"{kit}/gds/asap7sc7p5t_28_{flavour}_220121a.gds")

# Only the design's tree is written, so cells of the libraries that it does not use are left out.
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top_name).copy_tree(layout.cell(top_name))

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"gds_merge: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds_merge: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

final.write(out)
print(f"gds_merge: wrote {out} with {final.cells()} cells")
