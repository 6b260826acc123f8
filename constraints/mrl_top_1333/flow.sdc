# mrl_top at the 1333 MHz grade, constraints of the layout flow (ps, fF)

# The functional constraints, with the scan enable and the BIST select left
# free, so that repair sees the paths of every mode: the BIST engines' paths
# to the SRAM pins and the scan paths need hold buffers too.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins {u_bist.start_q$*/QN}]

# scan_en changes only between shift and capture, with the clocks stopped,
# and the shift mode times its setup at the 5 ns shift period from the pin's
# input delay of 40%. Here only its hold is checked, so that repair builds
# its tree across the die without chasing the 750 ps of the core clock or
# the bound of the ring crossing.
set_false_path -setup -from [get_ports scan_en]
