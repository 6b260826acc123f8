# The reference parent at one corner, mode, input driver and output load,
# timed flat with the engine's and the partitions' netlists and parasitics in
# place, or on the engine's Liberty view

source [file join [file dirname [info script]] port_groups.tcl]

set handoff $::env(READBACK_HANDOFF)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set flat $::env(READBACK_FLAT)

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

}

read_sdc $::env(READBACK_SDC)

# Drivers and loads
set branches {core_branch_clk ring_branch_clk}
set engine_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $branches} {
    lappend engine_inputs $port
  }
}
set_driving_cell -lib_cell $::env(READBACK_DRIVER) -pin Y $engine_inputs
set_input_transition 0 [get_ports $branches]
set_load $::env(READBACK_LOAD) [all_outputs]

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

# At the budgets' driver, flat timing here must give the engine's reference
# registers the arrival of the clock arrival table. A port net whose network
# did not reach the parent would move them.
if {$flat && $::env(READBACK_ARRIVAL_CHECK)} {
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

if {$flat} {
  # What the engine's own constraints of the mode and the partitions' add
  # inside it, as in flat timing
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
  if {$mode eq "func"} {
    set_case_analysis 1 [get_pins {u_engine/u_bist.start_q$*/QN}]
    foreach copy $copies {
      set_case_analysis 1 [get_pins "[get_full_name $copy]/bist_select\$*/QN"]
    }
  }
} else {
  # The engine's views carry its own derate.
  set_timing_derate -cell_delay -early 1.0 [get_cells u_engine]
  set_timing_derate -cell_delay -late 1.0 [get_cells u_engine]
}

set channel [open $::env(READBACK_REPORT) w]
report_port_groups $mode $corner $channel
close $channel
report_checks -path_delay min_max -group_path_count 2 -format full_clock_expanded -digits 1 > $::env(READBACK_REPORT).rpt
