# Extract the routed slice for the ECO stage
#
# A session of its own, because extraction drops the detailed router's
# patches from the database in memory, and the ECO saves its database.

source $::env(COMMON_DIR)/stage.tcl
load_stage $::env(STAGES)/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(WORK)/eco_routed.spef
puts "Wrote $::env(WORK)/eco_routed.spef"
