# Slice global placement

source $::env(COMMON_DIR)/stage.tcl
load_stage $::env(STAGES)/scan.odb

# Timing-driven placement from the scan stage's positions
global_placement -timing_driven -routability_driven -skip_initial_place \
  -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
save_stage gplace
