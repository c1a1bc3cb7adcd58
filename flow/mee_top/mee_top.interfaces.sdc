# mee_top ports, derates and crossings

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the policy table further
# fakeram7_256x32 has only a typical view, so it takes 10% where the cells take 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

# Scheduler request, 360 ps
set_input_delay {*}$clk_edge -max 360 [get_ports {req_valid req_sub* req_id* req_write req_keyid* req_addr*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {req_valid req_sub* req_id* req_write req_keyid* req_addr*}]
set_output_delay {*}$clk_edge -max 360 [get_ports req_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports req_ready]

# Memory side tag lines and read return, 360 ps
set_input_delay {*}$clk_edge -max 360 [get_ports {tag_ready* rd_valid* rd_tid* rd_uerr* rd_data*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {tag_ready* rd_valid* rd_tid* rd_uerr* rd_data*}]
set_output_delay {*}$clk_edge -max 360 [get_ports {tag_valid* tag_write* tag_tid* tag_addr* tag_data* rd_ready*}]
set_output_delay {*}$clk_edge -min 0 [get_ports {tag_valid* tag_write* tag_tid* tag_addr* tag_data* rd_ready*}]

# Cipher partition, 400 ps
set cph_inputs [get_ports {cph_mask_ready* cph_line_valid* cph_line_id* cph_line_mac* cph_line_data* cph_wmac_valid* cph_wmac_id* cph_wmac_mac*}]
set cph_outputs [get_ports {cph_mask_valid* cph_mask_id* cph_mask_write* cph_mask_abort* cph_mask_data* cph_line_ready* cph_wmac_ready*}]
set_input_delay {*}$clk_edge -max 400 $cph_inputs
set_input_delay {*}$clk_edge -min 0 $cph_inputs
set_output_delay {*}$clk_edge -max 400 $cph_outputs
set_output_delay {*}$clk_edge -min 0 $cph_outputs

# Fabric return, 490 ps
set_input_delay {*}$clk_edge -max 490 [get_ports fab_ready*]
set_input_delay {*}$clk_edge -min 0 [get_ports fab_ready*]
set_output_delay {*}$clk_edge -max 490 [get_ports {fab_valid* fab_id* fab_poison* fab_data*}]
set_output_delay {*}$clk_edge -min 0 [get_ports {fab_valid* fab_id* fab_poison* fab_data*}]

# AHB-Lite slave, 1.25 ns
# hresetn is released on an hclk edge, as AHB-Lite's HRESETn, and the address-phase register takes it directly, so it
# has the bus inputs' budget.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$hclk_edge -max 1250 $ahb_inputs
set_input_delay {*}$hclk_edge -min 0 $ahb_inputs
set_output_delay {*}$hclk_edge -max 1250 $ahb_outputs
set_output_delay {*}$hclk_edge -min 0 $ahb_outputs

# Scan ports, a share of the cycle set by the mode
# Chains 0 to 17 shift on clk and chain 18 on hclk. Shift gives them half the
# cycle. In func they carry no chain data, and a tenth leaves the slices'
# chain ends, which lie anywhere along the chain, the rest of the cycle.
set clk_half [expr {[get_property [get_clocks clk] period] * $scan_share}]
set hclk_half [expr {[get_property [get_clocks hclk] period] * $scan_share}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_edge -max $clk_half [get_ports $clk_scan_in]
set_input_delay {*}$clk_edge -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_edge -max $clk_half [get_ports $clk_scan_out]
set_output_delay {*}$clk_edge -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$hclk_edge -max $hclk_half [get_ports {scan_in[18]}]
set_input_delay {*}$hclk_edge -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$hclk_edge -max $hclk_half [get_ports {scan_out[18]}]
set_output_delay {*}$hclk_edge -min 0 [get_ports {scan_out[18]}]

# Scan enable, 1 ns
# The slices take scan_en 2 ns after their clock in shift, which leaves the top's own tree to them the second
# nanosecond. The delay stands in func as well, so that a stage that frees the pin times it the same way.
set_input_delay {*}$clk_edge -max 1000 [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_en]

# Slice scan enables, 2 ns
# The slices' views carry no arc on scan_en, so its budget at their pins is held from this side. The input delay counts
# from the register nearest the mean clock arrival, so the bound adds that arrival, the latest of the flow's two
# corners where both are loaded. In func the pin is held at 0 and the bound matters only where a repair stage frees it.
if {[catch {mean_clock_arrival clk} scan_enable_reference]} {
  set scan_enable_reference [expr {max([mean_clock_arrival clk ss], [mean_clock_arrival clk ff])}]
}
set_max_delay -ignore_clock_latency [expr {2000 + $scan_enable_reference}] -from [get_ports scan_en] \
  -to [get_pins {u_slice*/scan_en}]

# Core reset pin
# rst_n is asynchronous and enters a two-flop synchronizer on clk. It is bounded to half a period, and hold does not
# apply to an asynchronous edge.
set_max_delay -ignore_clock_latency 446 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Command link, hclk to clk
# The request flag enters a two-flop synchronizer on clk. The held command, its data and the key registers stay stable
# from the request until the acknowledge returns, and clk loads them only after the synchronized request. The bound of
# one core cycle keeps them settled before that.
set command_launch [get_cells {u_command_link.request* u_command_link.held_* u_ahb_regs.key_data*}]
set_max_delay -ignore_clock_latency 892 -from $command_launch -to [get_clocks clk]
set_false_path -hold -from $command_launch -to [get_clocks clk]

# Command acknowledge and response, clk to hclk
# The acknowledge enters a two-flop synchronizer on hclk, and the response is held with it.
set command_return [get_cells {u_command_link.acknowledge* u_command_link.cmd_rdata*}]
set_max_delay -ignore_clock_latency 892 -from $command_return -to [get_clocks hclk]
set_false_path -hold -from $command_return -to [get_clocks hclk]

# Status link and core ready, clk to hclk
# The request and core-ready flags enter two-flop synchronizers on hclk. The snapshot is held from its request until the
# acknowledge returns, and hclk loads it on the synchronized request.
set status_launch [get_cells {u_status_link.request* u_status_link.ready_flag* u_status_link.snapshot_*}]
set_max_delay -ignore_clock_latency 892 -from $status_launch -to [get_clocks hclk]
set_false_path -hold -from $status_launch -to [get_clocks hclk]

# Status acknowledge, hclk to clk
set status_return [get_cells {u_status_link.acknowledge*}]
set_max_delay -ignore_clock_latency 892 -from $status_return -to [get_clocks clk]
set_false_path -hold -from $status_return -to [get_clocks clk]
