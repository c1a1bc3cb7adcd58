# Shift constraints with scan_en held at 1 and no budget at the slices
source flow/mee_top/mee_top.shift.sdc
unset_path_exceptions -to [get_pins {u_slice*/scan_en}]
unset_input_delay -clock clk [get_ports scan_en]
set_case_analysis 1 [get_ports scan_en]
