# After the outline: scan flops in, before macros and taps
source [file join [file dirname [info script]] scan_swap.tcl]
