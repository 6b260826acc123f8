# Picture of the core reset ECO, with the rerouted nets selected and the
# other signal nets hidden
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply wires hide the cells in a picture without the display controls
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

foreach layer {M8 M9 V7 V8 Pad} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false

foreach name [split [string trim [read [open $::env(PICTURE_NETS)]]] "\n"] {
  select -type Net -name $name
}
save_image -area $::env(PICTURE_AREA) -width 1200 $::env(PICTURE_PNG)
