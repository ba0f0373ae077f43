# the extraction rules' sheet resistance of the two top layers, which the platform leaves at 0
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
