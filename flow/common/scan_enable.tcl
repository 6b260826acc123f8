# scan_en in shift mode: every SE pin of a scan flop or clock gate must be
# timed from the port, and meet setup and hold. Runs on a level alone or
# flat, with the top's netlist and each partition copy's parasitics.
#
# SCAN_LIBS: Liberty of the corner; SCAN_NETLISTS: netlists, partition first;
# SCAN_TOP: top module; SCAN_SPEF: the top module's SPEF; SCAN_LEVEL_SPEF:
# the partition's SPEF for each copy in a flat run; SCAN_SDC: shift
# constraints; SCAN_CORNER: name in the summary; SCAN_REPORT: report prefix

foreach lib $::env(SCAN_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SCAN_TOP)

read_spef $::env(SCAN_SPEF)
if {[info exists ::env(SCAN_LEVEL_SPEF)]} {
  foreach copy [get_cells -filter "ref_name == mrl_level" *] {
    read_spef -path [get_full_name $copy] $::env(SCAN_LEVEL_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]

# SE pins of the scan flops and clock gates
set se_pins {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[string match SDF* $master] || [string match ICG* $master]} {
    set pin [get_pins -quiet "[get_full_name $cell]/SE"]
    if {[llength $pin] != 1} {
      error "no SE pin on [get_full_name $cell] ($master)"
    }
    lappend se_pins [get_full_name $pin]
  }
}
if {[llength $se_pins] == 0} {
  error "no scan flop or clock gate in the design"
}

# One path from scan_en to each endpoint it reaches
set summary {}
set failures 0
set report $::env(SCAN_REPORT)
foreach delay {max min} check {setup hold} {
  set paths [find_timing_paths -path_delay $delay -from [get_ports scan_en] \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set timed {}
  set worst ""
  set worst_pin ""
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    dict set timed $pin $slack
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  set untimed 0
  foreach pin $se_pins {
    if {![dict exists $timed $pin]} {
      if {$untimed < 5} {
        puts "untimed from scan_en ($check): $pin"
      }
      incr untimed
    }
  }
  report_checks -path_delay $delay -from [get_ports scan_en] -format full_clock_expanded -digits 1 \
    > $report.$check.rpt
  if {$worst eq "" || $untimed > 0 || $worst < 0} {
    incr failures
  }
  if {$worst eq ""} {
    lappend summary "$check no path"
  } else {
    lappend summary [format "%s %.1f ps at %s, %d of %d SE pins timed, %d endpoints" $check $worst $worst_pin \
      [expr {[llength $se_pins] - $untimed}] [llength $se_pins] [dict size $timed]]
  }
}

set line "scan_en shift $::env(SCAN_CORNER): [join $summary {; }]"
set channel [open $report.txt w]
puts $channel $line
close $channel
puts $line
if {$failures > 0} {
  error "scan_en is not timed to every SE pin, or misses setup or hold"
}
