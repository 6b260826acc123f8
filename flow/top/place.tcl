# After global placement: BIST muxes to their SRAM pins, scan chains, and
# the scan_en tree
source $::env(TOP_FLOW)/sram_inputs.tcl
source $::env(TOP_FLOW)/scan_stitch.tcl

# The modes hold scan_en constant, which hides its net from repair, so the
# case analysis is lifted while its buffer tree is built and then restored.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

source $::env(COMMON_FLOW)/spares.tcl
