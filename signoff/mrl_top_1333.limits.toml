# Rhyolite-MRL top level (mrl_top) at the 1333 MHz speed grade: the
# specification's limits. The grade keeps release 1.1's function, outline,
# pins and test, and runs the core clock at 0.75 ns.
kind = "block"
kit = "asap7"

# Ceiling on the top's own cells: twice the spine's estimate of 13,000.
# The level partitions are hardened blocks and count at their own level.
cells = 26000

[limits]
# 3% per rail in total, shared out as 2.0% at the top and 1.0% in a partition.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The 2 mW assumed for each SRAM at 1.25 GHz, scaled to 1.333 GHz.
macro_mw.fakeram_256x64 = 2.14

# Clocks. Functional and memory BIST modes run the core at 1.333 GHz and the
# ring at 250 MHz; scan shift runs every clock at 200 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.75
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.024]

# Port budgets. The parser's and the replication engine's delays are wire
# across the ingress pipeline and do not shrink with the clock, so the
# external shares stay at 520 ps and 360 ps, which leaves the engine 230 ps
# and 390 ps of the 750 ps period.
[[timing.port]]
name = ["w_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["e_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["s_ring_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Scan pins at 40% of the shift period; in the functional modes a scan
# port that is given a delay is held to the same share of its clock.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# In scan shift the tester drives and strobes every other pin alike.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads of every port, in every mode.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput with updates at the full rate: 1.29 G lookups/s at 1.333 GHz.
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 968

# Latency from acceptance to result, without contention.
[[goal]]
figure = "bench_lookup_latency_cycles"
max = 14

# Memory BIST over all 32 macros, in core cycles.
[[goal]]
figure = "bench_bist_cycles"
max = 49999

# The grade keeps the engine's outline, a 306.45 um square, so that it
# drops into the router's floorplan in place of release 1.1.
[[goal]]
figure = "die_area_um2"
max = 93912
