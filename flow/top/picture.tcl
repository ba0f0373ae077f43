foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# placed: macros, pockets and cell density, which wires and the grid would hide;
# routed: the wires along the strips and down the columns (M4 to M7), without the grid
set options {}
if { [info exists ::env(ROUTED)] } {
  foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/M8 Layers/M9} {
    lappend options -display_option [list $control false]
  }
} else {
  foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
    lappend options -display_option [list $control false]
  }
  lappend options -display_option [list {Heat Maps/Placement Density} true]
}
set width [expr { [info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200 }]
save_image -width $width {*}$options $::env(PICTURE)
