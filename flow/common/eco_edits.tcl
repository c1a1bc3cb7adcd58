# ECO helpers on a routed database
#
# An ECO round records every cell's master and every net's pins, edits the
# netlist, legalizes only the new and resized cells, and drops the wires of
# each net whose pins changed or moved, so that the incremental global route
# and the detailed router take only those nets again.

# Every net's pins, with each pin's cell, place, orientation and master
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]\
        [[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] { lappend names "port [$bterm getName]" }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Every cell's master
proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}

# Legalize only the cells that are new or have a new master
# Every other placed cell is locked while the placer runs.
proc eco_legalize {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  return [llength $locked]
}

# Drop the wires of every net whose pins changed or moved, and return their count
proc eco_drop_changed_wires {before} {
  set after [eco_net_pins]
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  return $changed
}

# Count the markers in a detailed router's report
proc eco_markers {file} {
  if {![file exists $file]} { return 0 }
  set channel [open $file]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# Drop the wires of the nets named in a detailed router's report, so that
# they are routed again from their guides, and return their names
proc eco_drop_marked_wires {file} {
  set names {}
  if {![file exists $file]} { return $names }
  set channel [open $file]
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $channel]] { lappend names $name }
  close $channel
  set names [lsort -unique $names]
  foreach name $names {
    # The report escapes brackets, as the database may or may not
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "eco: net $name of $file is not in the design" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return $names
}

# Drop the wires of every signal and clock net, keeping their guides, so that
# the detailed router starts from guides alone. With the unchanged nets'
# wires kept, the router, which takes every net again, diverged in the first
# pass of both levels' ECOs (slice-eco-1, top-eco-1).
proc eco_drop_all_wires {} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr dropped
  }
  return $dropped
}
