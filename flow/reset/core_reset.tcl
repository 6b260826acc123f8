# Metal-only ECO on the routed top: the core's handshakes stay idle while
# the core's reset level is high
#
# The patched RTL gives the core's registers ring_in_reset as
# !ring_out_of_reset_core || core_reset_level_q. Synthesis of it changes the
# cones of the core's handshake registers only, each of which now also reads
# core_reset_level_q. In the layout every one of them reads the ring level
# through the inverter on QN of u_ring_level_sync's second flop, so that
# inverter's output is the one net to change. The new term is
# ring_ok & !level = NAND2(ring_ok, level_n) and an inverter, both from spare
# gates that stand placed and tied in the band. No cell is added, moved or
# resized, and only the nets whose pins change are routed again.
#
# RESET_IN, RESET_OUT: routed databases; RESET_SDC: constraints;
# RESET_SLOW_LIBS, RESET_FAST_LIBS: each corner's Liberty; RESET_RULES:
# extraction rules; RESET_MIN_LAYER, RESET_MAX_LAYER: signal layers;
# RESET_REPORTS: report folder

define_corners slow fast
foreach lib $::env(RESET_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(RESET_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(RESET_IN)
set block [ord::get_db_block]
set reports $::env(RESET_REPORTS)
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Database names keep the netlist's escapes; these lookups take plain names
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 970 "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Registers and nets
set sync_flop [register {u_control.u_ring_level_sync.second_stage*}]
set level_flop [register {u_control.core_reset_level_q*}]
foreach flop [list $sync_flop $level_flop] {
  set q [$flop findITerm Q]
  if {$q ne "NULL" && [$q getNet] ne "NULL"} {
    utl::error FLW 971 "[$flop getName] drives Q; the ECO reads QN only"
  }
}
set sync_n [[$sync_flop findITerm QN] getNet]
set level_n [[$level_flop findITerm QN] getNet]

# ring_ok: the inverter on the synchroniser's QN. Either net may also carry
# the scan chain to a scan input, which keeps its old signal.
set inverters {}
foreach iterm [loads $sync_n] {
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match INV* $master]} {
    lappend inverters [$iterm getInst]
  } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
    continue
  } else {
    utl::error FLW 972 "QN of [$sync_flop getName] reaches [[$iterm getInst] getName] ($master)"
  }
}
if {[llength $inverters] != 1} {
  utl::error FLW 973 "[llength $inverters] inverters on QN of [$sync_flop getName]"
}
set ring_ok [[[lindex $inverters 0] findITerm Y] getNet]
set ring_ok_loads {}
foreach iterm [loads $ring_ok] {
  if {[[$iterm getMTerm] getName] ne "SI"} {
    lappend ring_ok_loads $iterm
  }
}
utl::info FLW 974 "ring_ok [$ring_ok getName] has [llength $ring_ok_loads] loads: [join [lmap iterm $ring_ok_loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }]"

# Timing before the edit
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RESET_RULES)
  write_spef $name
  read_spef -corner slow $name
  read_spef -corner fast $name
}

proc report_paths {stage pins} {
  set reports $::env(RESET_REPORTS)
  set through [get_pins $pins]
  report_checks -path_delay max -corner slow -through $through -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup_slow.rpt
  report_checks -path_delay min -corner fast -through $through -fields {fanout cap slew} -digits 1 > $reports/${stage}_hold_fast.rpt
  set figures {}
  foreach {corner delay} {slow max fast max slow min fast min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through $through] 0]
    lappend figures [format "%s %s %.1f" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [expr {[get_property $path slack] * 1.0}]]
  }
  utl::info FLW 975 "$stage, worst slack through [llength $through] pins: [join $figures {, }] ps"
  set worst_setup [expr {min([worst_slack -max -corner slow], [worst_slack -max -corner fast])}]
  set worst_hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
  utl::info FLW 976 [format "%s, whole design: setup WNS %.1f ps, hold WNS %.1f ps" $stage $worst_setup $worst_hold]
}

set frozen_pins [lmap iterm $ring_ok_loads {string cat [plain [[$iterm getInst] getName]] / [[$iterm getMTerm] getName]}]
extract $reports/frozen.spef
report_paths frozen $frozen_pins

# Spares: the free NAND2 and inverter nearest the pins that they join, the
# level's QN counted twice since the level is the new late input
set points [list [pin_point [[lindex $inverters 0] findITerm Y]] \
  [pin_point [$level_flop findITerm QN]] [pin_point [$level_flop findITerm QN]]]
foreach iterm $ring_ok_loads {
  lappend points [pin_point $iterm]
}
set x 0
set y 0
foreach point $points {
  set x [expr {$x + [lindex $point 0]}]
  set y [expr {$y + [lindex $point 1]}]
}
set x [expr {$x / [llength $points]}]
set y [expr {$y / [llength $points]}]

global_route -start_incremental

set chosen {}
foreach kind {nand2 inv} {
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![regexp "^spare_\\d+_${kind}x1_\\d+\$" [$inst getName]]} {
      continue
    }
    if {[[$inst findITerm Y] getNet] ne "NULL"} {
      continue
    }
    lassign [pin_point [$inst findITerm Y]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 977 "no free $kind spare"
  }
  dict set chosen $kind $best
  utl::info FLW 978 [format "%s spare %s, %.1f um from the pins' centre" $kind [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
set nand [dict get $chosen nand2]
set inverter [dict get $chosen inv]

# Connect the spares: inputs off their tie, outputs on new nets. Spares are
# dont_touch against repair, which also bars a new connection, so the mark
# is lifted for the edit and set again.
set touched {}
foreach net [list $ring_ok $level_n] {
  dict set touched [$net getName] $net
}
set in_reset [odb::dbNet_create $block eco_core_reset_in_reset]
set ring_ok_new [odb::dbNet_create $block eco_core_reset_ring_ok]
dict set touched [$in_reset getName] $in_reset
dict set touched [$ring_ok_new getName] $ring_ok_new

foreach {inst connections} [list $nand [list A $ring_ok B $level_n Y $in_reset] \
                                 $inverter [list A $in_reset Y $ring_ok_new]] {
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      dict set touched [$tie getName] $tie
      $iterm disconnect
    }
    $iterm connect $net
  }
  $inst setDoNotTouch 1
}

# The old loads of ring_ok take the new term
foreach iterm $ring_ok_loads {
  $iterm disconnect
  $iterm connect $ring_ok_new
}

# Only the nets whose pins changed lose their wires
set report [open $reports/nets.txt w]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report $name
}
close $report
utl::info FLW 979 "[dict size $touched] nets routed again"

set report [open $reports/spares.txt w]
puts $report [format "%-8s %-24s %s" gate spare joins]
puts $report [format "%-8s %-24s %s" in_reset [$nand getName] "[$ring_ok getName], [$level_n getName]"]
puts $report [format "%-8s %-24s %s" ring_ok [$inverter getName] "[$in_reset getName] to [llength $ring_ok_loads] loads"]
close $report

global_route -end_incremental
estimate_parasitics -global_routing
set patch_pins [list "[$nand getName]/Y" "[$inverter getName]/Y"]
report_paths global_route $patch_pins

detailed_route -bottom_routing_layer $::env(RESET_MIN_LAYER) -top_routing_layer $::env(RESET_MAX_LAYER) \
  -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.log
check_placement

extract $reports/eco.spef
report_paths routed $patch_pins
write_db $::env(RESET_OUT)
