# Renders a DEF or GDS of the block to a PNG with KLayout, for the run records.
# usage: klayout -zz -r scripts/layout_picture.py -rd input=FILE -rd output=PNG [-rd width=PIXELS]
import glob
import os

import pya

source = input
picture = output
pixels = int(globals().get("width", "900"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = pya.LoadLayoutOptions()
if source.endswith(".def"):
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name) for name in ("fakeram_256x128.lef", "fakeram7_256x32.lef")]
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier()
layer_properties = os.path.join(platform, "KLayout", "asap7.lyp")
if os.path.exists(layer_properties):
    view.load_layer_props(layer_properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = view.box()
height = int(pixels * box.height() / box.width())
view.save_image(picture, pixels, height)
