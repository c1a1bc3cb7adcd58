# Scan chain trace

source [file join [file dirname [info script]] netlist.tcl]
set project [file normalize [file join [file dirname [info script]] ../..]]

# The level under test comes first, then the hardened blocks that it holds
if {[llength $argv] < 2} {
  puts "usage: tclsh scan_chains.tcl OUT_DIR NETLIST \[BLOCK_NETLIST ...\]"
  exit 2
}
lassign $argv out_dir top_path
set block_paths [lrange $argv 2 end]
file mkdir $out_dir

# Read the netlists
set netlists [dict create]
foreach path [concat $block_paths [list $top_path]] {
  set start [clock seconds]
  set netlist [read_netlist $path]
  set name [dict get $netlist name]
  dict set netlists $name $netlist
  if {$path eq $top_path} { set top $name }
  puts "scan_chains: read $name from $path, [dict size [dict get $netlist instances]] instances in [expr {[clock seconds] - $start}] s"
}

# Collect output pins of cells, macros and blocks
lassign [read_cell_models] models primitives
set outputs [dict create]
dict for {name text} $models { dict set outputs $name [model_outputs $text] }
foreach path [glob $project/sim/macros/*.v] {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regexp {module\s+(\w+)} $text -> name
  dict set outputs $name [lmap {match pin} [regexp -all -inline {output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)} $text] { set pin }]
}
set vt_pattern {^(.*_ASAP7_75t_)(R|L|SL)$}

# Pins that shift mode holds, as the bench drives them
set held_ports {scan_en 1 test_mode 1 rst_n 0 hresetn 0}

# Map a cell to its RVT model name
proc base_cell {cell} {
  if {[regexp $::vt_pattern $cell -> stem vt]} { return ${stem}R }
  return $cell
}

# Index the driver of every net of one netlist
proc index_drivers {name} {
  set netlist [dict get $::netlists $name]
  set drivers [dict create]
  dict for {port info} [dict get $netlist ports] {
    lassign $info direction high low
    if {$direction ne "input"} continue
    if {$high eq ""} {
      dict lappend drivers $port [list port $port]
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} { dict lappend drivers "$port\[$bit\]" [list port "$port\[$bit\]"] }
    }
  }
  foreach pair [dict get $netlist assigns] {
    lassign $pair left right
    dict lappend drivers $left [list assign $right]
  }
  dict for {instance info} [dict get $netlist instances] {
    lassign $info cell pins
    if {[dict exists $::netlists $cell]} {
      set block_ports [dict get $::netlists $cell ports]
      dict for {pin bits} $pins {
        lassign [dict get $block_ports $pin] direction high
        if {$direction ne "output"} continue
        set index [llength $bits]
        foreach bit $bits {
          incr index -1
          dict lappend drivers $bit [list block $instance [expr {$high eq "" ? $pin : "$pin\[$index\]"}]]
        }
      }
      continue
    }
    set base [base_cell $cell]
    if {![dict exists $::outputs $base]} { error "no model for cell $cell of $instance" }
    foreach pin [dict get $::outputs $base] {
      if {[dict exists $pins $pin]} { dict lappend drivers [lindex [dict get $pins $pin] 0] [list cell $instance $pin] }
    }
  }
  return $drivers
}

# Net on one bit of an instance pin
proc pin_net {name instance pin} {
  lassign [dict get $::netlists $name instances $instance] cell pins
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus index]} {
    set bits [dict get $pins $bus]
    return [lindex $bits end-$index]
  }
  return [lindex [dict get $pins $pin] 0]
}

# Value of a net that shift mode holds constant, or nothing
proc held_value {name net} {
  set drivers $::driver_index($name)
  for {set hops 0} {$hops < 32} {incr hops} {
    if {[regexp {^1'b([01])$} $net -> value]} { return $value }
    if {![dict exists $drivers $net] || [llength [dict get $drivers $net]] != 1} { return "" }
    lassign [lindex [dict get $drivers $net] 0] kind what pin
    switch $kind {
      port { return [expr {[dict exists $::held_ports $what] ? [dict get $::held_ports $what] : ""}] }
      assign { set net $what ; continue }
      block { return "" }
    }
    set cell [lindex [dict get $::netlists $name instances $what] 0]
    switch -regexp -- $cell {
      {^(BUF|HB)} { set net [pin_net $name $what A] }
      {^INV} {
        set value [held_value $name [pin_net $name $what A]]
        return [expr {$value eq "" ? "" : !$value}]
      }
      {^TIELO} { return 0 }
      {^TIEHI} { return 1 }
      default { return "" }
    }
  }
  return ""
}

# Input of a gate that the chain passes, when shift mode holds every other
# input at its non-controlling value. Returns {pin inverts} or nothing.
proc gated_input {name instance} {
  lassign [dict get $::netlists $name instances $instance] cell pins
  if {![regexp {^(AND|NAND|OR|NOR)\d} $cell -> kind]} { return "" }
  set passing [expr {$kind in {AND NAND} ? 1 : 0}]
  set open {}
  dict for {pin bits} $pins {
    if {$pin in [dict get $::outputs [base_cell $cell]]} continue
    set value [held_value $name [lindex $bits 0]]
    if {$value eq ""} {
      lappend open $pin
    } elseif {$value != $passing} {
      return ""
    }
  }
  if {[llength $open] != 1} { return "" }
  return [list [lindex $open 0] [expr {$kind in {NAND NOR}}]]
}

# Follow chain CHAIN of netlist NAME from scan_out back to scan_in. Returns
# {length inversions problem}; problem is empty for a whole chain.
proc trace_chain {name chain} {
  if {[info exists ::traced($name,$chain)]} { return $::traced($name,$chain) }
  if {![info exists ::driver_index($name)]} { set ::driver_index($name) [index_drivers $name] }
  set drivers $::driver_index($name)
  set net "scan_out\[$chain\]"
  set length 0
  set inversions 0
  set problem ""
  for {set hops 0} {$problem eq ""} {incr hops} {
    if {$hops > 200000} { set problem "loops at $net" ; break }
    if {[string match "1'b*" $net]} { set problem "tied to $net" ; break }
    set found [expr {[dict exists $drivers $net] ? [dict get $drivers $net] : {}}]
    if {[llength $found] != 1} { set problem "net $net has [llength $found] drivers" ; break }
    lassign [lindex $found 0] kind what pin
    if {$kind eq "port"} {
      if {$what ne "scan_in\[$chain\]"} { set problem "reaches input port $what" }
      break
    }
    if {$kind eq "assign"} {
      set net $what
      continue
    }
    if {$kind eq "block"} {
      if {![regexp {^scan_out\[(\d+)\]$} $pin -> inner]} { set problem "passes through $what/$pin" ; break }
      lassign [trace_chain [lindex [dict get $::netlists $name instances $what] 0] $inner] inner_length inner_inversions inner_problem
      if {$inner_problem ne ""} { set problem "$what chain $inner: $inner_problem" ; break }
      incr length $inner_length
      set inversions [expr {$inversions ^ $inner_inversions}]
      set net [pin_net $name $what "scan_in\[$inner\]"]
      continue
    }
    set cell [lindex [dict get $::netlists $name instances $what] 0]
    switch -regexp -- $cell {
      {^(BUF|HB)} { set net [pin_net $name $what A] }
      {^INV} { set inversions [expr {!$inversions}] ; set net [pin_net $name $what A] }
      {^SDF} {
        if {$pin ne "QN"} { set problem "$what drives the chain from $pin" ; break }
        incr length
        set inversions [expr {!$inversions}]
        set net [pin_net $name $what SI]
      }
      {^TIE} { set problem "tied by $cell $what (net $net)" }
      default {
        set gated [gated_input $name $what]
        if {$gated eq ""} { set problem "passes through $cell $what" ; break }
        lassign $gated input inverts
        set inversions [expr {$inversions ^ $inverts}]
        set net [pin_net $name $what $input]
      }
    }
  }
  set ::traced($name,$chain) [list $length $inversions $problem]
  return $::traced($name,$chain)
}

# Trace each chain of the level under test
set scan_range [dict get $netlists $top ports scan_out]
set chains [expr {[lindex $scan_range 1] + 1}]
set report [open $out_dir/chains.txt w]
set lengths {}
set inverting {}
set whole {}
set broken 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $top $chain] length inversions problem
  if {$problem eq ""} {
    set line [format "chain %2d: %5d flops, %s" $chain $length [expr {$inversions ? "inverting" : "not inverting"}]]
  } else {
    set line [format "chain %2d: BROKEN, %s" $chain $problem]
    incr broken
  }
  puts "scan_chains: $line"
  puts $report $line
  lappend lengths $length
  lappend inverting $inversions
  lappend whole [expr {$problem eq ""}]
}
close $report

# Write the chain table as packed vectors, chain 0 in the low bits
set channel [open $out_dir/chains.svh w]
puts $channel "localparam int CHAINS = $chains;"
puts $channel "localparam logic \[32*CHAINS-1:0\] LENGTHS = {[join [lmap length [lreverse $lengths] { format "32'd%d" $length }] ", "]};"
puts $channel "localparam logic \[CHAINS-1:0\] INVERTING = [set chains]'b[join [lreverse $inverting] ""];"
puts $channel "localparam logic \[CHAINS-1:0\] TRACED = [set chains]'b[join [lreverse $whole] ""];"
close $channel

# Write the DUT instance: shift mode held, resets asserted, other inputs low
set held {clk clock hclk clock scan_in scan_in scan_out scan_out}
dict for {port value} $held_ports { dict set held $port "1'b$value" }
set connections {}
dict for {port info} [dict get $netlists $top ports] {
  lassign $info direction
  if {[dict exists $held $port]} {
    lappend connections "    .$port\([dict get $held $port]\)"
  } elseif {$direction eq "input"} {
    lappend connections "    .$port\('0\)"
  }
}
set channel [open $out_dir/dut.svh w]
puts $channel "$top dut (\n[join $connections ",\n"]\n  );"
close $channel

# Trim a cell model for zero-delay simulation. The timing section goes,
# because the simulators skip its checks, yet its condition gates would carry
# most of the events. The checks' delayed inputs become the pins themselves.
# Sequential outputs get a 10 ps clock-to-output delay, so that a flop behind a
# deeper clock branch cannot see its neighbour's new value in the same edge.
proc simulation_model {text} {
  regsub {\n\s*// Timing.*endspecify\n} $text "\n" text
  set inputs {}
  foreach {match list} [regexp -all -inline {\n\s*input\s+([^;]+);} $text] {
    foreach pin [split $list ,] { lappend inputs [string trim $pin] }
  }
  foreach pin $inputs {
    regsub -all "\\mdelayed_$pin\\M" $text $pin text
  }
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^(\s*)wire\s+([^;]*);\s*$} $line -> indent list]} {
      set names [lmap name [split $list ,] { set name [string trim $name] ; if {$name in $inputs} continue ; set name }]
      if {![llength $names]} continue
      set line "${indent}wire [join $names {, }];"
    }
    lappend lines $line
  }
  set text [join $lines \n]
  if {[string match *altos_* $text]} {
    foreach pin [model_outputs $text] {
      regsub -all "\\m(buf|not) \\($pin," $text "\\1 #0.01 ($pin," text
    }
  }
  return $text
}

# Write models of the cells in use, renamed for each threshold voltage
set used [dict create]
dict for {name netlist} $netlists {
  dict for {instance info} [dict get $netlist instances] { dict set used [lindex $info 0] 1 }
}
set channel [open $out_dir/cells.v w]
puts $channel "`timescale 1ns/10ps"
dict for {name text} $primitives { puts $channel $text }
set missing {}
foreach cell [lsort [dict keys $used]] {
  if {[dict exists $netlists $cell] || [file exists $project/sim/macros/$cell.v]} continue
  set base [base_cell $cell]
  if {[dict exists $models $base]} {
    puts $channel "`celldefine"
    puts $channel [string map [list $base $cell] [simulation_model [dict get $models $base]]]
    puts $channel "`endcelldefine"
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    puts $channel "module $cell;\nendmodule"
  } else {
    lappend missing $cell
  }
}
close $channel
if {[llength $missing]} {
  puts "scan_chains: FAIL, no model for [join $missing {, }]"
  exit 2
}
puts "scan_chains: $chains chains, $broken broken, [dict size $used] cell types"
