# Top input port timing by mode
# Run from the project root in sta, once for each of func, free (func with scan_en freed as a repair stage frees it)
# and shift, with PORT_MODE, NETLIST, SLICE_LIB, SDC_FUNC, SDC_SHIFT and PLATFORM_DIR set. It prints one line for each
# input port that is not a clock, with its loads and its timed paths (for scan_en in free, also the paths that it
# reaches with any arrival), and in shift one line for each slice's scan_en pin. scripts/check_port_timing.sh judges them.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set mode $::env(PORT_MODE)

# Read the slow views and the netlist
foreach family {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz
                SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz
                AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz
                SIMPLE_SLVT_SS_nldm_211120.lib.gz SEQ_SLVT_SS_nldm_220123.lib} {
  read_liberty $lib_dir/asap7sc7p5t_$family
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $::env(SLICE_LIB)
read_verilog $::env(NETLIST)
link_design mee_top

# Read the mode's constraints
if {$mode eq "shift"} {
  read_sdc $::env(SDC_SHIFT)
} else {
  read_sdc $::env(SDC_FUNC)
}
if {$mode eq "free"} {
  set ::env(OUT_DIR) .
  source flow/mee_top/stage.tcl
  free_scan_enable
}

# Count timed paths from each input
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clocks} continue
  set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]]
  set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
  set reached 0
  if {$mode ne "free" || $name ne "scan_en"} {
    puts "PORT $mode $name $loads [llength $ends] -"
    continue
  }
  foreach end [find_timing_paths -from $port -path_delay max -unconstrained -group_path_count 1 -endpoint_path_count 1] {
    if {[get_property $end startpoint_clock] ni {"" NULL}} { incr reached }
  }
  puts "PORT $mode $name $loads [llength $ends] $reached"
}

# Count timed paths into the slices' scan enables
if {$mode eq "shift"} {
  foreach pin [get_pins -hierarchical u_slice*/scan_en] {
    set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set slack inf
    foreach end $ends { set slack [get_property $end slack] }
    puts "SLICE_PIN [get_full_name $pin] [llength $ends] $slack"
  }
}
puts "PORT_CHECK_DONE $mode"
