# Sign-off power sources from the bump points of the slice's IR run
#
# tclsh flow/slice/power_sources.tcl POINTS.toml signoff/slice_power.toml

lassign $argv points_file output_file
set input [open $points_file]
set points [read $input]
close $input
if {![regexp {VDD = \[\[} $points] || ![regexp {VSS = \[\[} $points]} {
  error "no VDD and VSS points in $points_file"
}

set output [open $output_file w]
puts $output "# Written by flow/slice/power_sources.tcl from the bump points of make slice-floorplan; not edited by hand."
puts $output "# Each bump is its 20 um pad: points on the M9 straps of its net under the pad."
puts $output ""
puts $output "\[power\]"
puts $output "mode = \"func\""
puts -nonewline $output [string map {"\[power.sources\]\n" "" "VDD = " "sources.VDD = " "VSS = " "sources.VSS = "} $points]
close $output
