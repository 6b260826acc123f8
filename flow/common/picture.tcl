# Picture of a placed level from its DEF
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The display controls need the GUI, so the rails and straps are taken out of
# this throwaway session instead, and the cells show through.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width 1200 $::env(PICTURE_PNG)
