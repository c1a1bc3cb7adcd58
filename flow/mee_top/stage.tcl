# Top stage helpers

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# Read both corners
# The standard cells come first, because the first library sets the units (ps, fF). The LVT buffers serve the clock
# trees only. SLVT serves timing repair from the clock tree stage on: top-eco-2 swapped 7,157 cells (12.5%) to SLVT on
# the routed top of top-final-2 and took SS setup from -260.7 to -89.5 ps in STA. The policy table has only a typical
# view, so both corners take it. The slice views are the run-time copies in VIEW_DIR.
proc read_corners {} {
  global lib_dir
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message STA 1212
  define_corners ss ff
  foreach {corner tag} {ss SS ff FF} {
    foreach family {AO_RVT_%s_nldm_211120.lib.gz INVBUF_RVT_%s_nldm_220122.lib.gz OA_RVT_%s_nldm_211120.lib.gz
                    SIMPLE_RVT_%s_nldm_211120.lib.gz SEQ_RVT_%s_nldm_220123.lib INVBUF_LVT_%s_nldm_220122.lib.gz
                    AO_SLVT_%s_nldm_211120.lib.gz INVBUF_SLVT_%s_nldm_220122.lib.gz OA_SLVT_%s_nldm_211120.lib.gz
                    SIMPLE_SLVT_%s_nldm_211120.lib.gz SEQ_SLVT_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $family $tag]
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
    read_liberty -corner $corner $::env(VIEW_DIR)/mee_slice_$tag.lib
  }
}

# Open a stage database with its corners, constraints and wire models
proc load_stage {name {tree_built 0}} {
  global platform_dir
  puts "Loading $name"
  read_db $::env(OUT_DIR)/$name.odb

  # Add the LVT cells for the clock trees and the SLVT cells for repair
  if {[[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] eq "NULL"} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  }
  if {[[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] eq "NULL"} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
  read_corners

  # Read the constraints once, after the tree has been marked
  # Port budgets then count from the mean arrival that the tree gives.
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FUNC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }

  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use $::env(TOP_DONT_USE)
}

# Free the scan enable
# Shift paths are then timed at the functional period, so hold repair covers the chains too. Their setup is far
# from binding. The pin keeps the input delay that the constraints give it in both modes, so its hold is repaired
# as sign-off times it in shift.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]

  # Leave the scan flops' enable setup to shift
  # The 1 ns budget is shift's, where sign-off times the SE pins at 10 ns. At the functional period the pin is held at
  # 0, and its budget with the enable tree is over a cycle, so setup repair would chase paths that never switch. Hold
  # keeps its check, and the slices' scan_en pins keep their 2 ns bound.
  set enables [get_pins -quiet -hierarchical */SE]
  if {[llength $enables]} {
    set_false_path -setup -from [get_ports scan_en] -to $enables
  }
}

# Worst slack and total negative slack at each corner
proc report_corners {label} {
  set lines {}
  foreach corner {ss ff} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]
    lappend lines [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [expr {min(0.0, $setup)}] $tns [expr {min(0.0, $hold)}]]
    lappend lines [format "%s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $label $corner $setup $hold]
  }
  puts [join $lines \n]
  return $lines
}

# Save a stage database and a short summary
proc save_stage {name {extra {}}} {
  suppress_message ODB 383
  global_connect
  set block [ord::get_db_block]
  write_db $::env(OUT_DIR)/$name.odb
  puts "Saved $::env(OUT_DIR)/$name.odb"

  set count 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set lines [list "stage $name" "standard cells $count" [format "standard cell area %.1f um2" $area]]
  lappend lines {*}$extra
  file mkdir $::env(OUT_DIR)/reports
  set channel [open $::env(OUT_DIR)/reports/$name.rpt w]
  puts $channel [join $lines \n]
  close $channel
}

# Worst paths at each corner and the electrical violators, in a report file
proc report_paths {name} {
  set file $::env(OUT_DIR)/reports/${name}_paths.rpt
  file mkdir [file dirname $file]
  close [open $file w]
  foreach {label command} {
    "setup at ss" {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 -scenes ss}
    "hold at ff" {report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 -scenes ff}
    "hold at ss" {report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 -scenes ss}
    "slew and capacitance" {report_check_types -max_slew -max_capacitance -violators}
  } {
    if {[catch {{*}$command >> $file} message]} {
      puts "report_paths: $label not reported: $message"
    }
  }
  puts "Wrote $file"
}

