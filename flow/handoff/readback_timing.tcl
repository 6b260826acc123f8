# The engine's ports timed from its Liberty view in the fitting parent, at one
# corner and one mode, with the budgets of the integration notes

source [file join [file dirname [info script]] port_groups.tcl]

set handoff $::env(READBACK_HANDOFF)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $handoff/mrl_top/mrl_top.lef
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_liberty $handoff/mrl_top/mrl_top_$corner.lib
read_verilog $::env(READBACK_PARENT)
link_design mrl_parent
read_sdc $::env(READBACK_SDC)

# The outside flops' clocks take the arrival of the register that the
# engine's port budgets count from, early for hold and late for setup
set found 0
set channel [open $handoff/mrl_top/mrl_top_clock_arrival.txt]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line clock table_corner early late
  if {$table_corner ne $corner} continue
  set outside [dict get {clk clk_outside ring_clk ring_outside} $clock]
  set_clock_latency -min $early [get_clocks $outside]
  set_clock_latency -max $late [get_clocks $outside]
  incr found
}
close $channel
if {$found != 2} {
  error "the clock arrival table gives $found of the 2 clocks at $corner"
}

set channel [open $::env(READBACK_REPORT) w]
report_port_groups $mode $corner $channel
close $channel
report_checks -path_delay min_max -group_path_count 2 -format full_clock_expanded -digits 1 > $::env(READBACK_REPORT).rpt

# Each port's slack and the clocks' arrival at the engine's pins, for the
# views' arcs
if {[info exists ::env(READBACK_PINS)]} {
  set channel [open $::env(READBACK_PINS) w]
  report_port_pins $mode $corner $channel
  report_clock_arrivals $corner $channel {clk u_engine/clk ring_clk u_engine/ring_clk}
  foreach clock {clk ring_clk} {
    puts $channel [format "slew %s %s u_engine/%s %.3f" $corner $clock $clock \
      [get_property [get_pins u_engine/$clock] slew_max_rise]]
  }
  close $channel
}
