# ==============================================================================
# layout_image.py
# Small picture of the final layout
# ==============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

gds, image = sys.argv[1], sys.argv[2]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()

# M3 to M5 and the outline; the SRAMs show as empty areas
shown = {(30, 0): "#9db9dd", (40, 0): "#e3c46a", (50, 0): "#a9c98f", (235, 0): "#000000"}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in shown
    if key in shown:
        node.fill_color = int(shown[key][1:], 16)
        node.frame_color = int(shown[key][1:], 16)
        node.dither_pattern = 1 if key == (235, 0) else 0
        node.width = 1
    layer.next()

view.zoom_fit()
view.save_image(image, 640, 448)
