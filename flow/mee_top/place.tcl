# Top placement

source [file dirname [info script]]/views.tcl
read_views SS
read_db $::env(OUT_DIR)/3_spares.odb
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

# Buffer every port
# The south ports' buffers go to the south strip, between each port and the slice pin straight above it.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Give each constant output its own tie cell
# scan_out[18:16] and the fab_id slice bits are constants, and one shared tie net would cross the die.
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H

# Place globally
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
puts "place: global placement done"

# Repair slew, capacitance, fanout and wire length
# The functional case analysis is lifted for this step, because it hides the slew of scan_en and test_mode, which
# switch in shift and reach all four slices. Wires are cut at 100 um: in top-final-1 a BUFx10 drove the command link's
# held key 380 um into slice 0 and its slew reached 1.6 ns once routed.
proc repair_wires {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  estimate_parasitics -placement
  repair_design -max_wire_length 100
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
repair_wires
detailed_placement
puts "place: design repair done"

# Repair setup, then slew and wire length again on what setup repair built
repair_timing -setup -setup_margin 10
repair_wires
detailed_placement
check_placement -verbose
puts "place: timing repair done"

# Move spare flops to hclk next to its own flops
source flow/common/spare_groups.tcl
set block [ord::get_db_block]
localize_spare_flops [[$block findBTerm clk] getNet] [[$block findBTerm hclk] getNet] 25.0 4

# Report timing at SS
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT_DIR)/4_place.odb
puts "place: wrote $::env(OUT_DIR)/4_place.odb"
