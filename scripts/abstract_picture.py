# Renders the abstract LEF of the block to a PNG with KLayout, for the run records.
# usage: klayout -zz -r scripts/abstract_picture.py -rd input=LEF -rd output=PNG [-rd width=PIXELS]
import pya

source = input  # noqa: F821 (klayout -rd)
picture = output  # noqa: F821
pixels = int(globals().get("width", "900"))

# Layers shown, bottom up: the outline, the M7 obstruction (its gaps are the
# reserved strips), the M9 supply pins and the signal pins on M4 and M5. The
# obstructions of M1 to M6 and M8 cover the whole block and are left out.
# Pins are a fraction of a pixel, so they are drawn with a wide frame.
shown = [
    ("OUTLINE", "#000000", "#000000", 1, 1),
    ("M7.OBS", "#9e9e9e", "#616161", 5, 1),
    ("M9.PIN", "#ffb74d", "#e65100", 2, 1),
    ("M4.PIN", "#c62828", "#c62828", 0, 3),
    ("M5.PIN", "#1565c0", "#1565c0", 0, 3),
]

view = pya.LayoutView()
view.load_layout(source, True)
layout = view.cellview(0).layout()
view.clear_layers()
for name, fill, frame, pattern, frame_width in shown:
    index = next((i for i in layout.layer_indexes() if layout.get_info(i).name == name), None)
    if index is None:
        raise RuntimeError(f"{source} has no layer {name}")
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = layout.top_cell().dbbox().enlarged(4.0, 4.0)
height = int(pixels * box.height() / box.width())
view.resize(pixels, height)
view.zoom_box(box)
view.save_image(picture, pixels, height)
