# Rhyolite-MRL level partition (mrl_level) at the 1333 MHz speed grade: the
# specification's limits. The grade keeps release 1.1's function, outline
# and test, and runs the core clock at 0.75 ns.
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
# The 2 mW assumed for each SRAM at 1.25 GHz, scaled to 1.333 GHz.
macro_mw.fakeram_256x64 = 2.14
macro_mw.fakeram7_64x256 = 2.14

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.75
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.024]

# The grade keeps the partition's outline of 147.31 x 129.6 um.
[[goal]]
figure = "die_area_um2"
max = 19092
