# settings of the place-and-route tool's own, sourced by the top's floorplan hook and at the end of
# the top's wire values in every stage

# no repeaters against crosstalk on nets into or over the tiles and SRAMs: no limit asks for
# them, and they tripled the buffers of the write bus, the partial buses and the SRAM pins
set_signoff_parts -noise_cures 0

# estimates of placement, repair and the clock tree follow the platform's extraction rules, which
# also extract the routed top. -flow keeps them in force when a stage reads the platform's wire
# values again, and the fitted values of the top's wire file then only serve other tools.
set_extraction_rules_file $::env(RCX_RULES) -flow
