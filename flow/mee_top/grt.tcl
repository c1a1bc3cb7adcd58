# Top global routing, then the clock trees balanced, hold and slew repaired and setup swapped on the routes
#
# The clock tree stage balances the trees on placement estimates. On the global routes of top-grt-5 the register tree
# ran late (mean 699.5 ps at SS against 648.4 estimated), the slices 35 to 51 ps early against it, and one branch net
# (18 leaf buffers, 77 fF) late enough to give the worst hold miss at FF (-87.3 ps; -52.9 ps at sign-off in
# signoff-top-3) and 119 ps of skew against the worst setup path. Each edit below runs inside an incremental global
# route, so that only the changed nets are routed again and the next measurement reads their new routes.

source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/../common/vt_swap.tcl
load_stage 6_cts 1
free_scan_enable
set block [ord::get_db_block]
set reports $::env(OUT_DIR)/reports

# Find pin access points
# The slices' pins are reached here first, so a pin that the router cannot reach shows before global routing.
pin_access

# Route globally on M2 to M7
# M1 carries the cells' pins and rails. Over the slices only every third M6 track and M7 are open.
source $platform_dir/fastroute.tcl
global_route -congestion_iterations 50 -congestion_report_file $reports/7_grt_congestion.rpt -verbose

# Time on the global routes
# The constraints are read again on the routes' parasitics: the port budgets count from the register nearest the mean
# arrival, chosen when the SDC is read (top-grt-3 counted its ports from a spare flop 60 ps off the mean when the SDC
# was read before any parasitics).
# The placement estimate first: it clears the estimator's list of nets changed since the last estimate, which the
# global routing estimate leaves as it is, and the resizer then stops with EST-0104 (inconsistent parasitics state)
# after any edit of the database.
proc time_routes {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  free_scan_enable
}

# Run an edit inside an incremental global route, legalize what it placed, and time the new routes
proc on_routes {body} {
  global_route -start_incremental
  uplevel 1 $body
  detailed_placement
  global_route -end_incremental
  time_routes
}

time_routes
set before [concat [tree_summary] [report_corners "global route"]]
puts [join $before \n]

# Balance the leaves on the routes
# As in the clock tree stage: each leaf more than 12 ps earlier than the 90th percentile of the leaves' means gets
# LVT BUFx4 ahead of its leaf buffer, one for every 30 ps, so that the passes close in from below.
set leaf_tolerance 12.0
set leaf_step 30.0
set leaf_buffers 0
set sorted [lsort -real [dict values [leaf_means]]]
set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
for {set pass 0} {$pass < 4} {incr pass} {
  set means [leaf_means]
  set early {}
  dict for {leaf mean} $means {
    if {$mean < $target - $leaf_tolerance} { lappend early $leaf [expr {max(1, int(($target - $mean) / $leaf_step))}] }
  }
  puts [format "grt: leaf pass %d, target %.1f ps, leaves from %.1f ps, %d early" $pass $target \
    [tcl::mathfunc::min {*}[dict values $means]] [expr {[llength $early] / 2}]]
  if {![llength $early]} break
  on_routes {
    foreach {leaf count} $early {
      set inst [$block findInst $leaf]
      for {set index 0} {$index < $count} {incr index} {
        delay_pins [list [$inst findITerm A]] BUFx4_ASAP7_75t_L clk_grt_leaf_delay_$leaf_buffers {*}[$inst getLocation]
        incr leaf_buffers
      }
    }
  }
}
puts "grt: $leaf_buffers buffers ahead of early leaves"

# Balance the slices against the flops on the routes
# A late slice gives the register tree more buffers at its root, one for every 25 ps; when every slice is early, the
# trunk gets them at its root; an early slice gets LVT BUFx4 (about 24 ps) in front of its own clk pin, beside the
# buffer that drives it.
set tolerance 15.0
set register_root [$block findInst clkbuf_0_clk]
set trunk_root [$block findInst clk_trunk_0]
if {$register_root eq "NULL" || $trunk_root eq "NULL"} { error "grt: no clkbuf_0_clk or clk_trunk_0" }
set slice_buffers 0
for {set step 0} {$step < 12} {incr step} {
  set offsets [slice_offsets ss]
  puts "grt: slice offsets at ss [lmap offset $offsets { format %.1f $offset }] ps"
  set late [tcl::mathfunc::max {*}$offsets]
  set early [tcl::mathfunc::min {*}$offsets]
  if {$late > $tolerance} {
    on_routes {
      for {set index 0} {$index < max(1, int($late / 25.0))} {incr index} {
        delay_root $register_root BUFx16f_ASAP7_75t_L clk_grt_regs_delay_$slice_buffers
        incr slice_buffers
      }
    }
  } elseif {$late < -$tolerance} {
    on_routes {
      for {set index 0} {$index < max(1, int(-$late / 25.0))} {incr index} {
        delay_root $trunk_root BUFx16f_ASAP7_75t_L clk_grt_trunk_delay_$slice_buffers
        incr slice_buffers
      }
    }
  } elseif {$early < -$tolerance} {
    on_routes {
      foreach slice {0 1 2 3} offset $offsets {
        if {$offset >= -$tolerance} continue
        set pin [[$block findInst u_slice$slice] findITerm clk]
        set driver [[[$pin getNet] getFirstOutput] getInst]
        for {set index 0} {$index < max(1, int(-$offset / 25.0))} {incr index} {
          delay_pins [list $pin] BUFx4_ASAP7_75t_L clk_grt_slice${slice}_delay_$slice_buffers {*}[$driver getLocation]
          incr slice_buffers
        }
      }
    }
  } else {
    break
  }
}
puts "grt: $slice_buffers buffers for the slices' balance"
set balanced [concat [tree_summary] [report_corners "balanced"]]
puts [join $balanced \n]

# Repair slew, capacitance and hold on the routes
# The clock tree stage repaired them on placement estimates; 274 pins at SS were over the slew limit in
# signoff-top-3, mostly the inputs of its long-wire buffers. Hold is repaired with scan_en free, since the scan flops'
# SI pins have hold checks of their own. As in ORFS's global route step, the repairs run outside the incremental
# global route, whose routes the resizer keeps up to date itself, and only the legalization runs inside it (setup
# repair inside it stopped with GRT-0229 in an earlier build). Setup takes threshold-voltage swaps below, which change
# no route.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -hold -hold_margin 5
on_routes {
  puts "grt: [rebuffer_outputs grt] output ports buffered again"
}
set repaired [report_corners "hold repaired"]

# Swap setup paths to SLVT, keeping 10 ps of hold through each swapped cell
set vt_swap::allowed {R SL}
vt_swap::repair max 5 10 4 400
puts "grt: $vt_swap::swaps threshold-voltage swaps, [vt_swap::counts]"
set swapped [report_corners "after the swaps"]

check_placement -verbose
save_stage 7_grt [concat $before $balanced $repaired $swapped [list "grt: $leaf_buffers leaf buffers,\
  $slice_buffers slice balance buffers, $vt_swap::swaps swaps"]]
report_paths 7_grt
