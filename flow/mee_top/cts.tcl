# Top clock trees and repair after them

source [file dirname [info script]]/stage.tcl
load_stage 5_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the policy table's clock pin off the tree
# The tree builder would put the SRAM on the slices' macro tree, clocked well apart from the flops around it.
set policy_pin ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} { set policy_pin [$inst findITerm clk] }
}
$policy_pin disconnect

# Build the trees from LVT buffers
# An RVT tree put the mean flop 534 ps after the clk pin at ss, and the 5% derates on its unshared part cost the
# port paths about 50 ps. The LVT cells serve the trees only, so they are freed for this step alone.
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
unset_dont_use $tree_buffers
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 -balance_levels -repair_clock_nets -dont_use_dummy_load
set_dont_use $tree_buffers

# Hang the policy table on the nearest leaf of the register tree
lassign [$policy_pin getAvgXY] found pin_x pin_y
set best ""
set distance 1e18
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_regs [$net getName]]} continue
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$here < $distance} { set distance $here; set best $net }
}
$policy_pin connect $best
puts [format "cts: policy table on %s, %.1f um from its driver" [$best getName] [expr {$distance / double($dbu)}]]

# Legalize the tree
detailed_placement

# Time against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slice insertion delay from the view of each corner
proc view_insertion {corner} {
  set channel [open $::env(VIEW_DIR)/mee_slice_$corner.lib]
  set text [read $channel]
  close $channel
  set insertion 0.0
  regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> insertion
  return $insertion
}
set insertion [dict create ss [view_insertion SS] ff [view_insertion FF]]

# Arrival of the slices' flops against the mean of the top's flops, in ps
proc slice_offsets {corner} {
  global insertion
  set mean [mean_clock_arrival clk $corner]
  set offsets {}
  foreach slice {0 1 2 3} {
    set vertex [lindex [[get_pins u_slice$slice/clk] vertices] 0]
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]]
    lappend offsets [expr {$arrival + [dict get $insertion $corner] - $mean}]
  }
  return $offsets
}

# Take a buffer out of a clock net
proc bypass {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Put a buffer in front of some clock pins
proc delay_pins {iterms master_name name x y} {
  global block
  set input_net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output_net
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Balance the slices against the flops
# The builder's macro tree lands the slices up to 150 ps apart. A late slice first costs the builder's delay buffers
# ahead of the macro tree, or else the register tree gets one more buffer at its root. An early slice gets a buffer
# in front of its own clk pin, and the last of those is then sized for the least offset. These are LVT like the tree,
# because RVT padding put two slices 33 ps early at ff once they were balanced at ss.
# The window is wider than half the step of one LVT BUFx4 (about 24 ps), so that a slice cannot swing across it.
set tolerance 15.0
set slice_buffer BUFx4_ASAP7_75t_L
set root_buffer BUFx16f_ASAP7_75t_L
set strip_bottom [lindex [lsort -integer [lmap row [$block getRows] { [$row getBBox] yMin }]] 0]
set added [dict create 0 {} 1 {} 2 {} 3 {}]
for {set step 0} {$step < 60} {incr step} {
  set offsets [slice_offsets ss]
  puts "cts: slice offsets at ss [lmap offset $offsets { format %.1f $offset }] ps"
  set late [tcl::mathfunc::max {*}$offsets]
  set early [tcl::mathfunc::min {*}$offsets]
  if {$late > $tolerance} {
    set delays [lmap inst [$block getInsts] {
      if {![string match delaybuf_*_clk [$inst getName]]} continue
      set inst
    }]
    if {[llength $delays]} {
      puts "cts: bypass [[lindex $delays end] getName]"
      bypass [lindex $delays end]
    } else {
      set root [$block findInst clkbuf_regs_0_clk]
      if {$root eq "NULL"} { error "no register tree root to delay" }
      set loads [lmap iterm [[[$root findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] eq $root} continue
        set iterm
      }]
      delay_pins $loads $root_buffer clk_regs_delay_$step {*}[$root getLocation]
      set_dont_use $root_buffer
      puts "cts: one more $root_buffer at the register tree root"
    }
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
estimate_parasitics -placement

# Record the latency and skew of each tree
proc spread {clock corner} {
  set pins [lindex [::clock_arrival::measure $clock] 1]
  set times [lmap {pin corners} $pins { sta::time_sta_ui [dict get $corners $corner] }]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean_clock_arrival $clock $corner]]
}
set tree_lines {}
foreach corner {ss ff} {
  foreach clock {clk hclk} {
    lassign [spread $clock $corner] low high mean
    lappend tree_lines [format "%s %s: flops from %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $clock $corner $low $high $mean [expr {$high - $low}]]
  }
  lappend tree_lines [format "slices %s: insertion %.1f ps, offsets %s ps" $corner [dict get $insertion $corner] \
    [join [lmap offset [slice_offsets $corner] { format %.1f $offset }] ", "]]
}
puts [join $tree_lines \n]

# Read the constraints again, so that the port budgets count from the balanced tree
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
free_scan_enable
estimate_parasitics -placement
set before [report_corners "after the tree"]

# Repair setup, then hold at both corners with a margin for flat timing
# The south nets run from their ports straight into the slices, with no rows on the way, so nothing is put on them.
set south_nets [get_nets {tag_* rd_* cph_*}]
set_dont_touch $south_nets
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 10
unset_dont_touch $south_nets

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set after [report_corners "after repair"]
save_stage 6_cts [concat $tree_lines $before $after]
report_paths 6_cts
