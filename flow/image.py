import collections
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# Cells are coloured by the unit at the top of their instance name.
palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf", "#bcbd22"]
styles = {
    "die": ("#000000", None),
    "core": ("#808080", None),
    "tap": ("#c0c0c0", "#c0c0c0"),
    "macro": ("#303030", "#707070"),
    "pin": ("#ff0000", "#ff0000"),
    "spare": ("#000000", "#000000"),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = collections.OrderedDict()
units = collections.Counter()
with open(boxes_file) as rows:
    for row in rows:
        kind, unit, *corners = row.split("\t")
        if kind == "cell":
            units[unit] += 1
            name = "cell " + unit
        else:
            name = kind
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        top.shapes(layers[name]).insert(db.Box(*[int(value) for value in corners]))

# Spare cells are drawn last, on top of the logic
if "spare" in layers:
    layers.move_to_end("spare")
named_units = [unit for unit, count in units.most_common(len(palette) - 1)]
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name, index in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.name = name
    if name.startswith("cell "):
        unit = name[5:]
        color = palette[named_units.index(unit)] if unit in named_units else palette[-1]
        frame, fill = color, color
    else:
        frame, fill = styles[name]
    node.frame_color = int(frame[1:], 16)
    if fill is None:
        node.dither_pattern = 1
        node.width = 2
    else:
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, 1500, 1020)
print("units coloured:", ", ".join(f"{unit} {palette[i]}" for i, unit in enumerate(named_units)))
