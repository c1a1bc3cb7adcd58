# Slice netlist with two broken chains

# Chain 1 loses its shift at the first flop, whose scan enable is tied low, so
# only the simulation can see it. Chain 3 is cut at its first flop's scan input.
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

# Find the first flop of a chain, past any input buffers
proc first_flop {chain} {
  set net "scan_in\[$chain\]"
  for {set hops 0} {$hops < 8} {incr hops} {
    set pattern [string map {[ \\[ ] \\] . \\.} $net]
    if {[regexp -indices "\\.SI\\($pattern\\s*\\)" $::text where]} {
      set start [expr {[string last ";" $::text [lindex $where 0]] + 1}]
      set end [string first ";" $::text [lindex $where 1]]
      return [list $start $end]
    }
    if {![regexp "BUF\\S* \\S+ \\(\\.A\\($pattern\\s*\\),\\s*\\.Y\\((\\S+?)\\s*\\)\\)" $::text -> net]} break
  }
  error "no first flop found on chain $chain"
}

# Tie the scan enable of chain 1's first flop low
lassign [first_flop 1] start end
set statement [string range $text $start $end]
regsub {\.SE\([^)]*\)} $statement {.SE(1'b0)} edited
set text [string replace $text $start $end $edited]
puts "own_scan_bad: [string trim [lindex [split $statement (] 0]] scan enable tied low"

# Cut chain 3 at its first flop
lassign [first_flop 3] start end
set statement [string range $text $start $end]
regsub {\.SI\([^)]*\)} $statement {.SI(1'b0)} edited
set text [string replace $text $start $end $edited]
puts "own_scan_bad: [string trim [lindex [split $statement (] 0]] scan input tied low"

set channel [open $target w]
puts -nonewline $channel $text
close $channel
