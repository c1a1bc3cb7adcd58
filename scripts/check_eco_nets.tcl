# Respin nets in the routed database

# The two metal-only changes of the respin reconnect spares to nets that the
# base must keep: the hold-buffer count at the slice's tag-port select, and
# the STATUS read select, clear strobe and write data bit 5 at the top. Each
# must exist and be driven, and the slice's must have a load. Run with
# ECO_ODB and ECO_LEVEL set.
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set level $::env(ECO_LEVEL)
set failed 0

# Report one item
proc verdict {ok text} {
  upvar failed failed
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} { incr failed }
}

# Driver and load count of a net
proc pins_of {net} {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  return [list $drivers $loads]
}

# Check nets by exact name, with a load unless the respin adds it
proc check_nets {names {need_load 1}} {
  upvar block block
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      uplevel [list verdict 0 "net $name is missing"]
      continue
    }
    lassign [pins_of $net] drivers loads
    set ok [expr {$drivers == 1 && ($loads > 0 || !$need_load)}]
    uplevel [list verdict $ok "net $name has $drivers driver and $loads loads"]
  }
}

# Count instances whose names match a pattern
proc count_insts {pattern} {
  upvar block block
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} { incr count }
  }
  return $count
}

puts "Respin nets of $level in $::env(ECO_ODB)"
if {$level eq "mee_slice"} {
  set flops [count_insts u_verify/hold_count*]
  verdict [expr {$flops == 7}] "$flops hold-count flops, 7 expected"
  check_nets [lmap bit {0 1 2 3 4 5 6} { string cat "sts_hold_count\[" $bit "\]" }]
  check_nets {rd_uerr rd_valid}
  foreach bit {0 1 2 3} {
    verdict [expr {[$block findBTerm "spare_out\[$bit\]"] ne "NULL"}] "port spare_out\[$bit\] is present"
  }
} elseif {$level eq "mee_top"} {
  check_nets {u_ahb_regs.status_read_select u_ahb_regs.status_clear_strobe {ahb_hwdata[5]}} 0
} else {
  error "ECO_LEVEL must be mee_slice or mee_top"
}
set spares [count_insts spare_*]
verdict [expr {$spares > 0}] "$spares spare cells"

if {$failed} {
  puts "ECO NETS FAIL: $failed items"
  exit 1
}
puts "ECO NETS PASS"
