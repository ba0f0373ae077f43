source $::env(PLATFORM_DIR)/setRC.tcl

# layer values fitted to the extraction of the routed top (17,261 nets over 20 um), resistance
# without the vias and capacitance with the vias and pin access counted into the length
set_layer_rc -layer M2 -resistance 2.97e-02 -capacitance 2.28e-01
set_layer_rc -layer M3 -resistance 3.13e-02 -capacitance 1.45e-01
set_layer_rc -layer M4 -resistance 1.79e-02 -capacitance 1.71e-01
set_layer_rc -layer M5 -resistance 1.89e-02 -capacitance 1.76e-01
set_layer_rc -layer M6 -resistance 1.20e-02 -capacitance 1.49e-01
set_layer_rc -layer M7 -resistance 1.26e-02 -capacitance 1.73e-01

# placement estimates take one value for every signal wire. It is fitted to the delays of the long
# write-bus, partial and SRAM nets, whose routes run mostly on M5 to M7 with jogs and vias.
set_wire_rc -signal -resistance 2.50e-02 -capacitance 1.70e-01

# the tree is routed on M5, whose resistance is well under the platform's value for clock wires
set_wire_rc -clock -layer M5

# the place-and-route tool's own estimate settings are read last, since a later value would end them
if { [info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne "" } {
  source $::env(PNR_HOOK)
}
