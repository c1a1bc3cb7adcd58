# Power via stacks dropped from the routed slice
#
# Each entry names a supply net and a point, in um, on one of its M2 rails
# under an M5 stripe. The stack of vias between the rail and the stripe at
# that point, with its M3 fill, is removed; the rail stays fed by the stacks
# of the other stripes that cross it. It is sourced on the routed, swapped
# slice before the rows are filled.
#
# The entry below belongs to the slice of slice-final-8, whose final stage
# at commit bd99f41 sourced this file. The slice with ret_held_credit routes
# differently and has no such net, so the final stage no longer sources it.
#
# u_tag_engine/net10224 is routed on M4 6 nm below the VDD stack at
# (40.452, 87.210), whose V4 landing pad overlaps the wire's end by 1 nm in
# x. The deck's M4 spacing (24 nm) and the router's end-of-line keep-out
# both fail there, though the detailed router's own check passes the wire.
# The flow repeats exactly at 8 threads, so the entry holds for a rebuild
# at that count. A point that no longer falls on such a stack stops the
# stage.
set power_via_mends {
  {VDD 40.452 87.210 u_tag_engine/net10224}
}

proc drop_power_via_stack {net_name x y wire_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} { error "power_via_mends: $net_name is not a supply net" }
  if {[$block findNet $wire_net] eq "NULL"} { error "power_via_mends: net $wire_net is not in the design" }
  set stack {}
  set layers {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMin] > $px || [$sbox xMax] < $px || [$sbox yMin] > $py || [$sbox yMax] < $py} continue
      # The rails' own M1-M2 via arrays (FOLLOWPIN), the rail and the stripe stay
      if {[$sbox isVia] && [$sbox getWireShapeType] eq "STRIPE"} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set layer [[$via getBottomLayer] getName]
      } elseif {[$sbox getWireShapeType] eq "DRCFILL"} {
        set layer [[$sbox getTechLayer] getName]
      } else {
        continue
      }
      lappend stack $sbox
      lappend layers $layer
    }
  }
  # A stack from the M2 rail to the M5 stripe: vias on M2, M3 and M4, and the M3 fill
  if {[lsort $layers] ne {M2 M3 M3 M4}} {
    error "power_via_mends: $net_name at ($x, $y) has [llength $stack] stack shapes on {$layers}, not one\
      rail-to-stripe stack"
  }
  foreach sbox $stack { odb::dbSBox_destroy $sbox }
  puts "power_via_mends: dropped the $net_name stack at ($x, $y) beside $wire_net ([llength $stack] shapes)"
}

foreach mend $power_via_mends { drop_power_via_stack {*}$mend }
