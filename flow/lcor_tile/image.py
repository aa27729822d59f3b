# =============================================================================
# image.py : layout picture of the routed tile from its GDS
# =============================================================================

import re

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()

# Only the drawn metal above the cells, which M1 and M2 would hide, each in a
# colour that stands out on black
colours = {"M3": 0xd04040, "M4": 0x40b040, "M5": 0x4070ff, "M6": 0xe0c020}
drawn = re.compile(r"^\d+\s*/\s*0\s+(M\d) drawing$")
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    match = drawn.match(node.name)
    node.visible = bool(match) and match.group(1) in colours
    if node.visible:
        node.fill_color = colours[match.group(1)]
        node.frame_color = colours[match.group(1)]
        node.dither_pattern = 0
    view.set_layer_properties(layer, node)
    layer.next()

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 1200, 1200)
