# Slice clock tree and repair after it

source $::env(COMMON_DIR)/stage.tcl
load_stage $::env(STAGES)/place.odb
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Take the SRAM clock pins off the net. The tree builder would give the
# macros a tree of their own, clocked well before the flops, and hold
# repair on their inputs would then run out of room on their pin edge.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni {clk rclk wclk}} continue
    if {[$pin getNet] ne $clock_net} { error "[$pin getName] is not on the clock net" }
    $pin disconnect
    lappend macro_pins $pin
  }
}
puts "Took [llength $macro_pins] SRAM clock pins off the tree"

# Build the register tree from LVT buffers, with wires estimated on M5.
# Dummy loads are left out, because the builder finds no master for its
# inverters in this database (CTS-0118).
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $buffers \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]

# Balance the leaves. The builder's leaves reach their flops over a spread of
# about 90 ps, and the early ones sit by the north ports, whose budgets count
# from the mean. Each pass puts one buffer ahead of every leaf buffer that is
# more than 8 ps before the 90th percentile that the leaves had at first.
proc leaf_arrivals {} {
  set arrivals {}
  foreach net [get_nets clknet_leaf_*] {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
    if {$count} { lappend arrivals [list [get_full_name $net] [expr {$total / $count}]] }
  }
  return $arrivals
}
set inserted 0
for {set pass 1} {$pass <= 6} {incr pass} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  set arrivals [lsort -real -index 1 [leaf_arrivals]]
  if {$pass == 1} { set target [lindex $arrivals [expr {int(0.9 * [llength $arrivals])}] 1] }
  set early 0
  foreach leaf $arrivals {
    lassign $leaf name arrival
    if {$arrival > $target - 8.0} continue
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set location [lmap value [$driver getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$driver getName]/A] \
        -location $location -buffer_name clkdelay_${pass}_$early -net_name clkdelay_net_${pass}_$early
      incr early
    }
  }
  puts [format "Pass %d: %d leaves, first %.1f ps, target %.1f ps, %d delayed" $pass [llength $arrivals] \
    [lindex $arrivals 0 1] $target $early]
  incr inserted $early
  if {!$early} break
}
puts "Inserted $inserted delay buffers ahead of leaf buffers"

# Clock each SRAM from the input net of its nearest leaf buffer, through a
# buffer of its own beside the pin. Its 25 fF pin and the wire to it would
# slow a leaf by 60 ps, and the SRAM would then launch late.
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend leaves [$iterm getInst] }
  }
}
proc nearest_leaf {leaves x y} {
  set best ""
  set distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$here < $distance} { set distance $here; set best $leaf }
  }
  return [list $best $distance]
}

# The tag data SRAMs launch into one another through the merge logic. Hung
# on four far-apart leaves, their clocks shared little more than the root,
# and the 5% derates on the rest cost 35 ps of each such path (slice-final-2).
# They share one branch instead: a buffer below their row, fed from the
# nearest output of the tree's upper levels, so that launch and capture
# differ only in the last buffer and its wire. A leaf's input can be the
# output of a balancing BUFx2, which clocked them 80 ps after the flops. The
# branch buffer is kept from removal by repair.
# It is off by default (SLICE_DATA_CLOCK_BRANCH = 0): in slice-grt-4 it took
# the tag data SRAMs' endpoints from -784 to -479 ps of TNS, but the slice's
# WNS fell from -52.4 to -62.4 ps, on port paths into the verify unit whose
# budgets count from the tree's mean arrival, which the branch moved.
set data_pins {}
set own_pins {}
foreach pin $macro_pins {
  if {$::env(SLICE_DATA_CLOCK_BRANCH) && [string match *g_data_memory* [[$pin getInst] getName]]} {
    lappend data_pins $pin
  } else {
    lappend own_pins $pin
  }
}
if {[llength $data_pins]} {
  set sum_x 0.0
  set bottom 1e18
  foreach pin $data_pins {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set bottom [expr {min($bottom, [[[$pin getInst] getBBox] yMin])}]
  }
  set branch_x [expr {$sum_x / [llength $data_pins]}]
  set branch_y [expr {$bottom - 3.0 * $dbu}]
  set upper {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_* $name] && ![string match clkbuf_leaf_* $name]} { lappend upper $inst }
  }
  lassign [nearest_leaf $upper $branch_x $branch_y] best distance
  set loads {}
  foreach pin $data_pins {
    $pin connect [[$best findITerm Y] getNet]
    lappend loads {*}[get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  }
  if {[llength $loads] != [llength $data_pins]} { error "found [llength $loads] of [llength $data_pins] tag data SRAM clock pins" }
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads \
    -location [list [expr {$branch_x / double($dbu)}] [expr {$branch_y / double($dbu)}]] \
    -buffer_name clkdata_branch -net_name clkdata_branch_net
  set_dont_touch [get_cells -hierarchical *clkdata_branch*]
  if {![llength [get_cells -hierarchical *clkdata_branch*]]} { error "no tag data branch buffer" }
  puts [format "  tag data SRAMs on one branch from the output of %s, %.1f um from its buffer" [$best getName] \
    [expr {$distance / double($dbu)}]]
}

set index 0
foreach pin [concat $data_pins $own_pins] {
  lassign [$pin getAvgXY] found x y
  if {$pin in $own_pins} {
    lassign [nearest_leaf $leaves $x $y] best distance
    $pin connect [[$best findITerm A] getNet]
  }
  estimate_parasitics -placement
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name] \
    -location [list [expr {$x / double($dbu) - 3.0}] [expr {$y / double($dbu)}]] \
    -buffer_name clkmacro_$index -net_name clkmacro_net_$index
  if {$pin in $own_pins} {
    puts [format "  %s from the input of %s, %.1f um away" $name [$best getName] [expr {$distance / double($dbu)}]]
  } else {
    puts "  $name from the tag data branch"
  }
  incr index
}

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $::env(REPORTS)/cts_latency.rpt

# Read the constraints again with the tree built, so that the port budgets
# count from the mean arrival at the port registers
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
puts "Before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold at both corners with a margin for flat timing
repair_timing -setup -repair_tns 100 -max_iterations 600 -verbose
# Hold with scan_en held, then free, so that the shift paths and the scan
# enable's own tree get hold repair too (signoff-slice-1: scan_en hold
# -32.8 ps in shift). The scan flops' SI hold differs between the modes, and
# a repair with scan_en free alone left -7.9 ps on SI pins in func.
repair_timing -hold -hold_margin 10 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
save_stage cts

# Worst paths and endpoints
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/cts_hold_paths.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
