# Top ECO on the routed database: a port buffer for scan_en and faster clock buffers
#
# It follows the swaps of the ECO stage (eco.tcl) and mends three misses that sign-off found on the layout that stage
# gave (top-final-5, signoff-top-8):
# - port_buffers: scan_en met logic with no buffer between. The placement stage's buffer_ports skips an input under
#   case analysis, and the functional constraints hold scan_en at 0 there. A BUFx2 now sits at the port and drives
#   what the port drove.
# - port skew at SS: 5 of 2,227 port registers 46.0 ps after the mean, against 44.6 ps. The LVT clock buffer that
#   drives each port register over `port_skew_target` ps from the mean takes its SLVT twin.
# - clock-pin slew at the typical corner: 61.6 ps against 60 at u_policy_steer.walk_count[6] (10 pins). The stage
#   loads the slow and fast corners only, so the pins are named here from that run, and the LVT buffer that drives
#   them takes its SLVT twin.
# The kit's flavors of a cell share footprint and pin shapes, so a swap keeps every wire. The port buffer and its two
# nets are the only new routing: every other net keeps its wires, and the detailed router routes the two nets. A pin
# that the router finds without an access point has its net's wires dropped too, and the route runs again.

source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/../common/eco_edits.tcl
source [file dirname [info script]]/port_skew.tcl
load_stage 8_eco 1
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]

# The swaps of the ECO stage kept the wires that eco_extract.tcl extracted from the repair stage's database
proc fix_read_parasitics {} {
  estimate_parasitics -placement
  foreach corner {ss ff} { read_spef -corner $corner $::env(OUT_DIR)/8_eco_route.spef }
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
}
fix_read_parasitics

set port_skew_target 42.0
set slew_pins {u_policy_steer.walk_count[6]$_SDFFE_PN0N_/CLK}

proc fix_summary {tag registers} {
  set lines [report_corners $tag]
  lappend lines [port_skew_line $registers $tag]
  set slews {}
  foreach pin $::slew_pins {
    lappend slews [format "%s %.1f ps at SS" $pin [get_property [get_pins $pin] slew_max]]
  }
  lappend lines "$tag: clock slew [join $slews {, }]"
  puts [join [lrange $lines end-1 end] \n]
  return $lines
}

# The SLVT twin of an LVT clock buffer, or an error
proc slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin]} {
    error "eco_fix: [$inst getName] is $master, not an LVT clock buffer"
  }
  return $twin
}

set registers [port_registers]
set before [fix_summary "before the fix" $registers]

# Faster drivers for the late port registers and the named clock pins, chosen on the timing before any swap
set drivers [dict create]
set offsets [register_offsets]
foreach register $registers {
  if {![dict exists $offsets $register]} continue
  if {max([dict get $offsets $register ss], [dict get $offsets $register ff]) <= $port_skew_target} continue
  set driver [[[dict get $offsets $register iterm] getNet] getFirstOutput]
  dict set drivers [[$driver getInst] getName] "port register $register"
}
foreach name $slew_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "eco_fix: clock pin $name is not in the design" }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  dict set drivers [[$driver getInst] getName] "clock pin $name"
}
set swapped {}
dict for {name reason} $drivers {
  set inst [$block findInst $name]
  set twin [slvt_twin $inst]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
  lappend swapped "$name -> $twin for $reason"
  puts "eco_fix: [lindex $swapped end]"
}
fix_read_parasitics

# The scan_en port buffer, in a round of its own: the swaps above change no pin, so they are recorded as unchanged
set masters [eco_masters]
set pins_before [eco_net_pins]
global_route -start_incremental
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_fix_scan_en_buffer]
set inner [odb::dbNet_create $block eco_fix_scan_en_buffer_net]
set loads [$port_net getITerms]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $inner
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $inner
lassign [$port getFirstPinLocation] found x y
$buffer setLocation $x [expr {min($y, [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight])}]
$buffer setPlacementStatus PLACED
puts "eco_fix: scan_en buffered at the port ([llength $loads] loads behind eco_fix_scan_en_buffer)"
puts "eco_fix: [eco_legalize $masters] unchanged cells held in place"
set changed [eco_drop_changed_wires $pins_before]
puts "eco_fix: $changed nets changed"
if {$changed != 2} { error "eco_fix: $changed nets changed, where the port buffer changes 2" }
global_route -end_incremental -congestion_report_file $reports/8_eco_fix_congestion.rpt

fix_read_parasitics
set fixed [fix_summary "after the fix, on estimates of the two new nets" $registers]

# Route the two nets; a pin without an access point has its net's wires dropped, and the route runs again
set dropped {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/8_eco_fix_drc.rpt -drc_report_iter_step 5 -droute_end_iter 16 \
                 -verbose 1} message]} break
  if {$attempt == 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $message -> pin]} {
    error "eco_fix: detailed route stopped: $message"
  }
  set net [[sta::sta_to_db_pin [get_pins [string map {\\ {}} $pin]]] getNet]
  odb::dbWire_destroy [$net getWire]
  lappend dropped [$net getName]
  puts "eco_fix: $pin had no access point, wires of [$net getName] dropped, route again"
}
if {![design_is_routed]} { error "eco_fix: some nets are not routed" }
set markers [eco_markers $reports/8_eco_fix_drc.rpt]
puts "eco_fix: $markers markers"
if {$markers} { error "eco_fix: the detailed route ends with $markers markers" }

set channel [open $reports/8_eco_fix_edits.txt w]
puts $channel [join [concat $swapped [list "scan_en buffered at the port" "nets routed again after a pin access stop: $dropped"]] \n]
close $channel
save_stage 8_eco_fix [concat $before $fixed [list "eco_fix: [llength $swapped] clock buffers swapped" \
  "eco_fix: nets routed again after a pin access stop: [llength $dropped]" "eco_fix: $markers markers"]]
report_paths 8_eco_fix
