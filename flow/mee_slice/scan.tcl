# Slice scan chains

source $::env(COMMON_DIR)/stage.tcl
load_stage $::env(STAGES)/spares.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap every rising-edge flop for its scan twin. SDFH has only QN, as DFFHQN does.
set plain_flops {}
set others [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    lappend plain_flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    dict incr others $name
  }
}

# The scan twin has two more pins, so rebuild each flop in place
set scan_flops {}
foreach pair $plain_flops {
  lassign $pair inst master_name
  set name [$inst getName]
  set module [$inst getModule]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
  set kept_nets {}
  foreach {pin net} $nets {
    if {$net ne "NULL" && [$net isDoNotTouch]} { $net setDoNotTouch 0 ; lappend kept_nets $net }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $master_name] $name 0 $module]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $enable_net
  foreach net $kept_nets { $net setDoNotTouch 1 }
  if {$status ne "NONE"} {
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  lappend scan_flops $flop
}
puts "Swapped [llength $scan_flops] flops to SDFH"
if {[dict size $others]} { error "Sequential cells without a scan twin: $others" }

# Place roughly to learn where the flops lie
global_placement -density $::env(PLACE_DENSITY)

# Split the flops into chains by column, with equal counts
set chains $::env(SCAN_CHAINS)
set by_x [lsort -integer -index 1 [lmap inst $scan_flops {
  list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
}]]
set total [llength $by_x]
set band [expr {10.0 * [$block getDbUnitsPerMicron]}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set members [lrange $by_x $first $last]

  # Snake through the column in 10 um bands from south to north
  set ordered {}
  set by_band [dict create]
  foreach member $members {
    dict lappend by_band [expr {int([lindex $member 2] / $band)}] $member
  }
  set direction increasing
  foreach key [lsort -integer [dict keys $by_band]] {
    lappend ordered {*}[lsort -integer -$direction -index 1 [dict get $by_band $key]]
    set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
  }

  # Stitch scan_in, each QN to the next SI, and the last QN to scan_out
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$chain]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach member $ordered {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_q]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low; take the port off the tie net
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  $out_port disconnect
  if {[llength [$previous getBTerms]]} {
    set buffer_net [odb::dbNet_create $block scan_out_$chain]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $buffer_net
    set previous $buffer_net
  }
  $out_port connect $previous
  puts "Chain $chain: [llength $ordered] flops"
}

# Sweep tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
  }
}

global_connect
save_stage scan
