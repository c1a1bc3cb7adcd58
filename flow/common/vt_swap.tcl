# Threshold-voltage swaps on a routed database
#
# The kit's three flavors of a cell share one footprint and one set of pin
# shapes; only the implant layers differ. A swap therefore keeps every wire,
# and the extracted parasitics stay valid. Setup paths take the next faster
# flavor, hold paths the next slower one, and a pin over its slew limit gets
# a faster driver. A swap stands only while the opposite check through the
# cell keeps its guard; otherwise it is undone.
#
# Clock-tree cells, macros, dont_touch spares, ties and fill are never
# swapped.

namespace eval vt_swap {
  # Flavors from slow to fast, and the ones that the level may use. The
  # level sets allowed: set_dont_use does not show in the lib cells'
  # dont_use property, which reads only the Liberty attribute.
  variable order {R L SL}
  variable allowed {R L SL}
  variable swaps 0
  variable log {}
}

# The flavor of a cell name, or "" for cells without one
proc vt_swap::flavor {name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { return $vt }
  return ""
}

# The same cell in the next faster (+1) or slower (-1) allowed flavor, or ""
proc vt_swap::neighbour {name step} {
  variable order
  variable allowed
  set vt [flavor $name]
  if {$vt eq ""} { return "" }
  set index [lsearch $order $vt]
  while 1 {
    incr index $step
    if {$index < 0 || $index >= [llength $order]} { return "" }
    set next [lindex $order $index]
    if {$next ni $allowed} continue
    regsub {_(R|L|SL)$} $name _$next candidate
    set cell [get_lib_cells -quiet */$candidate]
    if {$cell eq ""} { return "" }
    if {[get_property [lindex $cell 0] dont_use]} { return "" }
    return [lindex $cell 0]
  }
}

# Whether a cell may be swapped. A flop's scan path to the next flop of its
# chain is timed in the functional mode too, so the guard covers it.
proc vt_swap::swappable {inst kind} {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[$db_inst isDoNotTouch] || [$db_inst isBlock] || [$db_inst isFixed]} { return 0 }
  set master [$db_inst getMaster]
  if {[flavor [$master getName]] eq ""} { return 0 }
  if {[regexp {^(TIE|FILLER|DECAP|TAPCELL)} [$master getName]]} { return 0 }
  if {[$master isSequential]} { return 1 }
  # Clock-tree cells carry a clock on their outputs
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} { return 0 }
  }
  return 1
}

# Worst slack through any pin of a cell, setup (max) or hold (min)
proc vt_swap::cell_slack {inst kind} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_$kind]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

# The cells that drive the pins of a path, and for setup the capturing
# flop, whose faster flavor has a shorter setup time. A slower capturing
# flop would need more hold, so hold paths leave it out.
proc vt_swap::path_cells {path_end kind} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    if {$inst eq ""} continue
    if {[lsearch -exact $cells $inst] >= 0} continue
    lappend cells $inst
  }
  if {$kind eq "max"} {
    set inst [get_cells -quiet -of_objects [$path_end pin]]
    if {$inst ne "" && [lsearch -exact $cells $inst] < 0} { lappend cells $inst }
  }
  return $cells
}

# Swap a cell and keep it only if the guard holds on the opposite check
# kind is the check the swap serves (max: faster, min: slower).
proc vt_swap::try {inst kind guard} {
  variable swaps
  variable log
  if {![swappable $inst $kind]} { return 0 }
  set from [get_lib_cells -of_objects $inst]
  set to [neighbour [get_name [lindex $from 0]] [expr {$kind eq "max" ? 1 : -1}]]
  if {$to eq ""} { return 0 }
  set other [expr {$kind eq "max" ? "min" : "max"}]
  set before [cell_slack $inst $other]
  replace_cell $inst $to
  set after [cell_slack $inst $other]
  if {$after < $guard && $after < $before} {
    replace_cell $inst [lindex $from 0]
    return 0
  }
  incr swaps
  lappend log "[get_full_name $inst] [get_name [lindex $from 0]] [get_name $to]"
  return 1
}

# Swap the cells on the worst setup (max) or hold (min) paths until the
# worst slack reaches the target or a round changes nothing
proc vt_swap::repair {kind target guard {rounds 20} {paths 400}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay $kind -group_path_count $paths -endpoint_path_count 1 \
      -slack_max $target -sort_by_slack]
    if {![llength $ends]} {
      puts "vt_swap $kind round $round: no path below [format %.1f $target] ps"
      return
    }
    # Collect every path's cells first: a swap updates the timing, which
    # frees the path objects
    set cells {}
    foreach end $ends {
      foreach inst [path_cells $end $kind] { lappend cells [get_full_name $inst] }
    }
    set path_count [llength $ends]
    unset ends
    set done 0
    foreach name [lsort -unique $cells] {
      incr done [try [get_cells $name] $kind $guard]
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
    puts [format "vt_swap %s round %d: %d paths, %d swaps, worst %.1f ps" $kind $round $path_count $done $worst]
    if {!$done} return
  }
}

# The pins over their slew limit, read from the checks' report
proc vt_swap::slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# Give the driver of each pin over its slew limit the next faster flavor,
# while hold through it keeps the guard
proc vt_swap::repair_slew {guard {rounds 3}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set done 0
    set names [slew_violators]
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        if {$inst ne ""} { incr done [try $inst max $guard] }
      }
    }
    puts "vt_swap slew round $round: [llength $names] pins over, $done swaps"
    if {!$done} break
  }
}

# Flavor counts of the standard cells
proc vt_swap::counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set vt [flavor [[$inst getMaster] getName]]
    if {$vt ne ""} { dict incr counts $vt }
  }
  return $counts
}
