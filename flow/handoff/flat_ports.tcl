# Flat timing of one mode and corner, as the flat timing step runs it, with
# the worst slack of each port group, and each clock's reference register
# (early and late arrival) and mean arrival

source [file join [file dirname [info script]] port_groups.tcl]
source [file join [file dirname [info script]] .. common flat_timing.tcl]

set channel [open $::env(FLAT_REPORT).ports w]
report_port_groups $::env(FLAT_MODE) $::env(FLAT_CORNER) $channel
foreach clock {clk ring_clk} {
  set reference [dict get [at_mean_arrival $clock] -reference_pin]
  set line [format "arrival %s %s %s %.1f %.1f %.1f %s" $::env(FLAT_MODE) $::env(FLAT_CORNER) $clock \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] \
    [mean_clock_arrival $clock] [get_full_name $reference]]
  puts $line
  puts $channel $line
}
close $channel

# Each port's slack, from which the engine's views take their port arcs.
# A parent's flops share the engine's clock path only above its clock pins,
# so the credit for the path that a launching register shares with the
# reference register must not reach the output arcs.
set sta_crpr_enabled 0
set channel [open $::env(FLAT_REPORT).pins w]
report_port_pins $::env(FLAT_MODE) $::env(FLAT_CORNER) $channel
close $channel
