# Top final database, netlist and parasitics

source [file dirname [info script]]/stage.tcl
load_stage 8_eco_fix 1
set out $::env(OUT_DIR)

# Fill the rows
# Only fillers go in after routing, because decap cells carry M1 shapes that can break spacing to the wires.
# Each threshold voltage has its own implant, so the LVT clock buffers and the SLVT cells need fill of their own
# flavor beside them (DPL-0050).
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
                  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Write the database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
puts "final: wrote $out/final.odb, final.def and final.v"

# Extract parasitics for each corner
# The platform's rules hold one process corner, so both files carry the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final_SS.spef
file copy -force $out/final_SS.spef $out/final_FF.spef
puts "final: wrote $out/final_SS.spef and final_FF.spef"

# Time both corners on the extracted parasitics
read_spef -corner ss $out/final_SS.spef
read_spef -corner ff $out/final_FF.spef
# Read the constraints again on the extracted parasitics, as sign-off reads them
# The port budgets count from the register nearest the mean arrival, chosen when the SDC is read; load_stage reads it
# before any parasitics, on cell delays alone.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set lines [report_corners "final, extracted"]

file mkdir $out/reports
set channel [open $out/reports/9_final.rpt w]
puts $channel [join $lines \n]
close $channel
report_paths 9_final
