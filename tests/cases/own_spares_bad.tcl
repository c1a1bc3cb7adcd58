# Slice database without the western spare groups

read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Remove every spare group in the west 40% of the core, lifting dont_touch first
set limit [expr {[$core xMin] + 0.4 * [$core dx]}]
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_} [$inst getName]] && [[$inst getBBox] xMax] < $limit} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "own_spares_bad: $removed spare cells removed"
write_db $::env(BAD_ODB)
