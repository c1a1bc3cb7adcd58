# Top scan chains

source [file dirname [info script]]/stage.tcl
load_stage 4_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sort the flops by clock
# Before the tree every flop hangs on its clock port's net, so the net names the domain.
set clock_nets [dict create clk [[$block findBTerm clk] getNet] hclk [[$block findBTerm hclk] getNet]]
set plain_flops {}
set others [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_R$} $name -> drive]} {
    lappend plain_flops [list $inst SDFHx${drive}_ASAP7_75t_R]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} $name]} {
    dict incr others $name
  }
}
if {[dict size $others]} { error "Sequential cells without a scan twin: $others" }

# Enable net
set enable_net [[$block findBTerm scan_en] getNet]

# Rebuild each flop as its scan twin in place
# SDFH has only QN, as DFFHQN does, so every chain inverts at each flop.
set domain [dict create]
foreach pair $plain_flops {
  lassign $pair inst master_name
  set name [$inst getName]
  set module [$inst getModule]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
  set clock ""
  dict for {label net} $clock_nets {
    if {[dict get $nets CLK] eq $net} { set clock $label }
  }
  if {$clock eq ""} { error "$name is clocked by neither clk nor hclk" }

  # A spare flop's D sits on its group's dont_touch tie net, which is freed while the flop is rebuilt
  set kept_nets {}
  foreach {pin net} $nets {
    if {$net ne "NULL" && [$net isDoNotTouch]} { $net setDoNotTouch 0; lappend kept_nets $net }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $master_name] $name 0 $module]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $enable_net
  foreach net $kept_nets { $net setDoNotTouch 1 }
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  dict lappend domain $clock $flop
}
puts "scan: swapped [llength $plain_flops] flops to SDFH, [llength [dict get $domain clk]] on clk and\
  [llength [dict get $domain hclk]] on hclk"

# Find each synchronizer's first stage and the flop that it feeds
# A first stage is followed in its chain by its own second stage, so that its output reaches no other flop and no
# chain ends on it.
proc flop_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(INV|BUF)} $master] && [$iterm isInputSignal]} {
      set through [[$inst findITerm Y] getNet]
      if {$through ne "NULL"} { lappend found {*}[flop_loads $through] }
    }
  }
  return $found
}
set second_stage [dict create]
foreach inst [$block getInsts] {
  if {![regexp {_sync\.stage1(\[\d+\])?\$} [$inst getName]]} continue
  set loads [flop_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] != 1} { error "[$inst getName] feeds [llength $loads] flops" }
  dict set second_stage $inst [lindex $loads 0]
  puts "scan: [$inst getName] is followed by [[lindex $loads 0] getName]"
}

# Order a chain as a loop
# The chain leaves its ports along the south half of its flops, in 10 um columns that alternate direction, and
# returns along the north half, so that both ends lie near the ports.
proc loop_order {flops port_x} {
  global dbu
  set points [lmap inst $flops { list $inst {*}[$inst getLocation] }]
  set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
  set outward [expr {abs([lindex $xs end] - $port_x) > abs([lindex $xs 0] - $port_x) ? 1 : -1}]
  set column [expr {10 * $dbu}]
  set ordered {}
  foreach half {south north} {
    set by_column [dict create]
    foreach point $points {
      set in_south [expr {[lindex $point 2] < $middle_y}]
      if {$in_south != ($half eq "south")} continue
      dict lappend by_column [expr {[lindex $point 1] / $column}] $point
    }
    set keys [lsort -integer [dict keys $by_column]]
    set direction [expr {$half eq "south" ? $outward : -$outward}]
    if {$direction < 0} { set keys [lreverse $keys] }
    set upward 1
    foreach key $keys {
      set members [lsort -integer -index 2 [dict get $by_column $key]]
      if {!$upward} { set members [lreverse $members] }
      lappend ordered {*}[lmap point $members { lindex $point 0 }]
      set upward [expr {!$upward}]
    }
  }
  return $ordered
}

# Split the clk flops into two chains by x
set port_x [lindex [[$block findBTerm {scan_in[16]}] getFirstPinLocation] 1]
set clk_flops [lsort -integer -index 1 [lmap inst [dict get $domain clk] { list $inst [lindex [$inst getLocation] 0] }]]
set half [expr {[llength $clk_flops] / 2}]
set chains [dict create \
  16 [lmap pair [lrange $clk_flops 0 [expr {$half - 1}]] { lindex $pair 0 }] \
  17 [lmap pair [lrange $clk_flops $half end] { lindex $pair 0 }] \
  18 [dict get $domain hclk]]

# Buffer cell for the new port buffers
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

set lengths {}
set followers [dict values $second_stage]
set stitched 0
dict for {chain members} $chains {
  # Put every second stage right behind its first stage, in the first stage's chain
  set order {}
  foreach inst [loop_order [lmap inst $members { if {$inst in $followers} continue; set inst }] $port_x] {
    lappend order $inst
    if {[dict exists $second_stage $inst]} { lappend order [dict get $second_stage $inst] }
  }
  if {[dict exists $second_stage [lindex $order end]]} { error "chain $chain ends on a synchronizer's first stage" }
  incr stitched [llength $order]

  # Buffer scan_in
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {[llength [$in_net getITerms]]} { error "scan_in\[$chain\] already has loads" }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set previous [odb::dbNet_create $block scan_in_${chain}_buffered]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $previous
  lassign [$in_port getFirstPinLocation] found x y
  $buffer setLocation $x [expr {$y - 2 * $dbu}]
  $buffer setPlacementStatus PLACED

  # Stitch each QN to the next SI
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_q]
      $output connect $previous
    }
  }

  # Take the output buffer off its tie cell
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_buffer [[$out_net getFirstOutput] getInst]
  set out_input [$out_buffer findITerm A]
  set tie_net [$out_input getNet]
  $out_input disconnect
  $out_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} { error "scan_out\[$chain\] was not tied low" }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  lappend lengths "chain $chain: [llength $order] flops, [dict get {16 clk 17 clk 18 hclk} $chain]"
  puts "scan: [lindex $lengths end], last [[lindex $order end] getName]"
}

if {$stitched != [llength $plain_flops]} { error "stitched $stitched of [llength $plain_flops] flops" }

# Read the constraints again
# The crossing exceptions name flops that were rebuilt above, and they no longer hold on the new instances.
read_sdc $::env(SDC_FUNC)

# Legalize the wider scan flops and the port buffers
global_connect
detailed_placement
check_placement -verbose

# Buffer the enable
# Its case analysis is lifted for this step, as in placement, since it holds the enable's fanout.
free_scan_enable
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set summary [concat $lengths [report_corners scan]]
save_stage 5_scan $summary
