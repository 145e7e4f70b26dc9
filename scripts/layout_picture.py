# =============================================================================
# layout_picture.py : placement picture with cells coloured by unit
# =============================================================================

import os
import sys

import pya

COLOURS = {
    "u_write_port_0": 0x1f77b4, "u_write_port_1": 0x6baed6, "u_encoder": 0x9467bd,
    "u_config": 0x8c564b, "u_reset_sync": 0x8c564b, "u_scheduler": 0xd62728,
    "u_rebuild": 0x2ca02c, "g_bank": 0xff7f0e, "u_read_port_0": 0xe377c2,
    "u_read_port_1": 0xbcbd22, "u_read_port_2": 0x17becf, "u_read_port_3": 0x7f7f7f,
    "clock": 0x000000, "other": 0xc7c7c7,
}

boxes_file = os.environ["PICTURE_BOXES"]
image = os.environ["PICTURE_IMAGE"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lhotse_sbuf")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(pya.LayerInfo(len(layers) + 1, 0, name))
    return layers[name]


def unit_of(name):
    for unit in COLOURS:
        if name.startswith(unit):
            return unit
    return "other"


counts = {}
with open(boxes_file) as handle:
    for line in handle:
        kind, name, *coords = line.rstrip("\n").split("\t")
        box = pya.DBox(*(float(value) for value in coords))
        if kind == "die":
            top.shapes(layer("outline")).insert(box)
        elif kind == "macro":
            top.shapes(layer("macro")).insert(box)
        elif kind == "stripe":
            top.shapes(layer("M7 stripe")).insert(box)
        elif kind == "pin":
            centre = box.center()
            top.shapes(layer("pin")).insert(pya.DBox(centre.x - 0.6, centre.y - 0.6, centre.x + 0.6, centre.y + 0.6))
        else:
            unit = unit_of(name)
            top.shapes(layer(unit)).insert(box)
            counts[unit] = counts.get(unit, 0) + 1

if "outline" not in layers or "macro" not in layers or not counts:
    sys.exit(f"layout_picture.py: {boxes_file} has no outline, macros or cells")

gds = os.path.splitext(image)[0] + ".gds"
layout.write(gds)
colours = dict(COLOURS, **{"M7 stripe": 0x999999, "macro": 0x404040, "pin": 0xff0000, "outline": 0x000000})

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.max_hier()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    for unit, colour in colours.items():
        if properties.source_layer == layout.get_info(layers[unit]).layer if unit in layers else False:
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = {"macro": 5, "outline": 1, "M7 stripe": 9}.get(unit, 0)
            properties.width = 2 if unit in ("macro", "outline") else 1
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()
view.save_image(image, 1280, 880)
print("layout_picture.py: " + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))
