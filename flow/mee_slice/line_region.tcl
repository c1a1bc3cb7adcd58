# Keep the verify unit's line register beside its pins
#
# The line register (line_id_q, line_mac_q, line_data_q, 574 flops) is
# loaded from the cipher pins on the south edge and enabled by the port
# cph_line_valid, with a 420 ps input budget. Left free, global placement
# spread it over the whole height of the slice (y 4.9 to 167.1 um in
# slice-final-2), since its outputs feed the hold SRAMs and the return
# register in the north-east, so the enable tree crossed the unit and missed
# its budget (signoff-slice-2: 325 line_data_q endpoints). Global placement
# ignores a plain inclusive region (it honours voltage domains only), so the
# flops are set on a grid in a band beside their pins, in the order of their
# pins, and held there through the timing-driven global placement. The
# paths from the band to the SRAMs have the whole cycle.

# Flops whose names match pattern, each with the port that its bit pairs
# with: the name's field and bit index make the port name by format
proc band_flops {block pattern port_format} {
  set keyed {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]] || ![regexp {\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} continue
    regexp $pattern [$inst getName] -> field
    set port [format $port_format $field $bit]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "register band: no port $port for [$inst getName]" }
    lappend keyed [list [[$bterm getBBox] xMin] $inst]
  }
  if {![llength $keyed]} { error "register band: no flops match $pattern" }
  return [lsort -integer -index 0 $keyed]
}

# The band beside the pins: as wide as they are plus 5 um, cut back from
# any macro beside it, and band_height high, leaving two rows at the edge
# to the port buffers
proc band_box {block keyed edge band_height} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [lindex $keyed 0 0]
  set x1 [lindex $keyed end 0]
  set margin [expr {round(5.0 * $dbu)}]
  set bx0 [expr {max([$core xMin], $x0 - $margin)}]
  set bx1 [expr {min([$core xMax], $x1 + $margin)}]
  set edge_rows [expr {round(2.16 * $dbu)}]
  if {$edge eq "south"} {
    set by0 [expr {[$core yMin] + $edge_rows}]
    set by1 [expr {$by0 + round($band_height * $dbu)}]
  } else {
    set by1 [expr {[$core yMax] - $edge_rows}]
    set by0 [expr {$by1 - round($band_height * $dbu)}]
  }
  set halo [expr {round($::env(MACRO_HALO_X) * $dbu)}]
  set centre [expr {($bx0 + $bx1) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $by0 || [$box yMin] >= $by1 || [$box xMax] <= $bx0 || [$box xMin] >= $bx1} continue
    if {([$box xMin] + [$box xMax]) / 2 > $centre} {
      set bx1 [expr {min($bx1, [$box xMin] - $halo)}]
    } else {
      set bx0 [expr {max($bx0, [$box xMax] + $halo)}]
    }
  }
  return [list $bx0 $by0 $bx1 $by1]
}

# Set the flops on a grid in the band, in the order of their pins, so that
# no two overlap: fixed cells that overlap drove global placement to diverge
# (GPL-0305) when the flops were only squeezed into the band
proc band_gather {block name pattern port_format edge band_height} {
  set keyed [band_flops $block $pattern $port_format]
  lassign [band_box $block $keyed $edge $band_height] bx0 by0 bx1 by1
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex $keyed 0 1] getMaster] getHeight]
  set site_width [expr {round(0.054 * $dbu)}]
  set widest 0
  foreach item $keyed { set widest [expr {max($widest, [[[lindex $item 1] getMaster] getWidth])}] }

  # Columns at twice the widest flop, rows spread over the band
  set count [llength $keyed]
  set columns [expr {max(1, ($bx1 - $bx0) / (2 * $widest))}]
  set rows [expr {int(ceil($count / double($columns)))}]
  set first_row [expr {int(ceil(double($by0 - [$core yMin]) / $row_height))}]
  set band_rows [expr {($by1 - [$core yMin]) / $row_height - $first_row}]
  if {$rows > $band_rows} { error "register band $name: $rows rows of flops do not fit in $band_rows rows" }
  set row_step [expr {$band_rows / $rows}]
  set pitch [expr {($bx1 - $bx0) / $columns}]

  # Fixed cells already in the band (taps, spares, the other band), by row
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $by0 || [$box yMin] >= $by1 || [$box xMax] <= $bx0 || [$box xMin] >= $bx1} continue
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }

  set index 0
  set flops {}
  foreach item $keyed {
    set inst [lindex $item 1]
    set column [expr {$index / $rows}]
    set row [expr {$index % $rows}]
    set x [expr {$bx0 + $column * $pitch}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + ($first_row + $row * $row_step) * $row_height}]
    set width [[$inst getMaster] getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        lassign $span x0 x1
        if {$x < $x1 && $x + $width > $x0} {
          set x [expr {$x0 + (($x1 - $x0 + $site_width - 1) / $site_width) * $site_width}]
          set moved 1
        }
      }
    }
    dict lappend taken $y [list $x [expr {$x + $width}]]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend flops $inst
    incr index
  }
  puts [format "Register band %s: %d flops held in %d columns of %d rows, x %.2f to %.2f, y %.2f to %.2f um" \
    $name $count $columns $rows [expr {$bx0 / double($dbu)}] [expr {$bx1 / double($dbu)}] \
    [expr {$by0 / double($dbu)}] [expr {$by1 / double($dbu)}]]
  return $flops
}

# The line register; returns the flops to release after global placement.
# The return register's band (band_gather $block return
# {^u_verify/ret_(data)\\?\[} ret_%s\[%d\] north $band_height) was tried in
# slice-grt-7 and left out: its flops' clocks came 57 ps before the tree's
# mean, from which the ret_ready budget counts, and global routing ended at
# -68.7 ps against -3.0 without it.
proc register_bands_gather {block band_height} {
  return [band_gather $block line {^u_verify/line_(data|id|mac)_q\\?\[} cph_line_%s\[%d\] south $band_height]
}

proc register_bands_release {flops} {
  foreach inst $flops { $inst setPlacementStatus PLACED }
}
