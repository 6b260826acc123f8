# mrl_level at the 1333 MHz grade, timing views for the top level (ps, fF)

# Clock
create_clock -name clk -period 750 [get_ports clk]

# The views serve every mode at the top, so no case analysis is set here.
# There is no port drive, which the model would count into every arc, and no
# derate, which the top applies to the views itself.
