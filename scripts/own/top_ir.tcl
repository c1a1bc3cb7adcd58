# Static IR drop at the top

proc fail {reason} {
  puts "top_ir: FAIL, $reason"
  exit 1
}

proc input {variable default} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if {![file readable $path]} { fail "cannot read $variable $path" }
  return $path
}

# Numbers of one table of a TOML file, such as [limits] or [power]
proc toml_table {path table} {
  set values [dict create]
  set current ""
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> current]} continue
    if {$current eq $table && [regexp {^\s*([\w.]+)\s*=\s*([-0-9.eE+]+)\s*(#.*)?$} $line -> key value]} {
      dict set values $key $value
    }
  }
  close $file
  return $values
}

# Watts by instance from a power run, each SRAM raised by its figure in macro_mw
proc read_power {path macro_mw} {
  set watts [dict create]
  set file [open $path]
  gets $file header
  if {[lsearch -exact [split $header \t] total_w] != 5} { fail "$path has no total_w in its sixth column" }
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name cell - - - total
    if {![string is double -strict $total]} { fail "$path: cannot read the power of $name" }
    if {[dict exists $macro_mw macro_mw.$cell]} {
      set total [expr {$total + [dict get $macro_mw macro_mw.$cell] * 1e-3}]
    }
    if {$total > 0} { dict set watts $name $total }
  }
  close $file
  return $watts
}

