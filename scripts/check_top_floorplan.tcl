# Top floorplan check

if {![info exists ::env(TOP_ODB)]} {
  puts "usage: TOP_ODB=build/mee_top/2_floorplan.odb openroad -no_init -exit scripts/check_top_floorplan.tcl"
  exit 2
}
set database $::env(TOP_ODB)
read_db $database
set block [ord::get_db_block]
set failures 0
set max_channel [ord::microns_to_dbu 12.0]

proc um {dbu} { return [format %.3f [ord::dbu_to_microns $dbu]] }

# Report one check
proc report {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

# Find the slices, west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mee_slice"} {
    lappend slices [list [lindex [$inst getLocation] 0] $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
report "slice count" [expr {[llength $slices] == 4}] "[llength $slices] mee_slice instances"

# Check orientation and row
foreach inst $slices {
  set orient [$inst getOrient]
  report "orientation [$inst getName]" [expr {$orient eq "R0"}] $orient
}
set rows [lsort -unique [lmap inst $slices {lindex [$inst getLocation] 1}]]
report "one row" [expr {[llength $rows] == 1}] "slice y at [lmap y $rows {um $y}] um"

# Check the channels
for {set i 1} {$i < [llength $slices]} {incr i} {
  set west [[lindex $slices [expr {$i - 1}]] getBBox]
  set east [[lindex $slices $i] getBBox]
  set channel [expr {[$east xMin] - [$west xMax]}]
  report "channel $i" [expr {$channel >= 0 && $channel <= $max_channel}] "[um $channel] um, limit [um $max_channel] um"
}

# Check for rows in the channels
set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $slices {
    set slice_box [$inst getBBox]
    if {[$box yMin] < [$slice_box yMax] && [$box yMax] > [$slice_box yMin]} {
      incr channel_rows
      break
    }
  }
}
report "no rows beside the slices" [expr {$channel_rows == 0}] "$channel_rows rows overlap the slice band"

# Check that every slice pin centre is on a track
# A pin on a vertical layer needs its x on one of the layer's x tracks, a pin on a horizontal layer its y on a y track.
# Mirrored copies are mapped too, so that the check shows why they are not used.
foreach inst $slices {
  set origin [$inst getLocation]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set checked 0
  set off {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          lappend off "[$mterm getName] on [$layer getName] (no tracks)"
          continue
        }
        if {[$layer getDirection] eq "VERTICAL"} {
          set local [expr {([$shape xMin] + [$shape xMax]) / 2}]
          if {[$inst getOrient] in {MY R180}} {
            set local [expr {$width - $local}]
          }
          set position [expr {[lindex $origin 0] + $local}]
          set patterns [$grid getNumGridPatternsX]
          set getter getGridPatternX
        } else {
          set local [expr {([$shape yMin] + [$shape yMax]) / 2}]
          if {[$inst getOrient] in {MX R180}} {
            set local [expr {$height - $local}]
          }
          set position [expr {[lindex $origin 1] + $local}]
          set patterns [$grid getNumGridPatternsY]
          set getter getGridPatternY
        }
        set on_track 0
        for {set p 0} {$p < $patterns} {incr p} {
          lassign [$grid $getter $p] start count step
          set index [expr {($position - $start) / $step}]
          if {($position - $start) % $step == 0 && $index >= 0 && $index < $count} {
            set on_track 1
            break
          }
        }
        if {!$on_track} {
          lappend off "[$mterm getName] on [$layer getName] at [um $position]"
        }
        incr checked
      }
    }
  }
  set example [expr {[llength $off] ? ", first [lindex $off 0]" : ""}]
  report "pins on tracks [$inst getName]" [expr {[llength $off] == 0 && $checked > 0}] \
    "$checked pin shapes, [llength $off] off track$example"
}

if {$failures} {
  puts "check_top_floorplan: $failures checks failed on $database"
  exit 1
}
puts "check_top_floorplan: all checks passed on $database"
