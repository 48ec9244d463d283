import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]

# signal layers M3 to M7 and the M9 straps, no fill, rails or cell layers
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.clear_layers()
for layer, colour in [(30, 0x4f9ad8), (40, 0xe08a2e), (50, 0x3aa655), (60, 0xc9463d), (70, 0x8f67b8), (90, 0xc8c8c8)]:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 460)
