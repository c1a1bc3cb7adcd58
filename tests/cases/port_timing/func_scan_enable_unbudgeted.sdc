# Functional constraints with no scan_en budget
source flow/mee_top/mee_top.func.sdc
unset_input_delay -clock clk [get_ports scan_en]
