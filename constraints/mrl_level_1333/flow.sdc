# mrl_level at the 1333 MHz grade, constraints of the layout flow (ps, fF)

# The functional constraints, with the scan enable and the BIST select left
# free, so that repair sees the paths of every mode: the BIST engines' paths
# to the SRAM pins and the scan paths need hold buffers too.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins {bist_select$*/QN}]
