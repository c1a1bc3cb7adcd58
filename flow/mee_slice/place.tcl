# Slice placement repair and legalization

source $::env(COMMON_DIR)/stage.tcl
load_stage $::env(STAGES)/gplace.odb
estimate_parasitics -placement

# Port buffers
buffer_ports

# Slew, capacitance and fanout. Free scan_en for this step, since a net held
# by case analysis is skipped and its 10,000 scan enables would stay unbuffered.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup at the slow corner
repair_timing -setup

# Legalize. Port buffers of the north pins start above the macros, so allow
# long moves.
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage place

# Worst paths and endpoints
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $reports/place_endpoints.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Cells per module, two levels deep; repair buffers count in their parent
set per_module [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set parts [lrange [split [$inst getName] /] 0 end-1]
  set module [expr {[llength $parts] ? [join [lrange $parts 0 1] /] : "mee_slice"}]
  dict incr per_module $module
}
set channel [open $reports/place_modules.rpt w]
foreach module [lsort [dict keys $per_module]] {
  puts $channel [format "%-50s %7d" $module [dict get $per_module $module]]
}
close $channel
puts "Cells per module in $reports/place_modules.rpt"
