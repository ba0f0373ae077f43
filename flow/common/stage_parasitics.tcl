# Parasitics of a stage, as STAGE_PARASITICS names them: estimated from placement or from global
# routes, or extracted and written beside REPORT, then read once for each corner, or the others
# keep the first one's values.
switch $::env(STAGE_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(REPORT)].spef
    write_spef $spef
    foreach scene [get_scenes] {
      read_spef -corner [get_name $scene] $spef
    }
  }
  default {
    error "unknown STAGE_PARASITICS $::env(STAGE_PARASITICS)"
  }
}
