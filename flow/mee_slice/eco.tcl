# Slice ECO on the routed database: threshold-voltage swaps
#
# Swaps keep every cell's footprint and pins, so no wire changes and the
# routed parasitics stay exact (flow/common/vt_swap.tcl). Setup paths and
# pins over the slew limit take faster flavors while hold through each
# swapped cell keeps a guard; hold paths then take slower flavors while setup
# keeps one. The earlier ECO of this stage repaired by buffering and sizing
# and routed again, which lost more setup in the new wires than the repair
# gained (slice-eco-3 and -4, runs/slice-eco-1.rst).

source $::env(COMMON_DIR)/stage.tcl
source $::env(COMMON_DIR)/vt_swap.tcl
load_stage $::env(STAGES)/eco_route.odb
set ::clock_tree_built 1
set reports $::env(REPORTS)

# The routed wires' parasitics, extracted by eco_extract.tcl in a session of
# its own with the final stage's rules
set spef $::env(WORK)/eco_route_routed.spef
foreach corner {ss ff} { read_spef -corner $corner $spef }
# The port budgets count from the tree's mean arrival, chosen when the SDC is
# read, so read it on the extracted parasitics
read_sdc $::env(FUNC_SDC_FILE)

proc eco_summary {tag} {
  puts "== $tag"
  foreach corner {ss ff} {
    puts "Corner $corner"
    report_checks -corner $corner -path_delay max -group_path_count 1 -format end -digits 1
    report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 1
  }
  report_tns -digits 1
  puts "pins over the slew limit: [sta::max_slew_violation_count]"
  puts "flavors: [vt_swap::counts]"
}

# The slice maps to RVT and LVT and offers SLVT to repair
set vt_swap::allowed {R L SL}
eco_summary "Before the ECO"
# Setup to 5 ps with 10 ps of hold kept; slew with the same hold guard; then
# hold to 5 ps with 12 ps of setup kept
vt_swap::repair max 5 10
vt_swap::repair_slew 10
vt_swap::repair min 5 12
eco_summary "After the swaps ($vt_swap::swaps)"

# The shift mode, whose scan_en is free, on the same swaps
read_sdc $::env(SHIFT_SDC_FILE)
puts "Shift mode"
foreach corner {ss ff} {
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 1
}
read_sdc $::env(FUNC_SDC_FILE)

set channel [open $reports/eco_swaps.txt w]
puts $channel [join $vt_swap::log \n]
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/eco_paths.rpt
save_stage eco
