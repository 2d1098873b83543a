# Stand-alone constraints of one mode, with port budgets against a register's clock pin

source [file join [file dirname [info script]] libraries.tcl]
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  handoff_read_corner $corner $corner [list $::env(HANDOFF_LANE_LIB_[string tolower $corner])]
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# reference pins
# The helper picks, for each clock, the register whose arrival lies nearest
# the mean at every corner loaded here.
set references {}
set notes {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "no reference register for $clock: $words"
  }
  set pin [get_full_name [lindex $words 3]]
  dict set references $clock $pin
  set means {}
  set offsets {}
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    with_output_to_variable text {report_arrival -scene $corner -digits 2 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no arrival of $clock at $pin at $corner"
    }
    lappend means [format "%s %.1f" $corner $mean]
    lappend offsets [format "%.1f" [expr {abs(($early + $late) / 2.0 - $mean)}]]
  }
  dict set notes $clock [list \
    "# $clock budgets count from this register's clock pin, which lies within [tcl::mathfunc::max {*}$offsets] ps" \
    "# of the mean arrival at the slice's registers ([join $means {, }] ps)."]
}

# stand-alone copy
# Sourced helpers go, each call of at_mean_arrival becomes its words, and a
# branch on the flow's environment keeps what sign-off reads.
proc resolve_branch {command} {
  if {[llength $command] != 3 && ([llength $command] != 5 || [lindex $command 3] ne "else")} {
    error "unread branch in the constraints: [string range $command 0 60]"
  }
  if {[expr [lindex $command 1]]} {
    set body [lindex $command 2]
  } elseif {[llength $command] == 5} {
    set body [lindex $command 4]
  } else {
    return {}
  }
  set lines {}
  foreach line [split [string trim $body \n] \n] {
    lappend lines [regsub {^  } $line {}]
  }
  return $lines
}

set source [open $::env(HANDOFF_SDC)]
set text [read $source]
close $source
set output [list \
  "# Written by flow/handoff/constraints.tcl from constraints/[file tail $::env(HANDOFF_SDC)]" \
  "# for the $::env(HANDOFF_REVISION) revision" \
  ""]
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} continue
  set command [string trimright $command \n]
  set trimmed [string trim $command]
  if {[string match "source *" $trimmed]} {
    set command ""
    continue
  }
  if {[string match "if *::env(*" $trimmed]} {
    lappend output {*}[resolve_branch $trimmed]
    set command ""
    continue
  }
  while {[regexp {\[at_mean_arrival (\w+)\]} $command -> clock]} {
    if {![dict exists $references $clock]} {
      error "no reference register for $clock"
    }
    set pin [dict get $references $clock]
    lappend output {*}[dict get $notes $clock]
    set command [string map [list "\[at_mean_arrival $clock\]" \
      "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $command]
  }
  if {[regexp {mean_clock_arrival|at_mean_arrival|::env\(} $command]} {
    error "the stand-alone constraints would still need the flow: $command"
  }
  lappend output $command
  set command ""
}
lappend output "" "# clocks of the routed tree" "set_propagated_clock \[all_clocks\]"

set copy [open $::env(HANDOFF_SDC_OUT) w]
puts $copy [regsub -all {\n{3,}} [join $output \n] "\n\n"]
close $copy
