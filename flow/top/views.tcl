source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FINAL_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set corner $::env(CORNERS)

# the kit has one set of extraction rules, so every corner reads the same wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(VIEW_LIB)].spef
write_spef $spef
read_spef -corner $corner $spef

write_timing_model -library_name grebe_bf_$corner -cell_name grebe_bf $::env(VIEW_LIB)
