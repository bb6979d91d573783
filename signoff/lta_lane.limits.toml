kind = "block"
kit = "asap7"
cells = 48000

[limits]
# IR: 3% per rail in all, shared with the top (2.5%) from the drops
# measured at Release 1.0 (lane 0.28%, top 2.11%).
ir_drop_pct = 0.5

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
# From the starting utilization of 54%, on the cell area of Release 1.2's
# RTL with its break entries and filter handshake gating (57.618 x 113.130 um
# = 6,518.3 um2 at 54%).
[[goal]]
figure = "die_area_um2"
max = 6519
