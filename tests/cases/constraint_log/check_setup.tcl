# Constraint check of the one-register design
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_verilog $::env(CASE_DIR)/tiny.v
link_design tiny
read_sdc $::env(CASE_DIR)/$::env(CASE_SDC)
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
