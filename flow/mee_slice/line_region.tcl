# Keep the verify unit's line register beside its cipher pins
#
# The line register (line_id_q, line_mac_q, line_data_q, about 600 flops) is
# loaded from the cipher pins on the south edge, enabled by the port
# cph_line_valid, and read by the hold SRAMs and the return register to the
# north. Left free, global placement spread its flops over the whole height
# of the slice (y 4.9 to 167.1 um in slice-final-2), so the enable from one
# port crossed the unit and missed its 420 ps input budget on 325 endpoints
# (signoff-slice-2). Global placement ignores a plain inclusive region (it
# honours voltage domains only), so the flops are set on a grid in a band
# above the pins, in the order of their data pins, and held there through
# the timing-driven global placement. (Moved after
# it and followed by an incremental placement, they left their enable gate
# and its buffers where the spread flops had put them.) The reads that leave
# the band northward have the whole cycle.

proc line_register_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_verify/line_(data|id|mac)_q\\?\[} [$inst getName]]} { lappend flops $inst }
  }
  if {![llength $flops]} { error "line register: no flops found" }
  return $flops
}

proc line_register_band {block band_height} {
  set dbu [$block getDbUnitsPerMicron]
  set x0 1e12; set x1 -1e12
  foreach bterm [$block getBTerms] {
    if {![regexp {^cph_line_(valid|ready|id|mac|data)} [$bterm getName]]} continue
    set box [$bterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
  }
  if {$x1 < $x0} { error "line register: no cipher line pins" }
  set core [$block getCoreArea]
  set margin [expr {round(5.0 * $dbu)}]
  # Leave the first two rows to the port buffers
  set y0 [expr {[$core yMin] + round(2.16 * $dbu)}]
  return [list [expr {max([$core xMin], $x0 - $margin)}] $y0 \
               [expr {min([$core xMax], $x1 + $margin)}] [expr {$y0 + round($band_height * $dbu)}]]
}

# Place the flops on a grid in the band, in the order of their cipher pins,
# so that no two overlap: fixed cells that overlap drove global placement
# to diverge (GPL-0305) when the flops were only squeezed into the band
proc line_register_gather {block band_height} {
  lassign [line_register_band $block $band_height] bx0 by0 bx1 by1
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set flops [line_register_flops $block]
  set row_height [[[lindex $flops 0] getMaster] getHeight]
  set site_width [expr {round(0.054 * $dbu)}]
  set widest 0
  foreach inst $flops { set widest [expr {max($widest, [[$inst getMaster] getWidth])}] }

  # Each flop's order key is the x of its data pin
  set keyed {}
  foreach inst $flops {
    regexp {^u_verify/line_(data|id|mac)_q\\?\[([0-9]+)} [$inst getName] -> field bit
    set bterm [$block findBTerm cph_line_${field}\[$bit\]]
    if {$bterm eq "NULL"} { error "line register: no pin cph_line_${field}\[$bit\]" }
    lappend keyed [list [[$bterm getBBox] xMin] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]

  # Columns at twice the widest flop, rows spread over the band
  set columns [expr {max(1, ($bx1 - $bx0) / (2 * $widest))}]
  set rows [expr {int(ceil([llength $flops] / double($columns)))}]
  set band_rows [expr {($by1 - $by0) / $row_height}]
  if {$rows > $band_rows} { error "line register: $rows rows of flops do not fit in $band_rows rows" }
  set row_step [expr {$band_rows / $rows}]
  set pitch [expr {($bx1 - $bx0) / $columns}]
  set row0 [expr {int(ceil(double($by0 - [$core yMin]) / $row_height))}]
  # Fixed cells already in the band (taps, spares), by row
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
  foreach item $keyed {
    set inst [lindex $item 1]
    set column [expr {$index / $rows}]
    set row [expr {$index % $rows}]
    set x [expr {$bx0 + $column * $pitch}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + ($row0 + $row * $row_step) * $row_height}]
    set width [[$inst getMaster] getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        lassign $span x0 x1
        if {$x < $x1 && $x + $width > $x0} { set x [expr {$x0 + (($x1 - $x0 + $site_width - 1) / $site_width) * $site_width}]; set moved 1 }
      }
    }
    dict lappend taken $y [list $x [expr {$x + $width}]]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "Line register: %d flops held in %d columns of %d rows, x %.2f to %.2f, y %.2f to %.2f um" \
    [llength $flops] $columns $rows [expr {$bx0 / double($dbu)}] [expr {$bx1 / double($dbu)}] \
    [expr {$by0 / double($dbu)}] [expr {$by1 / double($dbu)}]]
  return $flops
}

proc line_register_release {flops} {
  foreach inst $flops { $inst setPlacementStatus PLACED }
}
