# Top detailed routing

source [file dirname [info script]]/stage.tcl
load_stage 7_grt 1
set reports $::env(OUT_DIR)/reports
if {![grt::have_routes]} { error "7_grt.odb holds no global routes" }

# Keep the trunk's double spacing but give it the default width
# With double width too, the router left 21 Rect Only markers where the trunk
# meets the slices' clock pins and its own buffers on M4 and M5, and repeated
# them from the 11th to the 16th iteration without change (top-route-2).
create_ndr -name clock_trunk_spaced -spacing {M1:M3 *1 M4:M7 *2} -width {M1:M7 *1}
set respaced 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    assign_ndr -ndr clock_trunk_spaced -net [$net getName]
    incr respaced
  }
}
puts "route: $respaced trunk nets at default width and double spacing"

# Route in detail on M2 to M7, as set_routing_layers gives in load_stage
# The markers fell to 46 by the 4th iteration and the later ones took up to
# 8 minutes each, so the router stops after the 8th; what is left stays in
# the report for the ECO stage.
detailed_route -output_drc $reports/8_route_drc.rpt \
  -drc_report_iter_step 5 -droute_end_iter 8 -verbose 1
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
