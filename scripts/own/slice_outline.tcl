# Slice outline check

set odb_file $::env(ODB)
puts "slice_outline: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  puts "slice_outline: FAIL, cannot read $odb_file: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

# Sum cells, taps and macros; fill and decap are left out
set area 0.0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {$area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  incr counted
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
puts [format "slice_outline: %d instances, %.1f um2 over a %.2f x %.2f um core" $counted $area $core_width $core_height]

# Compare with the limits
set failures {}
set utilization_ok [expr {abs($utilization - 48.0) <= 1.0}]
puts [format "FIGURE slice_utilization_pct %.2f" $utilization]
puts [format "%s utilization %.2f %% (limit 48 +- 1)" [expr {$utilization_ok ? "PASS" : "FAIL"}] $utilization]
if {!$utilization_ok} { lappend failures [format "utilization %.2f %% against 48 +- 1" $utilization] }

# The width is rounded to the site grid, so allow one site of error
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]
set excess [expr {$core_width - 1.5 * $core_height}]
set aspect_ok [expr {abs($excess) <= $site + 1e-6}]
puts [format "FIGURE slice_aspect %.4f" [expr {$core_width / $core_height}]]
puts [format "%s aspect %.4f (width %.3f um from 1.5 times the height, limit one site of %.3f um)" \
  [expr {$aspect_ok ? "PASS" : "FAIL"}] [expr {$core_width / $core_height}] $excess $site]
if {!$aspect_ok} { lappend failures [format "aspect %.4f against 1.5" [expr {$core_width / $core_height}]] }

if {[llength $failures]} {
  puts "slice_outline: FAIL, [join $failures {, }]"
  exit 1
}
puts [format "slice_outline: PASS, utilization %.2f %%, aspect %.4f" $utilization [expr {$core_width / $core_height}]]
