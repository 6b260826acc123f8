# Metal-only ECO on the routed top: any-port RPF routes from spare gates
#
# The patched RTL makes an entry pass the RPF check when its bit 24
# (rpf_any) is set. Synthesis of the patched RTL changes the cone of one
# register only, result_11_q[0], which now also reads bit 24 of each of the
# eight candidate entries. Since that register takes valid_10_q & rpf_pass,
# the new term is valid_10_q & OR over the entries of (select & rpf_any),
# added to the register's present input. It is built here from spare NAND2,
# NOR2 and INV gates that stand placed and tied in the band; no cell is
# added, moved or resized, and only the nets whose pins change are routed
# again.
#
# ECO_IN, ECO_OUT: routed databases; ECO_SDC: constraints; ECO_SLOW_LIBS,
# ECO_FAST_LIBS: each corner's Liberty; ECO_RULES: extraction rules;
# ECO_MIN_LAYER, ECO_MAX_LAYER: signal layers; ECO_REPORTS: report folder

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Database names keep the netlist's escapes; these lookups take plain names
proc plain {name} {
  return [string map {\\ ""} $name]
}

set instances {}
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}

proc instance {name} {
  if {![dict exists $::instances $name]} {
    utl::error FLW 960 "no instance $name"
  }
  return [dict get $::instances $name]
}

proc pin_net {inst_name pin} {
  set iterm [[instance $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 961 "no net on $inst_name/$pin"
  }
  return [$iterm getNet]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_point $iterm]
    }
  }
  utl::error FLW 962 "net [$net getName] has no driver"
}

# The true sense of a register whose flop gives only QN: the output of the
# inverter on QN, found through any repair buffers
proc true_sense {register} {
  set nets [list [pin_net $register QN]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      set output [[$iterm getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      if {[string match INV* $master]} {
        return [$output getNet]
      } elseif {[string match BUF* $master]} {
        lappend nets [$output getNet]
      }
    }
  }
  utl::error FLW 963 "no inverter gives the true sense of $register"
}

# Signals that the term reads
set result_register {u_result.result_11_q[0]$_SDFF_PP0_}
set valid_register {u_result.valid_10_q$_SDFF_PP0_}
set signals {}
for {set entry 0} {$entry < 8} {incr entry} {
  set sram "u_route[expr {$entry / 2}].u_macro"
  set bit [expr {24 + 32 * ($entry % 2)}]
  dict set signals any_$entry [pin_net $sram "rd_out\[$bit\]"]
  dict set signals select_$entry [true_sense "u_result.entry_select_10_q\[$entry\]\$_DFF_P_"]
}
dict set signals valid [true_sense $valid_register]
dict set signals result_old [pin_net $result_register D]

# The term in spare kinds. The SRAM bits arrive last, so they meet the early
# selects in the first gate and pass only NAND, NAND, NOR and NAND to the OR
# of all eight entries.
set gates {}
for {set sram 0} {$sram < 4} {incr sram} {
  set low [expr {2 * $sram}]
  set high [expr {2 * $sram + 1}]
  lappend gates [list entry_n_$low NAND2 select_$low any_$low]
  lappend gates [list entry_n_$high NAND2 select_$high any_$high]
  lappend gates [list pair_$sram NAND2 entry_n_$low entry_n_$high]
}
lappend gates {half_n_0 NOR2 pair_0 pair_1}
lappend gates {half_n_1 NOR2 pair_2 pair_3}
lappend gates {rpf_any NAND2 half_n_0 half_n_1}
lappend gates {term_n NAND2 valid rpf_any}
lappend gates {result_old_n INV result_old}
lappend gates {result NAND2 result_old_n term_n}

# The order in which the spares are chosen: first the gates at the register,
# then those on the SRAM pins, then the tree between them
set order {result result_old_n term_n}
for {set entry 0} {$entry < 8} {incr entry} {
  lappend order entry_n_$entry
}
lappend order pair_0 pair_1 pair_2 pair_3 half_n_0 half_n_1 rpf_any

# Spares by kind, with their input pins tied low and their output open
set spare_pins {NAND2 {A B} NOR2 {A B} INV {A}}
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_\d+_(nand2|nor2|inv)x1_\d+$} $name -> kind]} {
    continue
  }
  set output [$inst findITerm Y]
  if {[$output getNet] ne "NULL"} {
    continue
  }
  dict lappend free [string toupper $kind] $inst
}
foreach kind {NAND2 NOR2 INV} {
  utl::info FLW 964 "[llength [dict get $free $kind]] free $kind spares"
}

