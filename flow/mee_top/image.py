# Top placement picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
slice_views = os.environ["SLICE_VIEWS"]
def_file, png_file = sys.argv[1], sys.argv[2]

# Read the placed DEF over the technology, cell, SRAM and slice LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/fakeram7_256x32.lef",
    f"{slice_views}/mee_slice.lef",
]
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
view.save_image(png_file, 2400, 520)
print(f"Wrote {png_file}")
