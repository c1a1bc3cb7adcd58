# Slice constraints, functional mode

# Core clock
create_clock -name clk -period 892 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test pins off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ORFS reads a copy of this file from its results folder, so fall back on
# SLICE_DIR to find the shared port budgets.
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists $sdc_dir/mee_slice.ports.sdc]} { set sdc_dir $::env(SLICE_DIR) }
source $sdc_dir/mee_slice.ports.sdc
