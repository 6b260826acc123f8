# Reference parent of the engine at the 1333 MHz grade, functional mode: the
# port budgets of the integration notes, counted from the parent's own flops
# (ps)

# Clocks
# Each clock also enters at the port of the parent's own branch, so the
# parent's flops share no clock path with the engine.
create_clock -name clk -period 750 [get_ports {clk core_branch_clk}]
create_clock -name ring_clk -period 4000 [get_ports {ring_clk ring_branch_clk}]
set_propagated_clock [get_clocks {clk ring_clk}]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_groups -asynchronous -group clk -group ring_clk

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
set_case_analysis 0 [get_ports scan_en]

# The parent's flops
set core_launch [list -clock clk -reference_pin [get_pins core_launch/CLK]]
set core_capture [list -clock clk -reference_pin [get_pins core_capture/CLK]]
set ring_launch [list -clock ring_clk -reference_pin [get_pins ring_launch/CLK]]
set ring_capture [list -clock ring_clk -reference_pin [get_pins ring_capture/CLK]]

# West request port
set_input_delay {*}$core_launch -max 520 [get_ports {w_req_valid w_req_data[*]}]
set_input_delay {*}$core_launch -min 0 [get_ports {w_req_valid w_req_data[*]}]
set_output_delay {*}$core_capture -max 520 [get_ports w_req_credit]
set_output_delay {*}$core_capture -min 0 [get_ports w_req_credit]

# East result port
set_output_delay {*}$core_capture -max 360 [get_ports {e_res_valid e_res_data[*]}]
set_output_delay {*}$core_capture -min 0 [get_ports {e_res_valid e_res_data[*]}]

# Ring port
set_input_delay {*}$ring_launch -max 1600 [get_ports {s_ring_in[*]}]
set_input_delay {*}$ring_launch -min 0 [get_ports {s_ring_in[*]}]
set_output_delay {*}$ring_capture -max 1600 [get_ports {s_ring_out[*]}]
set_output_delay {*}$ring_capture -min 0 [get_ports {s_ring_out[*]}]
