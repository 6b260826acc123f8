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

# The band's M5 straps, VDD and VSS in turn, reach the SRAMs' M4 supply
# stripes by vias where they cross them. A strap over a stripe's end
# overlaps it too little for a cut, and the grid leaves that crossing out
# (PDN-0110), so each SRAM is moved east until both ends of its stripes lie
# in the middle of a gap between straps.
set strap_step [expr {$::env(BAND_STRAP_PITCH) / 2.0}]
set strap_origin [expr {$core_left + $::env(BAND_STRAP_OFFSET)}]
set strap_width $::env(BAND_STRAP_WIDTH)

set sram_master [[$block findInst [lindex $first_stride 0]] getMaster]
set stripe_left $sram_width
set stripe_right 0
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M4"} {
        set stripe_left [expr {min($stripe_left, [$box xMin] / double($dbu))}]
        set stripe_right [expr {max($stripe_right, [$box xMax] / double($dbu))}]
      }
    }
  }
}
if {$stripe_right <= $stripe_left} {
  utl::error FLW 944 "no M4 supply stripes found on [$sram_master getName]"
}
set stripe_length [expr {$stripe_right - $stripe_left}]
# Gap left of the stripes' west end, in the middle of the room that both
# ends leave: ((step - length mod step) - width) / 2 past a strap's edge
set stripe_residue [expr {fmod($stripe_length, $strap_step)}]
set stripe_start [expr {$strap_width / 2 + ($strap_step - $stripe_residue - $strap_width) / 2}]

proc clear_of_straps {x inset origin step start} {
  set phase [expr {fmod($x + $inset - $origin - $start, $step)}]
  if {$phase < 0} {
    set phase [expr {$phase + $step}]
  }
  if {$phase < 1e-6 || $step - $phase < 1e-6} {
    return $x
  }
  return [expr {$x + $step - $phase}]
}

# The stripes are symmetric about the SRAM's centre, so their west inset is
# the same in both orientations.
set inset $stripe_left
set x [clear_of_straps [expr {$core_left + $edge_strip}] $inset $strap_origin $strap_step $stripe_start]
foreach {first second} $first_stride {
  place_macro -macro_name $first -location [list $x $sram_y] -orientation MY
  set x [clear_of_straps [expr {$x + $sram_width + $sram_channel}] $inset $strap_origin $strap_step $stripe_start]
  place_macro -macro_name $second -location [list $x $sram_y] -orientation R0
  set x [clear_of_straps [expr {$x + $sram_width + $back_gap}] $inset $strap_origin $strap_step $stripe_start]
}

# The route table ends at the east strip; the group's width is what the
# first stride's came out as.
set group_width [expr {$x - $back_gap - ($core_left + $edge_strip)}]
set x [clear_of_straps [expr {$core_right - $edge_strip - $group_width - $strap_step}] \
  $inset $strap_origin $strap_step $stripe_start]
foreach {first second} $route_table {
  place_macro -macro_name $first -location [list $x $sram_y] -orientation MY
  set x [clear_of_straps [expr {$x + $sram_width + $sram_channel}] $inset $strap_origin $strap_step $stripe_start]
  place_macro -macro_name $second -location [list $x $sram_y] -orientation R0
  set x [clear_of_straps [expr {$x + $sram_width + $back_gap}] $inset $strap_origin $strap_step $stripe_start]
}

foreach name [concat $first_stride $route_table] {
  [$block findInst $name] setPlacementStatus FIRM
  set_halo $block $name $halo
}
