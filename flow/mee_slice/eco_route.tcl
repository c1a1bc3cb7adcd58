# Slice buffering ECO on the routed slice, then a full detailed route
#
# For what threshold-voltage swaps cannot mend: each net with loads over the
# slew limit gets a buffer in front of those loads, and a select net of 16
# loads or more, driven by a buffer, on a setup path below the target gets a
# copy of that buffer for the loads below it. New cells are legalized alone,
# the changed nets lose their wires and get guides from the incremental
# global route, and then every signal and clock net loses its wires, so that
# the detailed router routes the whole slice from the guides as the route
# stage does. Two cheaper forms failed (runs/slice-eco-5.rst): with every
# other net's wires and guides kept, the router took every net again over its
# old wires and diverged (slice-eco-1); with the other nets' guides cleared,
# it routed only the changed nets, but swept the whole slice at the memory of
# a full route and stopped on DRT-1231 for a pin of a net it had not touched.
# The threshold-voltage swaps of the ECO stage follow on the new routes.

source $::env(COMMON_DIR)/stage.tcl
source $::env(COMMON_DIR)/eco_edits.tcl
source $::env(COMMON_DIR)/vt_swap.tcl
load_stage $::env(STAGES)/route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports $::env(REPORTS)
# The routed wires' parasitics, extracted in a session of their own
foreach corner {ss ff} { read_spef -corner $corner $::env(WORK)/route_routed.spef }
read_sdc $::env(FUNC_SDC_FILE)
puts "eco_route: before, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  [sta::max_slew_violation_count] pins over the slew limit"

set setup_target 10.0
set masters [eco_masters]
set before [eco_net_pins]
global_route -start_incremental

# A new buffer of the given master, fed from net input, that drives the named
# load pins on a new net, placed at their centroid
proc eco_drive_loads {names master input module tag} {
  set block [ord::get_db_block]
  set iterms {}
  set sx 0
  set sy 0
  foreach name $names {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} { error "eco_route: no pin $name" }
    lappend iterms $iterm
    set box [[$iterm getInst] getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set inst [odb::dbInst_create $block $master eco_${tag}_buf 0 $module]
  set new_net [odb::dbNet_create $block eco_${tag}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $new_net
  set count [llength $iterms]
  $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
  $inst setPlacementStatus PLACED
  return $count
}

# Move the given load pins of one net onto a new buffer in front of them
proc eco_split {names master_name tag} {
  set block [ord::get_db_block]
  set net [[$block findITerm [lindex $names 0]] getNet]
  set driver [$net getFirstOutput]
  set module [expr {$driver ne "NULL" ? [[$driver getInst] getModule] : "NULL"}]
  set count [eco_drive_loads $names [[ord::get_db] findMaster $master_name] $net $module $tag]
  puts "eco_route: $count loads of [$net getName] moved to eco_${tag}_buf ($master_name)"
}

# Drive the given load pins of a buffer's net from a copy of that buffer,
# fed from the buffer's own input
proc eco_clone {names driver tag} {
  set source [$driver getInst]
  set input [[$source findITerm A] getNet]
  set count [eco_drive_loads $names [$source getMaster] $input [$source getModule] $tag]
  puts "eco_route: $count loads of [[$driver getNet] getName] moved to eco_${tag}_buf, a copy of [$source getName]"
}

# Loads over the slew limit, a buffer for each net
set by_net [dict create]
foreach name [vt_swap::slew_violators] {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm isOutputSignal]} continue
  dict lappend by_net [[$iterm getNet] getName] $name
}
set index 0
dict for {net names} $by_net {
  eco_split $names BUFx6f_ASAP7_75t_SL slew$index
  incr index
}

# Buffer-driven nets of 16 loads or more on setup paths below the target
set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_target]
# Collect the pins first: a property query may update the timing, which frees
# the path objects
set pins {}
foreach end $ends {
  foreach pin [[$end path] pins] { lappend pins [get_full_name $pin] }
}
unset ends
set nets {}
foreach name [lsort -unique $pins] {
  set pin [get_pins -quiet $name]
  # Data pins only: the path also lists the clock tree up to its launch
  if {$pin eq "" || [get_property $pin direction] ne "output" || [llength [get_property $pin clocks]]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] >= 16} {
    lappend nets [get_full_name $net]
  }
}
set index 0
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
  if {$net eq "NULL"} { error "eco_route: net $name is not in the database" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set crit {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[get_property [get_pins $pin] slack_max] < $setup_target + 5.0} { lappend crit $pin }
  }
  if {[llength $crit] == 0 || [llength $crit] == [llength [$net getITerms]] - 1} continue
  eco_clone $crit $driver clone$index
  incr index
}

eco_legalize $masters
puts "eco_route: [eco_drop_changed_wires $before] nets changed"
global_route -end_incremental -congestion_report_file $reports/eco_route_congestion.rpt
set missing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} { incr missing }
}
if {$missing} { error "eco_route: $missing routable nets have no guides" }
puts "eco_route: wires dropped on [eco_drop_all_wires] nets"
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set markers [eco_markers $reports/eco_route_drc.rpt]
puts "eco_route: $markers markers"
if {$markers} { error "eco_route: the detailed route ends with $markers markers" }
save_stage eco_route
