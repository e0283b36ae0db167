"""Layout picture of the placed partition: cells, macros, pins and the M5 and M6 grid, from its DEF."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
)]
lefdef.macro_resolution_mode = 1
lefdef.produce_obstructions = False
lefdef.produce_lef_pins = False
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# Cell and macro outlines, pins, and the M5 and M6 straps
shown = {
    "OUTLINE": (0x404040, 1),
    "M5.PIN": (0xc00000, 0),
    "M5": (0xe0a040, 5),
    "M6": (0x60b060, 5),
}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    style = shown.get(properties.source_name)
    properties.visible = style is not None
    if style:
        properties.fill_color, properties.dither_pattern = style
        properties.frame_color = style[0]
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
view.save_image(png_file, 1000, 1000)
