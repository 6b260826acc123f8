# The engine's abstract in a parent design, as a macro in one orientation:
# its pins must face the parent's sides that the pin table names and be
# routed to from there, and its supply pins must join the parent's grid

set handoff $::env(READBACK_HANDOFF)
set platform $::env(PLATFORM_DIR)
set orientation $::env(READBACK_ORIENTATION)
set margin $::env(READBACK_MARGIN)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $handoff/mrl_top/mrl_top.lef
read_liberty $handoff/mrl_top/mrl_top_SS.lib
read_verilog $::env(READBACK_PARENT)
link_design mrl_parent

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set engine [$block findInst u_engine]
set master [$engine getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Outline with room around the engine
set side_x [expr {$width + 2 * $margin}]
set side_y [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $side_x $side_y] -core_area [list 0 0 $side_x $side_y] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
# The parent has no cells of its own, and rows under the engine would keep
# the grid away from it.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

# The engine's origin puts its edge pins on the parent's tracks, the west and
# east pins on M4 and the south pins on M5. A mirrored axis moves the pins
# by the block's size, so the origin is shifted by what that leaves over a
# track pitch (6 nm on M4 for MX).
proc track_origin {layer axis size flipped start} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    set origins [$grid getGridX]
  } else {
    set origins [$grid getGridY]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set first [lindex $origins 0]
  set pitch [expr {[lindex $origins 1] - $first}]
  set shift [expr {$flipped ? (2 * $first - round($size * $dbu)) : 0}]
  set origin [expr {round($start * $dbu / $pitch) * $pitch + ($shift % $pitch + $pitch) % $pitch}]
  return [expr {$origin / double($dbu)}]
}
set flip_x [expr {$orientation in {MY R180}}]
set flip_y [expr {$orientation in {MX R180}}]
set origin_x [track_origin M5 x $width $flip_x $margin]
set origin_y [track_origin M4 y $height $flip_y $margin]
place_inst -name u_engine -location [list $origin_x $origin_y] -orientation $orientation -status FIRM
utl::info FLW 990 "u_engine placed $orientation at ($origin_x, $origin_y) in a [format %.3f $side_x] x [format %.3f $side_y] um parent"

# Expected side of every port group in the parent, from the table's edge
set turn [dict create \
  R0   {west left east right south bottom north top} \
  MX   {west left east right south top north bottom} \
  MY   {west right east left south bottom north top} \
  R180 {west right east left south top north bottom}]
set expected {}
set channel [open $::env(READBACK_TABLE)]
while {[gets $channel line] >= 0} {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq "" || [lindex $line 1] eq "over"} continue
  lappend expected [string map {[ \\[ ] \\]} [lindex $line 0]] [dict get $turn $orientation [lindex $line 1]]
}
close $channel

# Side of the engine that each of its signal pins touches. A pin on the
# wrong side is routed all the same, so that the route shows it too.
set faults 0
set signals 0
set pins_by_side [dict create left {} right {} bottom {} top {}]
set box [$engine getBBox]
foreach iterm [$engine getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  incr signals
  set want ""
  foreach {pattern side} $expected {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set pin [$iterm getBBox]
  set found {}
  if {[$pin xMin] <= [$box xMin]} { lappend found left }
  if {[$pin xMax] >= [$box xMax]} { lappend found right }
  if {[$pin yMin] <= [$box yMin]} { lappend found bottom }
  if {[$pin yMax] >= [$box yMax]} { lappend found top }
  if {$want eq ""} {
    puts "pin $name: not in the pin table"
    incr faults
    continue
  }
  if {$found ne [list $want]} {
    puts "pin $name: faces [expr {$found eq {} ? {no side} : [join $found ,]}] in $orientation, the table wants $want"
    incr faults
  }
  dict lappend pins_by_side $want $name
}
set side_faults $faults

# Parent pins on the same sides, then global routing on the signal layers
dict for {side names} $pins_by_side {
  if {[llength $names] > 0} {
    set_io_pin_constraint -pin_names $names -region $side:*
  }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144
set_routing_layers -signal M2-M7
global_route

# Every net's route must stay in the margin on its pin's side: a pin on
# another edge is reached only through another margin. Routing tiles may
# reach 2 um into the engine's outline.
set report $::env(READBACK_REPORT)
write_guides $report.guide
set tolerance [expr {round(2.0 * $dbu)}]
set limits [dict create \
  left   [list 2 <= [expr {[$box xMin] + $tolerance}]] \
  right  [list 0 >= [expr {[$box xMax] - $tolerance}]] \
  bottom [list 3 <= [expr {[$box yMin] + $tolerance}]] \
  top    [list 1 >= [expr {[$box yMax] - $tolerance}]]]
set side_of {}
dict for {side names} $pins_by_side {
  foreach name $names {
    dict set side_of $name $side
  }
}
set faults 0
set routed {}
set channel [open $report.guide]
set net ""
while {[gets $channel line] >= 0} {
  set words [string trim $line]
  if {$words eq "(" || $words eq ""} continue
  if {$words eq ")"} {
    set net ""
    continue
  }
  if {$net eq ""} {
    set net $words
    if {[dict exists $side_of $net]} {
      dict set routed $net inside
    }
    continue
  }
  if {![dict exists $side_of $net]} continue
  lassign [dict get $limits [dict get $side_of $net]] index compare limit
  if {![expr [list [lindex $words $index] $compare $limit]] && [dict get $routed $net] ne "outside"} {
    puts "net $net: routed outside the [dict get $side_of $net] margin, at [lrange $words 0 3]"
    incr faults
    dict set routed $net outside
  }
}
close $channel
if {[dict size $routed] != [dict size $side_of]} {
  utl::error FLW 991 "routing guides found for [dict size $routed] of [dict size $side_of] nets in $report.guide"
}
if {$side_faults > 0 || $faults > 0} {
  utl::error FLW 992 "in $orientation, $side_faults engine pins do not face the side that the pin table names, and $faults nets are routed outside their side's margin"
}

# Detailed routing reaches every pin on the tracks without a short against
# the engine's obstructions
detailed_route -output_drc $report.drc.rpt
set channel [open $report.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations > 0} {
  utl::error FLW 993 "detailed routing to the engine in $orientation left $violations violations, listed in $report.drc.rpt"
}

# Supply: the parent's mesh on M8 and M9, as the engine's own, 2 um straps
# every 10 um. The engine's supply pins are its M9 straps, under its M9
# obstruction, so the parent reaches them from above, as the bumps do:
# straps on the pad layer over the whole parent, with vias down to the
# engine's straps and to the parent's M9.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name parent -starts_with POWER -pins Pad
add_pdn_stripe -grid parent -layer M8 -width 2.0 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid parent -layer M9 -width 2.0 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid parent -layer Pad -width 2.0 -pitch 10.0 -offset 2.5
add_pdn_connect -grid parent -layers {M8 M9}
add_pdn_connect -grid parent -layers {M9 Pad}
define_pdn_grid -name engine -macro -instances u_engine -halo 0
add_pdn_connect -grid engine -layers {M9 Pad}
if {[catch {pdngen} message]} {
  utl::error FLW 994 "the parent's grid does not join the engine's supply pins in $orientation: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report.$net.rpt} message]} {
    utl::error FLW 994 "$net of the engine is not joined to the parent's grid in $orientation: $message"
  }
}

write_def $report.def
set summary [format "readback %s: %d pins on their sides and routed from there without violations, VDD and VSS joined" \
  $orientation $signals]
puts $summary
set channel [open $report.txt w]
puts $channel $summary
close $channel
