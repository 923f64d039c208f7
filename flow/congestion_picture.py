# Draws the routing demand of the global route's guides per gcell, as a share of the tracks of the signal layers
# that the block may use, for the run records. Run as
# klayout -zz -r flow/congestion_picture.py -rd guides=FILE -rd grid=FILE -rd out=PNG -rd title=TEXT.
#
# A guide that runs over two or more gcells along its layer's direction counts one track in each of them; guides of
# one gcell (pin access and vias) do not count. The tracks of a gcell are its width over the layer's pitch, times
# the share of tracks left after the reserved M7 tracks, and over a macro only on the layers that it leaves free;
# the power straps are not taken out, so a share here is a little lower than the router's own. The left panel holds the horizontal layers (M2, M4, M6), the right panel the
# vertical ones (M3, M5, M7).
import collections

import klayout.db as db
import klayout.lay as lay
import numpy

BINS = [
    (0.2, "under 20%", "#1b1f5e"),
    (0.4, "20 to 40%", "#2c5fa8"),
    (0.6, "40 to 60%", "#3aa35f"),
    (0.8, "60 to 80%", "#e2d044"),
    (1.0, "80 to 100%", "#f08c2b"),
    (float("inf"), "100% and over", "#e03131"),
]

# GRID
layers = {}
macros = []
with open(grid) as file:
    for line in file:
        fields = line.split()
        if fields[0] == "dbu":
            dbu = int(float(fields[1]))
        elif fields[0] == "die":
            die = [float(value) for value in fields[1:]]
        elif fields[0] == "macro":
            macros.append(([float(value) for value in fields[1:5]], set(fields[5:])))
        elif fields[0] == "layer":
            layers[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))

# GUIDES
rects = []
widths = collections.Counter()
with open(guides) as file:
    for line in file:
        fields = line.split()
        if len(fields) != 5 or fields[4] not in layers:
            continue
        x0, y0, x1, y1 = (int(value) for value in fields[:4])
        rects.append((x0, y0, x1, y1, fields[4]))
        widths[x1 - x0] += 1
        widths[y1 - y0] += 1
if not rects:
    raise SystemExit(f"congestion picture: no guides on the signal layers in {guides}")
gcell = widths.most_common(1)[0][0]
origin_x, origin_y = int(round(die[0] * dbu)), int(round(die[1] * dbu))
columns = int(numpy.ceil((die[2] - die[0]) * dbu / gcell))
rows = int(numpy.ceil((die[3] - die[1]) * dbu / gcell))

demand = {direction: numpy.zeros((rows, columns + 1)) for direction in ("horizontal", "vertical")}
for x0, y0, x1, y1, name in rects:
    direction = layers[name][0]
    ix0, ix1 = (x0 - origin_x) // gcell, (x1 - 1 - origin_x) // gcell
    iy0, iy1 = (y0 - origin_y) // gcell, (y1 - 1 - origin_y) // gcell
    if direction == "horizontal" and ix1 > ix0:
        demand[direction][iy0:iy1 + 1, ix0] += 1
        demand[direction][iy0:iy1 + 1, ix1 + 1] -= 1
    elif direction == "vertical" and iy1 > iy0:
        for iy in range(iy0, iy1 + 1):
            demand[direction][iy, ix0:ix1 + 1] += 1
for direction in ("horizontal",):
    demand[direction] = numpy.cumsum(demand[direction], axis=1)
share = {}
for direction in ("horizontal", "vertical"):
    tracks = sum(gcell / dbu / pitch * left for kind, pitch, left in layers.values() if kind == direction)
    capacity = numpy.full((rows, columns), tracks)
    # Over a macro only the layers that it leaves free carry wires.
    for (x0, y0, x1, y1), blocked in macros:
        left_over = sum(gcell / dbu / pitch * left for name, (kind, pitch, left) in layers.items()
                        if kind == direction and name not in blocked)
        # gcells wholly over the macro
        ix0, ix1 = -(-round((x0 - die[0]) * dbu) // gcell), round((x1 - die[0]) * dbu) // gcell
        iy0, iy1 = -(-round((y0 - die[1]) * dbu) // gcell), round((y1 - die[1]) * dbu) // gcell
        capacity[iy0:iy1, ix0:ix1] = left_over
    share[direction] = numpy.divide(demand[direction][:, :columns], capacity,
                                    out=numpy.where(demand[direction][:, :columns] > 0, numpy.inf, 0.0),
                                    where=capacity > 0)
    names = "+".join(name for name, (kind, _, _) in layers.items() if kind == direction)
    worst = numpy.unravel_index(numpy.argmax(share[direction]), share[direction].shape)
    print("congestion: %s layers %s, %.1f tracks a gcell of %.3f um; mean %.1f%%, max %.1f%% at (%.1f, %.1f) um, "
          "%.2f%% of gcells at 80%% or more, %.2f%% at 100%% or more" % (
              direction, names, tracks, gcell / dbu, 100 * share[direction].mean(), 100 * share[direction].max(),
              die[0] + (worst[1] + 0.5) * gcell / dbu, die[1] + (worst[0] + 0.5) * gcell / dbu,
              100 * (share[direction] >= 0.8).mean(), 100 * (share[direction] >= 1.0).mean()))

# PICTURE
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
bin_layers = [layout.layer(index + 1, 0) for index in range(len(BINS))]
outline = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
step_um = gcell / dbu
die_width = die[2] - die[0]
die_height = die[3] - die[1]
gap = 0.08 * die_width


def text(label, x, y, size):
    item = db.DText(label, db.DTrans(db.DVector(x, y)))
    item.size = size
    item.font = 0
    top.shapes(text_layer).insert(item)


for panel, direction in enumerate(("horizontal", "vertical")):
    offset = panel * (die_width + gap)
    values = share[direction]
    indices = numpy.searchsorted([limit for limit, _, _ in BINS], values, side="right")
    for iy in range(rows):
        start = 0
        for ix in range(1, columns + 1):
            if ix == columns or indices[iy, ix] != indices[iy, start]:
                box = db.DBox(offset + start * step_um, iy * step_um, offset + ix * step_um, (iy + 1) * step_um)
                top.shapes(bin_layers[min(indices[iy, start], len(BINS) - 1)]).insert(box)
                start = ix
    top.shapes(outline).insert(db.DBox(offset, 0, offset + die_width, die_height))
    for (x0, y0, x1, y1), _ in macros:
        top.shapes(outline).insert(db.DBox(offset + x0 - die[0], y0 - die[1], offset + x1 - die[0], y1 - die[1]))
    names = ", ".join(name for name, (kind, _, _) in layers.items() if kind == direction)
    text(f"{direction} layers ({names})", offset, die_height + 0.03 * die_height, 0.035 * die_height)

# LEGEND
swatch = 0.04 * die_height
left = 2 * die_width + 2 * gap
text(title, 0, die_height + 0.09 * die_height, 0.04 * die_height)
for index, (_, label, _) in enumerate(BINS):
    y = die_height - (index + 1) * 2 * swatch
    top.shapes(bin_layers[index]).insert(db.DBox(left, y, left + swatch, y + swatch))
    text(label, left + 1.5 * swatch, y, swatch)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#ffffff")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.max_hier()
for (_, label, color), layer in zip(BINS, bin_layers):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for source, color in (("100/0@1", 0xffffff), ("101/0@1", 0xffffff)):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 1 if source.startswith("100") else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(0, 0, left + 8 * swatch, die_height * 1.15).enlarged(2.0, 2.0))
view.save_image(out, 1400, 520)
