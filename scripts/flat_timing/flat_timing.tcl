# Flat timing of mee_top and its slices

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_RUN_DIR)
set parasitics $::env(FLAT_PARASITICS)
set started [clock seconds]
set problems {}
file mkdir $out_dir

# Record a fault and go on, so that one run lists them all
proc problem {text} {
  global problems
  lappend problems $text
  puts "flat: ERROR $text"
}

proc elapsed {} {
  return [expr {[clock seconds] - $::started}]
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Write the summary, print the figure line and leave
proc finish {figures} {
  global problems corner mode out_dir summary
  set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
  lappend summary "" "Problems: [llength $problems]"
  foreach text $problems { lappend summary "  $text" }
  set line "flat $corner $mode: $figures, [elapsed] s"
  lappend summary "" "$verdict $line"
  set channel [open $out_dir/summary.txt w]
  puts $channel [join $summary \n]
  close $channel
  puts "FIGURE $line"
  puts "$verdict flat $corner $mode"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set summary [list "Flat timing of mee_top, corner $corner, mode $mode" ""]
puts "flat: corner $corner, mode $mode, parasitics $parasitics"

# Read the cell libraries of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
              SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
set libraries {}
foreach vt $::env(FLAT_VTS) {
  foreach family $families {
    lappend libraries $lib_dir/asap7sc7p5t_[format $family $vt $corner]
  }
}

# SRAM views are typical only and serve both corners
foreach macro $::env(FLAT_SRAMS) {
  lappend libraries $lib_dir/$macro.lib
}

# The FF views carry arcs from outputs and other arc names, reported cell by cell
suppress_msg 1111 1212
foreach library $libraries {
  if {![file readable $library]} {
    problem "missing Liberty $library"
  } elseif {[catch {read_liberty $library} message]} {
    problem "can't read $library: $message"
  }
}
lappend summary "Liberty: [llength $libraries] files, Vt [join $::env(FLAT_VTS) {, }], SRAMs [join $::env(FLAT_SRAMS) {, }]"
puts "flat: read [llength $libraries] Liberty files, [elapsed] s"

# Read both netlists and link the top
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
foreach netlist [list $slice_netlist $top_netlist] {
  if {![file readable $netlist]} {
    problem "missing netlist $netlist"
  } elseif {[catch {read_verilog $netlist} message]} {
    problem "can't read $netlist: $message"
  }
}
if {[llength $problems]} { finish "inputs missing" }

# Tap and filler cells have no timing view and link as black boxes, counted below
suppress_msg 198 199
if {[catch {link_design mee_top} message] || ![sta::network_is_linked]} {
  problem "can't link mee_top: $message"
  finish "not linked"
}
puts "flat: linked mee_top, [elapsed] s"

# Count leaf cells without a timing view
set physical_only $::env(FLAT_PHYSICAL_CELLS)
set unlinked [dict create]
set physical 0
set leaves 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaves
  if {[$instance liberty_cell] ne "NULL"} continue
  set master [get_name [$instance cell]]
  set allowed 0
  foreach pattern $physical_only {
    if {[string match $pattern $master]} { set allowed 1 }
  }
  if {$allowed} {
    incr physical
  } else {
    dict lappend unlinked $master [get_full_name $instance]
  }
}
$iterator finish
dict for {master instances} $unlinked {
  problem "no timing view for $master ([llength $instances] instances, such as [lindex $instances 0])"
}
if {[dict size $unlinked]} { finish "cells unlinked" }

# Find the slice copies
set slices [get_cells -quiet -filter "ref_name == mee_slice" *]
set slice_names {}
foreach slice $slices {
  if {[$slice is_leaf]} {
    problem "[get_full_name $slice] is a black box, so mee_slice was not read from $slice_netlist"
  }
  lappend slice_names [get_full_name $slice]
}
if {![llength $slices]} { problem "mee_top has no instance of mee_slice" }
lappend summary "Netlists: $slice_netlist (module mee_slice, [llength $slices] copies: [join $slice_names {, }])" \
  "          $top_netlist (module mee_top)" \
  "Leaf cells: $leaves, of which $physical physical-only ([join $physical_only {, }])"
puts "flat: $leaves leaf cells, $physical physical-only, [dict size $unlinked] cell types unlinked"

# Check that every net at a slice boundary has one driver
set boundary [get_pins -quiet -of_objects $slices]
set boundary_nets [dict create]
foreach pin $boundary {
  set net [$pin net]
  if {$net ne "NULL"} { dict set boundary_nets [get_full_name $net] $net }
}
foreach port [get_ports *] {
  set net [[sta::get_port_pin_error port $port] net]
  if {$net ne "NULL"} { dict set boundary_nets [get_full_name $net] $net }
}
set multiple [dict create]
dict for {name net} $boundary_nets {
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] < 2} continue
  set names {}
  foreach driver $drivers { lappend names [get_full_name $driver] }
  dict lappend multiple [lsort $names] $name
}
dict for {names nets} $multiple {
  problem "[llength $names] drivers on one net ([join $names {, }]), which reaches [join $nets {, }]"
}
lappend summary "Boundary nets: [dict size $boundary_nets], [dict size $multiple] with more than one driver"