# Insertion delay of the slice's clk pin in the run-time view of a corner, in ps
proc view_insertion {corner} {
  set channel [open $::env(VIEW_DIR)/mee_slice_$corner.lib]
  set text [read $channel]
  close $channel
  set insertion 0.0
  regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> insertion
  return $insertion
}

# Arrival at each slice's clk pin, in ps
proc slice_arrivals {corner} {
  lmap slice {0 1 2 3} {
    set vertex [lindex [[get_pins u_slice$slice/clk] vertices] 0]
    sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]
  }
}

# Arrival of the slices' flops against the mean of the top's flops, in ps
proc slice_offsets {corner} {
  global slice_insertion
  if {![info exists slice_insertion($corner)]} {
    set slice_insertion($corner) [view_insertion [string toupper $corner]]
  }
  set mean [mean_clock_arrival clk $corner]
  lmap arrival [slice_arrivals $corner] { expr {$arrival + $slice_insertion($corner) - $mean} }
}

# Earliest, latest, mean and 1% and 99% flop arrival of a clock, in ps
proc spread {clock corner} {
  set pins [lindex [::clock_arrival::measure $clock] 1]
  set times [lsort -real [lmap {pin corners} $pins { sta::time_sta_ui [dict get $corners $corner] }]]
  set count [llength $times]
  return [list [lindex $times 0] [lindex $times end] [mean_clock_arrival $clock $corner] \
    [lindex $times [expr {$count / 100}]] [lindex $times [expr {$count - 1 - $count / 100}]]]
}

# Latency and spread of both trees and the slices' offsets at each corner
proc tree_summary {} {
  global slice_insertion
  set lines {}
  foreach corner {ss ff} {
    foreach clock {clk hclk} {
      lassign [spread $clock $corner] low high mean low_1 high_99
      lappend lines [format "%s %s: flops from %.1f to %.1f ps (1%% to 99%%: %.1f to %.1f), mean %.1f ps, spread %.1f ps" \
        $clock $corner $low $high $low_1 $high_99 $mean [expr {$high - $low}]]
    }
    set offsets [slice_offsets $corner]
    lappend lines [format "slices %s: pins at %s ps, insertion %.1f ps, offsets %s ps" $corner \
      [join [lmap arrival [slice_arrivals $corner] { format %.1f $arrival }] ", "] $slice_insertion($corner) \
      [join [lmap offset $offsets { format %.1f $offset }] ", "]]
  }
  return $lines
}

# Put a buffer in front of some clock pins
proc delay_pins {iterms master_name name x y} {
  set block [ord::get_db_block]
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

# Clock buffers between a pin and the clock port
proc upstream {iterm} {
  set found {}
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { return $found }
    set inst [$driver getInst]
    lappend found $inst
    set iterm [$inst findITerm A]
  }
}

# Put a buffer behind a tree's root
proc delay_root {root master_name name} {
  set loads [lmap iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $root} continue
    set iterm
  }]
  delay_pins $loads $master_name $name {*}[$root getLocation]
}

# Mean arrival at SS of the flops behind each leaf buffer, spare flops left out
proc leaf_means {} {
  set arrivals [dict create]
  foreach {pin corners} [lindex [::clock_arrival::measure clk] 1] {
    if {[string match spare_* [get_full_name $pin]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend arrivals [[$driver getInst] getName] [sta::time_sta_ui [dict get $corners ss]]
  }
  set means [dict create]
  dict for {leaf values} $arrivals {
    dict set means $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Buffer each output port that logic drives directly
# buffer_ports in the placement stage buffers every port, but later repair took the buffers of 14 scan_out ports off
# again (signoff-top-3, port_buffers). The driver moves to a new net and a BUFx2 at the port drives the port's net,
# which keeps its name. insert_buffer crashed here (signal 11 in dbBlock::makeNewInstName). Returns the number added.
proc rebuffer_outputs {tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set name [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $name] || [string match TIE* $name] || [[[$driver getInst] getMaster] isBlock]} continue
    set buffer [odb::dbInst_create $block $master ${tag}_port_buffer_$added]
    set inner [odb::dbNet_create $block ${tag}_port_buffer_${added}_net]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}
