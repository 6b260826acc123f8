# mrl_top at the 1333 MHz grade, timing views for the router (ps, fF)

# Clocks
create_clock -name clk -period 750 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# The views serve every mode, so no case analysis is set here. There is no
# port drive, which the model would count into every arc, and no derate,
# which the router applies to the views itself.
