# Clock entry buffers on the routed top
#
# Each clock pin drives about 130 um of trunk up the south channel to the
# root of its tree, so a parent's clock driver sees the trunk's wire and the
# engine's insertion delay moves with that driver. One buffer at the foot of
# each trunk, within reach of its pin, makes the pin a single gate load. The
# channel has no rows, so we add one at its foot, a copy of the channel's
# lowest row in the band moved down by whole row pairs, with its rails, vias
# and end taps copied from that row. The trunks and the pin nets are routed
# again, and nothing else moves.
#
# ENTRY_IN, ENTRY_OUT: routed databases; ENTRY_SDC: constraints;
# ENTRY_SLOW_LIBS, ENTRY_FAST_LIBS: each corner's Liberty; ENTRY_RULES:
# extraction rules; ENTRY_CELL: the buffer; ENTRY_CLOCKS: the clock pins;
# ENTRY_MIN_LAYER, ENTRY_MAX_LAYER: signal layers; ENTRY_REPORTS: folder

define_corners slow fast
foreach lib $::env(ENTRY_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ENTRY_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ENTRY_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(ENTRY_REPORTS)
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(ENTRY_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ENTRY_RULES)
  write_spef $name
  read_spef -corner slow $name
  read_spef -corner fast $name
}

proc report_figures {stage} {
  set reports $::env(ENTRY_REPORTS)
  report_checks -path_delay min -corner fast -group_path_count 10 -format end > $reports/${stage}_hold_fast.rpt
  report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/${stage}_setup_slow.rpt
  utl::info FLW 980 [format "%s: setup WNS %.1f ps at slow, %.1f ps at fast, hold WNS %.1f ps at fast, %.1f ps at slow" \
    $stage [worst_slack -max -corner slow] [worst_slack -max -corner fast] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
  foreach clock $::env(ENTRY_CLOCKS) {
    set pin [get_pins clkbuf_0_$clock/A]
    utl::info FLW 979 [format "%s: %s transition %.1f ps, arrival %.1f ps (slow, latest)" $stage \
      [get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin arrival_max_rise]]
  }
}

proc micron {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

extract $reports/before.spef
report_figures before
global_route -start_incremental

# The south channel: between the two partitions on the die's south edge
set die [$block getDieArea]
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [$die yMin]} {
    lappend south $inst
  }
}
if {[llength $south] != 2} {
  utl::error FLW 981 "expected two partitions on the south edge, found [llength $south]"
}
set first [[lindex $south 0] getBBox]
set second [[lindex $south 1] getBBox]
set channel_west [expr {min([$first xMax], [$second xMax])}]
set channel_east [expr {max([$first xMin], [$second xMin])}]

# The channel's lowest row, where the band begins
set template NULL
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_west && [$box xMax] <= $channel_east} {
    if {$template eq "NULL" || [$box yMin] < [[$template getBBox] yMin]} {
      set template $row
    }
  }
}
if {$template eq "NULL"} {
  utl::error FLW 982 "no row in the south channel"
}
set template_box [$template getBBox]
set row_x [$template_box xMin]
set row_end [$template_box xMax]
set row_height [$template_box dy]
set template_y [$template_box yMin]
utl::info FLW 983 "channel [micron $channel_west] to [micron $channel_east] um, lowest row [$template getName] at [micron $template_y] um"

# The supply straps on M5 reach down into the channel; the new row lies
# above the point where both rails' straps begin, so that its rails meet
# them as in the band.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set strap_layer [[ord::get_db_tech] findLayer M5]
set strap_bottom 0
foreach net [list $vdd $vss] {
  set lowest ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer} {
        continue
      }
      if {[$box xMin] < $row_x || [$box xMax] > $row_end} {
        continue
      }
      if {$lowest eq "" || [$box yMin] < $lowest} {
        set lowest [$box yMin]
      }
    }
  }
  if {$lowest eq ""} {
    utl::error FLW 984 "no M5 strap of [$net getName] in the south channel"
  }
  set strap_bottom [expr {max($strap_bottom, $lowest)}]
}
set pair [expr {2 * $row_height}]
set margin [ord::microns_to_dbu 0.05]
set shift [expr {(($template_y - $strap_bottom - $margin) / $pair) * $pair}]
set row_y [expr {$template_y - $shift}]
set entry_row [odb::dbRow_create $block ROW_ENTRY [$template getSite] $row_x $row_y [$template getOrient] \
  [$template getDirection] [$template getSiteCount] [$template getSpacing]]
utl::info FLW 985 "row ROW_ENTRY at [micron $row_y] um, [$template getSiteCount] sites, straps from [micron $strap_bottom] um"

