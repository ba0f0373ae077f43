source [file join $::env(FLOW_COMMON) scan_swap.tcl]
source [file join [file dirname [info script]] regions.tcl]
