# Placed netlist and estimated parasitics

# Read the slow corner's views, which set the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(FLAT_VTS) {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $library
  }
}
foreach macro $::env(FLAT_SRAMS) {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(EXPORT_ODB)
set block [ord::get_db_block]
puts "export: [llength [$block getInsts]] instances in $::env(EXPORT_ODB)"

# Rename nets that carry a port's name but not its connection
# Written as is, such a net is joined to the port by the Verilog reader, and the port gets two drivers. The slice's
# former scan_out[0] tie net is one.
foreach net [$block getNets] {
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
  set new_name "${name}_detached"
  $net rename $new_name
  puts "export: net $name does not reach port $name, renamed $new_name"
}

# Write the netlist
write_verilog $::env(EXPORT_NETLIST)
puts "export: wrote $::env(EXPORT_NETLIST)"

# Estimate wires from the placement
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
puts "export: wrote $::env(EXPORT_SPEF)"
