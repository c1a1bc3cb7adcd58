# Channels between slices

set odb_file $::env(ODB)
puts "top_channels: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  puts "top_channels: FAIL, cannot read $odb_file: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the slices by master
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mee_slice"} {
    set box [$inst getBBox]
    lappend slices [list [$inst getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set slices [lsort -integer -index 1 $slices]
puts "top_channels: [llength $slices] slices"
if {[llength $slices] != 4} {
  puts "top_channels: FAIL, [llength $slices] slices placed where 4 are expected"
  exit 1
}

# Measure each channel between neighbours in the row
set failures {}
set widest 0.0
for {set index 1} {$index < [llength $slices]} {incr index} {
  lassign [lindex $slices [expr {$index - 1}]] west_name - west_right west_bottom west_top
  lassign [lindex $slices $index] east_name east_left - east_bottom east_top
  set channel [expr {($east_left - $west_right) / $dbu}]
  set widest [expr {max($widest, $channel)}]
  set row_ok [expr {$east_bottom < $west_top && $west_bottom < $east_top}]
  set ok [expr {$row_ok && $channel >= 0.0 && $channel <= 12.0}]
  set note [expr {$row_ok ? "" : ", not beside each other in one row"}]
  puts [format "%s channel %s to %s: %.3f um (limit 12)%s" [expr {$ok ? "PASS" : "FAIL"}] $west_name $east_name $channel $note]
  if {!$ok} { lappend failures [format "%s to %s %.3f um%s" $west_name $east_name $channel $note] }
}
puts [format "FIGURE top_channel_um %.3f" $widest]

if {[llength $failures]} {
  puts "top_channels: FAIL, [join $failures {, }] against at most 12 um"
  exit 1
}
puts [format "top_channels: PASS, widest %.3f um" $widest]
