# After global placement: the north band cleared, scan chains, then the spare modules

source [file join [file dirname [info script]] north_clear.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
