# Return latency from the bench

set limit 6
set worst -1
set failures {}

# Read one file whole
proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

foreach folder $argv {
  set report $folder/report.json
  if {![file exists $report]} {
    lappend failures "no report in $folder"
    puts "return_latency: FAIL, $report is missing"
    continue
  }

  # Every bench run, on RTL and on netlists, prints its own worst direct line
  set logs [lsort [concat [glob -nocomplain $folder/bench/run.*.log] [glob -nocomplain $folder/gatesim/*/run.*.log $folder/gatesim/run.*.log]]]
  if {![llength $logs]} {
    lappend failures "no bench run log in $folder"
    puts "return_latency: FAIL, no bench run log in $folder"
    continue
  }
  set folder_worst -1
  foreach log $logs {
    set figures [regexp -all -inline -line {^FIGURE return_latency_cycles (\d+)\s*$} [slurp $log]]
    if {![llength $figures]} {
      lappend failures "no figure in [file tail $log]"
      puts "return_latency: FAIL, no return_latency_cycles line in $log"
      continue
    }
    foreach {line cycles} $figures {
      set folder_worst [expr {max($folder_worst, $cycles)}]
    }
  }

  # The report's maximum over runs must agree with the logs
  if {![regexp {"bench_max_return_latency_cycles":\s*([0-9.]+)} [slurp $report] -> reported]} {
    lappend failures "no bench_max_return_latency_cycles in $report"
    puts "return_latency: FAIL, no bench_max_return_latency_cycles in $report"
  } elseif {$reported != $folder_worst} {
    lappend failures "$report gives $reported cycles, its logs $folder_worst"
    puts "return_latency: FAIL, $report gives $reported cycles where its logs give $folder_worst"
  }
  puts "return_latency: $folder, [llength $logs] runs, worst $folder_worst cycles"
  set worst [expr {max($worst, $folder_worst)}]
}

if {![llength $argv]} { lappend failures "no sign-off run given" }
if {$worst >= 0} { puts "FIGURE return_latency_bench_cycles $worst" }
if {$worst > $limit} { lappend failures "worst direct line $worst cycles, limit $limit" }
if {[llength $failures]} {
  puts "return_latency: FAIL, [join $failures {, }]"
  exit 1
}
puts "return_latency: PASS, worst direct line $worst cycles (limit $limit)"
