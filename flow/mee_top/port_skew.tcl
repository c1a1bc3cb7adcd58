# Port register clock offsets

# Registers reached from the data inputs and those that reach the data outputs
proc port_registers {} {
  set controls {clk hclk scan_en test_mode rst_n hresetn}
  set inputs [lmap port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $controls || [string match scan_in* $name]} continue
    set port
  }]
  set outputs [lmap port [all_outputs] { if {[string match scan_out* [get_full_name $port]]} continue; set port }]
  set found {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] { lappend found [get_full_name [$pin instance]] }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] { lappend found [get_full_name [$pin instance]] }
  return [lsort -unique $found]
}

# {instance {ss PS ff PS iterm ITERM}}: each clk register's offset from the mean arrival
# Sign-off holds every port register within 5% of the period (44.6 ps) of the mean at each corner, an arrival being
# the middle of its early and late figures, as ::clock_arrival gives them.
proc register_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set found {}
  foreach {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    dict set found [get_full_name [$pin instance]] [dict create \
      ss [expr {([dict get $corners ss] - [dict get $means ss]) * 1e12}] \
      ff [expr {([dict get $corners ff] - [dict get $means ff]) * 1e12}] iterm $iterm]
  }
  return $found
}

proc port_skew_line {registers label} {
  set offsets [register_offsets]
  set over 0
  set worst 0.0
  foreach register $registers {
    if {![dict exists $offsets $register]} continue
    foreach corner {ss ff} {
      set offset [dict get $offsets $register $corner]
      if {abs($offset) > abs($worst)} { set worst $offset }
    }
    if {abs([dict get $offsets $register ss]) > 44.6 || abs([dict get $offsets $register ff]) > 44.6} { incr over }
  }
  return [format "port registers %s: %d over 44.6 ps from the mean, worst %.1f ps" $label $over $worst]
}

# Middle of the early and late clock arrival at a pin, in ps, at a corner
proc clock_pin_arrival {iterm corner} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrivals clk $corner]} { return "" }
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

# Bring port registers back within the window by moving their clock nets along their own branch
# The leaf balance of the clock tree and global route stages delays early leaves with LVT BUFx4 ahead of the leaf
# buffer, and a group split off a long leaf hangs behind its leaf buffer; on the detailed routes of top-route-6
# (8_route) 152 port registers at SS were over 44.6 ps after the mean, all of them the spine's lane entry registers
# behind such chains (worst 84.4 ps, clk_leaf_split_11 behind clk_grt_leaf_delay_148 and clkbuf_leaf_39_clk). A
# clock net whose port registers run more than `late` ps after the mean has its driver's input moved up its own chain
# of leaf, split and delay buffers (never above the tree builder's clkbuf_N_ buffers), to the tap that centres its
# port registers best while keeping them within `window` ps at both corners; a buffer that is left driving nothing
# is removed. A clock net whose port registers run more than `late` ps before the mean, with room on the late side,
# gets one LVT BUFx4 ahead of its driver. Every choice is made on the timing before the first edit. Returns
# {moved delayed removed}.
proc retap_port_leaves {late window} {
  set block [ord::get_db_block]
  set offsets [register_offsets]
  set nets [dict create]
  foreach register [port_registers] {
    if {![dict exists $offsets $register]} continue
    set iterm [dict get $offsets $register iterm]
    dict lappend nets [[$iterm getNet] getName] [list [dict get $offsets $register ss] [dict get $offsets $register ff]]
  }
  set moves {}
  set delays {}
  dict for {net_name values} $nets {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set high [dict create ss -1e9 ff -1e9]
    set low [dict create ss 1e9 ff 1e9]
    foreach value $values {
      foreach corner {ss ff} offset $value {
        if {$offset > [dict get $high $corner]} { dict set high $corner $offset }
        if {$offset < [dict get $low $corner]} { dict set low $corner $offset }
      }
    }
    set worst_high [expr {max([dict get $high ss], [dict get $high ff])}]
    set worst_low [expr {min([dict get $low ss], [dict get $low ff])}]
    if {$worst_high > $late} {
      # Taps up the chain: each is the input net of a buffer on the way, and the move saves the arrival difference
      set input [$inst findITerm A]
      if {$input eq "NULL"} continue
      set here [dict create ss [clock_pin_arrival $input ss] ff [clock_pin_arrival $input ff]]
      if {[dict get $here ss] eq "" || [dict get $here ff] eq ""} continue
      set best ""
      set best_score [expr {max(abs($worst_high), abs($worst_low))}]
      set fitted 0
      set cursor $input
      foreach level {1 2 3 4 5} {
        set up [[$cursor getNet] getFirstOutput]
        if {$up eq "NULL"} break
        set up_inst [$up getInst]
        set up_name [$up_inst getName]
        if {![regexp {^(clk_leaf_delay_|clk_grt_leaf_delay_|clkbuf_leaf_|clk_leaf_split_)} $up_name]} break
        set cursor [$up_inst findITerm A]
        set score 0.0
        set fits 1
        set inside 1
        foreach corner {ss ff} {
          set shift [expr {[dict get $here $corner] - [clock_pin_arrival $cursor $corner]}]
          set new_high [expr {[dict get $high $corner] - $shift}]
          set new_low [expr {[dict get $low $corner] - $shift}]
          if {$new_low < -$window} { set fits 0 }
          if {$new_high > $late} { set inside 0 }
          set score [expr {max($score, abs($new_high), abs($new_low))}]
        }
        if {$fits && $score < $best_score} { set best_score $score; set best [$cursor getNet] }
        # Take the nearest tap that brings the net inside, since every ps moved costs the paths into its other registers
        if {$fits && $inside} { set best [$cursor getNet]; break }
      }
      if {$best ne ""} { lappend moves $input $best }
    } elseif {$worst_low < -$late && $worst_high + 25.0 < $window} {
      lappend delays $inst
    }
  }
  set moved 0
  foreach {input net} $moves {
    $input disconnect
    $input connect $net
    incr moved
  }
  set delayed 0
  foreach inst $delays {
    delay_pins [list [$inst findITerm A]] BUFx4_ASAP7_75t_L eco_port_delay_$delayed {*}[$inst getLocation]
    incr delayed
  }
  # Remove the clock buffers that now drive nothing, up their chains
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(clk_leaf_delay_|clk_grt_leaf_delay_|clkbuf_leaf_|clk_leaf_split_)} [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL"} continue
      set out_net [$output getNet]
      if {$out_net ne "NULL" && ([llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$out_net ne "NULL"} { odb::dbNet_destroy $out_net }
      incr removed
      set again 1
    }
  }
  return [list $moved $delayed $removed]
}
