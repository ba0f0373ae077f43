# the kit's delay cells are kept for hold repair, since setup and slew repair would otherwise
# resize repeaters into them for their small area, and their weak drive slows long nets
set_hold_only [get_lib_cells HB*xp67_ASAP7_75t_R]
