# Run-time slice views

# usage: tclsh slice_views.tcl SOURCE_DIR TARGET_DIR [CLOCK_PIN_CAP]
lassign $argv source_dir target_dir pin_cap
source [file dirname [info script]]/../common/input_slew_limit.tcl
set limit 50.0
# Slew limit of the slice's data inputs, in ps
set max_transition 320.0
file mkdir $target_dir

foreach corner {SS TT FF} {
  set channel [open $source_dir/mee_slice_$corner.lib]
  set text [read $channel]
  close $channel

  # Find the clock pin's capacitance and insertion delay
  if {![regexp -indices {pin\("clk"\) \{\s*direction : input;\s*clock : true;\s*capacitance : ([0-9.]+);} $text \
         -> cap_range]} {
    error "mee_slice_$corner.lib: no clk pin with a capacitance"
  }
  set cap [string range $text {*}$cap_range]
  set insertion 0.0
  regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> insertion
  puts [format "slice_views: %s clk pin %.1f fF, insertion delay %.1f ps" $corner $cap $insertion]

  # Replace a clock pin load that no tree can drive
  # A view written before the slice's own tree gives its clk pin the load of every flop's clock pin. The flow can
  # take another figure, named on the command line, until the views come from a clock tree.
  if {$cap > $limit} {
    if {$pin_cap eq ""} {
      error "mee_slice_$corner.lib: clk pin load $cap fF is above $limit fF, so the view predates the slice's clock\
        tree; set SLICE_CLOCK_PIN_CAP to run on it"
    }
    set text [string replace $text {*}$cap_range $pin_cap]
    puts "slice_views: $corner clk pin load taken as $pin_cap fF (SLICE_CLOCK_PIN_CAP)"
  }

  # Give each data input the slew limit of the cells behind it
  # On top-final-3, whose views had none, the key bus from the top's middle reached slice 3's key pins through 280
  # to 390 um of wire with one buffer: 46 slice pins were over 320 ps at SS, key_valid at 847 ps, and that wire alone
  # took 283 ps of the worst setup path. The slice's own views carry the limit from then on; older ones get it here.
  lassign [input_slew_limit $text $max_transition] text limited
  puts [format "slice_views: %s max_transition %.1f ps added on %d input pins" $corner $max_transition $limited]

  # Rewrite the copy only when it changes
  set target $target_dir/mee_slice_$corner.lib
  set old ""
  if {[file exists $target]} {
    set channel [open $target]
    set old [read $channel]
    close $channel
  }
  if {$old ne $text} {
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
    puts "slice_views: wrote $target"
  }
}
