# Slice timing view for one corner

set corner $::env(SLICE_VIEW_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read one corner only, because with several loaded the fast view takes the
# slow clock-to-output delays
read_db $::env(STAGES)/$::env(VIEW_STAGE).odb
foreach vt [concat $::env(ASAP7_USE_VT) $::env(REPAIR_VT)] {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $vt $corner]
  }
}
foreach macro $::env(SLICE_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
# Count the port budgets from the tree's mean arrival once it is built
set stage $::env(VIEW_STAGE)
set ::clock_tree_built [expr {$stage in {cts grt route final}}]
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
# Estimate clock wires on M5, as the flow's stages do. With the platform's
# clock figure the clock-tree views gave 385.1 ps of insertion at SS and
# 265.9 at FF against the routed slice's 308.0 and 196.6; with M5 they give
# 318.7 and 199.9.
set_wire_rc -clock -layer M5
if {$stage eq "final"} {
  read_spef $::env(WORK)/final.spef
} else {
  estimate_parasitics -placement
}

# Write the view
file mkdir $::env(WORK)/abstract
set view_file $::env(WORK)/abstract/mee_slice_$corner.lib
write_timing_model -library_name mee_slice_$corner $view_file

# Give the data inputs the slew limit of the port buffers behind them (flow/common/input_slew_limit.tcl)
source $::env(COMMON_DIR)/input_slew_limit.tcl
set channel [open $view_file]
lassign [input_slew_limit [read $channel] 320.0] text limited
close $channel
set channel [open $view_file w]
puts -nonewline $channel $text
close $channel
puts "timing_view: max_transition 320 ps on $limited input pins"
puts "Wrote $view_file"
