# The worst slack of each port group of the partition's four copies, at one
# corner and one mode: timed flat, or on the partition's timing views as the
# top's sign-off times it, both with the same constraints

source [file join [file dirname [info script]] port_groups.tcl]

if {$::env(LEVEL_FLAT)} {
  source [file join [file dirname [info script]] .. common flat_timing.tcl]
} else {
  foreach lib $::env(LEVEL_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(LEVEL_TOP_NETLIST)
  link_design mrl_top
  read_spef $::env(LEVEL_TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}

set channel [open $::env(LEVEL_REPORT) w]
report_level_groups $::env(LEVEL_MODE) $::env(LEVEL_CORNER) $channel $::env(LEVEL_FLAT)
close $channel
