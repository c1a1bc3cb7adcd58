# Slew limit on a block view's data inputs
#
# write_timing_model gives a block's input pins no max_transition, so a top that reads the view neither repairs nor
# checks the slew it brings to them. Behind each of the slice's inputs is a port buffer, whose limit is the kit's
# 320 ps: each input pin of the view takes that limit, except the clock pin, the supply pins and a pin that already
# has one.

# The Liberty text with max_transition added to each data input, and the number of pins that got it
proc input_slew_limit {text max_transition} {
  set pieces {}
  set start 0
  set limited 0
  foreach {match name} [regexp -all -inline -indices \
                          {pin\("([^"]+)"\) \{\s*direction : input;(?!\s*clock : true;)(?!\s*max_transition)} $text] {
    if {[string range $text {*}$name] in {VDD VSS}} continue
    lappend pieces [string range $text $start [lindex $match 1]] "\n      max_transition : $max_transition;"
    set start [expr {[lindex $match 1] + 1}]
    incr limited
  }
  lappend pieces [string range $text $start end]
  return [list [join $pieces ""] $limited]
}
