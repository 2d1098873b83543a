# Liberty model of the routed slice in one mode at one corner, alone in its session

source [file join [file dirname [info script]] libraries.tcl]
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
handoff_read_corner $corner "" [list $::env(HANDOFF_LANE_LIB)]
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# A model writer can count a port's driving cell into every arc, so the
# constraints are read without it. In shift mode scan_en and scan_mode are
# left free as well, since a pin held by case analysis gets no arc and the
# chip must time both of them.
set source [open $::env(HANDOFF_SDC)]
set copy [open $::env(HANDOFF_MODEL_SDC) w]
foreach line [split [read $source] \n] {
  set trimmed [string trim $line]
  if {[string match set_driving_cell* $trimmed]} continue
  if {$mode eq "shift" && [regexp {^set_case_analysis .*\[get_ports scan_(en|mode)\]$} $trimmed]} continue
  puts $copy $line
}
close $source
close $copy

read_sdc $::env(HANDOFF_MODEL_SDC)
set name tpmi_slice_${mode}_[string tolower $corner]
write_timing_model -library_name $name -cell_name tpmi_slice $::env(HANDOFF_LIB_OUT)