# Any error on the way is a miss, never a pass
if {[catch {
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
  set top_def [input TOP_DEF build/mee_top/final.def]
  set slice_lef [input SLICE_LEF build/mee_slice/abstract/mee_slice.lef]
  set power_tsv [input POWER_TSV build/signoff/mee_top/power/instances.tsv]
  set slice_power_tsv [input SLICE_POWER_TSV build/signoff/mee_slice/power/instances.tsv]
  set top_limits [input TOP_LIMITS signoff/mee_top.limits.toml]
  set slice_limits [input SLICE_LIMITS signoff/mee_slice.limits.toml]
  set stripes [expr {[info exists ::env(STRIPES)] ? $::env(STRIPES) : "split"}]
  if {$stripes ni {split shapes whole}} { fail "STRIPES is $stripes, not split, shapes or whole" }
  set out [expr {[info exists ::env(OWN_BUILD)] ? $::env(OWN_BUILD) : "build/own"}]/top_ir
  file mkdir $out
  set supply 0.7

  set limits [toml_table $top_limits limits]
  if {![dict exists $limits ir_drop_pct]} { fail "$top_limits gives no ir_drop_pct under \[limits\]" }
  set limit [dict get $limits ir_drop_pct]
  puts "top_ir: limit $limit % of $supply V from $top_limits, stripes $stripes"

  if {$stripes ne "whole"} {
    # Find where the slice's M5 straps join its M6 stripes
    set slice_odb [input SLICE_ODB build/mee_slice/final.odb]
    puts "top_ir: reading $slice_odb"
    set slice_db [odb::dbDatabase_create]
    if {[catch {odb::read_db $slice_db $slice_odb} message]} { fail "cannot read $slice_odb: $message" }
    set slice_block [[$slice_db getChip] getBlock]
    set die [$slice_block getDieArea]
    set junctions [dict create]
    foreach net_name {VDD VSS} {
      foreach swire [[$slice_block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} continue
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          if {[[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} continue
          set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
          set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
          dict lappend junctions "$net_name $y" $x
        }
      }
    }
    odb::dbDatabase_destroy $slice_db
    if {![dict size $junctions]} { fail "no M5 to M6 vias on VDD or VSS in $slice_odb" }

    # Copy the abstract with each stripe cut into one segment per junction
    # PSM joins the shapes of one pin through a 1 mOhm star, so the current of
    # a pin cut into many shapes takes the segments nearest the M7 vias, as if
    # the slice's grid were ideal. With STRIPES=split each segment is a pin of
    # its own and PSM loads every junction with the same share of the slice's
    # current. STRIPES=shapes keeps one pin, for comparison.
    set scratch_lef $out/mee_slice_$stripes.lef
    set source [open $slice_lef]
    set target [open $scratch_lef w]
    set pin ""
    set segments [dict create VDD 0 VSS 0]
    set stripe_count [dict create VDD 0 VSS 0]
    foreach line [split [string trimright [read $source] \n] \n] {
      if {$pin eq "" && [regexp {^\s*PIN (VDD|VSS)\s*$} $line -> pin]} {
        set layer ""
        set pieces {}
        continue
      }
      if {$pin eq ""} {
        puts $target $line
        continue
      }

      # Write the pin's segments at its end
      if {[regexp "^\\s*END $pin\\s*\$" $line]} {
        set use [expr {$pin eq "VDD" ? "POWER" : "GROUND"}]
        if {$stripes eq "shapes"} {
          puts $target "  PIN $pin\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
          foreach piece $pieces {
            puts $target [format "        RECT %.3f %.3f %.3f %.3f ;" {*}[lrange $piece 1 end]]
          }
          puts $target "    END\n  END $pin"
        } else {
          foreach piece $pieces {
            set name [lindex $piece 0]
            puts $target "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
            puts $target [format "        RECT %.3f %.3f %.3f %.3f ;" {*}[lrange $piece 1 end]]
            puts $target "    END\n  END $name"
          }
        }
        set pin ""
        continue
      }

      # Cut each stripe halfway between its junctions
      regexp {^\s*LAYER (\S+)} $line -> layer
      if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} continue
      if {$layer ne "M6"} { fail "$slice_lef: a $pin pin shape lies on $layer, not on an M6 stripe" }
      lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}] x1 y1 x2 y2
      set key "$pin [expr {($y1 + $y2) / 2}]"
      if {![dict exists $junctions $key]} { fail "$pin stripe at y [expr {($y1 + $y2) / 2000.0}] um has no M5 to M6 via in the slice" }
      set xs {}
      foreach x [dict get $junctions $key] {
        if {$x >= $x1 && $x <= $x2} { lappend xs $x }
      }
      set xs [lsort -integer -unique $xs]
      if {![llength $xs]} { fail "$pin stripe at y [expr {($y1 + $y2) / 2000.0}] um has no via inside its ends" }
      set bounds [list $x1]
      foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        lappend bounds [expr {($left + $right) / 2}]
      }
      lappend bounds $x2
      set index 0
      foreach low [lrange $bounds 0 end-1] high [lrange $bounds 1 end] {
        lappend pieces [list ${pin}_[dict get $stripe_count $pin]_$index \
          [expr {$low / 1000.0}] [expr {$y1 / 1000.0}] [expr {$high / 1000.0}] [expr {$y2 / 1000.0}]]
        incr index
        dict incr segments $pin
      }
      dict incr stripe_count $pin
    }
    close $source
    close $target
    foreach pin {VDD VSS} {
      if {![dict get $segments $pin]} { fail "$slice_lef has no $pin pin" }
      puts "top_ir: $pin [dict get $stripe_count $pin] M6 stripes cut into [dict get $segments $pin] segments, one per junction"
    }
    set slice_lef $scratch_lef
  }

  # Read the top with the slice abstract
  # The top maps to RVT, its clock trees to LVT and its repair to SLVT (from top-final-3 on), so all three are read.
  puts "top_ir: reading $top_def"
  if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeram7_256x32.lef
    read_lef $slice_lef
    read_def $top_def
  } message]} { fail "cannot read the top: $message" }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]
  if {$vdd eq "NULL" || $vss eq "NULL"} { fail "$top_def has no VDD or VSS net" }

  # Connect the segment pins of every slice
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mee_slice"} continue
    lappend slices $inst
    if {$stripes ne "split"} continue
    foreach iterm [$inst getITerms] {
      switch -regexp -- [[$iterm getMTerm] getName] {
        {^VDD_\d+_\d+$} { $iterm connect $vdd }
        {^VSS_\d+_\d+$} { $iterm connect $vss }
      }
    }
  }
  if {![llength $slices]} { fail "no mee_slice instance in $top_def" }
  foreach inst $slices {
    foreach net [list $vdd $vss] {
      set pins 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net} { incr pins }
      }
      if {!$pins} { fail "[$inst getName] has no pin on [$net getName]" }
      dict set slice_pins [$net getName] $pins
    }
  }

  # Layer resistances from the platform's RC table
  # The technology LEF carries no RESISTANCE, so the per-um figures of setRC.tcl
  # are turned into ohms per square at each layer's width, as PSM does itself.
  set rc_file $platform/setRC.tcl
  set file [open $rc_file]
  set used {}
  foreach line [split [read $file] \n] {
    if {![regexp {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $line -> kind name kohms]} continue
    set layer [$tech findLayer $name]
    set ohms [expr {$kohms * 1000.0}]
    if {$kind eq "layer"} { set ohms [expr {$ohms * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}] }
    $layer setResistance $ohms
    lappend used [format "%s %.3f" $name $ohms]
  }
  close $file
  if {[llength $used] < 14} { fail "$rc_file gives resistances for [llength $used] layers" }
  puts "top_ir: resistance from $rc_file (ohm per square, per cut): [join $used {, }]"

  # Feed each net at its M7 pin shapes only
  # The supply pins also have shapes on M1, M2 and M6 at the die's edge. PSM
  # holds every pin shape at the supply, so those shapes are turned into plain
  # wires and only the M7 shapes stay in the pins.
  foreach net [list $vdd $vss] {
    set wire [odb::dbSWire_create $net ROUTED]
    set feeds 0
    set others 0
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set m7 {}
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[$layer getName] eq "M7"} {
            lappend m7 $rect
          } else {
            odb::dbSBox_create $wire $layer {*}$rect STRIPE
            incr others
          }
        }
        odb::dbBPin_destroy $bpin
        if {![llength $m7]} continue
        set feed [odb::dbBPin_create $bterm]
        foreach rect $m7 {
          odb::dbBox_create $feed [$tech findLayer M7] {*}$rect
          incr feeds
        }
        $feed setPlacementStatus FIRM
      }
    }
    if {!$feeds} { fail "[$net getName] has no pin shape on M7 to feed it" }
    puts "top_ir: [$net getName] fed at $feeds M7 pin shapes, $others pin shapes on other layers kept as wires"
  }
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0

  # Load the instances
  # The top's power run leaves each slice at 0 W, so every slice takes the
  # total of the slice's own power run.
  puts "top_ir: reading $power_tsv and $slice_power_tsv"
  set watts [read_power $power_tsv [toml_table $top_limits power]]
  set slice_watts [tcl::mathop::+ 0.0 {*}[dict values [read_power $slice_power_tsv [toml_table $slice_limits power]]]]
  if {$slice_watts <= 0} { fail "$slice_power_tsv gives the slice no power" }
  set total 0.0
  set loaded 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[lsearch -exact $slices $inst] >= 0} {
      set power $slice_watts
    } elseif {[dict exists $watts $name]} {
      set power [dict get $watts $name]
    } else {
      continue
    }
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set total [expr {$total + $power}]
    incr loaded
  }
  puts [format "top_ir: %d instances loaded, %.2f mW in all, %.2f mW in each of %d slices" \
    $loaded [expr {$total * 1e3}] [expr {$slice_watts * 1e3}] [llength $slices]]
  foreach net_name {VDD VSS} {
    set pins [dict get $slice_pins $net_name]
    puts [format "top_ir: each slice draws %.2f mA on %s over %d pins, %.4f mA a pin" \
      [expr {$slice_watts / $supply * 1e3}] $net_name $pins [expr {$slice_watts / $supply * 1e3 / $pins}]]
  }

  # Solve each net and find its worst node
  set failures {}
  set figures {}
  foreach net_name {VDD VSS} {
    puts "top_ir: solving $net_name"
    set voltage_file $out/$net_name.voltage.csv
    if {[catch {analyze_power_grid -net $net_name -voltage_file $voltage_file} message]} {
      fail "PSM stopped on $net_name: $message"
    }
    set file [open $voltage_file]
    gets $file
    set worst -1.0
    set nodes 0
    while {[gets $file line] >= 0} {
      lassign [split $line ,] inst_name pin_name - x y voltage
      set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
      if {$drop > $worst} {
        set worst $drop
        set where "$inst_name/$pin_name ($x, $y)"
      }
      incr nodes
    }
    close $file
    if {!$nodes} { fail "PSM wrote no voltage for $net_name" }
    set percent [expr {100.0 * $worst / $supply}]
    puts [format "top_ir: %s worst drop %.2f mV, %.3f %% of %.1f V, at %s" $net_name [expr {$worst * 1e3}] $percent $supply $where]
    puts [format "FIGURE top_ir_%s_pct %.3f" [string tolower $net_name] $percent]
    lappend figures [format "%s %.3f %%" $net_name $percent]
    if {$percent > $limit} { lappend failures [format "%s %.3f %% (%.2f mV) at %s" $net_name $percent [expr {$worst * 1e3}] $where] }
  }

  if {[llength $failures]} {
    puts "top_ir: FAIL, [join $failures {, }] against at most $limit %"
    exit 1
  }
  puts "top_ir: PASS, [join $figures {, }] against at most $limit %"
} message]} {
  fail "stopped: [lindex [split $message \n] 0]"
}
