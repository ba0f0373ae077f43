source [file join [file dirname [info script]] .. common view_session.tcl]

write_timing_model -library_name grebe_bf_$corner -cell_name grebe_bf $::env(VIEW_LIB)
