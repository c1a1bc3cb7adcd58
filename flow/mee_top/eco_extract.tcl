# Extract the routed top for the ECO stage
#
# A session of its own, because extraction drops the detailed router's patches from the database in memory, and the
# ECO saves its database.

source [file dirname [info script]]/stage.tcl
load_stage 8_route 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT_DIR)/8_route.spef
puts "Wrote $::env(OUT_DIR)/8_route.spef"
