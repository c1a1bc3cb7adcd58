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
