# mrl_level at the 1333 MHz grade, mode func: lookups and updates at 1.333 GHz (ps, fF)

# Clock
create_clock -name clk -period 750 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they carry 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# Mode
# Scan is idle in functional use, so every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The BIST mux select register holds the SRAM inputs on the functional side.
# Its flop has only an inverted output, so QN = 1 means the select is 0.
set_case_analysis 1 [get_pins {bist_select$*/QN}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Spine interface
# Both sides register every port. Each side gets half of the period less the
# setup uncertainty, (750 - 24) / 2 = 363 ps, counted from the mean clock
# arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_inputs [get_ports {rst_n lk_* bist_start}]
set spine_outputs [get_ports {lr_* bist_done bist_fail bist_status}]
set_input_delay {*}$outside -max 363 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 363 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Scan pins, at 40% of their clock's period
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 300 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 300 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
