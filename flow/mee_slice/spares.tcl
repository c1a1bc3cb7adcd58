# Slice spare cells

source $::env(COMMON_DIR)/stage.tcl
load_stage $::env(STAGES)/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Spare group contents; the flops become scan flops in the scan stage
set vt [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set gates {NAND2x1 NOR2x1 INVx2 BUFx2 AOI22x1 OAI22x1 XOR2x1 AND2x2}
set flops {DFFHQNx1 DFFHQNx1}
set tie TIELOx1
foreach cell [concat $gates $flops $tie SDFHx1] {
  set master [$db findMaster ${cell}_ASAP7_75t_$vt]
  if {$master eq "NULL"} { error "No master ${cell}_ASAP7_75t_$vt" }
  set masters($cell) $master
  set footprint($cell) [$master getWidth]
}

# Leave room for each flop's scan twin, which is wider
set footprint(DFFHQNx1) $footprint(SDFHx1)

# Size the group count to the spare share of cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set group_area 0.0
foreach cell [concat $gates $flops $tie] {
  set group_area [expr {$group_area + $footprint($cell) * [$masters($cell) getHeight]}]
}
set groups [expr {int(ceil($::env(SPARE_AREA_PERCENT) / 100.0 * $cell_area / $group_area))}]
puts [format "Cell area %.1f um2, %d spare groups of %.2f um2" \
  [expr {$cell_area / $dbu / $dbu}] $groups [expr {$group_area / $dbu / $dbu}]]

# Record what already sits in each row (taps and end caps)
set row_list {}
foreach row [$block getRows] { lappend row_list $row }
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Find a free run of sites for a group at a point, or return nothing
proc find_slot {x y width} {
  upvar row_list row_list occupied occupied
  foreach row $row_list {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set busy [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
    for {set moved 1} {$moved} {} {
      set moved 0
      foreach span $busy {
        lassign $span lo hi
        if {$start < $hi && $start + $width > $lo} {
          set start [expr {[$box xMin] + (($hi - [$box xMin] + $site - 1) / $site) * $site}]
          set moved 1
        }
      }
    }
    if {$start + $width > [$box xMax]} { return {} }
    return [list $row $start]
  }
  return {}
}

# Lay the groups on a regular grid, denser until enough land outside the macros
set core [$block getCoreArea]
set aspect [expr {[$core dx] / double([$core dy])}]
set width 0
foreach cell [concat $gates $flops $tie] { incr width $footprint($cell) }
set clock_net [[$block findBTerm clk] getNet]
for {set count $groups} {1} {set count [expr {int($count * 1.1) + 1}]} {
  set columns [expr {max(1, int(round(sqrt($count * $aspect))))}]
  set rows [expr {max(1, int(ceil($count / double($columns))))}]
  set slots {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {[$core xMin] + int(($i + 0.5) * [$core dx] / $columns)}]
      set y [expr {[$core yMin] + int(($j + 0.5) * [$core dy] / $rows)}]
      set slot [find_slot $x $y $width]
      if {$slot ne ""} { lappend slots $slot }
    }
  }
  if {[llength $slots] >= $groups} break
}

# Keep an even selection when the grid found more slots than needed
set found [llength $slots]
set chosen {}
for {set k 0} {$k < $groups} {incr k} {
  lappend chosen [lindex $slots [expr {$k * $found / $groups}]]
}
set slots $chosen
puts "Spare grid $columns x $rows, [llength $slots] of $found slots used"

# Place each group, inputs tied low, outputs open
set index 0
set kept {}
set kept_nets {}
foreach slot $slots {
  lassign $slot row x
  set y [[$row getBBox] yMin]
  set tie_net [odb::dbNet_create $block spare_${index}_tie]
  foreach cell [concat $tie $gates $flops] {
    set label [expr {$cell in $flops ? "flop" : $cell}]
    set inst [odb::dbInst_create $block $masters($cell) spare_${index}_[incr part($index)]_$label]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $footprint($cell)}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$cell eq $tie && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $tie_net }
      if {$cell ne $tie && [$mterm getIoType] eq "INPUT"} {
        if {[$mterm getName] eq "CLK"} { $iterm connect $clock_net } else { $iterm connect $tie_net }
      }
    }
    if {$cell ni $flops} { lappend kept $inst }
  }
  lappend kept_nets $tie_net
  incr index
}

# Join the new cells to the supplies, then keep the gates from optimization
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }
foreach net $kept_nets { $net setDoNotTouch 1 }
puts "Spare cells: [llength $kept] gates and ties, [expr {$index * [llength $flops]}] flops"

save_stage spares
