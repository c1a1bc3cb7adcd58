# Slice placement repair and legalization

source $::env(COMMON_DIR)/stage.tcl
load_stage $::env(STAGES)/gplace.odb
estimate_parasitics -placement

# Free scan_en for buffering and design repair, since buffer_ports and
# repair_design skip a net held by case analysis, and its 10,000 scan enables
# would stay behind one unbuffered port (signoff-slice-1: no port buffer)
unset_case_analysis [get_ports scan_en]

# Port buffers
buffer_ports

# A buffer beside each SRAM output whose net leaves the pin edge. The SRAMs
# drive weakly, and in the first routed run one read bit crossed to the next
# pair of data SRAMs on 68 fF of wire that no repair had split (-150 ps).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set x0 1e12; set x1 -1e12; set y0 1e12; set y1 -1e12
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      # ODB keeps the brackets of generate scopes escaped; escape the rest.
      # slice-place-3 lost 125 key SRAM outputs to a second escape (RSZ-3015).
      set name [[$load getInst] getName]/[[$load getMTerm] getName]
      if {![string match {*\\\[*} $name]} { set name [string map {[ \\[ ] \\]} $name] }
      lappend loads $name
      lassign [$load getAvgXY] found x y
      set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
    if {![llength $loads]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set span [expr {max($x1, $pin_x) - min($x0, $pin_x) + max($y1, $pin_y) - min($y0, $pin_y)}]
    if {$span < 30.0 * $dbu} continue
    set side [expr {$pin_x > $centre_x ? 1.0 : -1.0}]
    # One name at a time: a list of escaped names finds nothing
    set pins {}
    foreach name $loads { lappend pins {*}[get_pins -quiet $name] }
    if {[llength $pins] != [llength $loads]} { error "SRAM output [$iterm getName]: [llength $loads] loads, [llength $pins] pins found" }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {$pin_x / double($dbu) + $side * 2.0}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name sramout_$sram_buffers -net_name sramout_net_$sram_buffers
    incr sram_buffers
  }
}
puts "Buffered $sram_buffers SRAM outputs at their pins"

# Give each group of four loads of a tie net its own tie cell beside them.
# Synthesis leaves one tie cell on up to 169 pins, whose slew of 0.62 ns fails
# the electrical check, and repair_design leaves constant nets alone. Spare
# groups keep their own tie nets.
set tie_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] <= 4} continue
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
  }}} $loads]
  for {set first 4} {$first < [llength $loads]} {incr first 4} {
    set tie [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$first 0 [$inst getModule]]
    set tie_net [odb::dbNet_create $block [$net getName]_split$first]
    [lindex [lmap iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] connect $tie_net
    lassign [[lindex $loads $first] getAvgXY] found x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    foreach load [lrange $loads $first [expr {$first + 3}]] {
      $load disconnect
      $load connect $tie_net
    }
    incr tie_cells
  }
}
puts "Added $tie_cells tie cells"

# And each output port on a shared tie net a tie cell of its own
source $::env(COMMON_DIR)/ties.tcl
puts "Gave [split_port_ties $block] output ports a tie cell of their own"

# Slew, capacitance, fanout and wire length. The limits on fanout and wire
# length are the flow's own, not the specification's: in slice-final-3 the
# write-data merge's select reached about 256 mux inputs over 124 um through
# a BUFx10 with 93 loads, 552 ps from the clock, where global routing had
# estimated the slice 85 ps better than extraction found it. A first try
# at 20 loads and 80 um added 4,665 buffers, read -26.7 ps and 48.51% at
# placement, and repair_design warned that wires under 151 um add delay.
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
repair_design -max_wire_length $::env(REPAIR_MAX_WIRE)
set_case_analysis 0 [get_ports scan_en]

# Setup at the slow corner
repair_timing -setup

# Legalize. Port buffers of the north pins start above the macros, so allow
# long moves.
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage place

# Worst paths and endpoints
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $reports/place_endpoints.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Cells per module, two levels deep; repair buffers count in their parent
set per_module [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set parts [lrange [split [$inst getName] /] 0 end-1]
  set module [expr {[llength $parts] ? [join [lrange $parts 0 1] /] : "mee_slice"}]
  dict incr per_module $module
}
set channel [open $reports/place_modules.rpt w]
foreach module [lsort [dict keys $per_module]] {
  puts $channel [format "%-50s %7d" $module [dict get $per_module $module]]
}
close $channel
puts "Cells per module in $reports/place_modules.rpt"
