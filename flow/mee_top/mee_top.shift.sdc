# mee_top scan shift constraints

set_units -time ps -capacitance fF

# Core clock, shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock, shift at 100 MHz
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold test mode in shift
# Test mode opens every clock gate. Scan enable stays free with its budget, so that its tree and the capture cycle are
# timed too.
set_case_analysis 1 [get_ports test_mode]

# Ports, derates and crossings
set scan_share 0.5
source flow/mee_top/mee_top.interfaces.sdc

# Slice scan enables, 2 ns
# The slices' views carry no arc on scan_en, so its budget at their pins is held from this side.
set_max_delay 2000 -from [get_ports scan_en] -to [get_pins {u_slice*/scan_en}]
