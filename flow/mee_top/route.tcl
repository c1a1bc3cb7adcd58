# Top detailed routing

source [file dirname [info script]]/stage.tcl
load_stage 7_grt 1
set reports $::env(OUT_DIR)/reports
if {![grt::have_routes]} { error "7_grt.odb holds no global routes" }

# Route in detail on M2 to M7, as set_routing_layers gives in load_stage
detailed_route -output_drc $reports/8_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} { error "some nets are not routed" }

# Count the markers left
set violations 0
if {[file exists $reports/8_route_drc.rpt]} {
  set channel [open $reports/8_route_drc.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "route: $violations violations left"

# Check antennas
# The ASAP7 technology LEF has no antenna rules, so nothing can be found or repaired.
check_antennas -report_file $reports/8_route_antennas.rpt

save_stage 8_route [list "route: $violations violations left"]
