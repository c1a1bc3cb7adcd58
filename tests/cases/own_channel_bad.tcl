# Top database with the east slice moved

read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the east-most slice 10 um further east, which widens its channel past 12 um
set east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mee_slice"} continue
  if {$east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin]} { set east $inst }
}
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + 10 * $dbu}] $y
$east setPlacementStatus FIRM
puts "own_channel_bad: moved [$east getName] 10 um east"
write_db $::env(BAD_ODB)
