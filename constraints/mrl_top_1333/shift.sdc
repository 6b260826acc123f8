# mrl_top at the 1333 MHz grade, scan shift mode (ps, fF)

# Clocks
# The tester drives both clocks at 200 MHz.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 24 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Derates
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The SRAMs have a typical view only, so they get twice the cells' derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# West request port
# In shift the tester drives and strobes every pin at 40% of the period.
set west_inputs [get_ports {w_req_valid w_req_data[*]}]
set_input_delay {*}$core_outside -max 2000 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 2000 [get_ports w_req_credit]
set_output_delay {*}$core_outside -min 0 [get_ports w_req_credit]

# East result port
set east_outputs [get_ports {e_res_valid e_res_data[*]}]
set_output_delay {*}$core_outside -max 2000 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# Ring port
set_input_delay {*}$ring_outside -max 2000 [get_ports {s_ring_in[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {s_ring_in[*]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {s_ring_out[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {s_ring_out[*]}]

# Scan pins, at 40% of their chain's clock period
# Chain 7 holds the ring domain's flops and every other chain is on clk.
set ring_chains {7}
set core_scan_inputs {}
set core_scan_outputs {}
set ring_scan_inputs {}
set ring_scan_outputs {}
for {set chain 0} {$chain < 32} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_inputs "scan_in\[$chain\]"
    lappend ring_scan_outputs "scan_out\[$chain\]"
  } else {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core_outside -max 2000 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 2000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_outside -max 2000 [get_ports $ring_scan_inputs]
set_input_delay {*}$ring_outside -min 0 [get_ports $ring_scan_inputs]
set_output_delay {*}$ring_outside -max 2000 [get_ports $ring_scan_outputs]
set_output_delay {*}$ring_outside -min 0 [get_ports $ring_scan_outputs]

# scan_en has no case value in this mode, so that its paths to every scan
# flop and clock gate are timed from its input delay; the functional paths
# are then timed at the shift period too, as in a capture at the tester's
# speed. It reaches the flops of both domains, and the tester sets it at 40%
# of the period before the next edge of either clock, so it has a delay
# against each clock.
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
# Paired with the other clock's delay, scan_en would fall under the
# crossing bound below, which it does not cross. It keeps the shift period
# there, as against its own clock.
set_max_delay 5000 -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
# The same in the other direction.
set_max_delay 5000 -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]

# Reset pins
# The input delays only name each reset's own clock. Both resets are
# asynchronous at the pins, and the exceptions below time them.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# Each reset pin feeds only its domain's two-flop synchroniser, so the wire
# keeps the functional modes' bound of one core period at speed.
set_max_delay 750 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A hold check on an asynchronous pin has no meaning.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The domains meet only at two-flop synchronisers and at handshake data that
# is held steady while req is raised, so the wire keeps the functional modes'
# bound of one core period at speed.
set_max_delay 750 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound in the other direction.
set_max_delay 750 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
