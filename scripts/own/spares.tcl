# Spare cells: share and spread

set odb_file $::env(ODB)
set level $::env(LEVEL)
puts "spares: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  puts "spares $level: FAIL, cannot read $odb_file: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sort the level's own standard cells into logic and spares. Spare groups are
# named spare_GROUP_PART_CELL by the spare stage of the flow.
set cell_area 0.0
set spare_area 0.0
set groups [dict create]
set spare_gates 0
set spare_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^spare_(\d+)_\d+_} [$inst getName] -> group]} continue
  set spare_area [expr {$spare_area + $area}]
  set box [$inst getBBox]
  dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    lappend spare_flops $inst
  } elseif {![string match TIE* [$master getName]]} {
    incr spare_gates
  }
}
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
puts [format "spares: %d groups, %d gates, %d flops, %.1f of %.1f um2 of cells" \
  [dict size $groups] $spare_gates [llength $spare_flops] $spare_area $cell_area]
puts [format "FIGURE spare_share_pct %.2f" $share]
if {[dict size $groups] == 0} {
  puts "spares $level: FAIL, no spare cells (no instance named spare_GROUP_PART_CELL)"
  exit 1
}
set failures {}

# Share of cell area
set share_ok [expr {$share >= 3.0}]
puts [format "%s share %.2f %% of cell area (limit at least 3 %%)" [expr {$share_ok ? "PASS" : "FAIL"}] $share]
if {!$share_ok} { lappend failures [format "spares %.2f %% of cell area against at least 3 %%" $share] }

# Follow a clock pin back through buffers and inverters to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inputs [lmap term [[$driver getInst] getITerms] { if {[$term isInputSignal]} { set term } else continue }]
    if {[llength $inputs] == 0} break
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Spare flops on each clock port, and in the scan chains
set clocks [dict create]
foreach port {clk hclk} {
  if {[$block findBTerm $port] ne "NULL"} { dict set clocks $port 0 }
}
set unstitched 0
foreach flop $spare_flops {
  set root [clock_root [$flop findITerm CLK]]
  if {[dict exists $clocks $root]} { dict incr clocks $root }
  set scan_in [$flop findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { incr unstitched ; continue }
  foreach term [[$scan_in getNet] getITerms] {
    if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} { incr unstitched }
  }
}
dict for {port count} $clocks {
  set ok [expr {$count > 0}]
  puts "[expr {$ok ? "PASS" : "FAIL"}] spare flops on $port: $count"
  if {!$ok} { lappend failures "no spare flop on $port" }
}
set ok [expr {$spare_gates > 0 && $unstitched == 0}]
puts "[expr {$ok ? "PASS" : "FAIL"}] $spare_gates spare gates, $unstitched spare flops outside the chains"
if {!$ok} { lappend failures "$spare_gates spare gates, $unstitched spare flops outside the chains" }

# Spread: a grid of tiles two group pitches wide, and every tile that is at
# least half rows must hold a group
set row_area 0.0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set tile [expr {2.0 * sqrt($row_area / [dict size $groups])}]
set core [$block getCoreArea]
set columns [expr {max(1, int(round([$core dx] / $tile)))}]
set tile_rows [expr {max(1, int(round([$core dy] / $tile)))}]
set tile_width [expr {[$core dx] / double($columns)}]
set tile_height [expr {[$core dy] / double($tile_rows)}]
set counts [dict create]
dict for {group members} $groups {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 0]}]
    set y [expr {$y + [lindex $member 1]}]
  }
  set column [expr {min($columns - 1, int(($x / [llength $members] - [$core xMin]) / $tile_width))}]
  set tile_row [expr {min($tile_rows - 1, int(($y / [llength $members] - [$core yMin]) / $tile_height))}]
  dict incr counts $column,$tile_row
}
set eligible 0
set empty {}
set most 0
for {set column 0} {$column < $columns} {incr column} {
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    set x0 [expr {[$core xMin] + $column * $tile_width}]
    set y0 [expr {[$core yMin] + $tile_row * $tile_height}]
    set x1 [expr {$x0 + $tile_width}]
    set y1 [expr {$y0 + $tile_height}]
    set covered 0.0
    foreach box $rows {
      lassign $box rx0 ry0 rx1 ry1
      set dx [expr {min($x1, $rx1) - max($x0, $rx0)}]
      set dy [expr {min($y1, $ry1) - max($y0, $ry0)}]
      if {$dx > 0 && $dy > 0} { set covered [expr {$covered + $dx * $dy}] }
    }
    if {$covered < 0.5 * $tile_width * $tile_height} continue
    incr eligible
    set count [expr {[dict exists $counts $column,$tile_row] ? [dict get $counts $column,$tile_row] : 0}]
    set most [expr {max($most, $count)}]
    if {$count == 0} {
      lappend empty [format "(%.0f, %.0f)" [expr {$x0 / $dbu}] [expr {$y0 / $dbu}]]
    }
  }
}
set ok [expr {$eligible > 0 && [llength $empty] == 0}]
puts [format "%s spread: %d x %d tiles of %.1f x %.1f um, %d mostly rows, %d of them without a group, at most %d groups in one" \
  [expr {$ok ? "PASS" : "FAIL"}] $columns $tile_rows [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] \
  $eligible [llength $empty] $most]
if {[llength $empty]} { puts "spares: tiles without a group at [join [lrange $empty 0 9] {, }]" }
if {!$ok} { lappend failures "[llength $empty] of $eligible tiles without a spare group" }

if {[llength $failures]} {
  puts "spares $level: FAIL, [join $failures {, }]"
  exit 1
}
puts [format "spares %s: PASS, %.2f %% of cell area in %d groups" $level $share [dict size $groups]]