# Read each level's parasitics, the slice's once for every copy
set earlier_problems [llength $problems]
if {$parasitics ne "none"} {
  set top_spef $::env(FLAT_TOP_SPEF)
  set slice_spef $::env(FLAT_SLICE_SPEF)
  set reads [list [list $top_spef ""]]
  foreach name $slice_names { lappend reads [list $slice_spef $name] }
  foreach read $reads {
    lassign $read spef path
    if {![file readable $spef]} {
      problem "missing SPEF $spef"
      continue
    }
    set options [expr {$path eq "" ? {} : [list -path $path]}]
    if {[catch {read_spef {*}$options $spef} message]} {
      problem "can't read $spef $options: $message"
    }
  }
  if {[llength $problems] > $earlier_problems} { finish "parasitics not read" }
  puts "flat: read parasitics, [elapsed] s"

  # Count loaded drivers without parasitics
  # Spare cells and unused SRAM outputs drive nothing, so only drivers with loads count.
  set annotation $out_dir/parasitic_annotation.rpt
  report_parasitic_annotation -report_unannotated > $annotation
  set channel [open $annotation]
  set lines [split [read $channel] \n]
  close $channel
  set unannotated {}
  set unloaded 0
  set section ""
  foreach line $lines {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    set loads {}
    if {$pin ne "NULL"} {
      set net [$pin net]
      if {$net eq "NULL" && [$pin term] ne "NULL"} { set net [[$pin term] net] }
      if {$net ne "NULL"} {
        foreach load [sta::net_load_pins $net] {
          if {$load ne $pin && [$load is_load]} { lappend loads $load }
        }
      }
    }
    if {$section eq "none" && $pin ne "NULL" && ![llength $loads]} {
      incr unloaded
      continue
    }
    lappend unannotated "$name ($section)"
  }
  set limit $::env(FLAT_UNANNOTATED_LIMIT)
  lappend summary "Parasitics: $parasitics, top $top_spef, slice $slice_spef on each copy" \
    "  [llength $unannotated] loaded drivers unannotated or partly annotated (limit $limit), $unloaded unloaded drivers left out"
  foreach name [lrange $unannotated 0 19] { lappend summary "    $name" }
  if {[llength $unannotated] > $limit} {
    problem "[llength $unannotated] loaded drivers lack parasitics, more than $limit (see $annotation)"
  }
  puts "flat: [llength $unannotated] loaded drivers unannotated, $unloaded unloaded"
} else {
  lappend summary "Parasitics: none read, wires count only their pin capacitance"
}

# Detect clock trees from the largest clock net of each level
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set net [$pin net]
  if {$net ne "NULL"} { dict incr sinks [get_full_name $net] }
}
set largest [dict create top 0 slice 0]
dict for {net count} $sinks {
  set level [expr {[lsearch -exact $slice_names [lindex [split $net /] 0]] >= 0 ? "slice" : "top"}]
  if {$count > [dict get $largest $level]} { dict set largest $level $count }
}
set tree_limit $::env(FLAT_TREE_SINKS)
set trees {}
foreach level {slice top} {
  if {[dict get $largest $level] <= $tree_limit} { lappend trees $level }
}
set clocks $::env(FLAT_CLOCKS)
if {$clocks eq "auto"} {
  set clocks [expr {[llength $trees] == 2 ? "propagated" : "ideal"}]
}
set tree_note "largest register clock net [dict get $largest slice] sinks in the slice, [dict get $largest top] in the top"
lappend summary "Clocks: $clocks ($tree_note; a tree is taken to leave at most $tree_limit a net)"
if {[llength $trees] == 1} {
  lappend summary "  only the [lindex $trees 0] has a clock tree, so neither level's tree is timed"
}
puts "flat: clocks $clocks, $tree_note"

