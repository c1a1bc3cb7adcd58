# Slice floorplan check

set project [file normalize [file join [file dirname [info script]] ..]]

# Flow settings from the slice's config.mk
set settings [dict create]
set config [open $project/flow/mee_slice/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config
proc setting {name} { return [dict get $::settings $name] }

set odb_file $project/build/mee_slice/stages/place.odb
if {[info exists ::env(CHECK_ODB)]} { set odb_file $::env(CHECK_ODB) }
puts "Checking $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Apply a deliberate fault when a test case asks for one
if {[info exists ::env(CHECK_EDIT)]} {
  puts "Applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set failures 0
proc result {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization: cells, taps, spares and macros over the core
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
result utilization [expr {abs($utilization - 48.0) <= 1.0}] [format "%.2f %% (48 +- 1)" $utilization]

# Aspect ratio of the core and of the configured outline
set aspect [expr {double([$core dx]) / [$core dy]}]
set configured [expr {[setting CORE_WIDTH] / double([setting CORE_HEIGHT])}]
result aspect [expr {abs($aspect - 1.5) < 0.005 && abs($configured - 1.5) < 0.005}] \
  [format "core %.2f x %.2f um, %.4f (config %.4f)" [um [$core dx]] [um [$core dy]] $aspect $configured]

# Macro orientation by role
set expected_orient {fakeram_256x128 {R0 MY} fakeram7_128x64 {R0 MY} fakeram7_64x256 {R0} fakeregfile_64x64 {R0}}
set bad {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set allowed [dict get $expected_orient $master]
  if {[string match *tweak* [$inst getName]]} { set allowed {MY} }
  if {$orient ni $allowed || ![$inst isFixed]} { lappend bad "[$inst getName] $orient" }
}
result macro_orientation [expr {[llength $macros] == 9 && ![llength $bad]}] \
  "[llength $macros] macros, R0 or MY, key MY, hold and expected-tag R0 [join $bad {, }]"

# Tag data pairs face each other across their channel
set data {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && ![string match *tweak* [$inst getName]]} {
    lappend data [list [[$inst getBBox] xMin] [$inst getOrient]]
  }
}
set orients [lmap item [lsort -integer -index 0 $data] { lindex $item 1 }]
result macro_pairs [expr {$orients eq {MY R0 MY R0}}] "tag data macros west to east: $orients"

# Keep-outs: each macro side is flush with the core edge or at least 14 um from it
set halo_x [expr {round([setting MACRO_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_HALO_Y] * $dbu)}]
set minimum [expr {14 * $dbu}]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {$gap != 0 && $gap < $minimum} { lappend bad "[$inst getName] [um $gap] um from the edge" }
  }
}
set short 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $minimum} { incr short }
}

# Cells sit in halos until legalization, so judge them only on a legalized design
set legalized [expr {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "global"}]
set intruders 0
if {$legalized} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
          [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
        incr intruders
        break
      }
    }
  }
}
result keep_outs [expr {![llength $bad] && !$short && !$intruders}] \
  "$short rows under 14 um, [expr {$legalized ? "$intruders cells" : "cells not judged before legalization,"}] in macro halos [join $bad {, }]"

