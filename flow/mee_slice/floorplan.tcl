# Slice floorplan

source $::env(COMMON_DIR)/stage.tcl
load_stage $::env(SYNTH_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Drop the synthesis buffers, since placement buffers from real distances
remove_buffers

# Measure the synthesized cells
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Synthesized cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Outline
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "Core %.2f x %.2f um, synthesized utilization %.1f %%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find the macros by master and unit
proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] { lappend sorted [dict get $found $name] }
  return $sorted
}
set key_macro [macros_of fakeram_256x128 *tweak*]
set data_macros [lsearch -all -inline -not -exact [macros_of fakeram_256x128] $key_macro]
set tag_macro [macros_of fakeram7_128x64]
set hold_macros [macros_of fakeram7_64x256]
set expected_macro [macros_of fakeregfile_64x64]
foreach {role count list} [list key 1 $key_macro data 4 $data_macros tag 1 $tag_macro \
                             hold 2 $hold_macros expected 1 $expected_macro] {
  if {[llength $list] != $count} {
    error "Expected $count $role macro(s), found [llength $list]"
  }
}

# Keep macro pins on M4 tracks (0.048 um in y), rounding down so that the
# north macros stay inside the core
proc place_fixed {inst x y orient} {
  set pitch 0.048
  set y [expr {floor($y / $pitch + 1e-6) * $pitch}]
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  puts [format "  %-40s %-20s %s (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}
proc width_of {inst} { return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc height_of {inst} { return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

puts "Placing macros"
set channel $::env(MACRO_CHANNEL)

# North-west: tag data macros in two facing pairs, pins toward each pair's channel
set x $core_x0
foreach inst $data_macros orient {MY R0 MY R0} {
  place_fixed $inst $x [expr {$core_y1 - [height_of $inst]}] $orient
  set x [expr {$x + [width_of $inst]}]
  if {$orient eq "MY"} { set x [expr {$x + $channel}] }
}

# Stacked macros keep a gap: the fakerams' lowest M4 pins lie 0.048 um
# above their bottom edge, and against an abutted macro's obstruction the
# router's wire to such a pin broke M4 spacing in every route (the tag
# data SRAM above the tag SRAM, and the two hold SRAMs)
set stack_gap $::env(MACRO_STACK_GAP)

# Tag macro under the first pair, pins east into its channel
set first [lindex $data_macros 0]
place_fixed $tag_macro $core_x0 [expr {$core_y1 - [height_of $first] - [height_of $tag_macro] - $stack_gap}] MY

# North centre: key macro back to back with the last data macro, pins east
place_fixed $key_macro $x [expr {$core_y1 - [height_of $key_macro]}] MY
set key_east [expr {$x + [width_of $key_macro]}]

# North-east: hold buffer macros stacked on the east edge, pins west
set y [expr {$core_y1 + $stack_gap}]
foreach inst $hold_macros {
  set y [expr {$y - $stack_gap - [height_of $inst]}]
  place_fixed $inst [expr {$core_x1 - [width_of $inst]}] $y R0
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

# Expected-tag register file below them, pins west
set y [expr {floor(($y - $stack_gap - [height_of $expected_macro]) / 0.048) * 0.048}]
place_fixed $expected_macro [expr {$core_x1 - [width_of $expected_macro]}] $y R0
set hold_west [expr {$core_x1 - [width_of [lindex $hold_macros 0]]}]

# Rows, taps and end caps; rows are cut around each macro and its halo
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

# Remove row pieces too short for taps
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < [um 14.0]} {
    odb::dbRow_destroy $row
    incr short_rows
  }
}
puts "Removed $short_rows row pieces under 14 um"

# Pin plan
proc bterms_of {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend group $bterm }
    }
    lappend found {*}[lsort -command {apply {{a b} {
      regexp {^([^\[]*)(?:\[(\d+)\])?$} [$a getName] -> name_a bit_a
      regexp {^([^\[]*)(?:\[(\d+)\])?$} [$b getName] -> name_b bit_b
      if {$name_a ne $name_b} { return [string compare $name_a $name_b] }
      return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
    }}} $group]
  }
  return $found
}

# Spread pins evenly along an edge, each snapped to a track of its layer.
# Layers alternate pin by pin when more than one is given.
proc spread_pins {bterms edge start end layers} {
  set tracks {M3 {0.009 0.036 0.018} M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024}}
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $bterms]
  set step [expr {($end - $start) / double($count)}]
  set depth 0.216
  for {set index 0} {$index < $count} {incr index} {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset pitch width
    set along [expr {$start + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $along [expr {$depth / 2}]] ; set size [list $width $depth] }
      north { set location [list $along [expr {[$die yMax] / double($dbu) - $depth / 2}]] ; set size [list $width $depth] }
      west  { set location [list [expr {$depth / 2}] $along] ; set size [list $depth $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $along] ; set size [list $depth $width] }
    }
    place_pin -pin_name [[lindex $bterms $index] getName] -layer $layer -location $location -pin_size $size
  }
}

puts "Placing pins"

# South edge: memory side and cipher partition
set south [bterms_of {tag_* rd_* cph_mask_* cph_line_* cph_wmac_*}]
spread_pins $south south [expr {$core_x0 + 1.0}] [expr {$core_x1 - 1.0}] {M5 M3}

# North edge, between the key macro and the hold buffer macros: clock, reset
# and test controls, then status, configuration, requests, keys and returns
set north_start [expr {$key_east + 1.0}]
set controls [bterms_of {clk rst_n scan_en test_mode}]
spread_pins $controls north $north_start [expr {$north_start + 2.0}] {M5}
set north [bterms_of {spare_out* sts_* cfg_* sreq_* key_* ret_*}]
spread_pins $north north [expr {$north_start + 2.0}] [expr {$hold_west - 1.0}] {M5}

# Scan chain ends below the macros on the side edges, chains 0 and 1 west, 2 and 3 east
foreach chain {0 1 2 3} {
  set side [expr {$chain < 2 ? "west" : "east"}]
  lappend scan_ends($side) [$block findBTerm "scan_in\[$chain\]"] [$block findBTerm "scan_out\[$chain\]"]
}
foreach side {west east} {
  spread_pins $scan_ends($side) $side [expr {$core_y0 + 15.0}] [expr {$core_y0 + 17.0}] {M4}
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "  no pin: [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} { error "$unplaced ports have no pin" }

save_stage floorplan
