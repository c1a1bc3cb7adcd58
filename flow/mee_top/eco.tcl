# Top ECO on the routed database
#
# Not in the flow's chain. In its one trial (top-eco-1) the trunk balance and
# the repair on extracted wires worked in timing, and the detailed router,
# which takes every net again from its guides, diverged in its first pass.
# Run by hand: OUT_DIR holds 8_route.odb and receives 8_eco.odb.

source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/../common/eco_edits.tcl
load_stage 8_route 1
set block [ord::get_db_block]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

# Extract the routed wires and time on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $out/eco_routed.spef
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
set before [concat [tree_summary] [report_corners "before the ECO"]]
puts [join $before \n]

set masters [eco_masters]
set net_pins [eco_net_pins]
global_route -start_incremental

# Balance the slices to the slice views of this run
# The clock tree stage balanced the trunk to the views that it read. When
# those came from the slice's clock tree stage, they overstate the routed
# slice's insertion, and every slice's flops run early against the top's
# mean. While all four are early by more than the tolerance at ss, a buffer
# goes in ahead of the trunk's first buffer, beside it, so that the trunk's
# routed wires stay as they are. One LVT BUFx16f adds about 19 ps there.
set tolerance 12.0
set delay_buffer BUFx16f_ASAP7_75t_L
set trunk_root [$block findInst clk_trunk_0]
if {$trunk_root eq "NULL"} { error "no trunk root clk_trunk_0" }
set root_pin [$trunk_root findITerm A]
set added {}
for {set step 0} {$step < 10} {incr step} {
  set offsets [slice_offsets ss]
  puts "eco: slice offsets at ss [lmap offset $offsets { format %.1f $offset }] ps"
  if {[tcl::mathfunc::max {*}$offsets] >= -$tolerance} break
  set name clk_trunk_eco_delay_$step
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set input_net [$root_pin getNet]
  $root_pin disconnect
  $root_pin connect $net
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$trunk_root getLocation]
  $buffer setPlacementStatus PLACED
  lappend added $name
}
if {[llength $added]} { set_dont_touch [get_cells $added] }
puts "eco: [llength $added] $delay_buffer ahead of the trunk root"
puts "eco: slice offsets at ff [lmap offset [slice_offsets ff] { format %.1f $offset }] ps"

# Read the constraints again, so that the port budgets count from the new mean
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set balanced [concat [tree_summary] [report_corners "balanced"]]
puts [join $balanced \n]

# Repair slew, setup and hold on the extracted wires
# The south nets run from their ports straight into the slices and stay as
# they are. Hold is repaired with scan_en held and then free, since the scan
# flops' SI pins have hold checks of their own in shift.
set south_nets [get_nets {tag_* rd_* cph_*}]
set_dont_touch $south_nets
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 5
free_scan_enable
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
unset_dont_touch $south_nets
set repaired [report_corners "after repair"]

# Legalize the new and resized cells and route what changed
eco_legalize $masters
set changed [eco_drop_changed_wires $net_pins]
puts "eco: $changed nets changed"
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt
detailed_route -output_drc $reports/8_eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter 8 -verbose 1
if {![design_is_routed]} { error "some nets are not routed" }
set violations [eco_markers $reports/8_eco_drc.rpt]
puts "eco: $violations violations left"

save_stage 8_eco [concat $before $balanced $repaired [list "eco: $changed nets changed" \
  "eco: [llength $added] $delay_buffer ahead of the trunk root" "eco: $violations violations left"]]
