# Copy of a lane netlist whose scan_out ports become plain wires: tclsh drop_scan_out.tcl IN OUT
lassign $argv source target
set in [open $source]
set text [read $in]
close $in

set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub {,\s*scan_out\)} $header ")" header]} {
  regsub {scan_out,\s*} $header "" header
}
if {![regsub {\n(\s*)output\s+\[3:0\]\s+scan_out;} $body "\n\\1wire \[3:0\] scan_out;" body]} {
  error "no scan_out declaration in $source"
}

set out [open $target w]
puts -nonewline $out "$header$body"
close $out
