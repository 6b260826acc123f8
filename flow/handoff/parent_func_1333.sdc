# Parent of the engine at the 1333 MHz grade, functional mode: the port
# budgets of the integration notes (ps, fF)

# Clocks
create_clock -name clk -period 750 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_propagated_clock [get_clocks {clk ring_clk}]
# The flops outside the engine run on the engine's own clock arrival, the
# insertion delay that the router's tree is balanced to. The read-back sets
# these clocks' latency from the hand-off's clock arrival table.
create_clock -name clk_outside -period 750
create_clock -name ring_outside -period 4000
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_groups -asynchronous -group {clk clk_outside} -group {ring_clk ring_outside}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The engine's views carry its own derate, so its arcs take none here.
set_timing_derate -cell_delay -early 1.0 [get_cells u_engine]
set_timing_derate -cell_delay -late 1.0 [get_cells u_engine]

# Mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# West request port
set_input_delay -clock clk_outside -max 520 [get_ports {w_req_valid w_req_data[*]}]
set_input_delay -clock clk_outside -min 0 [get_ports {w_req_valid w_req_data[*]}]
set_output_delay -clock clk_outside -max 520 [get_ports w_req_credit]
set_output_delay -clock clk_outside -min 0 [get_ports w_req_credit]

# East result port
set_output_delay -clock clk_outside -max 360 [get_ports {e_res_valid e_res_data[*]}]
set_output_delay -clock clk_outside -min 0 [get_ports {e_res_valid e_res_data[*]}]

# Ring port
set_input_delay -clock ring_outside -max 1600 [get_ports {s_ring_in[*]}]
set_input_delay -clock ring_outside -min 0 [get_ports {s_ring_in[*]}]
set_output_delay -clock ring_outside -max 1600 [get_ports {s_ring_out[*]}]
set_output_delay -clock ring_outside -min 0 [get_ports {s_ring_out[*]}]