# The template row's rails and their vias, on its two edges, moved down
proc on_edge {box y} {
  if {[$box isVia]} {
    return [expr {[lindex [$box getViaXY] 1] == $y}]
  }
  return [expr {[$box yMin] + [$box yMax] == 2 * $y}]
}

set copied 0
foreach net [list $vdd $vss] {
  set swire [lindex [$net getSWires] 0]
  set boxes {}
  foreach source [$net getSWires] {
    foreach box [$source getWires] {
      if {[$box xMin] < $row_x - $margin || [$box xMax] > $row_end + $margin} {
        continue
      }
      if {[on_edge $box $template_y] || [on_edge $box [expr {$template_y + $row_height}]]} {
        lappend boxes $box
      }
    }
  }
  foreach box $boxes {
    set type [$box getWireShapeType]
    if {[$box isVia]} {
      lassign [$box getViaXY] x y
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      odb::dbSBox_create $swire $via $x [expr {$y - $shift}] $type
    } else {
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $shift}] \
        [$box xMax] [expr {[$box yMax] - $shift}] $type
    }
    incr copied
  }
}
utl::info FLW 986 "$copied rail and via shapes copied to the new row"

# End taps, as on every row
proc place_cell {name master x y orient status} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect $::vdd }
      GROUND { $iterm connect $::vss }
    }
  }
  return $inst
}

set template_taps {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box yMin] == $template_y \
      && [$box xMin] >= $row_x && [$box xMax] <= $row_end} {
    lappend template_taps $inst
  }
}
if {[llength $template_taps] == 0} {
  utl::error FLW 987 "no tap on row [$template getName]"
}
set taken {}
foreach tap $template_taps {
  set x [[$tap getBBox] xMin]
  place_cell "TAP_ENTRY_[llength $taken]" [$tap getMaster] $x $row_y [$tap getOrient] [$tap getPlacementStatus]
  lappend taken [list $x [[$tap getBBox] xMax]]
}

# The buffers, each on the free sites nearest its pin
set master [$db findMaster $::env(ENTRY_CELL)]
if {$master eq "NULL"} {
  utl::error FLW 988 "no cell $::env(ENTRY_CELL)"
}
set site_width [[$template getSite] getWidth]
set width [$master getWidth]
set buffers {}
foreach clock $::env(ENTRY_CLOCKS) {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    utl::error FLW 989 "no port $clock"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 990 "$clock has [llength $loads] loads, expected the root of its tree alone"
  }
  set root [lindex $loads 0]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

  set best ""
  for {set x $row_x} {$x + $width <= $row_end} {incr x $site_width} {
    set free 1
    foreach span $taken {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set distance [expr {abs($x + $width / 2 - $pin_x)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $x $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 991 "no free sites for the buffer of $clock"
  }
  set x [lindex $best 0]
  set buffer [place_cell "clkbuf_entry_$clock" $master $x $row_y [$template getOrient] PLACED]
  lappend taken [list $x [expr {$x + $width}]]

  # The pin's net keeps the pin and takes the buffer's input; the trunk
  # becomes a new net from the buffer's output to the root, with the clock
  # rule of the net it came from.
  set trunk [odb::dbNet_create $block "${clock}_entry"]
  $trunk setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $trunk setNonDefaultRule [$net getNonDefaultRule]
  }
  $root disconnect
  $root connect $trunk
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $trunk
  lappend buffers $buffer
  utl::info FLW 992 [format "%s: %s at (%s, %s) um drives %s to %s" $clock [$buffer getName] \
    [micron $x] [micron $row_y] [$trunk getName] [[$root getInst] getName]]
}

# Only the pin nets and the trunks are routed again
set report [open $reports/nets.txt w]
foreach buffer $buffers {
  foreach pin {A Y} {
    set net [[$buffer findITerm $pin] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $report [$net getName]
  }
}
close $report
global_route -end_incremental
estimate_parasitics -global_routing
report_figures global_route

detailed_route -bottom_routing_layer $::env(ENTRY_MIN_LAYER) -top_routing_layer $::env(ENTRY_MAX_LAYER) \
  -output_drc $reports/entry_drc.rpt -verbose 1
check_antennas -report_file $reports/entry_antennas.log

set fillers {}
foreach lib [$db getLibs] {
  foreach filler [$lib getMasters] {
    if {[string match FILLER* [$filler getName]] || [string match DECAP* [$filler getName]]} {
      lappend fillers [$filler getName]
    }
  }
}
filler_placement $fillers
check_placement

extract $reports/entry.spef
report_figures after
write_db $::env(ENTRY_OUT)
