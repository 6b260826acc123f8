# Rhyolite-MRL level partition (mrl_level): the specification's limits.
# Port budgets are the team's and stand in the partition's own configuration.
kind = "block"
kit = "asap7"

# Ceiling: twice the partition's estimate of 22,000 cells.
cells = 44000

[limits]
# The partition's share of the 3% per rail.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Each SRAM is assumed to draw 2 mW.
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.024]

# Partition outline at RTL freeze: 147.31 x 129.6 um, from 53% utilisation.
[[goal]]
figure = "die_area_um2"
max = 19092
