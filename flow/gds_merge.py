"""Streams the final DEF to GDS with the kit's cell layouts, in KLayout.

Run as: klayout -zz -r flow/gds_merge.py -rd def=DEF -rd out=GDS -rd platform=DIR
"""
import pya

kit = platform
technology = pya.Technology.create_technology("asap7_run")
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
lefdef.produce_via_geometry = True

layout = pya.Layout()
layout.read(globals()["def"], options)

# Cell layouts replace the LEF abstracts. The buffer macro has no layout in the kit and stays an abstract.
for flavour in ("L", "R", "SL"):
    cells = pya.Layout()
    cells.read(f"{kit}/gds/asap7sc7p5t_28_{flavour}_220121a.gds")
    for cell in cells.each_cell():
        target = layout.cell(cell.name)
        if target is None:
            continue
        target.clear()
        target.copy_tree(cell)

layout.write(out)
