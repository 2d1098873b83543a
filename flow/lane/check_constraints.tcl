# One mode's constraints on a lane database: LANE_DB and LANE_SDC in, PASS or FAIL lines out

source [file join [file dirname [info script]] corner.tcl]
lane_read_corner SS
read_db $::env(LANE_DB)
set mode [file rootname [file tail $::env(LANE_SDC)]]
set failures 0

# Every query of the constraints must find something.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {[llength $found] == 0} { lappend ::unmatched "QUERY $args" }
    return $found
  }]
}
source $::env(LANE_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::checked_$query ::$query
}
if {[llength $unmatched]} {
  puts "FAIL $mode matched_constraints: [join $unmatched {; }]"
  incr failures
} else {
  puts "PASS $mode matched_constraints: every query finds something"
}

# No endpoint, port or register clock pin is left out.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set report $::env(LANE_REPORTS)/check_setup_$mode.rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts "FAIL $mode constrained: [lindex [split $findings \n] 0] (see $report)"
  incr failures
} else {
  puts "PASS $mode constrained: check_setup finds nothing"
}

if {$failures} { exit 1 }
