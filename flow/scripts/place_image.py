# =============================================================================
# place_image.py : KLayout picture of the placed macro
# =============================================================================

import glob
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
                    *sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))),
                    os.path.join(platform, "lef", "fakeram_256x128.lef")]
config.produce_obstructions = True
config.produce_blockages = True
options.lefdef_config = config

# Cell outlines, M4 and M7, without the grid and the rails
view = pya.LayoutView()
view.load_layout(os.environ["FLOW_DEF"], options, True)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    name = properties.source_name.split(".")[0] if properties.source_name else properties.name
    properties.visible = not any(name.startswith(prefix) for prefix in ("M1", "M2", "M3", "M5", "M6", "M8", "M9", "V"))
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(os.environ["FLOW_IMAGE"], 1800, 1200)
