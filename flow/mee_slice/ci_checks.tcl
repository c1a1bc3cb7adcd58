# Slice placement checks for CI

source $::env(COMMON_DIR)/stage.tcl
load_stage $::env(STAGES)/gplace.odb
set block [ord::get_db_block]
set failures 0

# Constraints: both modes read cleanly, and every endpoint is constrained.
# ci_place.sh fails on any "not found" or unconstrained-endpoint warning in this log, one endpoint or many.
puts "Checking the func constraints"
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
puts "Checking the shift constraints"
read_sdc $::env(SHIFT_SDC_FILE)
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks

# Macros: fixed, inside the core, R0 or MY, on the M4 pin grid, apart from each other
puts "Checking macro placement"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if {![$inst isFixed]} { lappend problems "not fixed" }
  if {[$inst getOrient] ni {R0 MY}} { lappend problems "orientation [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box yMin] % 48 != 0} { lappend problems "off the M4 pin grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$box xMax] > [$them xMin] && [$box yMin] < [$them yMax] && [$box yMax] > [$them yMin]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems]} {
    puts "ERROR illegal macro [$inst getName]: [join $problems {, }]"
    incr failures
  }
}

# Supplies: every power and ground pin of every instance is on VDD or VSS
puts "Checking supply connections"
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      if {$open_pins < 20} { puts "ERROR unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      incr open_pins
    }
  }
}
if {$open_pins} {
  puts "ERROR $open_pins unconnected supply pins"
  incr failures
}

if {$failures} {
  puts "CI placement checks failed"
  exit 1
}
puts "CI placement checks passed"
