# Slice global placement

source $::env(COMMON_DIR)/stage.tcl
source $::env(SLICE_DIR)/line_region.tcl
load_stage $::env(STAGES)/scan.odb

# The line register into its band beside its pins, held there while the
# rest is placed around it
set block [ord::get_db_block]
set band_flops [register_bands_gather $block $::env(LINE_REGION_HEIGHT)]

# Timing-driven placement from the scan stage's positions
global_placement -timing_driven -routability_driven -skip_initial_place \
  -density $::env(PLACE_DENSITY)
register_bands_release $band_flops

estimate_parasitics -placement
save_stage gplace
