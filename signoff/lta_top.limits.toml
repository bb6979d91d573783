kind = "block"
kit = "asap7"
cells = 32000

[limits]
# IR: 3% per rail in all, shared with the lane (0.5%) from the drops
# measured at Release 1.0 (lane 0.28%, top 2.11%).
ir_drop_pct = 2.5

[timing]
max_delay_ns = 0.8888

# CLOCKS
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
name = "trace_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# LANE INPUTS, SOUTH EDGE
[[timing.port]]
name = "rx_data_*"
modes = ["func"]
input_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rx_valid_*"
modes = ["func"]
input_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# TRACE PORT, NORTH EDGE
[[timing.port]]
name = "trace_data*"
modes = ["func"]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "trace_valid"
modes = ["func"]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "trace_ready"
modes = ["func"]
input_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# TRIGGER, WEST EDGE
[[timing.port]]
name = "trig_out"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "arm_in"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# APB, WEST EDGE
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SCAN, WEST EDGE
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeregfile_32x46 = 2.0, fakeram_256x64 = 5.0, fakeregfile_128x64 = 5.0 }

# THROUGHPUT
[[goal]]
figure = "bench_lane_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_trace_records_per_cycle"
min = 1.0

# OUTLINE
# From the starting utilization of 52% over top cells, SRAMs and lanes, on
# the cell area of Release 1.2's RTL and its lanes, with the break entries
# and filter handshake gating (519.156 x 220.320 um = 114,380.5 um2 at 52%).
[[goal]]
figure = "die_area_um2"
max = 114381
