# =============================================================================
# final_image.py : KLayout picture of the final GDS
# =============================================================================

import os
import re

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
gds = os.environ["FLOW_GDS"]
image = os.environ["FLOW_IMAGE"]

# SRAM size from its abstract
with open(os.path.join(platform, "lef", "fakeram_256x128.lef")) as lef:
    width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read()).groups())

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# -----------------------------------------------------------------------------
# SRAM outlines
# -----------------------------------------------------------------------------
# The SRAM cells are empty in the GDS, so their outlines are drawn on a layer
# of the picture alone, named by slot from west to east.
outline_layer = layout.layer(pya.LayerInfo(1000, 0, "SRAM outline"))
label_layer = layout.layer(pya.LayerInfo(1001, 0, "Labels"))
macros = [instance for instance in top.each_inst() if instance.cell.name == "fakeram_256x128"]
if len(macros) != 6:
    raise SystemExit(f"final_image.py: expected 6 fakeram_256x128 instances in {gds}, found {len(macros)}")
boxes = sorted((pya.DBox(0, 0, width, height).transformed(instance.dcplx_trans) for instance in macros),
               key=lambda box: box.left)
for bank, box in zip(("P0", "P1", "D0", "D1", "D2", "D3"), boxes):
    top.shapes(outline_layer).insert(box)
    top.shapes(label_layer).insert(pya.DText(bank, box.center().x - 3, box.center().y))

# -----------------------------------------------------------------------------
# Pin markers
# -----------------------------------------------------------------------------
# Pins are 0.3 um long, so each gets a 1 um marker to show at this scale.
marker_layer = layout.layer(pya.LayerInfo(1002, 0, "Pins"))
pins = 0
for metal in (40, 50, 60, 70):
    index = layout.find_layer(metal, 251)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        center = shape.dbbox().center()
        top.shapes(marker_layer).insert(pya.DBox(center.x - 0.5, center.y - 0.5, center.x + 0.5, center.y + 0.5))
        pins += 1
if pins == 0:
    raise SystemExit(f"final_image.py: no signal pins found in {gds}")
top.shapes(label_layer).insert(pya.DText(top.name, 2, top.dbbox().top + 3))

# -----------------------------------------------------------------------------
# Layers shown
# -----------------------------------------------------------------------------
# Routing on M2 to M7 with the outlines, without the grid layers and the cells'
# front end.
shown = {20, 30, 40, 50, 60, 70, 100}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    view.set_layer_properties(layers, properties)
    layers.next()

for index, color in ((outline_layer, 0xFFFFFF), (label_layer, 0xFFFFFF), (marker_layer, 0xFF3030)):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

view.set_config("text-font", "0")
view.set_config("default-text-size", "5")
view.max_hier()
view.zoom_fit()
view.save_image(image, 2000, 1400)
print(f"final_image.py: {image}, {pins} pins, 6 SRAM outlines")
