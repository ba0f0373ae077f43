# repair on the global routes: slew, load and hold on the tables, setup with the coupling terms,
# under which the long buses lose up to 470 ps to neighbours that switch in the same cycle
source $::env(CROSSTALK_MODEL)
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
crosstalk_terms_on
repair_timing -setup -setup_margin $::env(GRT_COUPLED_SETUP_MARGIN) -repair_tns 100 -verbose
crosstalk_terms_off
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
