# Macro placement of the level partition

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Instances of a master, in name order, so subtable j always lands in one place
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# An instance halo holds the four margins: left, bottom, right, top.
proc set_halo {block name halo} {
  set margin [ord::microns_to_dbu $halo]
  odb::dbBox_create [$block findInst $name] $margin $margin $margin $margin
}

# The pin edge gets the same narrow halo as the others, so that the BIST
# muxes and hold buffers can sit close to the pins.
set halo 1.08

# Subtables: a column of two on each side of the channel, pins facing it.
# The two of a column stand 2.16 um apart: abutted, the pins at their facing
# corners are too close to the other SRAM's edge to be reached on M4.
set subtables [macros_of $block fakeram7_64x256]
if {[llength $subtables] != 4} {
  utl::error FLW 901 "expected four fakeram7_64x256 subtables, found [llength $subtables]"
}
set subtable_width 33.25
set subtable_height 46.8
set subtable_gap 2.16
set east_x [expr {$core_right - $subtable_width}]
foreach name $subtables index {0 1 2 3} {
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  set y [expr {$core_bottom + $row * ($subtable_height + $subtable_gap)}]
  if {$column == 0} {
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
  }
}

# Leaf SRAMs: at the channel's north end, pins facing each other. The gap
# between them keeps its rows over 14 um long, so that they get taps.
set leaves [macros_of $block fakeram_256x64]
if {[llength $leaves] != 2} {
  utl::error FLW 902 "expected two fakeram_256x64 leaf SRAMs, found [llength $leaves]"
}
set leaf_width 16.72
set leaf_height 42.0
set leaf_gap 17.28
set site 0.054
set channel_middle [expr {($core_left + $core_right) / 2.0}]
set leaf_y [expr {$core_top - $leaf_height}]
set west_leaf_x [expr {round(($channel_middle - $leaf_gap / 2.0 - $leaf_width) / $site) * $site}]
set east_leaf_x [expr {round(($channel_middle + $leaf_gap / 2.0) / $site) * $site}]

# Beside the upper subtables there must be room for their mux bands and wires.
set clearance [expr {$west_leaf_x - ($core_left + $subtable_width) - 2 * $halo}]
if {$clearance < 8.0} {
  utl::error FLW 903 "channel too narrow: $clearance um between a leaf SRAM and its subtable column"
}
place_macro -macro_name [lindex $leaves 0] -location [list $west_leaf_x $leaf_y] -orientation MY -exact
place_macro -macro_name [lindex $leaves 1] -location [list $east_leaf_x $leaf_y] -orientation R0 -exact

# Fixed, with halos
foreach name [concat $subtables $leaves] {
  [$block findInst $name] setPlacementStatus FIRM
  set_halo $block $name $halo
}
