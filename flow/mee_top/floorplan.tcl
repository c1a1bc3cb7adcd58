# Top floorplan

source [file dirname [info script]]/views.tcl
read_views SS
read_verilog $::env(NETLIST)
link_design mee_top
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc dbu {microns} { return [ord::microns_to_dbu $microns] }
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Find the slices and their size
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mee_slice"} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != 4} {
  error "expected four mee_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]
puts "floorplan: slice [um $slice_width] x [um $slice_height] um"

# Derive the slice pitch
# Slices step by a multiple of 0.576 um, the common multiple of the M3, M5 and M7 track pitches,
# so that every copy keeps its pins on the top's tracks.
set step_x [dbu 0.576]
set row_height [dbu 0.270]
set min_channel [dbu 6.0]
set slice_pitch [expr {(($slice_width + $min_channel + $step_x - 1) / $step_x) * $step_x}]
set channel [expr {$slice_pitch - $slice_width}]
puts "floorplan: channel [um $channel] um, slice pitch [um $slice_pitch] um"

# Size the die
# The north strip is 180 rows, enough for the 42 um policy table plus rows above the slice pins. The south strip is
# 16 rows high under the slices, for the south ports' buffers: the first top sign-off found 8,940 south ports that met slice
# pins with no buffer between (the slices' own port buffers do not count at the top).
set edge_margin [expr {4 * $step_x}]
set south_gap [dbu 4.32]
set north_gap [dbu 2.16]
set strip_rows 180
set die_width [expr {2 * $edge_margin + 3 * $slice_pitch + $slice_width}]
set die_width [expr {(($die_width + $step_x - 1) / $step_x) * $step_x}]
set strip_bottom [expr {$south_gap + $slice_height + $north_gap}]
set strip_bottom [expr {(($strip_bottom + $row_height - 1) / $row_height) * $row_height}]
set die_height [expr {$strip_bottom + $strip_rows * $row_height}]
puts "floorplan: die [um $die_width] x [um $die_height] um, rows from [um $strip_bottom] um"

# Create the die, rows and tracks
initialize_floorplan -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list 0 0 [um $die_width] [um $die_height]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Place the slices
set index 0
foreach inst $slices {
  set x [expr {$edge_margin + $index * $slice_pitch}]
  $inst setOrient R0
  $inst setLocation $x $south_gap
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at ([um $x], [um $south_gap]) R0"
  incr index
}

