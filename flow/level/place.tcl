# After global placement
source $::env(COMMON_FLOW)/scan_stitch.tcl

# scan_en is held by case analysis, so only -case_ports gives it a tree.
estimate_parasitics -placement
repair_design -case_ports

# The hash outputs cross the channel to the upper subtables' address pins,
# where the BIST muxes are held, and placement alone can leave a weak full
# adder driving that wire. Setup is repaired here so that the placed timing
# shows the design rather than that one cell.
repair_timing -setup

source $::env(COMMON_FLOW)/place_report.tcl

source $::env(COMMON_FLOW)/spares.tcl
