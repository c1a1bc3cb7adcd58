# Routed top picture

import os
import sys

import klayout.lay as lay

gds_file, png_file, width, height = sys.argv[1:5]
layer_file = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")

# Show the top's own wires over the cell and slice frames
# Cell contents are left out, because at this size they hide the routing.
view = lay.LayoutView()
print(f"Reading {gds_file}")
view.load_layout(gds_file, False)
view.load_layer_props(layer_file)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.min_hier_levels = 0
view.max_hier_levels = 0
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
print(f"Wrote {png_file}")