# Read the mode's constraints
# The SDC counts port budgets from the mean clock arrival, which follows the tree only once it is declared built.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set sdc $::env(FLAT_SDC)
if {![file readable $sdc]} {
  problem "missing SDC $sdc"
  finish "no constraints"
}
if {[catch {read_sdc $sdc} message]} {
  problem "can't read $sdc: $message"
  finish "constraints not read"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set clock_lines {}
foreach clock [all_clocks] {
  lappend clock_lines "[get_name $clock] [ps [$clock period]] ps"
}
lappend summary "SDC: $sdc, clocks [join $clock_lines {, }]"

# Derate the slices' SRAMs as the slice SDC does
# The top SDC derates only its own policy table, and every SRAM view is typical only.
set sram_cells {}
foreach macro $::env(FLAT_SRAMS) {
  set cells [get_lib_cells -quiet */$macro]
  if {![llength $cells]} {
    problem "no Liberty cell $macro for the SRAM derate"
    continue
  }
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
  lappend sram_cells $macro
}
lappend summary "SRAM derate: 0.90 early, 1.10 late on [join $sram_cells {, }]"
puts "flat: constraints read, [elapsed] s"

# Group each failing or worst path by its capture clock
proc group_of {path_end} {
  set role [$path_end check_role]
  if {$role in {recovery removal}} { return "async" }
  set clock [$path_end target_clk]
  if {$clock eq "NULL"} { return "unclocked" }
  return [get_name $clock]
}

set table {}
set totals [dict create]
foreach check {setup hold} {
  set min_max [expr {$check eq "setup" ? "max" : "min"}]
  set worst [dict create]
  set tns [dict create]
  set count [dict create]
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    set group [group_of $path_end]
    set slack [$path_end slack]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
  }
  set violators [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set listing {}
  foreach path_end $violators {
    set group [group_of $path_end]
    set slack [$path_end slack]
    if {$slack >= 0} continue
    lappend listing [list $slack $group [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
    dict set tns $group [expr {([dict exists $tns $group] ? [dict get $tns $group] : 0) + $slack}]
    dict incr count $group
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
  }
  set all_worst ""
  set all_tns 0.0
  set all_count 0
  foreach group [lsort [dict keys $worst]] {
    set group_tns [expr {[dict exists $tns $group] ? [dict get $tns $group] : 0.0}]
    set group_count [expr {[dict exists $count $group] ? [dict get $count $group] : 0}]
    set slack [dict get $worst $group]
    lappend table [format "  %-10s %-6s %10s %12s %10d" $group $check [ps $slack] [ps $group_tns] $group_count]
    if {$all_worst eq "" || $slack < $all_worst} { set all_worst $slack }
    set all_tns [expr {$all_tns + $group_tns}]
    incr all_count $group_count
  }
  dict set totals $check [list $all_worst $all_tns $all_count]

  # List the violating endpoints, worst first
  set channel [open $out_dir/violators_$check.txt w]
  foreach entry [lsort -real -index 0 $listing] {
    lassign $entry slack group start end
    puts $channel [format "%8s %-10s %s -> %s" [ps $slack] $group $start $end]
  }
  close $channel
  if {$all_count} {
    problem "$all_count $check violators, worst [ps $all_worst] ps"
  }
  puts "flat: $check timed, [elapsed] s"
}
lappend summary "" "Slack by capture clock (ps)" \
  [format "  %-10s %-6s %10s %12s %10s" group check WNS TNS violators] {*}$table \
  "Violating endpoints are listed in $out_dir/violators_setup.txt and violators_hold.txt."

# Report the worst paths across a slice boundary
# One search covers setup and hold, because a search through pins times the whole design again.
set crossing_count $::env(FLAT_CROSSING_PATHS)
set crossing [dict create setup "" hold ""]
set crossing_report $out_dir/crossing.rpt
set path_ends [find_timing_paths -path_delay min_max -through $boundary -group_path_count $crossing_count -sort_by_slack]
set report_options {-fields {slew cap fanout} -digits 1}
sta::parse_report_path_options report_checks report_options full 0
sta::redirect_file_begin $crossing_report
sta::report_path_ends $path_ends
sta::redirect_file_end
lappend summary "" "Worst paths across a slice boundary (ps), in full in $crossing_report"
set entries [dict create setup {} hold {}]
foreach path_end $path_ends {
  set check [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
  dict lappend entries $check [list [$path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
foreach check {setup hold} {
  set sorted [lsort -real -index 0 [dict get $entries $check]]
  if {[llength $sorted]} { dict set crossing $check [lindex $sorted 0 0] }
  foreach entry [lrange $sorted 0 [expr {$crossing_count - 1}]] {
    lassign $entry slack start end
    lappend summary [format "  %-6s %8s  %s -> %s" $check [ps $slack] $start $end]
  }
}
puts "flat: paths across the slice boundary in $crossing_report, [elapsed] s"

# Put the figures on one line
set figures {}
foreach check {setup hold} {
  lassign [dict get $totals $check] worst tns count
  set worst_text [expr {$worst eq "" ? "none" : "[ps $worst] ps"}]
  lappend figures "$check WNS $worst_text TNS [ps $tns] ps $count violators"
}
set crossing_text {}
foreach check {setup hold} {
  set slack [dict get $crossing $check]
  lappend crossing_text "$check [expr {$slack eq "" ? "none" : "[ps $slack] ps"}]"
}
lappend figures "across slices [join $crossing_text {, }]" "parasitics $parasitics" "clocks $clocks"
finish [join $figures {, }]
