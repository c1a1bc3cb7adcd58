# Slice detailed routing

source $::env(COMMON_DIR)/stage.tcl
load_stage $::env(STAGES)/grt.odb
set reports $::env(REPORTS)

# Route on the global routing's guides, kept in the database
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
  -droute_end_iter 64 -verbose 1
save_stage route
