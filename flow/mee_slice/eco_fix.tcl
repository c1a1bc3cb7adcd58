# Slice ECO on the routed database: later clocks for the last setup misses
#
# After the swaps, every flip-flop that still misses setup at SS takes a chain
# of BUFx2 between its clock leaf and its clock pin, the flops of one leaf
# sharing one chain. On slice-final-9 these were the eight endpoints behind
# the input ret_ready, where every cell of the path is SLVT already and the
# capture clocks stand 60 to 80 ps before the tree's mean arrival. A scan
# input whose hold the later clock thins gets a BUFx2 in front of it. The
# stage checks setup and hold of every touched pin on the extracted wires
# and estimates of the new ones, and stops if any misses. The new cells and
# their nets are the only new routing; every other net keeps its wires.

source $::env(COMMON_DIR)/stage.tcl
source $::env(COMMON_DIR)/eco_edits.tcl
load_stage $::env(STAGES)/eco.odb
set reports $::env(REPORTS)
set block [ord::get_db_block]

set setup_target 6.0
set hold_target 3.0
set buffer_delay 15.0
set buffer_master BUFx2_ASAP7_75t_L

# The port budgets count from the tree's mean arrival when the SDC is read, so it is read on the parasitics
proc fix_read_parasitics {} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  foreach corner {ss ff} { read_spef -corner $corner $::env(WORK)/eco_route_routed.spef }
  read_sdc $::env(FUNC_SDC_FILE)
}
fix_read_parasitics

proc db_inst {name} { return [sta::sta_to_db_inst [get_cells $name]] }

# Place a new buffer and put it between a net and the given pins
proc buffer_pins {name net iterms x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::buffer_master] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $inner
}

# Flops that miss setup, by clock leaf
set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![regexp {^(.*)/D$} $endpoint -> flop]} { error "eco_fix: setup miss at $endpoint, which is no flop's D pin" }
  set leaf [[[db_inst $flop] findITerm CLK] getNet]
  dict lappend failing [$leaf getName] [list $flop [get_property $path slack]]
}
puts "eco_fix: [dict size $failing] clock leaves with setup misses"

# Report setup and hold of the touched flops
proc flop_lines {tag flops} {
  set lines {}
  foreach flop $flops {
    set setup [get_property [get_pins $flop/D] slack_max]
    set hold [expr {min([get_property [get_pins $flop/D] slack_min], [get_property [get_pins $flop/SI] slack_min])}]
    lappend lines [format "%s: %s setup %.1f ps, hold %.1f ps" $tag $flop $setup $hold]
  }
  lappend lines [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $tag \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts [join $lines \n]
  return $lines
}
set flops {}
dict for {leaf entries} $failing {
  foreach entry $entries { lappend flops [lindex $entry 0] }
}
set before [flop_lines "before the fix" $flops]
if {![llength $flops]} {
  save_stage eco_fix
  return
}

set masters [eco_masters]
set pins_before [eco_net_pins]
global_route -start_incremental

# A chain of buffers for each leaf, long enough for its worst flop
set chain 0
set buffers 0
dict for {leaf_name entries} $failing {
  set worst 0.0
  set clock_pins {}
  set x 0.0
  set y 0.0
  foreach entry $entries {
    lassign $entry flop slack
    set worst [expr {min($worst, $slack)}]
    set inst [db_inst $flop]
    lappend clock_pins [$inst findITerm CLK]
    lassign [$inst getLocation] flop_x flop_y
    set x [expr {$x + $flop_x / double([llength $entries])}]
    set y [expr {$y + $flop_y / double([llength $entries])}]
  }
  set count [expr {int(ceil(($setup_target - $worst) / $buffer_delay))}]
  set net [$block findNet $leaf_name]
  for {set index 0} {$index < $count} {incr index} {
    set net [buffer_pins eco_fix_clock_${chain}_$index $net $clock_pins $x $y]
    incr buffers
  }
  puts "eco_fix: [llength $entries] flops of $leaf_name behind $count buffers (worst [format %.1f $worst] ps)"
  incr chain
}

# A buffer in front of each scan input whose hold the later clock thinned, in rounds
fix_read_parasitics
set scan_buffers 0
for {set round 0} {1} {incr round} {
  set thin {}
  foreach flop $flops {
    if {[get_property [get_pins $flop/SI] slack_min] < $::hold_target} { lappend thin $flop }
  }
  if {![llength $thin]} break
  if {$round == 3} { error "eco_fix: scan inputs below $::hold_target ps of hold after 3 rounds: $thin" }
  foreach flop $thin {
    set iterm [[db_inst $flop] findITerm SI]
    lassign [[db_inst $flop] getLocation] flop_x flop_y
    buffer_pins eco_fix_scan_${scan_buffers} [$iterm getNet] [list $iterm] $flop_x $flop_y
    incr scan_buffers
  }
  fix_read_parasitics
}
puts "eco_fix: $buffers clock buffers, $scan_buffers scan-input buffers"

puts "eco_fix: [eco_legalize $masters] unchanged cells held in place"
set changed [eco_drop_changed_wires $pins_before]
puts "eco_fix: $changed nets changed"
global_route -end_incremental -congestion_report_file $reports/eco_fix_congestion.rpt

# Check every touched flop and the whole slice on estimates of the new nets
fix_read_parasitics
set fixed [flop_lines "after the fix, on estimates of the new nets" $flops]
foreach line [lrange $fixed 0 end-1] {
  if {[regexp {setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps} $line -> setup hold] && ($setup < 0 || $hold < 0)} {
    error "eco_fix: $line"
  }
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0 || [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  error "eco_fix: [lindex $fixed end]"
}

# Route the new nets; a pin without an access point has its net's wires dropped, and the route runs again
set dropped {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/eco_fix_drc.rpt -drc_report_iter_step 5 -droute_end_iter 16 \
                 -verbose 1} message]} break
  # The router's error names only its code, so the pin is read from the stage's log
  set log_lines ""
  catch {
    set channel [open $::env(WORK)/logs/stages/eco_fix.log]
    set log_lines [read $channel]
    close $channel
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log_lines]
  if {$attempt == 3 || ![llength $pins]} {
    error "eco_fix: detailed route stopped: $message"
  }
  set pin [lindex $pins end]
  set net [[sta::sta_to_db_pin [get_pins [string map {\\ {}} $pin]]] getNet]
  odb::dbWire_destroy [$net getWire]
  lappend dropped [$net getName]
  puts "eco_fix: $pin had no access point, wires of [$net getName] dropped, route again"
}
if {![design_is_routed]} { error "eco_fix: some nets are not routed" }
set markers [eco_markers $reports/eco_fix_drc.rpt]
puts "eco_fix: $markers markers, nets routed again after a pin access stop: [llength $dropped]"
if {$markers} { error "eco_fix: the detailed route ends with $markers markers" }

save_stage eco_fix
