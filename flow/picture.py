# Draws the registers and macros of the final layout by unit, for the README. Run as
# klayout -zz -r flow/picture.py -rd instances=FILE -rd out=PNG.
import re

import klayout.db as db
import klayout.lay as lay

GROUPS = [
    ("buffer macros", r"front\.delay_buffer\.macro", "#ffffff"),
    ("input stage and window", r"front\.input_stage", "#4e79a7"),
    ("gradient and product lanes", r"front\.lane", "#76b7b2"),
    ("column trees and accumulator", r"front\.(column_tree|accumulator)", "#59a14f"),
    ("solver", r"solver\.", "#e15759"),
    ("offset broadcast", r"offset_broadcast", "#ff9da7"),
    ("mask store", r"mask_generator\.mask_store", "#b07aa1"),
    ("mask generator", r"mask_generator", "#9c755f"),
    ("blend lanes and output", r"(blend|output_stage)", "#f28e2b"),
    ("control and register port", r"(block_control|register_port|registers|.*reset_sync|control_)", "#edc948"),
    ("other registers", r".*\$_", "#bab0ac"),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cpb")
layers = [layout.layer(index + 1, 0) for index in range(len(GROUPS))]
outline = layout.layer(100, 0)
patterns = [re.compile(pattern) for _, pattern, _ in GROUPS]

with open(instances) as file:
    for line in file:
        name, x0, y0, x1, y1 = line.split()
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if name == "die":
            top.shapes(outline).insert(box)
            continue
        # only registers and macros keep their unit's name after flat synthesis
        if "$_" not in name and "delay_buffer.macro" not in name:
            continue
        for layer, pattern in zip(layers, patterns):
            if pattern.match(name):
                top.shapes(layer).insert(box)
                break

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
properties = lay.LayerPropertiesNode()
properties.source = "100/0@1"
properties.frame_color = 0xcccccc
properties.fill_color = 0x000000
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
for (label, _, color), layer in zip(GROUPS, layers):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    properties.name = label
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(out, 640, 500)
