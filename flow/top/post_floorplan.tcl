source [file join $::env(FLOW_COMMON) scan_swap.tcl]
