# =============================================================================
# layout_picture.py    PNG of a GDS, routing layers, whole die
# =============================================================================

import sys

import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py GDS PNG")

# sky130 drawing layers shown: met1 to met5 and the cell boundary
SHOWN = {(68, 20): "#3050ff", (69, 20): "#d04040", (70, 20): "#40a040",
         (71, 20): "#c0a000", (72, 20): "#a0a0a0", (235, 4): "#606060"}

view = lay.LayoutView()
view.load_layout(sys.argv[1], True)
view.max_hier()
view.set_config("text-visible", "false")

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in SHOWN
    if key in SHOWN:
        properties.fill_color = int(SHOWN[key][1:], 16)
        properties.frame_color = int(SHOWN[key][1:], 16)
        properties.dither_pattern = 1 if key == (235, 4) else 5
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(sys.argv[2], 1200, 804)
print(f"layout_picture: {sys.argv[2]} 1200 x 804")
