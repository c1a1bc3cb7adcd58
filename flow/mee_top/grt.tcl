# Top global routing

source [file dirname [info script]]/stage.tcl
load_stage 6_cts 1
free_scan_enable
set reports $::env(OUT_DIR)/reports

# Find pin access points
# The slices' pins are reached here first, so a pin that the router cannot reach shows before global routing.
pin_access

# Route globally on M2 to M7
# M1 carries the cells' pins and rails. Over the slices only every third M6 track and M7 are open.
source $platform_dir/fastroute.tcl
global_route -congestion_iterations 50 -congestion_report_file $reports/7_grt_congestion.rpt -verbose

# Time on the global routes
estimate_parasitics -global_routing
# Read the constraints again on the routes' parasitics
# The port budgets count from the register nearest the mean arrival, chosen when the SDC is read. Read by load_stage
# before any parasitics, it was chosen on cell delays alone: top-grt-3 counted its ports from spare_115_11_flop_clk,
# 712.2 ps at SS on placement parasitics against the register tree's mean of 651.6 ps, and reported cph_line_valid[2]
# into slice 2 at -271.5 ps, where the same path read -143.8 ps from a reference chosen with the parasitics.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
free_scan_enable
set before [report_corners "global route"]

# No repair on the global routes
# repair_timing between global_route -start_incremental and -end_incremental stopped with GRT-0229 (an edge usage of
# 65534) at its first setup pass, so the routes go to the detailed router as they stand.

save_stage 7_grt $before
report_paths 7_grt
