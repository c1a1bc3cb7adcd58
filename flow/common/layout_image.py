# Routed layout picture

import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file, width, height = sys.argv[1:5]

# Show M3 to M7 of the whole hierarchy, each in a plain colour
view = lay.LayoutView()
print(f"Reading {gds_file}")
view.load_layout(gds_file, False)
view.clear_layers()
for source, colour in [("30/0", 0xB0B0B0), ("40/0", 0x3060D0), ("50/0", 0x20A040),
                       ("60/0", 0xD04040), ("70/0", 0xE0A000)]:
    node = lay.LayerProperties()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.max_hier_levels = 20
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
print(f"Wrote {png_file}")