# Timing of the frozen path into the register
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  write_spef $name
  read_spef -corner slow $name
  read_spef -corner fast $name
}

proc report_paths {stage through} {
  set reports $::env(ECO_REPORTS)
  set pins [get_pins $through]
  report_checks -path_delay max -corner slow -through $pins -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup_slow.rpt
  report_checks -path_delay min -corner fast -through $pins -fields {fanout cap slew} -digits 1 > $reports/${stage}_hold_fast.rpt
  report_checks -path_delay max -corner fast -through $pins -digits 1 > $reports/${stage}_setup_fast.rpt
  report_checks -path_delay min -corner slow -through $pins -digits 1 > $reports/${stage}_hold_slow.rpt
  set figures {}
  foreach {corner delay} {slow max fast max slow min fast min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through $pins] 0]
    lappend figures [format "%s %s %.1f" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [expr {[get_property $path slack] * 1.0}]]
  }
  utl::info FLW 965 "$stage, worst slack through [llength $pins] pins: [join $figures {, }] ps"
  set worst_setup [expr {min([worst_slack -max -corner slow], [worst_slack -max -corner fast])}]
  set worst_hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
  utl::info FLW 966 [format "%s, whole design: setup WNS %.1f ps, hold WNS %.1f ps" $stage $worst_setup $worst_hold]
}

extract $reports/frozen.spef
report_paths frozen [list "$result_register/D"]

# Choose each gate's spare: the free one of its kind nearest the pins that
# the gate joins, its inputs' drivers and its outputs' loads, as far as
# they are known. A gate on an SRAM bit goes by that pin alone, since the
# bit arrives last.
global_route -start_incremental

set gate_of {}
set loads {}
foreach gate $gates {
  dict set gate_of [lindex $gate 0] $gate
  foreach input [lrange $gate 2 end] {
    dict lappend loads $input [lindex $gate 0]
  }
}
dict lappend loads result REGISTER

set chosen {}
foreach name $order {
  set gate [dict get $gate_of $name]
  set kind [lindex $gate 1]
  set points {}
  foreach input [lrange $gate 2 end] {
    if {[string match any_* $input]} {
      set points [list [driver_point [dict get $signals $input]]]
      break
    } elseif {[dict exists $signals $input]} {
      lappend points [driver_point [dict get $signals $input]]
    } elseif {[dict exists $chosen $input]} {
      lappend points [pin_point [[dict get $chosen $input] findITerm Y]]
    }
  }
  if {![string match entry_n_* $name]} {
    foreach load [dict get $loads $name] {
      if {$load eq "REGISTER"} {
        lappend points [pin_point [[instance $result_register] findITerm D]]
      } elseif {[dict exists $chosen $load]} {
        lappend points [pin_point [[dict get $chosen $load] findITerm Y]]
      }
    }
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]

  set best ""
  set best_distance 1e12
  foreach inst [dict get $free $kind] {
    lassign [pin_point [$inst findITerm Y]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 967 "no free $kind spare for $name"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set chosen $name $best
}

# Passes of improvement: each gate in turn takes the free spare of its kind,
# or keeps its own, that gives the least wire to all the pins it joins,
# counting the SRAM bit and the register's input twice since they carry
# the late signal.
proc gate_points {name} {
  set gate [dict get $::gate_of $name]
  set points {}
  foreach input [lrange $gate 2 end] {
    if {[dict exists $::signals $input]} {
      set point [driver_point [dict get $::signals $input]]
      lappend points $point
      if {[string match any_* $input]} {
        lappend points $point
      }
    } else {
      lappend points [pin_point [[dict get $::chosen $input] findITerm Y]]
    }
  }
  foreach load [dict get $::loads $name] {
    if {$load eq "REGISTER"} {
      set point [pin_point [[instance $::result_register] findITerm D]]
      lappend points $point $point
    } else {
      set inst [dict get $::chosen $load]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend points [pin_point $iterm]
          break
        }
      }
    }
  }
  return $points
}

