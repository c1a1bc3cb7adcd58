# Extract a routed slice stage for an ECO stage
#
# A session of its own, because extraction drops the detailed router's
# patches from the database in memory, and the ECO saves its database.
# ECO_SOURCE names the stage (route or eco_route), and the parasitics go to
# WORK/<stage>_routed.spef.

source $::env(COMMON_DIR)/stage.tcl
set source $::env(ECO_SOURCE)
load_stage $::env(STAGES)/$source.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(WORK)/${source}_routed.spef
puts "Wrote $::env(WORK)/${source}_routed.spef"
