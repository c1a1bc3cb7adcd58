# Slice database with most cells swapped to SLVT

read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every RVT and LVT cell that has an SLVT twin of the same name, spares too
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} continue
  $inst setDoNotTouch 0
  if {[$inst swapMaster $twin]} { incr swapped }
}
puts "own_slvt_bad: $swapped cells swapped to SLVT"
write_db $::env(BAD_ODB)
