# Placement picture

import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, width, height = sys.argv[1:5]
lef_files = sys.argv[5:]

# Read the placed DEF over the technology, cell and macro LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.produce_cell_outlines = True
config.read_lef_with_def = False
config.macro_resolution_mode = 1
layout = db.Layout()
print(f"Reading {def_file}")
layout.read(def_file, options)

# Draw cell and macro outlines and pins
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for source, colour, dither in [("31/0", 0x2040C0, 1), ("16/2", 0x10A010, 0),
                               ("18/2", 0xE08000, 0), ("20/2", 0xC01010, 0)]:
    node = lay.LayerProperties()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier_levels = 2
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
print(f"Wrote {png_file}")
