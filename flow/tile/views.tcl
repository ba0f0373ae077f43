source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FINAL_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set corner $::env(CORNERS)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(VIEW_LIB)].spef
write_spef $spef
read_spef -corner $corner $spef

# insertion delay, which the top balances to
set report [open [file rootname $::env(VIEW_LIB)].rpt w]
puts $report [format "%s: mean clock arrival at the registers %.1f ps" $corner [mean_clock_arrival clk $corner]]
with_output_to_variable text {report_clock_latency -digits 1}
puts $report [string trim $text]
close $report

write_timing_model -library_name grebe_tile_$corner -cell_name grebe_tile $::env(VIEW_LIB)
