# Repair step of the routed-database ECO (flow/common/eco_hold.tcl), in the
# router's own options: hold ends under the margin are mended, and ends that
# already meet it get no padding.
repair_timing -hold -hold_missed_only -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
