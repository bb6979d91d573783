kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 0.8888

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.5515
uncertainty_ns = [0.008, 0.0466]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 3.0 }

[[goal]]
figure = "bench_lane_words_per_cycle"
min = 1.0

# OUTLINE
# From the starting utilization of 54%, fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 6340
