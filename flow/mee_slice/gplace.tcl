# Slice global placement

source $::env(COMMON_DIR)/stage.tcl
source $::env(SLICE_DIR)/line_region.tcl
load_stage $::env(STAGES)/scan.odb

# The line register into its band above the cipher pins, held there while
# the rest is placed around it
set block [ord::get_db_block]
set line_flops [line_register_gather $block $::env(LINE_REGION_HEIGHT)]

# Timing-driven placement from the scan stage's positions
global_placement -timing_driven -routability_driven -skip_initial_place \
  -density $::env(PLACE_DENSITY)
line_register_release $line_flops

estimate_parasitics -placement
save_stage gplace
