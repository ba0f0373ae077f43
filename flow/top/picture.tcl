foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# macros, pockets and cell density; wires and the grid would hide them
set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list {Heat Maps/Placement Density} true]
save_image -width 1200 {*}$options $::env(PICTURE)
