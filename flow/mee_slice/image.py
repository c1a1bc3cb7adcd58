# Slice placement picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
def_file, png_file = sys.argv[1], sys.argv[2]

# Read the placed DEF over the technology, cell and macro LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
vts = [vt.replace("VT", "") for vt in (os.environ["ASAP7_USE_VT"] + " " + os.environ["REPAIR_VT"]).split()]
config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts]
    + [f"{platform}/lef/{macro}.lef" for macro in os.environ["SLICE_MACROS"].split()]
)
config.produce_cell_outlines = True
config.read_lef_with_def = False
config.macro_resolution_mode = 1
layout = db.Layout()
print(f"Reading {def_file}")
layout.read(def_file, options)

# Draw cell and macro outlines and signal pins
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
view.save_image(png_file, 2400, 1600)
print(f"Wrote {png_file}")
