# SLVT share of cells

set odb_file $::env(ODB)
set level $::env(LEVEL)
puts "slvt_share: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  puts "slvt_share $level: FAIL, cannot read $odb_file: $message"
  exit 1
}
set block [ord::get_db_block]

# Count the level's own standard cells by threshold voltage. Fill, decap and
# taps carry no logic, and a hardened block counts at its own level.
set counts [dict create R 0 L 0 SL 0]
set cells 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    dict set unknown $name 1
  }
}
if {[dict size $unknown] || $cells == 0} {
  puts "slvt_share $level: FAIL, $cells cells, no threshold voltage for [join [dict keys $unknown] {, }]"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts "slvt_share: $cells cells, [dict get $counts SL] SLVT, [dict get $counts L] LVT, [dict get $counts R] RVT"
puts [format "FIGURE slvt_share_pct %.2f" $share]

if {$share > 25.0} {
  puts [format "slvt_share %s: FAIL, %.2f %% of %d cells are SLVT, limit 25 %%" $level $share $cells]
  exit 1
}
puts [format "slvt_share %s: PASS, %.2f %% of %d cells (limit 25 %%)" $level $share $cells]
