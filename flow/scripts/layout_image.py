"""Small picture of a placed layout from its DEF, for the run records."""
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_[LS]*_1x_220121a.lef"))) + [
    os.path.join(platform, "lef/fakeram7_256x32.lef"), os.path.join(platform, "lef/fakeregfile_128x64.lef")]
config.produce_routing = True
config.produce_special_routing = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(def_path, options, True)
view.max_hier()

# Cells, macros, keep-outs, reserved M7 bands and pins; no power grid
shown = ("OUTLINE", "M1 ", "M4 ", "M7.BLK", "PLACEMENT_BLK", "M4.PIN", "M6.PIN")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.startswith(shown)
    if properties.source.startswith("M7.BLK"):
        properties.dither_pattern = 2
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(png_path, 900, 560)
