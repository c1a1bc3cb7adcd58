# Slice clock for synthesis

# Synthesis needs only the period. The port budgets are read by the
# placement stages, so a budget change does not force a new netlist.
create_clock -name clk -period 892 [get_ports clk]
