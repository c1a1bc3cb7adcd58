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

# Hold test inputs in shift
# Scan enable selects the chains and test mode opens every clock gate, so only shift paths and the gates' test enables are timed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Ports, derates and crossings
set scan_share 0.5
source flow/mee_top/mee_top.interfaces.sdc
