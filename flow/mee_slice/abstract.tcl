# Slice abstract

set source_stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "place"}]
read_db $::env(STAGES)/$source_stage.odb
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $::env(RESERVED_TRACK_LAYER)]

# Drop the reserved-track blockages, which write_abstract_lef would merge
# into one M6 obstruction over the whole slice
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $layer} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "Removed $removed $::env(RESERVED_TRACK_LAYER) blockages"

file mkdir $::env(WORK)/abstract
set lef_file $::env(WORK)/abstract/mee_slice.lef
# Write shapes at their drawn size. The default bloat merges neighbouring
# M6 wires across the reserved tracks between them.
write_abstract_lef -bloat_factor 0 $lef_file
puts "Wrote $lef_file"

# Check that no M6 obstruction or pin in the abstract covers a reserved track
set dbu [$block getDbUnitsPerMicron]
set tracks [[$block findTrackGrid $layer] getGridY]
set half [expr {[$layer getWidth] / 2.0 / $dbu}]
set channel [open $lef_file]
set current ""
set blocked 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> current]} continue
  if {$current ne $::env(RESERVED_TRACK_LAYER) || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} continue
  for {set index 0} {$index < [llength $tracks]} {incr index $::env(RESERVED_TRACK_PERIOD)} {
    set y [expr {[lindex $tracks $index] / double($dbu)}]
    if {$y0 < $y + $half && $y1 > $y - $half} { incr blocked }
  }
}
close $channel
if {$blocked} { error "$blocked $::env(RESERVED_TRACK_LAYER) shapes in the abstract cover reserved tracks" }
puts "Reserved $::env(RESERVED_TRACK_LAYER) tracks are open in the abstract"
