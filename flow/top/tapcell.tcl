# Rows in the band only, then taps and end caps

set block [ord::get_db_block]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

set band_bottom [[$block getDieArea] yMin]
set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mrl_level"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $die_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}

# Rows outside the band go, so the plain channels and the margins beside the
# partitions stay free of cells.
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
utl::info FLW 945 "dropped $dropped rows outside the band, kept [llength [$block getRows]]"

# A tap cell at each row end keeps the short rows between facing SRAMs within
# the 30 um tap rule.
tapcell \
  -distance 20 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 \
  -halo_width_y 1.08
