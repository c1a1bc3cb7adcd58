# Output r left without an output delay
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 100 [get_ports a]
set_output_delay -clock clk 100 [get_ports q]
