# Slice port budgets

source /opt/signoff/sdc.tcl

# Drive and load
# Timing views for the top leave the driver out, because a view would
# otherwise count the driving cell into every arc.
if {![info exists ::env(SLICE_VIEW_CORNER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# Memory side: tag_ and rd_
set memory_inputs  [get_ports {tag_ready rd_valid rd_tid[*] rd_uerr rd_data[*]}]
set memory_outputs [get_ports {tag_valid tag_write tag_tid[*] tag_addr[*] tag_data[*] rd_ready}]
set_input_delay  {*}$outside -max 380 $memory_inputs
set_input_delay  {*}$outside -min 0   $memory_inputs
set_output_delay {*}$outside -max 380 $memory_outputs
set_output_delay {*}$outside -min 0   $memory_outputs

# Cipher partition: cph_
set cipher_inputs  [get_ports {cph_mask_ready cph_line_valid cph_line_id[*] cph_line_mac[*] cph_line_data[*] cph_wmac_valid cph_wmac_id[*] cph_wmac_mac[*]}]
set cipher_outputs [get_ports {cph_mask_valid cph_mask_id[*] cph_mask_write cph_mask_abort cph_mask_data[*] cph_line_ready cph_wmac_ready}]
set_input_delay  {*}$outside -max 420 $cipher_inputs
set_input_delay  {*}$outside -min 0   $cipher_inputs
set_output_delay {*}$outside -max 420 $cipher_outputs
set_output_delay {*}$outside -min 0   $cipher_outputs

# North edge: top registers
set north_inputs  [get_ports {cfg_* sreq_valid sreq_id[*] sreq_write sreq_keyid[*] sreq_addr[*] sreq_key_valid sreq_integrity key_valid key_keyid[*] key_data[*] ret_ready ret_held_credit}]
set north_outputs [get_ports {sreq_ready key_ready ret_valid ret_id[*] ret_poison ret_held ret_data[*] sts_* spare_out[*]}]
set_input_delay  {*}$outside -max 446 $north_inputs
set_input_delay  {*}$outside -min 0   $north_inputs
set_output_delay {*}$outside -max 446 $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs

# Reset from the top's last reset stage, which sits by the north edge
set_input_delay {*}$outside -max 250 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# Scan chain ends
set_input_delay  {*}$outside -max 446 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 446 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist only at the typical corner, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
