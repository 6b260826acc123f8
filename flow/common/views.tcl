# Timing view of the routed partition at one corner, and its abstract
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The clocks' arrival at named registers, with the views' constraints
if {[info exists ::env(VIEW_ARRIVAL)]} {
  source [file join [file dirname [info script]] .. handoff port_groups.tcl]
  set channel [open $::env(VIEW_ARRIVAL) w]
  report_clock_arrivals $::env(VIEW_CORNER) $channel $::env(VIEW_ARRIVAL_PINS)
  close $channel
}

write_timing_model -library_name $::env(VIEW_CELL)_$::env(VIEW_CORNER) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
