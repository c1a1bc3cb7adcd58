# Extract a routed top for the next ECO stage
#
# ECO_SOURCE names the stage database: 8_route for the repair ECO, 8_eco_route for the swaps.
# A session of its own, because extraction drops the detailed router's patches from the database in memory, and the
# ECO saves its database.

source [file dirname [info script]]/stage.tcl
set source $::env(ECO_SOURCE)
load_stage $source 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT_DIR)/$source.spef
puts "Wrote $::env(OUT_DIR)/$source.spef"
