# Slice constraints, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode on
set_case_analysis 1 [get_ports test_mode]

# ORFS reads a copy of this file from its results folder, so fall back on
# SLICE_DIR to find the shared port budgets.
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists $sdc_dir/mee_slice.ports.sdc]} { set sdc_dir $::env(SLICE_DIR) }
source $sdc_dir/mee_slice.ports.sdc

# Leave scan_en free with a budget rather than tie it to 1, so that its own
# paths and the capture cycle stay timed in this mode.
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0    [get_ports scan_en]