# Remove rows beside the slices
# Rows in the channels would get no taps, and the slices cover the rest. The south strip keeps the 12 rows between two
# free rows at the die's edge and two under the slices, where the ports' wires reach their pins on their own tracks.
set south_band [expr {2 * $row_height}]
set south_x0 [lindex [[lindex $slices 0] getLocation] 0]
set south_x1 [expr {[lindex [[lindex $slices end] getLocation] 0] + $slice_width}]
set south_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $south_band && [$box yMax] <= $south_gap - $south_band} {
    # Trim the row to the slices' span, where the ports are
    set site [$row getSite]
    set site_width [$site getWidth]
    set x0 [expr {[$box xMin] + (($south_x0 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {($south_x1 - $x0) / $site_width}]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL $sites $site_width
    incr south_rows
  } elseif {[$box yMin] < $strip_bottom} {
    odb::dbRow_destroy $row
  }
}
puts "floorplan: $south_rows rows in the south strip, from [um $south_x0] to [um $south_x1] um"

# Place the policy table
# It sits flush with the north edge at the die centre, between the two fab_ port groups, with its pins facing west.
set policy [lindex [get_cells -hierarchical -filter "ref_name == fakeram7_256x32"] 0]
set policy_inst [$block findInst [get_full_name $policy]]
set policy_master [$policy_inst getMaster]
set policy_x [expr {$die_width / 2 - $step_x * 8}]
set policy_x [expr {($policy_x / $step_x) * $step_x}]
set policy_y [expr {$die_height - [$policy_master getHeight]}]

# Put the policy table's pins on the M4 tracks
# Flush with the north edge its M4 pins fall half a pitch off the tracks, and the detailed router then finds no path
# to them (DRT-0255). The table moves down by that offset instead.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
foreach mterm [$policy_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
set pin_y [expr {$policy_y + ([$pin_shape yMin] + [$pin_shape yMax]) / 2}]
set policy_y [expr {$policy_y - ($pin_y - $m4_origin) % $m4_pitch}]
$policy_inst setOrient R0
$policy_inst setLocation $policy_x $policy_y
$policy_inst setPlacementStatus FIRM
puts "floorplan: [$policy_inst getName] at ([um $policy_x], [um $policy_y])"

# Cut rows around the policy table
set halo [dbu 2.0]
set cut_x0 [expr {$policy_x - $halo}]
set cut_x1 [expr {$policy_x + [$policy_master getWidth] + $halo}]
set cut_y0 [expr {$policy_y - $halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_y0 || [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  set x_start [$box xMin]
  set x_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_x0 - $x_start) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x_start $y $orient HORIZONTAL $west_sites $site_width
  }
  set east_start [expr {(($cut_x1 - $x_start + $site_width - 1) / $site_width) * $site_width + $x_start}]
  set east_sites [expr {($x_end - $east_start) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
  }
}

# Place the south ports under their slice pins
suppress_message PPL 70
# Each tag_, rd_ and cph_ port takes the layer and x of the slice pin that it feeds, so the wire runs straight south.
set south_count 0
foreach inst $slices {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {![regexp {^(tag_|rd_|cph_)} [$bterm getName]]} {
        continue
      }
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      set shape [lindex [$mpin getGeometry] 0]
      set layer [[$shape getTechLayer] getName]
      set x [expr {[lindex [$inst getLocation] 0] + ([$shape xMin] + [$shape xMax]) / 2}]
      set width [expr {[$shape xMax] - [$shape xMin]}]
      set length [expr {[$shape yMax] - [$shape yMin]}]
      place_pin -pin_name [$bterm getName] -layer $layer -location [list [um $x] 0] \
        -pin_size [list [um $width] [um [expr {2 * $length}]]] -force_to_die_boundary
      incr south_count
    }
  }
}
puts "floorplan: $south_count south ports under slice pins"

# Span of each slice's ret_ pins
proc ret_span {inst} {
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {![string match "ret_*" [[$iterm getMTerm] getName]]} {
      continue
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set x [expr {[lindex [$inst getLocation] 0] + ([$shape xMin] + [$shape xMax]) / 2}]
    if {$low eq "" || $x < $low} { set low $x }
    if {$high eq "" || $x > $high} { set high $x }
  }
  return [list $low $high]
}

# Spread a group of ports over an x range of the north edge on M5 tracks
proc place_north {names x_low x_high} {
  global die_height
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count step
  set first [expr {($x_low - $origin + $step - 1) / $step}]
  set last [expr {($x_high - $origin) / $step}]
  set tracks [expr {$last - $first}]
  set spacing [expr {$tracks / max(1, [llength $names])}]
  if {$spacing < 2} {
    error "[llength $names] ports do not fit between [um $x_low] and [um $x_high] um"
  }
  set track [expr {$first + $spacing / 2}]
  foreach name $names {
    set x [expr {$origin + $track * $step}]
    place_pin -pin_name $name -layer M5 -location [list [um $x] [um $die_height]] \
      -pin_size {0.024 0.384} -force_to_die_boundary
    incr track $spacing
  }
  puts "floorplan: [llength $names] ports [lindex $names 0] .. [lindex $names end] between [um $x_low] and [um $x_high] um"
}

# Sort top ports into north groups
# Scan chains 0 to 15 leave above their own slice. The AHB, clock, reset and request ports sit on either side of the
# policy table, next to the handshakes and steering.
set groups [dict create fab0 {} fab1 {} scan0 {} scan1 {} scan2 {} scan3 {} west {} east {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(tag_|rd_|cph_)} $name]} {
    continue
  }
  if {[regexp {^fab_(\w+)\[(\d+)\]$} $name -> field bit]} {
    set width [dict get {valid 2 ready 2 poison 2 id 16 data 1024} $field]
    dict lappend groups fab[expr {$bit / ($width / 2)}] $name
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] && $chain < 16} {
    dict lappend groups scan[expr {$chain / 4}] $name
  } elseif {[string match "req_*" $name] || $name in {clk rst_n}} {
    dict lappend groups east $name
  } else {
    dict lappend groups west $name
  }
}

# Place the north ports
# Port p leaves between the ret_ pins of slices 2p and 2p+1, where its output register is placed. Each slice's scan
# group and the two centre groups fill the gaps that the fab_ groups leave.
set fab_end {}
foreach port {0 1} {
  set west [ret_span [lindex $slices [expr {2 * $port}]]]
  set east [ret_span [lindex $slices [expr {2 * $port + 1}]]]
  place_north [lsort -dictionary [dict get $groups fab$port]] [lindex $west 1] [lindex $east 0]
  lappend fab_end [lindex $east 0]
}
set slice0_x [lindex [[lindex $slices 0] getLocation] 0]
set policy_end [expr {$policy_x + [$policy_master getWidth]}]
set scan_span [dbu 36]
set gap [dbu 4]
set group_ranges [list \
  scan0 $slice0_x [expr {$slice0_x + $scan_span}] \
  scan1 [lindex $fab_end 0] [expr {[lindex $fab_end 0] + $scan_span}] \
  west [expr {[lindex $fab_end 0] + $scan_span + $gap}] [expr {$policy_x - $gap}] \
  east $policy_end [expr {$policy_end + [dbu 30]}] \
  scan2 [expr {$policy_end + [dbu 30] + $gap}] [expr {$policy_end + [dbu 30] + $gap + $scan_span}] \
  scan3 [lindex $fab_end 1] [expr {[lindex $fab_end 1] + $scan_span}]]
foreach {group low high} $group_ranges {
  place_north [lsort -dictionary [dict get $groups $group]] [expr {$low + $gap}] $high
}

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

write_db $::env(OUT_DIR)/2_floorplan.odb
puts "floorplan: wrote $::env(OUT_DIR)/2_floorplan.odb"
