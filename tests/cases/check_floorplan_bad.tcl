# Floorplan faults

set block [ord::get_db_block]

# Turn the key macro's pins away from the tweak unit
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match *tweak* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# Move tag_valid from the south edge to the north edge
set die [$block getDieArea]
set top [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]
place_pin -pin_name tag_valid -layer M5 -location [list 150.012 [expr {$top - 0.108}]] -pin_size {0.024 0.216}

# Cut chain 2 at its first flop, past any port buffer
set net [[$block findBTerm "scan_in\[2\]"] getNet]
for {set hops 0} {$hops < 4} {incr hops} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { $iterm disconnect ; set next done ; break }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$next eq "" || $next eq "done"} break
  set net $next
}
