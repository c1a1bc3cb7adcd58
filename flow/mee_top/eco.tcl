# Top ECO on the routed database: threshold-voltage swaps
#
# It follows the repair ECO (eco_route.tcl), whose full detailed route gives the wires that the swaps keep.
# The kit's R, L and SL cells share footprint and pin shapes, so a swap changes no wire and the extracted parasitics
# stay exact (flow/common/vt_swap.tcl). Setup paths and the drivers of pins over the slew limit take SLVT while hold
# through each swapped cell keeps a guard; hold paths then take RVT back where setup keeps one. The top's logic maps to
# RVT and its clock trees to LVT, which stays reserved for them. An earlier form of this stage repaired by buffering
# and routed again, and its detailed route diverged (top-eco-1).

source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/../common/vt_swap.tcl
load_stage 8_eco_route 1
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

# The routed wires' parasitics, extracted by eco_extract.tcl in a session of its own
foreach corner {ss ff} { read_spef -corner $corner $out/8_eco_route.spef }
# The port budgets count from the tree's mean arrival, chosen when the SDC is read, so read it on the parasitics
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

proc eco_summary {tag} {
  set lines [report_corners $tag]
  lappend lines "$tag: [sta::max_slew_violation_count] pins over the slew limit, [vt_swap::counts]"
  puts [lindex $lines end]
  return $lines
}

set vt_swap::allowed {R SL}
set before [eco_summary "before the ECO"]
vt_swap::repair max 5 10 8 400
vt_swap::repair_slew 10
vt_swap::repair min 5 12
# After thousands of swaps the session's worst slack no longer matches its paths (top-eco-2, and a trial of this stage
# on top-final-2 read -953.4 ps at SS and -622.5 ps of setup at FF); reading the constraints again times the design
# afresh
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set after [eco_summary "after $vt_swap::swaps swaps"]

# The shift mode, whose scan_en is free, on the same swaps
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set shift [report_corners "shift mode"]
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set channel [open $reports/8_eco_swaps.txt w]
puts $channel [join $vt_swap::log \n]
close $channel
save_stage 8_eco [concat $before $after $shift]
report_paths 8_eco