# Pin sides, layers and order
proc side_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc check_edge {label edge groups layers} {
  set block [ord::get_db_block]
  set bad 0
  set spans {}
  set count 0
  foreach group $groups {
    set low {}
    set high {}
    foreach bterm [$block getBTerms] {
      if {![string match $group [$bterm getName]]} continue
      incr count
      set pins [$bterm getBPins]
      if {![llength $pins] || [side_of $bterm] ne $edge} { incr bad ; continue }
      set box [lindex [[lindex $pins 0] getBoxes] 0]
      if {[[$box getTechLayer] getName] ni $layers} { incr bad }
      set centre [expr {([$box xMin] + [$box xMax] + [$box yMin] + [$box yMax]) / 2}]
      if {$low eq "" || $centre < $low} { set low $centre }
      if {$high eq "" || $centre > $high} { set high $centre }
    }
    lappend spans [list $group $low $high]
  }
  set order 1
  for {set i 1} {$i < [llength $spans]} {incr i} {
    if {[lindex $spans $i 1] eq "" || [lindex $spans $i 1] <= [lindex $spans [expr {$i - 1}] 2]} { set order 0 }
  }
  result $label [expr {!$bad && $order}] "$count pins on the $edge edge on [join $layers /], $bad misplaced, groups [expr {$order ? {in order} : {out of order}}]"
}
check_edge pins_south south {tag_* rd_* cph_mask_* cph_line_* cph_wmac_*} {M3 M5}
check_edge pins_north north {spare_out* sts_* cfg_* sreq_* key_* ret_*} {M5}
check_edge pins_controls north {clk rst_n scan_en test_mode} {M5}
set wrong 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[(\d)\]$} [$bterm getName] -> kind chain]} {
    if {[side_of $bterm] ne [expr {$chain < 2 ? "west" : "east"}]} { incr wrong }
  }
}
result pins_scan [expr {!$wrong}] "scan_in and scan_out of chains 0 and 1 west, 2 and 3 east, $wrong misplaced"

# Scan chains from scan_in to scan_out
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
# Follow a net through buffers to the next SI pin or to the chain's scan_out port
proc next_hop {net port} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return [list end $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return {broken {}}
}

set lengths {}
set spares 0
set broken {}
for {set chain 0} {$chain < [setting SCAN_CHAINS]} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port "scan_out\[$chain\]"
  set length 0
  set ended 0
  while {$length <= $scan_flops} {
    lassign [next_hop $net $port] kind object
    if {$kind ne "flop"} {
      set ended [expr {$kind eq "end"}]
      break
    }
    incr length
    if {[string match spare_* [$object getName]]} { incr spares }
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
  if {!$ended} { lappend broken $chain }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan_chains [expr {[llength $lengths] == 4 && [tcl::mathop::+ {*}$lengths] == $scan_flops && $spread <= 1 && ![llength $broken] && $spares > 0}] \
  "lengths [join $lengths /] of $scan_flops scan flops, $spares spare flops, broken: [expr {[llength $broken] ? $broken : {none}}]"

# Routing layers: nothing of the slice above M6
set top [$tech findLayer [setting MAX_ROUTING_LAYER]]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} { lappend high [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} { lappend high [$net getName] }
    }
  }
}
result routing_layers [expr {[setting MAX_ROUTING_LAYER] eq "M6" && [setting MIN_ROUTING_LAYER] eq "M2" && ![llength $high]}] \
  "M[string range [setting MIN_ROUTING_LAYER] 1 end] to [setting MAX_ROUTING_LAYER] in config.mk, [llength [lsort -unique $high]] objects above it"

# Reserved M6 tracks: blocked across the die and free of straps and pins
set m6 [$tech findLayer [setting RESERVED_TRACK_LAYER]]
set period [setting RESERVED_TRACK_PERIOD]
set tracks [[$block findTrackGrid $m6] getGridY]
set blocked [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    dict set blocked [expr {([$box yMin] + [$box yMax]) / 2}] 1
  }
}
set missing 0
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index $period} {
  set y [lindex $tracks $index]
  lappend reserved $y
  if {![dict exists $blocked $y]} { incr missing }
}
set half [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set crossing 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} continue
      foreach y $reserved {
        if {[$box yMin] < $y + $half && [$box yMax] > $y - $half} { incr crossing ; break }
      }
    }
  }
}
result reserved_tracks [expr {$period == 3 && !$missing && !$crossing}] \
  "[llength $reserved] of [llength $tracks] M6 tracks reserved, $missing without a blockage, $crossing straps on or beside them"

# Supply pins are the M6 straps
set supply_ok 1
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set supply_ok 0 ; continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m6} { set supply_ok 0 }
    }
  }
}
result supply_pins $supply_ok "VDD and VSS pins on M6 straps"

if {$failures} {
  puts "Floorplan check failed: $failures of the checks above"
  exit 1
}
puts "Floorplan check passed"
