# Top clock trees and repair after them

source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/port_skew.tcl
load_stage 5_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the policy table's and the slices' clock pins off the net
# The tree builder would put the SRAM and the slices on a macro tree whose ends landed 170 ps apart. The SRAM is hung
# on the register tree afterwards, and the slices get a trunk of their own.
set policy_pin ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} { set policy_pin [$inst findITerm clk] }
}
$policy_pin disconnect
set slice_pins [lmap index {0 1 2 3} { [$block findInst u_slice$index] findITerm clk }]
foreach pin $slice_pins { $pin disconnect }

# Build the trees from LVT buffers
# An RVT tree put the mean flop 534 ps after the clk pin at ss, and the 5% derates on its unshared part cost the
# port paths about 50 ps. The LVT cells serve the trees only, so they are freed for this step alone.
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
unset_dont_use $tree_buffers
# Leaves of at most 20 flops within 30 um: with 30 within 50 um, the 7,412 flops of top-final-1 fell into 247 full
# leaves, some spanning 200 to 320 um along the strip, whose flops saw up to 222 ps of slew at TT (60 allowed) and
# spread the register tree over 145 ps at SS.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load
set_dont_use $tree_buffers

# Hang the policy table on the nearest leaf of the register tree
lassign [$policy_pin getAvgXY] found pin_x pin_y
set best ""
set distance 1e18
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk [$net getName]]} continue
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$here < $distance} { set distance $here; set best $net }
}
$policy_pin connect $best
puts [format "cts: policy table on %s, %.1f um from its driver" [$best getName] [expr {$distance / double($dbu)}]]

# Place a trunk from the clk port to the four slice pins
# Its branches are mirror images along the bottom row of the strip, from the centre between the inner slices to the
# middle of each pair and then to each pin, with a buffer at least every 80 um. Equal branches land the slices
# together, and only the common part depends on where the port is.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_spacing [expr {80 * $dbu}]
set slice_top [tcl::mathfunc::max {*}[lmap pin $slice_pins { [[$pin getInst] getBBox] yMax }]]
# The trunk runs along the north strip's rows: the south strip below the slices is for the south ports' buffers.
set row_ys {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] > $slice_top} { lappend row_ys [[$row getBBox] yMin] }
}
set row_ys [lsort -integer -unique $row_ys]
set strip_bottom [lindex $row_ys 0]
set strip_top [lindex $row_ys end]

# String buffers through some points, and return the last net
proc trunk_run {net points name} {
  global block trunk_buffer
  set index 0
  foreach point $points {
    lassign $point x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] ${name}_$index]
    set output [odb::dbNet_create $block ${name}_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net $output
    incr index
  }
  return $net
}

# Points along the bottom row, at most the trunk spacing apart, ending at the far end
proc row_points {from to} {
  global trunk_spacing strip_bottom
  set steps [expr {max(1, int(ceil(abs($to - $from) / double($trunk_spacing))))}]
  set points {}
  for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list [expr {$from + ($to - $from) * $step / double($steps)}] $strip_bottom]
  }
  return $points
}

set pin_xs [lmap pin $slice_pins { lindex [$pin getAvgXY] 1 }]
set centre_x [expr {([lindex $pin_xs 1] + [lindex $pin_xs 2]) / 2.0}]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set clk_net [[$block findBTerm clk] getNet]
set trunk_net [trunk_run $clk_net [concat [list [list $port_x $strip_top]] [row_points $port_x $centre_x]] clk_trunk]
foreach side {west east} pair {{0 1} {2 3}} {
  set pair_x [expr {([lindex $pin_xs [lindex $pair 0]] + [lindex $pin_xs [lindex $pair 1]]) / 2.0}]
  set branch_net [trunk_run $trunk_net [row_points $centre_x $pair_x] clk_trunk_$side]
  foreach slice $pair {
    set leaf_net [trunk_run $branch_net [row_points $pair_x [lindex $pin_xs $slice]] clk_trunk_slice$slice]
    [lindex $slice_pins $slice] connect $leaf_net
  }
}
set trunk_root [$block findInst clk_trunk_0]
puts [format "cts: slice trunk from the clk port at %.1f um to pins at %s um" [expr {$port_x / double($dbu)}] \
  [join [lmap x $pin_xs { format %.1f [expr {$x / double($dbu)}] }] ", "]]

# Legalize the trees
detailed_placement

