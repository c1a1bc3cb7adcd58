# Slice global routing

source $::env(COMMON_DIR)/stage.tcl
load_stage $::env(STAGES)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set reports $::env(REPORTS)

# Reserve 15% of each layer for the detailed router, and more of M2, whose
# tracks the cell pins crowd. With 25%, the channel between the second pair of
# tag data SRAMs overflowed, and the router's 60 extra iterations detoured
# nets until setup read -734 ps after 15 of them.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.15

# Route
pin_access
global_route -congestion_iterations 60 -congestion_report_file $reports/grt_congestion.rpt -verbose

# Repair on routed parasitics, then route what legalization moved
estimate_parasitics -global_routing
# Read the constraints again on the routes' parasitics, so that the port
# budgets count from the register nearest the mean arrival with wires, as
# sign-off reads them; read only before any parasitics, the reference is
# chosen on cell delays alone (slice-grt-10: 1.8 ps from the mean at SS)
read_sdc $::env(FUNC_SDC_FILE)
puts "Before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# The placement stage's fanout and wire-length limits (place.tcl), with
# scan_en free so that its tree is repaired too: repair_design skips a net
# held by case analysis, and slice-grt-9 ended with 338 scan-enable pins
# over the slew limit after the placement stage had split that tree into
# groups of 32 loads
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $::env(REPAIR_MAX_WIRE)
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt

estimate_parasitics -global_routing
# Repair setup. The SRAM write-data paths, whose routes detour around the
# macros' pin edges, stay beyond its reach on this pass.
repair_timing -setup -repair_tns 100 -max_iterations 300 -verbose
# Hold with scan_en held, then free, so that the shift paths and the scan
# enable's own tree get hold repair too (signoff-slice-1: scan_en hold
# -32.8 ps in shift). The scan flops' SI hold differs between the modes, and
# a repair with scan_en free alone left -7.9 ps on SI pins in func.
# Freed, scan_en gets the shift mode's hold budget (0 from the tree's mean
# arrival): unconstrained, its paths went unrepaired, and signoff-slice-4 read
# -33.9 ps in shift on spare flops' SE pins one buffer from the port. Its
# setup side gets no budget, so that hold repair may spend the period, of
# which shift mode's 10 ns clock leaves plenty.
repair_timing -hold -hold_margin 10 -verbose
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
repair_timing -hold -hold_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]
# Slew and capacitance again, since setup repair removes buffers and sizes
# cells after the first pass: slice-grt-3 ended with 110 pins over the slew
# limit, among them a return_data flop's output with a load 106 um away
# (0.61 ns), and signoff-slice-2 read the same pins on the routed slice.
# The margin covers the detailed routes' detours. Slew and capacitance only:
# with the fanout and wire limits this late pass put a BUFx2 on 32 loads of
# a repaired path (slice-grt-8: -2.3 ps after setup repair, -106.3 ps at the
# end of the stage), and no setup repair follows it.
set_max_fanout 100000 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt

# ASAP7's technology LEF has no antenna rules, so there is nothing to repair
estimate_parasitics -global_routing
check_placement -verbose
save_stage grt

# Worst paths and endpoints
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/grt_hold_paths.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
