# Mirrored slice and wide channel

# Derive a bad top floorplan from a good one: u_slice1 is mirrored in place and u_slice3 moves 6 um east.
# scripts/check_top_floorplan.tcl must fail on the result (pins off track, channel 3 over 12 um).
read_db $::env(TOP_ODB)
set block [ord::get_db_block]

# Mirror one slice
set mirrored [$block findInst u_slice1]
set location [$mirrored getLocation]
$mirrored setPlacementStatus PLACED
$mirrored setOrient MY
$mirrored setLocation {*}$location

# Widen the last channel
set moved [$block findInst u_slice3]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [ord::microns_to_dbu 6.0]}] $y

write_db $::env(BAD_ODB)
puts "case: wrote $::env(BAD_ODB)"
