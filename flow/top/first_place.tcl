# pins are fixed at the floorplan, so the flow skips its own first placement: run one for the stitch
log_cmd global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
source [file join $::env(TOP_FLOW) scan_stitch.tcl]
