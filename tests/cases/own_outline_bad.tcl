# Slice database without its hold buffer macros

read_db $::env(BASE_ODB)
set block [ord::get_db_block]

# Remove both hold buffer macros, which takes about 3,100 um2 off the utilization
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    puts "own_outline_bad: removing [$inst getName]"
    odb::dbInst_destroy $inst
  }
}
write_db $::env(BAD_ODB)
