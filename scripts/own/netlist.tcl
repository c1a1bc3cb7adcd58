# Netlist reading

# Cell model files of the platform, RVT only; LVT and SLVT are renamed copies
set cell_model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set cell_model_files [lmap family {AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101
                                    SIMPLE_RVT_TT_201020} { file join $cell_model_dir asap7sc7p5t_$family.v }]
lappend cell_model_files $cell_model_dir/empty.v

# Split Verilog text into statements, without comments
proc netlist_statements {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text "" text
  regsub -all {/\*.*?\*/} $text "" text
  return [split $text ";"]
}

# Read every module and primitive of the platform's cell models
proc read_cell_models {} {
  set models [dict create]
  set primitives [dict create]
  foreach path $::cell_model_files {
    set channel [open $path]
    set name ""
    foreach line [split [read $channel] \n] {
      if {$name eq "" && [regexp {^\s*(module|primitive)\s+(\w+)} $line -> kind name]} { set block {} }
      if {$name eq ""} continue
      append block $line \n
      if {[regexp {^\s*end(module|primitive)} $line]} {
        if {$kind eq "primitive"} { dict set primitives $name $block } else { dict set models $name $block }
        set name ""
      }
    }
    close $channel
  }
  return [list $models $primitives]
}

# Output pins of a cell model
proc model_outputs {text} {
  set pins {}
  foreach {match list} [regexp -all -inline {\n\s*output\s+(?:reg\s+)?([^;]+);} $text] {
    foreach pin [split $list ,] { lappend pins [string trim $pin] }
  }
  return $pins
}

# Expand a connection into its bits, most significant first
proc connection_bits {text widths} {
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $text 1 end-1] ,] { lappend bits {*}[connection_bits $part $widths] }
    return $bits
  }
  if {[regexp {^(\d+)'b([01xz]+)$} $text -> size value]} {
    return [lmap bit [split $value ""] { string cat "1'b" $bit }]
  }
  if {[string index $text 0] eq "\\"} { return [list $text] }
  if {[dict exists $widths $text]} {
    lassign [dict get $widths $text] high low
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} { lappend bits "$text\[$bit\]" }
    return $bits
  }
  return [list $text]
}

# Read a flat netlist into a dict: module name, ports with direction and range,
# instances with cell and pin connections (one net per bit), and assigns.
proc read_netlist {path} {
  set netlist [dict create name "" ports {} instances {} assigns {}]
  set widths [dict create]
  set declarations {input output inout wire}
  foreach statement [netlist_statements $path] {
    set statement [string trim $statement]
    if {$statement eq ""} continue
    regsub -all {\s+} $statement " " statement
    if {[regexp {^(?:endmodule )?module (\S+)} $statement -> name]} {
      dict set netlist name $name
      continue
    }
    if {[regexp {^endmodule} $statement]} continue
    set keyword [lindex [split $statement " "] 0]
    if {$keyword in $declarations} {
      set high ""
      set low ""
      regexp {^\S+ \[(\d+):(\d+)\] (.*)$} $statement -> high low rest
      if {$high eq ""} { set rest [string range $statement [string length $keyword] end] }
      foreach name [split $rest ,] {
        set name [string trim $name]
        if {$high ne ""} { dict set widths $name [list $high $low] }
        if {$keyword ne "wire"} { dict set netlist ports $name [list $keyword $high $low] }
      }
      continue
    }
    if {$keyword eq "assign"} {
      regexp {^assign (.*?) = (.*)$} $statement -> left right
      dict lappend netlist assigns [list [string trim $left] [string trim $right]]
      continue
    }
    if {![regexp {^(\S+) (\\\S+ |\S+)\s*\((.*)\)$} $statement -> cell instance body]} {
      error "unparsed statement in $path: [string range $statement 0 120]"
    }
    set pins [dict create]
    foreach {match pin connection} [regexp -all -inline {\.(\w+)\(((?:[^()]|\([^()]*\))*)\)} $body] {
      dict set pins $pin [connection_bits $connection $widths]
    }
    dict set netlist instances [string trim $instance] [list $cell $pins]
  }
  dict set netlist widths $widths
  return $netlist
}
