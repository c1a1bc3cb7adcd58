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
set before [report_corners "global route"]

# No repair on the global routes
# repair_timing between global_route -start_incremental and -end_incremental stopped with GRT-0229 (an edge usage of
# 65534) at its first setup pass, so the routes go to the detailed router as they stand.

save_stage 7_grt $before
report_paths 7_grt
