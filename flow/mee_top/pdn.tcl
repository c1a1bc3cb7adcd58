# Top power grid

read_db $::env(OUT_DIR)/2_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the strip grid and the M7 straps
# M7 runs the whole height, so the straps over the slices and over the strip are one mesh, and its straps are the top's
# supply pins. They stand 4.32 um apart: at 8.64 um the slices' M6 stripes ran up to 5.5 um past the last M7 strap at
# each slice's east end, and the own IR check read 1.36% there against 1%.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Join M6 to M7 at a wider cut pitch
# The default via arrays put V6 cuts 34 nm apart, and the deck needs 45 nm.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# Join the slices' M6 straps
define_pdn_grid -macro -cells mee_slice -name slice -voltage_domains CORE
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.08 0.08}

# Join the policy table's M4 pins
define_pdn_grid -macro -cells fakeram7_256x32 -name policy -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid policy -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid policy -layers {M4 M5}
add_pdn_connect -grid policy -layers {M5 M6}

# Keep the strip's M5 and M6 straps off the slices
# The slices own M5 and M6 under their outline, so temporary obstructions stop the core grid there and are removed after.
set block [ord::get_db_block]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mee_slice"} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Keep the south strip's M5 straps to its rows
# The south ports' wires run north on M3 and M5 from the die's edge to their buffers and on to the slices' pins, one
# column every 0.1 um or so. The strip's rows leave two free rows at the die's edge and two under the slices, and the
# straps stop 40 nm past the outer rails there too, so that each wire can reach its port and its slice pin on its own
# track and jog around the straps only beside the rows.
set slice_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "mee_slice" ? [[$inst getBBox] yMin] : 1e12}
}]]
set south_ys {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $slice_bottom} { lappend south_ys [$box yMin] [$box yMax] }
}
if {![llength $south_ys]} { error "no rows in the south strip" }
set die [$block getDieArea]
set reach [expr {round(0.04 * [$block getDbUnitsPerMicron])}]
set rows_low [expr {[tcl::mathfunc::min {*}$south_ys] - $reach}]
set rows_high [expr {[tcl::mathfunc::max {*}$south_ys] + $reach}]
foreach {low high} [list [$die yMin] $rows_low $rows_high $slice_bottom] {
  lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
    [$die xMin] [expr {int($low)}] [$die xMax] [expr {int($high)}]]
}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# Check supply connectivity
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DIR)/3_pdn.odb
puts "pdn: wrote $::env(OUT_DIR)/3_pdn.odb"
