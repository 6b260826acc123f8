# Macro placement of the top: partitions in the quadrants, SRAMs in the band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set side [expr {[$die dx] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc size_of {block name} {
  set master [[$block findInst $name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc box_of {block name} {
  set box [[$block findInst $name] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

# Keep-out around every macro, in um: as narrow as the partition's, so the
# BIST muxes and hold buffers can sit within reach of the SRAM pins.
set halo 1.08

proc set_halo {block name halo} {
  set margin [ord::microns_to_dbu $halo]
  odb::dbBox_create [$block findInst $name] $margin $margin $margin $margin
}

# Partitions, in name order north-west, north-east, south-west and south-east,
# turned so that each pin field faces the band next to the centre line
set levels [instances_of $block mrl_level]
if {[llength $levels] != 4} {
  utl::error FLW 940 "expected four mrl_level partitions, found [llength $levels]"
}
lassign [size_of $block [lindex $levels 0]] level_width level_height
# place_macro moves each partition onto the tracks by up to one M5 pitch, so
# we aim two pitches inside the channel limit.
set snap 0.048
set channel [expr {min($::env(TOP_CHANNEL) - 2 * $snap, $side - 2 * $level_width)}]
set margin [expr {($side - 2 * $level_width - $channel) / 2}]
set west_x $margin
set east_x [expr {$side - $margin - $level_width}]
set north_y [expr {$side - $level_height}]
foreach name $levels location [list [list $west_x $north_y] [list $east_x $north_y] [list $west_x 0] [list $east_x 0]] \
  orientation {R0 MY MX R180} {
  place_macro -macro_name $name -location $location -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  set_halo $block $name $halo
}

# The band is the gap between the partition rows as placed on the tracks.
set band_bottom 0
set band_top $side
foreach name $levels {
  lassign [box_of $block $name] x0 y0 x1 y1
  if {$y0 < $side / 2} {
    set band_bottom [expr {max($band_bottom, $y1)}]
  } else {
    set band_top [expr {min($band_top, $y0)}]
  }
}
lassign [box_of $block [lindex $levels 0]] x0 y0 west_edge y1
lassign [box_of $block [lindex $levels 1]] east_edge y0 x1 y1
set channel [expr {$east_edge - $west_edge}]
if {$channel > $::env(TOP_CHANNEL)} {
  utl::error FLW 943 [format "the channel came out %.3f um wide, over the %.1f um limit" $channel $::env(TOP_CHANNEL)]
}
utl::info FLW 941 [format "band %.3f to %.3f um, %.3f um high; channel %.3f um" \
  $band_bottom $band_top [expr {$band_top - $band_bottom}] $channel]

# SRAMs: centred in the band's height on whole rows
set first_stride [lsearch -all -inline -glob [instances_of $block fakeram_256x64] u_fs*]
set route_table [lsearch -all -inline -glob [instances_of $block fakeram_256x64] u_route*]
if {[llength $first_stride] != 4 || [llength $route_table] != 4} {
  utl::error FLW 942 "expected four u_fs* and four u_route* SRAMs, found [llength $first_stride] and [llength $route_table]"
}
lassign [size_of $block [lindex $first_stride 0]] sram_width sram_height
set row 0.27
set sram_y [expr {$band_bottom + floor(($band_top - $band_bottom - $sram_height) / 2 / $row) * $row}]

# SRAM pairs: one mirrored (pins east) and one upright (pins west) across a
# channel for their BIST muxes and hold buffers, pairs back to back. First
# stride at the west end behind the input strip, route table at the east end
# before the output strip.
set edge_strip 10.8
set sram_channel 10.8
set back_gap 0.54
set pair_width [expr {2 * $sram_width + $sram_channel}]

set x [expr {$core_left + $edge_strip}]
foreach {first second} $first_stride {
  place_macro -macro_name $first -location [list $x $sram_y] -orientation MY
  place_macro -macro_name $second -location [list [expr {$x + $sram_width + $sram_channel}] $sram_y] -orientation R0
  set x [expr {$x + $pair_width + $back_gap}]
}

set x [expr {$core_right - $edge_strip - 2 * $pair_width - $back_gap}]
foreach {first second} $route_table {
  place_macro -macro_name $first -location [list $x $sram_y] -orientation MY
  place_macro -macro_name $second -location [list [expr {$x + $sram_width + $sram_channel}] $sram_y] -orientation R0
  set x [expr {$x + $pair_width + $back_gap}]
}

foreach name [concat $first_stride $route_table] {
  [$block findInst $name] setPlacementStatus FIRM
  set_halo $block $name $halo
}
