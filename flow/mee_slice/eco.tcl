# Slice ECO on the routed database
#
# Not in the flow's chain. The repair takes the extracted slice from -58.4 to
# +0.1 ps of setup and from -10.5 to +5.0 ps of hold, but no route of the
# repaired slice has kept it. With the unchanged nets' wires kept the detailed
# route diverged (slice-eco-1). From guides alone after an incremental global
# route it converged, but changed nets came back much longer and setup fell
# to -330.7 ps (slice-eco-3). After a fresh global route of the whole slice,
# as below, setup read -210.4 ps (slice-eco-4): many SRAM read-data nets came
# back half as long again as in the route stage.

source $::env(COMMON_DIR)/stage.tcl
source $::env(COMMON_DIR)/eco_edits.tcl
source $::env(COMMON_DIR)/ties.tcl
load_stage $::env(STAGES)/route.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set block [ord::get_db_block]
set reports $::env(REPORTS)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(WORK)/eco_routed.spef
write_spef $spef
foreach corner {ss ff} { read_spef -corner $corner $spef }
puts "Before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_electrical.rpt

# Record every cell's master
set masters [eco_masters]

# Give each output port on a shared tie net a tie cell of its own
puts "ECO: [split_port_ties $block] output ports given a tie cell of their own"

# Repair on extracted parasitics
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -verbose
# Repair hold with scan_en held and then free. The scan flops' SI hold
# differs between the modes, and the clock tree stage, which repaired with
# scan_en free only, left -7.9 ps on SI pins in func.
repair_timing -hold -hold_margin 5 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -verbose
set_case_analysis 0 [get_ports scan_en]
puts "After the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Legalize only new and resized cells
eco_legalize $masters

# Route every net again, globally and then in detail
# In slice-eco-3 the incremental global route sent changed nets 63 um past their pins around the SRAM channel, and the
# routed setup fell to -330.7 ps. So every wire is dropped, and the whole slice is routed globally again with the global
# routing stage's settings, changed and unchanged nets on one congestion map.
puts "ECO: [eco_drop_all_wires] nets routed again"
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.15
pin_access
global_route -congestion_iterations 60 -congestion_report_file $reports/eco_congestion.rpt -verbose
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
save_stage eco
