# Parent of the engine, scan shift mode: the tester drives and strobes every
# pin at 40% of the 5.0 ns period (ps, fF)

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_propagated_clock [get_clocks {clk ring_clk}]
# Outside flops on the engine's clock arrival, as in the functional mode
create_clock -name clk_outside -period 5000
create_clock -name ring_outside -period 5000
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The tester runs both clocks at 200 MHz, so a pin timed against one clock
# meets the other domain's flops a period later, as the engine's own shift
# constraints take it. Only scan_en reaches both domains. No hold check
# between the clocks, as in the engine's constraints.
set_false_path -hold -from [get_clocks {clk clk_outside}] -to [get_clocks {ring_clk ring_outside}]
# The same in the other direction.
set_false_path -hold -from [get_clocks {ring_clk ring_outside}] -to [get_clocks {clk clk_outside}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The engine's views carry its own derate, so its arcs take none here.
set_timing_derate -cell_delay -early 1.0 [get_cells u_engine]
set_timing_derate -cell_delay -late 1.0 [get_cells u_engine]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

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
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set ring_scan_inputs [get_ports {scan_in[7]}]
set ring_scan_outputs [get_ports {scan_out[7]}]
set_input_delay -clock clk_outside -max 2000 $core_scan_inputs
set_input_delay -clock clk_outside -min 0 $core_scan_inputs
set_output_delay -clock clk_outside -max 2000 $core_scan_outputs
set_output_delay -clock clk_outside -min 0 $core_scan_outputs
set_input_delay -clock ring_outside -max 2000 $ring_scan_inputs
set_input_delay -clock ring_outside -min 0 $ring_scan_inputs
set_output_delay -clock ring_outside -max 2000 $ring_scan_outputs
set_output_delay -clock ring_outside -min 0 $ring_scan_outputs
# scan_en has no case value, as in the engine's own shift constraints, and
# the tester sets it against each clock
set_input_delay -clock clk_outside -max 2000 [get_ports scan_en]
set_input_delay -clock clk_outside -min 0 [get_ports scan_en]
set_input_delay -clock ring_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay -clock ring_outside -min 0 -add_delay [get_ports scan_en]

# Functional ports, strobed as the scan pins
set_input_delay -clock clk_outside -max 2000 [get_ports {w_req_valid w_req_data[*]}]
set_input_delay -clock clk_outside -min 0 [get_ports {w_req_valid w_req_data[*]}]
set_output_delay -clock clk_outside -max 2000 [get_ports {w_req_credit e_res_valid e_res_data[*]}]
set_output_delay -clock clk_outside -min 0 [get_ports {w_req_credit e_res_valid e_res_data[*]}]
set_input_delay -clock ring_outside -max 2000 [get_ports {s_ring_in[*]}]
set_input_delay -clock ring_outside -min 0 [get_ports {s_ring_in[*]}]
set_output_delay -clock ring_outside -max 2000 [get_ports {s_ring_out[*]}]
set_output_delay -clock ring_outside -min 0 [get_ports {s_ring_out[*]}]
