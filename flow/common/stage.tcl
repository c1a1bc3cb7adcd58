# Stage helpers

# Open a stage database with its views, constraints and parasitics model
proc load_stage {odb} {
  puts "Loading $odb"
  read_db $odb
  source $::env(COMMON_DIR)/libraries.tcl
  read_sdc $::env(FUNC_SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Estimate clock wires on M5, whose resistance is far below the platform's figure
  set_wire_rc -clock -layer M5
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  set_dont_use $::env(SLICE_DONT_USE)
}

# Save a stage database and its summary. New buffers and cells join the
# supplies here. The dont_touch spares were joined when they were made.
proc save_stage {name} {
  suppress_message ODB 383
  global_connect
  set db_file $::env(STAGES)/$name.odb
  write_db $db_file
  puts "Saved $db_file"

  set report $::env(REPORTS)/$name.rpt
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double([$block getDbUnitsPerMicron])**2}]
  set cell_area 0.0
  set count 0
  set vt_count [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
    incr count
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr vt_count $vt }
  }
  set cells [tcl::mathop::+ {*}[dict values $vt_count]]
  set lines [list "stage $name" "instances $count" \
    [format "instance area %.1f um2" $cell_area] \
    [format "core area %.1f um2" $core_area] \
    [format "utilization %.2f %%" [expr {100.0 * $cell_area / $core_area}]] \
    [format "cells RVT %d, LVT %d, SLVT %d (%.1f %% SLVT)" [dict get $vt_count R] [dict get $vt_count L] \
      [dict get $vt_count SL] [expr {$cells ? 100.0 * [dict get $vt_count SL] / $cells : 0}]]]
  if {[$block getInsts] ne "" && [llength [get_cells -hierarchical *]] > 0} {
    lappend lines [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    lappend lines [format "total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  }
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