proc wire_to {inst points} {
  lassign [pin_point [$inst findITerm Y]] x y
  set length 0
  foreach point $points {
    set length [expr {$length + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
  }
  return $length
}

for {set pass 0} {$pass < 4} {incr pass} {
  set moved 0
  foreach name $order {
    set kind [lindex [dict get $gate_of $name] 1]
    set points [gate_points $name]
    set current [dict get $chosen $name]
    set best $current
    set best_length [wire_to $current $points]
    foreach inst [dict get $free $kind] {
      set length [wire_to $inst $points]
      if {$length < $best_length} {
        set best $inst
        set best_length $length
      }
    }
    if {$best ne $current} {
      dict set free $kind [concat [lsearch -all -inline -not -exact [dict get $free $kind] $best] [list $current]]
      dict set chosen $name $best
      incr moved
    }
  }
  utl::info FLW 969 "pass $pass: $moved gates took another spare"
  if {$moved == 0} {
    break
  }
}

# The spares with their distance to the furthest pin they join
set report [open $reports/spares.txt w]
puts $report [format "%-12s %-6s %-20s %9s  %s" gate kind spare distance joins]
foreach gate $gates {
  lassign $gate name kind
  set spare [dict get $chosen $name]
  lassign [pin_point [$spare findITerm Y]] spare_x spare_y
  set furthest 0
  foreach input [lrange $gate 2 end] {
    if {[dict exists $signals $input]} {
      set point [driver_point [dict get $signals $input]]
    } else {
      set point [pin_point [[dict get $chosen $input] findITerm Y]]
    }
    set furthest [expr {max($furthest, abs($spare_x - [lindex $point 0]) + abs($spare_y - [lindex $point 1]))}]
  }
  puts $report [format "%-12s %-6s %-20s %6.1f um  %s" $name $kind [$spare getName] \
    [ord::dbu_to_microns $furthest] [join [lrange $gate 2 end] ", "]]
}
close $report

# Connect the chosen spares: inputs off their tie, outputs on new nets.
# Spares are dont_touch against repair, which also bars a new connection, so
# the mark is lifted for the edit and set again.
set touched {}
foreach gate $gates {
  lassign $gate name kind
  set inst [dict get $chosen $name]
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block "eco_rpf_any_$name"]
  [$inst findITerm Y] connect $net
  dict set signals $name $net
  dict set touched [$net getName] $net
}
foreach gate $gates {
  lassign $gate name kind
  set inst [dict get $chosen $name]
  foreach pin [dict get $spare_pins $kind] input [lrange $gate 2 end] {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    dict set touched [$tie getName] $tie
    $iterm disconnect
    set net [dict get $signals $input]
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  $inst setDoNotTouch 1
}

# The register takes the new term
set d_pin [[instance $result_register] findITerm D]
$d_pin disconnect
$d_pin connect [dict get $signals result]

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
utl::info FLW 968 "[dict size $touched] nets routed again"

global_route -end_incremental
estimate_parasitics -global_routing
set patch_pins {}
set bit_pins {}
foreach gate $gates {
  set pin "[[dict get $chosen [lindex $gate 0]] getName]/Y"
  lappend patch_pins $pin
  if {[string match entry_n_* [lindex $gate 0]]} {
    lappend bit_pins $pin
  }
}
report_paths global_route $patch_pins
report_paths global_route_bits $bit_pins

detailed_route -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER) \
  -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.log
check_placement

extract $reports/eco.spef
report_paths routed $patch_pins
report_paths routed_bits $bit_pins
write_db $::env(ECO_OUT)