# Time against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Split long leaves
# A few leaves of the tree builder reach sinks over 100 um apart, mostly spare flops in the strip's empty north rows,
# and their clock pins then see over 60 ps of slew at TT. Each group of sinks more than 25 um from its leaf buffer
# gets a buffer of its own beside it.
set leaf_reach [expr {25 * $dbu}]
set group_reach [expr {12 * $dbu}]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} { lappend far [list $x $y $iterm] }
  }
  set far [lsort -integer -index 0 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] x0 y0
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink x y
      if {abs($x - $x0) + abs($y - $y0) <= $group_reach} { lappend group $sink } else { lappend rest $sink }
    }
    set x [expr {int([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group])}]
    delay_pins [lmap sink $group { lindex $sink 2 }] BUFx4_ASAP7_75t_L clk_leaf_split_$split $x $y
    incr split
    set far $rest
  }
}
puts "cts: $split buffers for sinks far from their leaf buffer"
estimate_parasitics -placement

# Balance the leaves
# The tree builder balances wire, not load: the leaves under one branch ran up to 110 ps after those under another, and
# the late ones hold the spine's fab_ output registers. Each early leaf gets LVT BUFx4 ahead of its leaf buffer, until
# every leaf lies within 12 ps of the 90th percentile of the leaves' means before the first pass. A buffer is counted
# as 30 ps, more than it adds, so that the passes close in from below.
set leaf_tolerance 12.0
set leaf_step 30.0
set leaf_buffers 0
set sorted [lsort -real [dict values [leaf_means]]]
set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
for {set pass 0} {$pass < 10} {incr pass} {
  set means [leaf_means]
  set sorted [lsort -real [dict values $means]]
  set added 0
  dict for {leaf mean} $means {
    if {$mean >= $target - $leaf_tolerance} continue
    set inst [$block findInst $leaf]
    set count [expr {max(1, int(($target - $mean) / $leaf_step))}]
    for {set index 0} {$index < $count} {incr index} {
      delay_pins [list [$inst findITerm A]] BUFx4_ASAP7_75t_L clk_leaf_delay_$leaf_buffers {*}[$inst getLocation]
      incr leaf_buffers
      incr added
    }
  }
  puts [format "cts: leaf pass %d, target %.1f ps, leaves from %.1f ps, %d buffers added" $pass $target \
    [lindex $sorted 0] $added]
  if {!$added} break
  estimate_parasitics -placement
}
puts "cts: $leaf_buffers buffers ahead of early leaves"

# Balance the slices against the flops
# A late slice gives the register tree more buffers at its root, one for every 25 ps, where one adds about 19 ps.
# When every slice is early, the trunk gets them at its root instead. An early slice then gets a buffer in front of
# its own clk pin, and the last of those is sized for the least offset. The window is wider than half the step of one
# LVT BUFx4 (about 24 ps), so that a slice cannot swing across it.
set tolerance 15.0
set slice_buffer BUFx4_ASAP7_75t_L
set root_buffer BUFx16f_ASAP7_75t_L
set root_step 25.0
set register_root [$block findInst clkbuf_0_clk]
if {$register_root eq "NULL"} { error "no register tree root clkbuf_0_clk" }
set added [dict create 0 {} 1 {} 2 {} 3 {}]
set root_buffers 0
set trunk_buffers 0
for {set step 0} {$step < 80} {incr step} {
  set offsets [slice_offsets ss]
  puts "cts: slice offsets at ss [lmap offset $offsets { format %.1f $offset }] ps"
  set late [tcl::mathfunc::max {*}$offsets]
  set early [tcl::mathfunc::min {*}$offsets]
  if {$late > $tolerance} {
    set count [expr {max(1, int($late / $root_step))}]
    for {set index 0} {$index < $count} {incr index} {
      delay_root $register_root $root_buffer clk_regs_delay_$root_buffers
      incr root_buffers
    }
    puts "cts: $count more $root_buffer at the register tree root"
  } elseif {$late < -$tolerance} {
    set count [expr {max(1, int(-$late / $root_step))}]
    for {set index 0} {$index < $count} {incr index} {
      delay_root $trunk_root $root_buffer clk_trunk_delay_$trunk_buffers
      incr trunk_buffers
    }
    puts "cts: $count more $root_buffer at the trunk root"
  } elseif {$early < -$tolerance} {
    set slice [lsearch -exact $offsets $early]
    set pin [[$block findInst u_slice$slice] findITerm clk]
    lassign [$pin getAvgXY] found x y
    set name clk_slice${slice}_delay_[llength [dict get $added $slice]]
    delay_pins [list $pin] $slice_buffer $name [expr {int($x)}] $strip_bottom
    dict lappend added $slice $name
  } else {
    break
  }
  estimate_parasitics -placement
}
puts "cts: $root_buffers buffers added at the register tree root, $trunk_buffers at the trunk root"

