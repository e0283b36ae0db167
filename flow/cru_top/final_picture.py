"""Layout picture of the routed top: wires on M2 to M7 (the M7 grid straps among them) and
pins, from the DEF of its final database. Cell outlines, M8 and M9 are left
out: the spine's cells and the grid above cover the rest."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
part_views = os.path.abspath(os.environ["PART_VIEWS"])  # LEF paths would count from the DEF's folder

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_128x64.lef",
)] + [os.path.join(part_views, "cru_part.lef")]
lefdef.macro_resolution_mode = 1
lefdef.produce_obstructions = False
lefdef.produce_lef_pins = False
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# Wires by layer and pins
shown = {
    "M2": (0x4060c0, 0),
    "M3": (0x40a0a0, 0),
    "M4": (0x60a040, 0),
    "M5": (0xa08040, 0),
    "M6": (0xc06060, 0),
    "M7": (0xe0a040, 0),
    "M4.PIN": (0xc00000, 0),
    "M6.PIN": (0xc00000, 0),
    "M7.PIN": (0xc00000, 0),
}
names = set()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    names.add(properties.source_name)
    style = shown.get(properties.source_name)
    properties.visible = style is not None
    if style:
        properties.fill_color, properties.dither_pattern = style
        properties.frame_color = style[0]
    view.set_layer_properties(layers, properties)
    layers.next()
missing = sorted(name for name in shown if name not in names)
if missing:
    sys.exit(f"final_picture: no layer {', '.join(missing)} in {def_file} (layers: {sorted(names)})")

view.zoom_fit()
view.save_image(png_file, 1400, 1480)
