source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's clock wire value is a mix of layers; the tree is routed on M5
set_wire_rc -clock -layer M5
