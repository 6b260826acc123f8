# Repair step of the 1333 MHz grade top's routed-database ECO: the project's
# west input step (ECO_WEST), then hold repair as in eco_repair.tcl
source $::env(ECO_WEST)
repair_timing -hold -hold_missed_only -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
