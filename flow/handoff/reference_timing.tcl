# The reference parent at one corner and one mode, timed flat with the
# engine's and the partitions' netlists and parasitics in place, or on the
# engine's Liberty view, at each of a list of points. A point names the
# driver on every data input, the driver on both clock pins and the load on
# every output: DATA_CLOCK_LOAD, as BUFx4_BUFx4_10 (ASAP7 RVT buffers, fF).
# Each point's port groups go to OUT/POINT/MODE_CORNER.ports; with
# READBACK_PINS = 1 each port's slacks, and the transitions and clock
# arrivals that the views' tables are built from, go to .pins beside it.

source [file join [file dirname [info script]] port_groups.tcl]

set handoff $::env(READBACK_HANDOFF)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set flat $::env(READBACK_FLAT)
set points $::env(READBACK_POINTS)
set out $::env(READBACK_OUT)
set with_pins [expr {[info exists ::env(READBACK_PINS)] && $::env(READBACK_PINS) eq "1"}]
set fitting [expr {[info exists ::env(READBACK_FITTING)] ? $::env(READBACK_FITTING) : ""}]
if {[llength $points] == 0} {
  error "no points to time"
}
foreach point $points {
  if {![regexp {^(BUF[A-Za-z0-9]+)_(BUF[A-Za-z0-9]+)_([0-9.]+)$} $point]} {
    error "point $point is not DATA_CLOCK_LOAD"
  }
}

foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
if {$flat} {
  read_verilog $handoff/mrl_level/mrl_level.v
  read_verilog $handoff/mrl_top/mrl_top.v
} else {
  read_liberty $handoff/mrl_top/mrl_top_$corner.lib
}
read_verilog $::env(READBACK_PARENT)
link_design mrl_reference

if {$flat} {
  set spef [expr {$corner eq "FF" ? "min" : "max"}]
  read_spef -path u_engine $handoff/mrl_top/mrl_top.$spef.spef
  set copies [get_cells -filter "ref_name == mrl_level" u_engine/*]
  if {[llength $copies] != 4} {
    error "expected four mrl_level copies, found [llength $copies]"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $handoff/mrl_level/mrl_level.$spef.spef
  }
  # The engine's port nets belong to the parent, and their networks come
  # from the engine's SPEF renamed for it.
  read_spef $::env(READBACK_BOUNDARY_SPEF)

  # Every one of them must have its network there. Behind the clock entry
  # buffers a clock pin's net is too small for its loss to move the
  # arrivals checked below, so the file is checked for each net.
  set given {}
  set channel [open $::env(READBACK_BOUNDARY_SPEF)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*D_NET (\S+) } $line -> name]} {
      dict set given [string map {\\ ""} $name] 1
    }
  }
  close $channel
  set missing {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni {core_branch_clk ring_branch_clk} && ![dict exists $given $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] port nets of the engine without their network: [lrange $missing 0 4]"
  }
}

read_sdc $::env(READBACK_SDC)

# Each of the parent's branches reaches its flops at the engine's mean
# arrival from the clock arrival table, before the parent's derate
set arrivals {}
set channel [open $handoff/mrl_top/mrl_top_clock_arrival.txt]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line clock table_corner early late mean pin
  if {$table_corner ne $corner} continue
  dict set arrivals $clock [list $pin $early $late]
  set buffer [dict get {clk core_branch_buffer ring_clk ring_branch_buffer} $clock]
  set_assigned_delay -cell -from [get_pins $buffer/A] -to [get_pins $buffer/Y] $mean
}
close $channel
if {[dict size $arrivals] != 2} {
  error "the clock arrival table gives [dict size $arrivals] of the 2 clocks at $corner"
}

if {$flat} {
  # What the engine's own constraints of the mode and the partitions' add
  # inside it, as in flat timing
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
  if {$mode in {func bist}} {
    set select [expr {$mode eq "func" ? 1 : 0}]
    set_case_analysis $select [get_pins {u_engine/u_bist.start_q$*/QN}]
    foreach copy $copies {
      set_case_analysis $select [get_pins "[get_full_name $copy]/bist_select\$*/QN"]
    }
  }
} else {
  # The engine's views carry its own derate.
  set_timing_derate -cell_delay -early 1.0 [get_cells u_engine]
  set_timing_derate -cell_delay -late 1.0 [get_cells u_engine]
}

set branches {core_branch_clk ring_branch_clk}
set clock_ports [get_ports {clk ring_clk}]
set data_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [concat $branches clk ring_clk]} {
    lappend data_ports $port
  }
}
set_input_transition 0 [get_ports $branches]

proc pin_slews {pin} {
  set slews {}
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend slews [format %.3f [get_property $pin $property]]
  }
  return $slews
}

foreach point $points {
  lassign [split $point _] data_driver clock_driver load
  set_driving_cell -lib_cell ${data_driver}_ASAP7_75t_R -pin Y $data_ports
  set_driving_cell -lib_cell ${clock_driver}_ASAP7_75t_R -pin Y $clock_ports
  set_load $load [all_outputs]
  file mkdir $out/$point
  set stem $out/$point/${mode}_$corner

  # At the budgets' driver, flat timing here must give the engine's
  # reference registers the arrival of the clock arrival table. A port net
  # whose network did not reach the parent would move them.
  if {$flat && $point eq $fitting} {
    dict for {clock times} $arrivals {
      lassign $times pin early late
      set reference [get_pins -quiet u_engine/$pin]
      if {[llength $reference] != 1} {
        error "no register u_engine/$pin for $clock"
      }
      set ours [list [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
      puts [format "arrival %s %s %.1f %.1f, table %.1f %.1f" $clock $corner {*}$ours $early $late]
      if {abs([lindex $ours 0] - $early) > 0.1 || abs([lindex $ours 1] - $late) > 0.1} {
        error "the engine's $clock reaches $pin at [format %.1f/%.1f {*}$ours] ps, the clock arrival table at $early/$late ps"
      }
    }
  }

  set channel [open $stem.ports w]
  report_port_groups $mode $corner $channel
  close $channel
  report_checks -path_delay min_max -group_path_count 2 -format full_clock_expanded -digits 1 \
    -fields {slew cap} > $stem.ports.rpt

  if {[info exists ::env(READBACK_EXTRA)]} {
    source $::env(READBACK_EXTRA)
  }

  if {$with_pins} {
    set channel [open $stem.pins w]
    report_port_pins $mode $corner $channel
    if {$flat} {
      # The clocks at the engine's reference registers
      set pins {}
      dict for {clock times} $arrivals {
        dict set pins $clock u_engine/[lindex $times 0]
      }
      report_clock_arrivals $corner $channel $pins
    } else {
      # The clocks at the engine's pins, and the transitions there (max rise,
      # max fall, min rise, min fall), by which the views' tables look up
      report_clock_arrivals $corner $channel {clk u_engine/clk ring_clk u_engine/ring_clk}
      foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $branches} continue
        puts $channel [format "transition %s %s %s" $corner $name [pin_slews [get_pins u_engine/$name]]]
      }
    }
    close $channel
  }
}
