# Slice port stub

# Copy the header of rtl/mee_slice.sv without its parameters or body. Synthesis of the top reads the slice as a black box,
# and the body's local parameters would otherwise be taken as parameters of that box.
set source [open [lindex $argv 0]]
set text [read $source]
close $source
set start [string first "module mee_slice" $text]
set end [string first "\n);" $text $start]
set header [string range $text $start [expr {$end + 3}]]
regsub {#\([^)]*\)\s*} $header {} header
set stub [open [lindex $argv 1] w]
puts $stub "$header\n\nendmodule"
close $stub
puts "slice_ports: wrote [lindex $argv 1]"
