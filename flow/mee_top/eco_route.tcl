# Top repair ECO on the routed top, then a full detailed route
#
# What threshold-voltage swaps cannot mend on the routed top: the slice pins and other loads over the slew limit,
# which want new buffers, and the hold misses that the detailed routes brought (top-final-3: 46 slice pins over
# 320 ps at SS, once the slices' views carry the limit, the worst 847 ps on slice 3's key_valid after 278 um of wire
# from one buffer; hold -46.5 ps at FF over 104 endpoints, on the global routes -7.4 ps). The resizer repairs slew,
# capacitance and hold on the extracted routes, inside an incremental global route that gives the changed nets new
# guides; the new cells are legalized alone. Then every signal and clock net loses its wires and the detailed router
# routes the whole top from the guides, as the route stage does: the slice's buffering ECO showed that with the other
# nets' wires kept the router diverged, and with only the changed nets routed it stopped on DRT-1231 for a pin of a
# net it had not touched (runs/slice-eco-5.rst). The swaps of the ECO stage follow on the new routes.
#
# ECO_ROUTE_STOP=before_route ends the stage after the global route, without saving, for trials of the repair.

source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/../common/eco_edits.tcl
source [file dirname [info script]]/../common/vt_swap.tcl
source [file dirname [info script]]/port_skew.tcl
load_stage 8_route 1
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]

# The routed wires' parasitics, extracted by eco_extract.tcl in a session of its own. Placement estimates come
# first and give the resizer a source for the nets that it makes or changes; read over them, the extracted figures
# stand for every other net. Without the estimates the new nets had no wire at all (EST-0027: "no estimated
# parasitics"), so a new BUFx2 drove 38 fF of wire to slice 3's key_valid at 222 ps of slew, and 45 pins were over
# the limit again after the route (top-eco-route-1).
proc eco_read_parasitics {} {
  estimate_parasitics -placement
  foreach corner {ss ff} { read_spef -corner $corner $::env(OUT_DIR)/8_route.spef }
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  free_scan_enable
}
eco_read_parasitics

proc eco_route_summary {tag} {
  set lines [report_corners $tag]
  lappend lines "$tag: [sta::max_slew_violation_count] pins over the slew limit,\
    [sta::max_capacitance_violation_count] over the capacitance limit"
  puts [lindex $lines end]
  set over [vt_swap::slew_violators]
  if {[llength $over] <= 20} { lappend lines "$tag: over the slew limit: [join $over {, }]" }
  puts [lindex $lines end]
  return $lines
}
set before [eco_route_summary "before the repair"]

# The resizer leaves clock nets alone. A clock pin over its slew limit gets a stronger driver: the next LVT buffer,
# as the trees use, and past the largest one its SLVT twin, which has the same footprint. On top-final-4 five leaf
# buffers' inputs were at 0.322 to 0.328 ns at SS; a trial of this stage found seven on the route stage's
# extraction, all on one net from the LVT BUFx16f clkbuf_5_21_0_clk. New masters are legalized and their nets
# routed again with the others.
proc eco_clock_drivers {} {
  set ladder {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
              BUFx16f_ASAP7_75t_SL}
  set count 0
  foreach round {1 2 3} {
    set changed 0
    foreach name [vt_swap::slew_violators] {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || ![llength [get_property $pin clocks]]} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        set master [get_name [get_lib_cells -of_objects $inst]]
        set index [lsearch -exact $ladder $master]
        if {$index < 0 || $index == [llength $ladder] - 1} {
          puts "eco_route: clock pin $name over the slew limit, driver [get_full_name $inst] ($master) not in the ladder"
          continue
        }
        set stronger [lindex $ladder [expr {$index + 1}]]
        replace_cell $inst [lindex [get_lib_cells */$stronger] 0]
        puts "eco_route: [get_full_name $inst] $master -> $stronger for $name"
        incr changed
      }
    }
    incr count $changed
    if {!$changed} break
  }
  return $count
}

set masters [eco_masters]
set pins_before [eco_net_pins]
global_route -start_incremental

# The clock edits first, on the extraction: the port registers' window, then the clock pins over the slew limit
set port_regs [port_registers]
lappend before [port_skew_line $port_regs "before the repair"]
puts [lindex $before end]
lassign [retap_port_leaves 30.0 38.0] moved delayed removed
puts "eco_route: $moved clock nets moved up their branch, $delayed delayed, $removed idle clock buffers removed"
eco_read_parasitics
puts [port_skew_line $port_regs "after the moves"]
puts "eco_route: [eco_clock_drivers] clock drivers made stronger"

# Read the parasitics again, since the resizer stops with EST-0104 (inconsistent parasitics state) after replace_cell
eco_read_parasitics

# Slew and capacitance with test_mode free, so that both modes' loads count; hold with scan_en free, as in the global
# route stage, so that the chains' SI pins are repaired too. Setup is left to the swaps of the ECO stage: a setup
# repair here stopped with GRT-0703 (no segment connects to the pin position) on its first move.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -hold -hold_margin 10
puts "eco_route: [rebuffer_outputs eco_route] output ports buffered again"

puts "eco_route: [eco_legalize $masters] unchanged cells held in place"
puts "eco_route: [eco_drop_changed_wires $pins_before] nets changed"
global_route -end_incremental -congestion_report_file $reports/8_eco_route_congestion.rpt
set missing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} { incr missing }
}
if {$missing} { error "eco_route: $missing routable nets have no guides" }

# The repaired netlist, on the extracted wires and the resizer's estimates of the changed nets, timed afresh
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
free_scan_enable
set repaired [eco_route_summary "after the repair"]
lappend repaired [port_skew_line $port_regs "after the repair"]
puts [lindex $repaired end]
if {[info exists ::env(ECO_ROUTE_STOP)] && $::env(ECO_ROUTE_STOP) eq "before_route"} {
  puts "eco_route: stopped before the detailed route (ECO_ROUTE_STOP)"
  exit 0
}

puts "eco_route: wires dropped on [eco_drop_all_wires] nets"
detailed_route -output_drc $reports/8_eco_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 16 -verbose 1
if {![design_is_routed]} { error "eco_route: some nets are not routed" }
set markers [eco_markers $reports/8_eco_route_drc.rpt]
puts "eco_route: $markers markers"
if {$markers} { error "eco_route: the detailed route ends with $markers markers" }
save_stage 8_eco_route [concat $before $repaired [list "eco_route: $markers markers"]]