# Size the last buffer in front of each slice
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
           BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
dict for {slice names} $added {
  if {![llength $names]} continue
  set buffer [$block findInst [lindex $names end]]
  set best ""
  set least 1e9
  foreach size $sizes {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set offset [lindex [slice_offsets ss] $slice]
    if {abs($offset) < $least} { set least [expr {abs($offset)}]; set best $size }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  puts [format "cts: slice %d has %d buffers, the last %s, offset %.1f ps" $slice [llength $names] $best $least]
}
detailed_placement

# Move late port registers onto leaves near the mean
# Sign-off holds every register on a port path within 5% of the period (44.6 ps) of the mean arrival at each corner.
# The leaf balance above only delays early leaves, and a group split off a long leaf takes the delay put in front of
# its leaf as well as its own: on top-cts-4, 43 port registers (the spine lanes' entry registers behind such groups)
# ran 46 to 107 ps after the mean at SS. Each port register 30 ps or more from the mean at either corner moves to the
# nearest leaf within 40 um whose flops lie within 12 ps of the mean at both corners, six at most to a leaf. Tried on
# top-cts-4's database, that moved 64 registers and left none over 44.6 ps (worst 29.9 ps), on placement parasitics.
# The port registers and their offsets come from port_skew.tcl.
estimate_parasitics -placement
set port_regs [port_registers]
puts "cts: [port_skew_line $port_regs {before the move}]"
set offsets [register_offsets]
set leaf_offsets [dict create]
dict for {register offset} $offsets {
  if {[string match spare_* $register]} continue
  dict lappend leaf_offsets [[[dict get $offset iterm] getNet] getName] [list [dict get $offset ss] [dict get $offset ff]]
}
set on_time {}
dict for {net_name values} $leaf_offsets {
  set ss [expr {[tcl::mathop::+ {*}[lmap value $values { lindex $value 0 }]] / [llength $values]}]
  set ff [expr {[tcl::mathop::+ {*}[lmap value $values { lindex $value 1 }]] / [llength $values]}]
  if {abs($ss) > 12.0 || abs($ff) > 12.0} continue
  set driver [[$block findNet $net_name] getFirstOutput]
  if {$driver eq "NULL"} continue
  lappend on_time [list $net_name {*}[[$driver getInst] getLocation]]
}
set moved 0
set taken [dict create]
foreach register $port_regs {
  if {![dict exists $offsets $register]} continue
  if {[dict get $offsets $register ss] < 30.0 && [dict get $offsets $register ff] < 30.0} continue
  set iterm [dict get $offsets $register iterm]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance [expr {40 * $dbu}]
  foreach leaf $on_time {
    lassign $leaf net_name leaf_x leaf_y
    if {[dict exists $taken $net_name] && [dict get $taken $net_name] >= 6} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance <= $best_distance} { set best_distance $distance; set best $net_name }
  }
  if {$best eq ""} {
    puts "cts: no leaf near the mean within 40 um of $register"
    continue
  }
  $iterm disconnect
  $iterm connect [$block findNet $best]
  dict incr taken $best
  incr moved
}
estimate_parasitics -placement
puts "cts: $moved port registers moved to leaves near the mean"
puts "cts: [port_skew_line $port_regs {after the move}]"

# Give the trunk double width and spacing on M4 to M7
create_ndr -name clock_trunk -spacing {M1:M3 *1 M4:M7 *2} -width {M1:M3 *1 M4:M7 *2}
set trunk_nets {}
foreach pin $slice_pins {
  foreach inst [upstream $pin] { lappend trunk_nets [[[$inst findITerm Y] getNet] getName] }
}
foreach name [lsort -unique $trunk_nets] {
  assign_ndr -ndr clock_trunk -net $name
}
puts "cts: [llength [lsort -unique $trunk_nets]] trunk nets, [llength [upstream [lindex $slice_pins 0]]] buffers\
  from the port to slice 0"
estimate_parasitics -placement

# Record the latency and skew of each tree
set tree_lines [tree_summary]
puts [join $tree_lines \n]

# Read the constraints again, so that the port budgets count from the balanced tree
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
free_scan_enable
estimate_parasitics -placement
set before [report_corners "after the tree"]

# Repair slew and long wires, then setup, then hold at both corners with a margin for flat timing
# The functional case analysis is lifted for the first step, as in placement, because scan_en and test_mode switch
# in shift. The south ports' hold repair lands in the south strip.
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length 100 -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 10
puts "cts: [rebuffer_outputs cts] output ports buffered again"

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set after [report_corners "after repair"]
save_stage 6_cts [concat $tree_lines $before $after]
report_paths 6_cts
