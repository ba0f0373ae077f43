# A timing view's session: the final database under the view constraints, extracted, with the
# parasitics written beside VIEW_LIB and read for the one corner that CORNERS names.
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
