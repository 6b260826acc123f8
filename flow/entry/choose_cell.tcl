# The entry buffer's cell, from the signed-off top without buffers: each
# candidate drives the pin's trunk as a buffer at the pin would, and the
# transition at the root of the tree is read; then each candidate is driven
# by the weakest and the strongest router buffer, and its own delay read.
#
# CHOOSE_LIBS, CHOOSE_NETLIST, CHOOSE_SPEF, CHOOSE_SDC, CHOOSE_CORNER,
# CHOOSE_CELLS, CHOOSE_CLOCKS, CHOOSE_OUT (folder)

foreach lib $::env(CHOOSE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHOOSE_NETLIST)
link_design mrl_top
read_spef $::env(CHOOSE_SPEF)
read_sdc $::env(CHOOSE_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CHOOSE_CORNER)
set cells $::env(CHOOSE_CELLS)
set out $::env(CHOOSE_OUT)
file mkdir $out
set report [open $out/choice_$corner.txt w]

# Transition at each root: with the budgets' BUFx4 on the pin, as the tree
# was built and signed off, and with each candidate
foreach clock $::env(CHOOSE_CLOCKS) {
  set port [get_ports $clock]
  set root [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $root] != 1} {
    error "$clock has [llength $root] loads"
  }
  sta::redirect_string_begin
  report_net -digits 2 [get_nets -of_objects $port]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
    error "no wire capacitance on the net of $clock"
  }
  puts $report [format "root %s %s %s trunk %.2f fF" $corner $clock [get_full_name $root] $wire]
  foreach cell [concat BUFx4 $cells] {
    set_driving_cell -lib_cell ${cell}_ASAP7_75t_R -pin Y $port
    puts $report [format "transition %s %s %s %.1f" $corner $clock $cell [get_property $root slew_max_rise]]
  }
}

# Delay of each candidate, driven by BUFx2 and by BUFx24 across 0.5 fF of
# wire, into a lumped trunk of 15 fF
foreach cell $cells {
  foreach driver {BUFx2 BUFx24} {
    set netlist $out/stage_${cell}_${driver}.v
    set channel [open $netlist w]
    puts $channel "module stage_${cell}_${driver} (input pin, output trunk);"
    puts $channel "  wire entry;"
    puts $channel "  ${driver}_ASAP7_75t_R u_driver (.A(pin), .Y(entry));"
    puts $channel "  ${cell}_ASAP7_75t_R u_entry (.A(entry), .Y(trunk));"
    puts $channel "endmodule"
    close $channel
    read_verilog $netlist
    link_design stage_${cell}_${driver}
    create_clock -name probe -period 1000 [get_ports pin]
    set_propagated_clock [all_clocks]
    set_input_transition 10 [get_ports pin]
    set_load 0.5 [get_nets entry]
    set_load 15 [get_ports trunk]
    set input [get_pins u_entry/A]
    set output [get_pins u_entry/Y]
    puts $report [format "delay %s %s %s %.2f %.2f input %.2f fF transition %.1f" $corner $cell $driver \
      [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}] \
      [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}] \
      [get_property [get_lib_pins -of_objects [get_lib_cells */${cell}_ASAP7_75t_R] -filter "direction == input"] capacitance] \
      [get_property $input slew_max_rise]]
  }
}
close $report
