# mrl_level at the 1333 MHz grade, mode shift: scan shift at 200 MHz (ps, fF)

# Clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they carry 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Ports
# The tester drives and strobes every pin at 40% of the shift period.
# scan_en has no case value in this mode, so that its paths to every scan
# flop and clock gate are timed from its input delay; the functional paths
# are then timed at the shift period too, as in a capture at the tester's
# speed.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n lk_* bist_start scan_en scan_in*}]
set outputs [get_ports {lr_* bist_done bist_fail bist_status scan_out*}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs
