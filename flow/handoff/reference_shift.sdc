# Reference parent of the engine, scan shift mode: the tester drives and
# strobes every pin at 40% of the 5.0 ns period, from the parent's own flops
# (ps)

# Clocks
# Each clock also enters at the port of the parent's own branch, so the
# parent's flops share no clock path with the engine.
create_clock -name clk -period 5000 [get_ports {clk core_branch_clk}]
create_clock -name ring_clk -period 5000 [get_ports {ring_clk ring_branch_clk}]
set_propagated_clock [get_clocks {clk ring_clk}]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The tester runs both clocks at 200 MHz, so a pin timed against one clock
# meets the other domain's flops a period later, as the engine's own shift
# constraints take it. Only scan_en reaches both domains. No hold check
# between the clocks, as in the engine's constraints.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The parent's flops
set core_launch [list -clock clk -reference_pin [get_pins core_launch/CLK]]
set core_capture [list -clock clk -reference_pin [get_pins core_capture/CLK]]
set ring_launch [list -clock ring_clk -reference_pin [get_pins ring_launch/CLK]]
set ring_capture [list -clock ring_clk -reference_pin [get_pins ring_capture/CLK]]

# Scan pins
# Chain 7 holds the ring domain's flops and every other chain is on clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 32} {incr chain} {
  if {$chain != 7} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core_launch -max 2000 [get_ports $core_scan_inputs]
set_input_delay {*}$core_launch -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_capture -max 2000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_capture -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_launch -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_launch -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_capture -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_capture -min 0 [get_ports {scan_out[7]}]

# scan_en has no case value, as in the engine's own shift constraints, and
# the tester sets it against each clock
set_input_delay {*}$core_launch -max 2000 [get_ports scan_en]
set_input_delay {*}$core_launch -min 0 [get_ports scan_en]
set_input_delay {*}$ring_launch -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_launch -min 0 -add_delay [get_ports scan_en]

# Functional ports, strobed as the scan pins
set_input_delay {*}$core_launch -max 2000 [get_ports {w_req_valid w_req_data[*]}]
set_input_delay {*}$core_launch -min 0 [get_ports {w_req_valid w_req_data[*]}]
set_output_delay {*}$core_capture -max 2000 [get_ports {w_req_credit e_res_valid e_res_data[*]}]
set_output_delay {*}$core_capture -min 0 [get_ports {w_req_credit e_res_valid e_res_data[*]}]
set_input_delay {*}$ring_launch -max 2000 [get_ports {s_ring_in[*]}]
set_input_delay {*}$ring_launch -min 0 [get_ports {s_ring_in[*]}]
set_output_delay {*}$ring_capture -max 2000 [get_ports {s_ring_out[*]}]
set_output_delay {*}$ring_capture -min 0 [get_ports {s_ring_out[*]}]
