# mee_top functional constraints

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 892 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold test inputs at their functional value
# Scan enable and test mode are 0 in functional mode, so shift paths and the clock gates' test enables are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Ports, derates and crossings
set scan_share 0.1
source flow/mee_top/mee_top.interfaces.sdc
