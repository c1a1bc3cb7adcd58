# Slice fill, final database, netlist and parasitics

source $::env(COMMON_DIR)/stage.tcl
load_stage $::env(STAGES)/eco.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set work $::env(WORK)
set reports $::env(REPORTS)

# Fill the rows. Each threshold voltage has its own implant, so a gap takes
# fill of its neighbours' flavor.
set fill {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill ${cell}_ASAP7_75t_$vt }
}
filler_placement $fill
check_placement -verbose
global_connect

# Rename nets that carry a port's name without reaching that port. Scan
# stitching leaves the RTL's tie net of scan_out[0] on the spare outputs,
# and a netlist read back would join it to the port.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    puts "Renaming net [$net getName], which does not reach its port"
    $net rename [string map {[ _ ] _} [$net getName]]tie
  }
}

save_stage final

# Write the hand-off files before extraction, which drops the router's patches
file copy -force $::env(STAGES)/final.odb $work/final.odb
write_def $work/final.def
write_verilog $work/final.v
write_verilog -include_pwr_gnd $work/final_pg.v

# Extract. The kit has one set of extraction rules, so both corners read
# the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $work/final.spef
# Read the parasitics for each corner, since one read left the fast corner's
# hold a few picoseconds off sign-off's
foreach corner {ss ff} { read_spef -corner $corner $work/final.spef }
# Read the constraints again on the extracted parasitics. The port budgets
# count from the register nearest the tree's mean arrival, chosen when the
# SDC is read; read before any parasitics, it is chosen on cell delays
# alone, where sign-off reads the SDC after the parasitics. On slice-grt-10
# that choice lay 1.8 ps from the mean at SS; on the top it lay 60 ps off.
read_sdc $::env(FUNC_SDC_FILE)

# Timing on extracted parasitics, each corner
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/final_hold_paths.rpt
foreach corner {ss ff} {
  puts "Corner $corner"
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end -digits 1
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
