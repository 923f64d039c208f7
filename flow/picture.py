# Draws the registers, macros and spare cells of a layout by unit, for the README. Run as
# klayout -zz -r flow/picture.py -rd instances=FILE -rd top=DESIGN -rd out=PNG.
import re

import klayout.db as db
import klayout.lay as lay

GROUPS = [
    ("buffer slices", r"front\.delay_buffer\.macro\\?\[\d\\?\]\.ram\.(entries|read_)", "#00e5ff"),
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
    ("spare cells", r"spare_", "#3a3aff"),
    ("spare cells used by the ECO", r"spare_", "#00ff00"),
]
SPARE_FREE = len(GROUPS) - 2
SPARE_USED = len(GROUPS) - 1

# Spare cells are drawn larger on each side, so that an island shows at this scale and a used spare stands out.
SPARE_MARGIN = {"free": 0.8, "used": 1.6}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(globals()["top"])
layers = [layout.layer(index + 1, 0) for index in range(len(GROUPS))]
outline = layout.layer(100, 0)
# A unit's name may follow the name of the block's instance in a grade's top (u_cpb. in cpb8).
patterns = [re.compile(r"(?:^|\.)" + pattern) for _, pattern, _ in GROUPS]

with open(instances) as file:
    for line in file:
        name, x0, y0, x1, y1, *state = line.split()
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if name == "die":
            top.shapes(outline).insert(box)
            continue
        if state:
            used = state[0] == "used"
            margin = SPARE_MARGIN["used" if used else "free"]
            top.shapes(layers[SPARE_USED if used else SPARE_FREE]).insert(box.enlarged(margin, margin))
            continue
        # only registers and macros keep their unit's name after flat synthesis
        if "$_" not in name and "delay_buffer.macro" not in name:
            continue
        for layer, pattern in zip(layers, patterns):
            if pattern.search(name):
                top.shapes(layer).insert(box)
                break

# LEGEND
# One swatch and label per unit, right of the die, in die units so that it scales with the picture.
die_box = top.bbox()
legend = layout.layer(101, 0)
step = die_box.height() / (len(GROUPS) + 2)
swatch = step * 0.6
left = die_box.right + step
# A block has either buffer macros or buffer slices, and the legend names only the kind it has.
index = 0
for (label, _, _), layer in zip(GROUPS, layers):
    if label.startswith("buffer") and top.shapes(layer).is_empty():
        continue
    index += 1
    y = die_box.top - index * step
    top.shapes(layer).insert(db.Box(left, int(y - swatch), int(left + swatch), int(y)))
    text = db.Text(label, db.Trans(db.Vector(int(left + 1.5 * swatch), int(y - swatch))))
    text.size = int(swatch)
    text.font = 0
    top.shapes(legend).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#ffffff")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "0")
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
properties = lay.LayerPropertiesNode()
properties.source = "101/0@1"
properties.frame_color = 0xffffff
properties.fill_color = 0xffffff
view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(die_box.left * layout.dbu, die_box.bottom * layout.dbu,
                      (left + 12 * step) * layout.dbu, die_box.top * layout.dbu).enlarged(2.0, 2.0))
view.save_image(out, 1000, 500)
