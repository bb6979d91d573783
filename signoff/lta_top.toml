include = "signoff/lta_top.limits.toml"
design = "designs/lta_top.json"

# The routed lane's timing views, which the top's flow reads from its
# tree onward; the early run before routing takes the placed lane's
# (-D lane_views=build/lta_lane).
[vars]
lane_views = "build/lta_lane/final"

[files]
synth = "build/lta_top/1_synth.v"
odb = "build/lta_top/6_final.odb"
gds = "build/lta_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lta_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lta_top.shift.sdc"]

# SHIFT CLOCKS OF THE LANES' RX CHAINS
# In shift each lane's rx_clk pin carries scan_clk through the lane's own
# mux, as a clock of its own at that pin (constraints, section LANE RX
# CHAINS), with scan_clk's period and uncertainty.
[[timing.clock]]
name = "scan_clk_rx_*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORT BUDGETS
# Drivers and loads for the ports that the specification's entries leave
# out (clocks, resets, scan and test pins).
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# In shift mode the tester drives and strobes the functional pins on
# scan_clk, with the scan budget.
[[timing.port]]
name = "rx_data_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "rx_valid_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "rx_clk_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "trace_data*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "trace_valid"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "trace_ready"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "trig_out"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "arm_in"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# MACROS
[[macro]]
name = "lta_lane"
# The abstract that the top's layout was made with. The top's database
# keeps the lane master of its floorplan, which reads the placed lane's
# abstract, and a later read_lef does not replace it. The routed lane's
# abstract reaches 0.27 um further east, and the merged GDS is judged by
# drc and lvs.
lef = "build/lta_lane/lta_lane.lef"
gds = "build/lta_lane/6_final.gds"
lib = { slow = "$lane_views/lta_lane_SS.lib", typical = "$lane_views/lta_lane_TT.lib", fast = "$lane_views/lta_lane_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = "tb/models/fakeregfile_64x64.v"

[[macro]]
name = "fakeregfile_32x46"
model = "tb/models/fakeregfile_32x46.v"

[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.v"

[[macro]]
name = "fakeregfile_128x64"
model = "tb/models/fakeregfile_128x64.v"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB address is a byte address and bits 1:0 are ignored (Isaac-LTA interface, top-level APB map)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock branches"

# CROSSINGS
# Each lane synchronizes its own raw resets; the lane's sign-off checks
# the chains behind these pins.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_*"]
to = ["u_lane*.core_rst_n", "u_lane*.rx_rst_n"]
modes = ["func"]
reason = "raw resets into the lane partitions, which synchronize them behind their pins"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "trace_rst_n", "presetn"]
modes = ["func"]
reason = "raw resets, asserted asynchronously and released by the reset synchronizer of each domain"

[[crossing]]
scheme = "reset"
from = ["u_formatter.u_read.u_reset.retime2", "u_formatter.u_read.u_reset.stage2", "u_formatter.u_write_reset.retime2", "u_formatter.u_write_reset.stage2"]
modes = ["func"]
reason = "a trace FIFO side's in-reset status, synchronized into the other side so that the reader sees its writer in reset"

[[crossing]]
scheme = "reset"
from = ["u_apb.u_apb_reset_sync.retime2", "u_apb.u_apb_reset_sync.stage2"]
modes = ["func"]
reason = "the APB bridge's pclk half in-reset status, synchronized into the core half, which holds while it sees the pclk half in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_formatter.write_gray", "u_formatter.u_read.read_gray", "u_formatter.publish_pointer[7]"]
reason = "trace FIFO pointers in Gray code; the published pointer's top bit is also the Gray code's top bit, which synthesis merged"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle", "u_apb.answer_toggle", "u_apb.request_cancel"]
reason = "APB bridge request and answer toggles and the request cancel, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_write", "u_apb.request_wdata"]
reason = "request held in pclk registers from the request toggle until the answer toggle returns; core_clk takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.answer_rdata", "u_apb.answer_error"]
reason = "answer held in core_clk registers until the next request; pclk takes it on the synchronized answer toggle"

# IR FEED POINTS
# Package bumps in the checkerboard of flow/scripts/bump_map.tcl (one of
# each rail per 2,469 um2), as points on the M7 straps of the bump's rail
# under each 16 um opening. Written by scripts/bump_sources.tcl from the
# top's power grid (Release 1.2's third layout, top-release-10).
[power]
sources.VDD = [["M7", 24.243, 12.360], ["M7", 24.243, 18.360], ["M7", 24.243, 24.360], ["M7", 18.475, 12.360], ["M7", 18.475, 18.360], ["M7", 18.475, 24.360], ["M7", 12.707, 12.360], ["M7", 12.707, 18.360], ["M7", 12.707, 24.360], ["M7", 93.459, 12.360], ["M7", 93.459, 18.360], ["M7", 93.459, 24.360], ["M7", 87.691, 12.360], ["M7", 87.691, 18.360], ["M7", 87.691, 24.360], ["M7", 81.923, 12.360], ["M7", 81.923, 18.360], ["M7", 81.923, 24.360], ["M7", 162.675, 12.360], ["M7", 162.675, 18.360], ["M7", 162.675, 24.360], ["M7", 156.907, 12.360], ["M7", 156.907, 18.360], ["M7", 156.907, 24.360], ["M7", 151.139, 12.360], ["M7", 151.139, 18.360], ["M7", 151.139, 24.360], ["M7", 231.891, 12.360], ["M7", 231.891, 18.360], ["M7", 231.891, 24.360], ["M7", 226.123, 12.360], ["M7", 226.123, 18.360], ["M7", 226.123, 24.360], ["M7", 220.355, 12.360], ["M7", 220.355, 18.360], ["M7", 220.355, 24.360], ["M7", 301.107, 12.360], ["M7", 301.107, 18.360], ["M7", 301.107, 24.360], ["M7", 295.339, 12.360], ["M7", 295.339, 18.360], ["M7", 295.339, 24.360], ["M7", 289.571, 12.360], ["M7", 289.571, 18.360], ["M7", 289.571, 24.360], ["M7", 370.323, 12.360], ["M7", 370.323, 18.360], ["M7", 370.323, 24.360], ["M7", 364.555, 12.360], ["M7", 364.555, 18.360], ["M7", 364.555, 24.360], ["M7", 358.787, 12.360], ["M7", 358.787, 18.360], ["M7", 358.787, 24.360], ["M7", 439.539, 12.360], ["M7", 439.539, 18.360], ["M7", 439.539, 24.360], ["M7", 433.771, 12.360], ["M7", 433.771, 18.360], ["M7", 433.771, 24.360], ["M7", 428.003, 12.360], ["M7", 428.003, 18.360], ["M7", 428.003, 24.360], ["M7", 508.755, 12.360], ["M7", 508.755, 18.360], ["M7", 508.755, 24.360], ["M7", 502.987, 12.360], ["M7", 502.987, 18.360], ["M7", 502.987, 24.360], ["M7", 497.219, 12.360], ["M7", 497.219, 18.360], ["M7", 497.219, 24.360], ["M7", 58.851, 49.080], ["M7", 58.851, 55.080], ["M7", 58.851, 61.080], ["M7", 53.083, 49.080], ["M7", 53.083, 55.080], ["M7", 53.083, 61.080], ["M7", 47.315, 49.080], ["M7", 47.315, 55.080], ["M7", 47.315, 61.080], ["M7", 128.067, 49.080], ["M7", 128.067, 55.080], ["M7", 128.067, 61.080], ["M7", 122.299, 49.080], ["M7", 122.299, 55.080], ["M7", 122.299, 61.080], ["M7", 116.531, 49.080], ["M7", 116.531, 55.080], ["M7", 116.531, 61.080], ["M7", 197.283, 49.080], ["M7", 197.283, 55.080], ["M7", 197.283, 61.080], ["M7", 191.515, 49.080], ["M7", 191.515, 55.080], ["M7", 191.515, 61.080], ["M7", 185.747, 49.080], ["M7", 185.747, 55.080], ["M7", 185.747, 61.080], ["M7", 266.499, 49.080], ["M7", 266.499, 55.080], ["M7", 266.499, 61.080], ["M7", 260.731, 49.080], ["M7", 260.731, 55.080], ["M7", 260.731, 61.080], ["M7", 254.963, 49.080], ["M7", 254.963, 55.080], ["M7", 254.963, 61.080], ["M7", 335.715, 49.080], ["M7", 335.715, 55.080], ["M7", 335.715, 61.080], ["M7", 329.947, 49.080], ["M7", 329.947, 55.080], ["M7", 329.947, 61.080], ["M7", 324.179, 49.080], ["M7", 324.179, 55.080], ["M7", 324.179, 61.080], ["M7", 404.931, 49.080], ["M7", 404.931, 55.080], ["M7", 404.931, 61.080], ["M7", 399.163, 49.080], ["M7", 399.163, 55.080], ["M7", 399.163, 61.080], ["M7", 393.395, 49.080], ["M7", 393.395, 55.080], ["M7", 393.395, 61.080], ["M7", 474.147, 49.080], ["M7", 474.147, 55.080], ["M7", 474.147, 61.080], ["M7", 468.379, 49.080], ["M7", 468.379, 55.080], ["M7", 468.379, 61.080], ["M7", 462.611, 49.080], ["M7", 462.611, 55.080], ["M7", 462.611, 61.080], ["M7", 24.243, 85.800], ["M7", 24.243, 91.800], ["M7", 24.243, 97.800], ["M7", 18.475, 85.800], ["M7", 18.475, 91.800], ["M7", 18.475, 97.800], ["M7", 12.707, 85.800], ["M7", 12.707, 91.800], ["M7", 12.707, 97.800], ["M7", 93.459, 85.800], ["M7", 93.459, 91.800], ["M7", 93.459, 97.800], ["M7", 87.691, 85.800], ["M7", 87.691, 91.800], ["M7", 87.691, 97.800], ["M7", 81.923, 85.800], ["M7", 81.923, 91.800], ["M7", 81.923, 97.800], ["M7", 162.675, 85.800], ["M7", 162.675, 91.800], ["M7", 162.675, 97.800], ["M7", 156.907, 85.800], ["M7", 156.907, 91.800], ["M7", 156.907, 97.800], ["M7", 151.139, 85.800], ["M7", 151.139, 91.800], ["M7", 151.139, 97.800], ["M7", 231.891, 85.800], ["M7", 231.891, 91.800], ["M7", 231.891, 97.800], ["M7", 226.123, 85.800], ["M7", 226.123, 91.800], ["M7", 226.123, 97.800], ["M7", 220.355, 85.800], ["M7", 220.355, 91.800], ["M7", 220.355, 97.800], ["M7", 301.107, 85.800], ["M7", 301.107, 91.800], ["M7", 301.107, 97.800], ["M7", 295.339, 85.800], ["M7", 295.339, 91.800], ["M7", 295.339, 97.800], ["M7", 289.571, 85.800], ["M7", 289.571, 91.800], ["M7", 289.571, 97.800], ["M7", 370.323, 85.800], ["M7", 370.323, 91.800], ["M7", 370.323, 97.800], ["M7", 364.555, 85.800], ["M7", 364.555, 91.800], ["M7", 364.555, 97.800], ["M7", 358.787, 85.800], ["M7", 358.787, 91.800], ["M7", 358.787, 97.800], ["M7", 439.539, 85.800], ["M7", 439.539, 91.800], ["M7", 439.539, 97.800], ["M7", 433.771, 85.800], ["M7", 433.771, 91.800], ["M7", 433.771, 97.800], ["M7", 428.003, 85.800], ["M7", 428.003, 91.800], ["M7", 428.003, 97.800], ["M7", 508.755, 85.800], ["M7", 508.755, 91.800], ["M7", 508.755, 97.800], ["M7", 502.987, 85.800], ["M7", 502.987, 91.800], ["M7", 502.987, 97.800], ["M7", 497.219, 85.800], ["M7", 497.219, 91.800], ["M7", 497.219, 97.800], ["M7", 58.851, 122.520], ["M7", 58.851, 128.520], ["M7", 58.851, 134.520], ["M7", 53.083, 122.520], ["M7", 53.083, 128.520], ["M7", 53.083, 134.520], ["M7", 47.315, 122.520], ["M7", 47.315, 128.520], ["M7", 47.315, 134.520], ["M7", 128.067, 122.520], ["M7", 128.067, 128.520], ["M7", 128.067, 134.520], ["M7", 122.299, 122.520], ["M7", 122.299, 128.520], ["M7", 122.299, 134.520], ["M7", 116.531, 122.520], ["M7", 116.531, 128.520], ["M7", 116.531, 134.520], ["M7", 197.283, 122.520], ["M7", 197.283, 128.520], ["M7", 197.283, 134.520], ["M7", 191.515, 122.520], ["M7", 191.515, 128.520], ["M7", 191.515, 134.520], ["M7", 185.747, 122.520], ["M7", 185.747, 128.520], ["M7", 185.747, 134.520], ["M7", 266.499, 122.520], ["M7", 266.499, 128.520], ["M7", 266.499, 134.520], ["M7", 260.731, 122.520], ["M7", 260.731, 128.520], ["M7", 260.731, 134.520], ["M7", 254.963, 122.520], ["M7", 254.963, 128.520], ["M7", 254.963, 134.520], ["M7", 335.715, 122.520], ["M7", 335.715, 128.520], ["M7", 335.715, 134.520], ["M7", 329.947, 122.520], ["M7", 329.947, 128.520], ["M7", 329.947, 134.520], ["M7", 324.179, 122.520], ["M7", 324.179, 128.520], ["M7", 324.179, 134.520], ["M7", 404.931, 122.520], ["M7", 404.931, 128.520], ["M7", 404.931, 134.520], ["M7", 399.163, 122.520], ["M7", 399.163, 128.520], ["M7", 399.163, 134.520], ["M7", 393.395, 122.520], ["M7", 393.395, 128.520], ["M7", 393.395, 134.520], ["M7", 474.147, 122.520], ["M7", 474.147, 128.520], ["M7", 474.147, 134.520], ["M7", 468.379, 122.520], ["M7", 468.379, 128.520], ["M7", 468.379, 134.520], ["M7", 462.611, 122.520], ["M7", 462.611, 128.520], ["M7", 462.611, 134.520], ["M7", 24.243, 159.240], ["M7", 24.243, 165.240], ["M7", 24.243, 171.240], ["M7", 18.475, 159.240], ["M7", 18.475, 165.240], ["M7", 18.475, 171.240], ["M7", 12.707, 159.240], ["M7", 12.707, 165.240], ["M7", 12.707, 171.240], ["M7", 93.459, 159.240], ["M7", 93.459, 165.240], ["M7", 93.459, 171.240], ["M7", 87.691, 159.240], ["M7", 87.691, 165.240], ["M7", 87.691, 171.240], ["M7", 81.923, 159.240], ["M7", 81.923, 165.240], ["M7", 81.923, 171.240], ["M7", 162.675, 159.240], ["M7", 162.675, 165.240], ["M7", 162.675, 171.240], ["M7", 156.907, 159.240], ["M7", 156.907, 165.240], ["M7", 156.907, 171.240], ["M7", 151.139, 159.240], ["M7", 151.139, 165.240], ["M7", 151.139, 171.240], ["M7", 231.891, 159.240], ["M7", 231.891, 165.240], ["M7", 231.891, 171.240], ["M7", 226.123, 159.240], ["M7", 226.123, 165.240], ["M7", 226.123, 171.240], ["M7", 220.355, 159.240], ["M7", 220.355, 165.240], ["M7", 220.355, 171.240], ["M7", 301.107, 159.240], ["M7", 301.107, 165.240], ["M7", 301.107, 171.240], ["M7", 295.339, 159.240], ["M7", 295.339, 165.240], ["M7", 295.339, 171.240], ["M7", 289.571, 159.240], ["M7", 289.571, 165.240], ["M7", 289.571, 171.240], ["M7", 370.323, 159.240], ["M7", 370.323, 165.240], ["M7", 370.323, 171.240], ["M7", 364.555, 159.240], ["M7", 364.555, 165.240], ["M7", 364.555, 171.240], ["M7", 358.787, 159.240], ["M7", 358.787, 165.240], ["M7", 358.787, 171.240], ["M7", 439.539, 159.240], ["M7", 439.539, 165.240], ["M7", 439.539, 171.240], ["M7", 433.771, 159.240], ["M7", 433.771, 165.240], ["M7", 433.771, 171.240], ["M7", 428.003, 159.240], ["M7", 428.003, 165.240], ["M7", 428.003, 171.240], ["M7", 508.755, 159.240], ["M7", 508.755, 165.240], ["M7", 508.755, 171.240], ["M7", 502.987, 159.240], ["M7", 502.987, 165.240], ["M7", 502.987, 171.240], ["M7", 497.219, 159.240], ["M7", 497.219, 165.240], ["M7", 497.219, 171.240], ["M7", 58.851, 195.960], ["M7", 58.851, 201.960], ["M7", 58.851, 207.960], ["M7", 53.083, 195.960], ["M7", 53.083, 201.960], ["M7", 53.083, 207.960], ["M7", 47.315, 195.960], ["M7", 47.315, 201.960], ["M7", 47.315, 207.960], ["M7", 128.067, 195.960], ["M7", 128.067, 201.960], ["M7", 128.067, 207.960], ["M7", 122.299, 195.960], ["M7", 122.299, 201.960], ["M7", 122.299, 207.960], ["M7", 116.531, 195.960], ["M7", 116.531, 201.960], ["M7", 116.531, 207.960], ["M7", 197.283, 195.960], ["M7", 197.283, 201.960], ["M7", 197.283, 207.960], ["M7", 191.515, 195.960], ["M7", 191.515, 201.960], ["M7", 191.515, 207.960], ["M7", 185.747, 195.960], ["M7", 185.747, 201.960], ["M7", 185.747, 207.960], ["M7", 266.499, 195.960], ["M7", 266.499, 201.960], ["M7", 266.499, 207.960], ["M7", 260.731, 195.960], ["M7", 260.731, 201.960], ["M7", 260.731, 207.960], ["M7", 254.963, 195.960], ["M7", 254.963, 201.960], ["M7", 254.963, 207.960], ["M7", 335.715, 195.960], ["M7", 335.715, 201.960], ["M7", 335.715, 207.960], ["M7", 329.947, 195.960], ["M7", 329.947, 201.960], ["M7", 329.947, 207.960], ["M7", 324.179, 195.960], ["M7", 324.179, 201.960], ["M7", 324.179, 207.960], ["M7", 404.931, 195.960], ["M7", 404.931, 201.960], ["M7", 404.931, 207.960], ["M7", 399.163, 195.960], ["M7", 399.163, 201.960], ["M7", 399.163, 207.960], ["M7", 393.395, 195.960], ["M7", 393.395, 201.960], ["M7", 393.395, 207.960], ["M7", 474.147, 195.960], ["M7", 474.147, 201.960], ["M7", 474.147, 207.960], ["M7", 468.379, 195.960], ["M7", 468.379, 201.960], ["M7", 468.379, 207.960], ["M7", 462.611, 195.960], ["M7", 462.611, 201.960], ["M7", 462.611, 207.960]]
sources.VSS = [["M7", 55.967, 12.360], ["M7", 55.967, 18.360], ["M7", 55.967, 24.360], ["M7", 50.199, 12.360], ["M7", 50.199, 18.360], ["M7", 50.199, 24.360], ["M7", 44.431, 12.360], ["M7", 44.431, 18.360], ["M7", 44.431, 24.360], ["M7", 125.183, 12.360], ["M7", 125.183, 18.360], ["M7", 125.183, 24.360], ["M7", 119.415, 12.360], ["M7", 119.415, 18.360], ["M7", 119.415, 24.360], ["M7", 113.647, 12.360], ["M7", 113.647, 18.360], ["M7", 113.647, 24.360], ["M7", 194.399, 12.360], ["M7", 194.399, 18.360], ["M7", 194.399, 24.360], ["M7", 188.631, 12.360], ["M7", 188.631, 18.360], ["M7", 188.631, 24.360], ["M7", 182.863, 12.360], ["M7", 182.863, 18.360], ["M7", 182.863, 24.360], ["M7", 263.615, 12.360], ["M7", 263.615, 18.360], ["M7", 263.615, 24.360], ["M7", 257.847, 12.360], ["M7", 257.847, 18.360], ["M7", 257.847, 24.360], ["M7", 252.079, 12.360], ["M7", 252.079, 18.360], ["M7", 252.079, 24.360], ["M7", 332.831, 12.360], ["M7", 332.831, 18.360], ["M7", 332.831, 24.360], ["M7", 327.063, 12.360], ["M7", 327.063, 18.360], ["M7", 327.063, 24.360], ["M7", 321.295, 12.360], ["M7", 321.295, 18.360], ["M7", 321.295, 24.360], ["M7", 402.047, 12.360], ["M7", 402.047, 18.360], ["M7", 402.047, 24.360], ["M7", 396.279, 12.360], ["M7", 396.279, 18.360], ["M7", 396.279, 24.360], ["M7", 390.511, 12.360], ["M7", 390.511, 18.360], ["M7", 390.511, 24.360], ["M7", 471.263, 12.360], ["M7", 471.263, 18.360], ["M7", 471.263, 24.360], ["M7", 465.495, 12.360], ["M7", 465.495, 18.360], ["M7", 465.495, 24.360], ["M7", 459.727, 12.360], ["M7", 459.727, 18.360], ["M7", 459.727, 24.360], ["M7", 21.359, 49.080], ["M7", 21.359, 55.080], ["M7", 21.359, 61.080], ["M7", 15.591, 49.080], ["M7", 15.591, 55.080], ["M7", 15.591, 61.080], ["M7", 9.823, 49.080], ["M7", 9.823, 55.080], ["M7", 9.823, 61.080], ["M7", 90.575, 49.080], ["M7", 90.575, 55.080], ["M7", 90.575, 61.080], ["M7", 84.807, 49.080], ["M7", 84.807, 55.080], ["M7", 84.807, 61.080], ["M7", 79.039, 49.080], ["M7", 79.039, 55.080], ["M7", 79.039, 61.080], ["M7", 159.791, 49.080], ["M7", 159.791, 55.080], ["M7", 159.791, 61.080], ["M7", 154.023, 49.080], ["M7", 154.023, 55.080], ["M7", 154.023, 61.080], ["M7", 148.255, 49.080], ["M7", 148.255, 55.080], ["M7", 148.255, 61.080], ["M7", 229.007, 49.080], ["M7", 229.007, 55.080], ["M7", 229.007, 61.080], ["M7", 223.239, 49.080], ["M7", 223.239, 55.080], ["M7", 223.239, 61.080], ["M7", 217.471, 49.080], ["M7", 217.471, 55.080], ["M7", 217.471, 61.080], ["M7", 298.223, 49.080], ["M7", 298.223, 55.080], ["M7", 298.223, 61.080], ["M7", 292.455, 49.080], ["M7", 292.455, 55.080], ["M7", 292.455, 61.080], ["M7", 286.687, 49.080], ["M7", 286.687, 55.080], ["M7", 286.687, 61.080], ["M7", 367.439, 49.080], ["M7", 367.439, 55.080], ["M7", 367.439, 61.080], ["M7", 361.671, 49.080], ["M7", 361.671, 55.080], ["M7", 361.671, 61.080], ["M7", 355.903, 49.080], ["M7", 355.903, 55.080], ["M7", 355.903, 61.080], ["M7", 436.655, 49.080], ["M7", 436.655, 55.080], ["M7", 436.655, 61.080], ["M7", 430.887, 49.080], ["M7", 430.887, 55.080], ["M7", 430.887, 61.080], ["M7", 425.119, 49.080], ["M7", 425.119, 55.080], ["M7", 425.119, 61.080], ["M7", 505.871, 49.080], ["M7", 505.871, 55.080], ["M7", 505.871, 61.080], ["M7", 500.103, 49.080], ["M7", 500.103, 55.080], ["M7", 500.103, 61.080], ["M7", 494.335, 49.080], ["M7", 494.335, 55.080], ["M7", 494.335, 61.080], ["M7", 55.967, 85.800], ["M7", 55.967, 91.800], ["M7", 55.967, 97.800], ["M7", 50.199, 85.800], ["M7", 50.199, 91.800], ["M7", 50.199, 97.800], ["M7", 44.431, 85.800], ["M7", 44.431, 91.800], ["M7", 44.431, 97.800], ["M7", 125.183, 85.800], ["M7", 125.183, 91.800], ["M7", 125.183, 97.800], ["M7", 119.415, 85.800], ["M7", 119.415, 91.800], ["M7", 119.415, 97.800], ["M7", 113.647, 85.800], ["M7", 113.647, 91.800], ["M7", 113.647, 97.800], ["M7", 194.399, 85.800], ["M7", 194.399, 91.800], ["M7", 194.399, 97.800], ["M7", 188.631, 85.800], ["M7", 188.631, 91.800], ["M7", 188.631, 97.800], ["M7", 182.863, 85.800], ["M7", 182.863, 91.800], ["M7", 182.863, 97.800], ["M7", 263.615, 85.800], ["M7", 263.615, 91.800], ["M7", 263.615, 97.800], ["M7", 257.847, 85.800], ["M7", 257.847, 91.800], ["M7", 257.847, 97.800], ["M7", 252.079, 85.800], ["M7", 252.079, 91.800], ["M7", 252.079, 97.800], ["M7", 332.831, 85.800], ["M7", 332.831, 91.800], ["M7", 332.831, 97.800], ["M7", 327.063, 85.800], ["M7", 327.063, 91.800], ["M7", 327.063, 97.800], ["M7", 321.295, 85.800], ["M7", 321.295, 91.800], ["M7", 321.295, 97.800], ["M7", 402.047, 85.800], ["M7", 402.047, 91.800], ["M7", 402.047, 97.800], ["M7", 396.279, 85.800], ["M7", 396.279, 91.800], ["M7", 396.279, 97.800], ["M7", 390.511, 85.800], ["M7", 390.511, 91.800], ["M7", 390.511, 97.800], ["M7", 471.263, 85.800], ["M7", 471.263, 91.800], ["M7", 471.263, 97.800], ["M7", 465.495, 85.800], ["M7", 465.495, 91.800], ["M7", 465.495, 97.800], ["M7", 459.727, 85.800], ["M7", 459.727, 91.800], ["M7", 459.727, 97.800], ["M7", 21.359, 122.520], ["M7", 21.359, 128.520], ["M7", 21.359, 134.520], ["M7", 15.591, 122.520], ["M7", 15.591, 128.520], ["M7", 15.591, 134.520], ["M7", 9.823, 122.520], ["M7", 9.823, 128.520], ["M7", 9.823, 134.520], ["M7", 90.575, 122.520], ["M7", 90.575, 128.520], ["M7", 90.575, 134.520], ["M7", 84.807, 122.520], ["M7", 84.807, 128.520], ["M7", 84.807, 134.520], ["M7", 79.039, 122.520], ["M7", 79.039, 128.520], ["M7", 79.039, 134.520], ["M7", 159.791, 122.520], ["M7", 159.791, 128.520], ["M7", 159.791, 134.520], ["M7", 154.023, 122.520], ["M7", 154.023, 128.520], ["M7", 154.023, 134.520], ["M7", 148.255, 122.520], ["M7", 148.255, 128.520], ["M7", 148.255, 134.520], ["M7", 229.007, 122.520], ["M7", 229.007, 128.520], ["M7", 229.007, 134.520], ["M7", 223.239, 122.520], ["M7", 223.239, 128.520], ["M7", 223.239, 134.520], ["M7", 217.471, 122.520], ["M7", 217.471, 128.520], ["M7", 217.471, 134.520], ["M7", 298.223, 122.520], ["M7", 298.223, 128.520], ["M7", 298.223, 134.520], ["M7", 292.455, 122.520], ["M7", 292.455, 128.520], ["M7", 292.455, 134.520], ["M7", 286.687, 122.520], ["M7", 286.687, 128.520], ["M7", 286.687, 134.520], ["M7", 367.439, 122.520], ["M7", 367.439, 128.520], ["M7", 367.439, 134.520], ["M7", 361.671, 122.520], ["M7", 361.671, 128.520], ["M7", 361.671, 134.520], ["M7", 355.903, 122.520], ["M7", 355.903, 128.520], ["M7", 355.903, 134.520], ["M7", 436.655, 122.520], ["M7", 436.655, 128.520], ["M7", 436.655, 134.520], ["M7", 430.887, 122.520], ["M7", 430.887, 128.520], ["M7", 430.887, 134.520], ["M7", 425.119, 122.520], ["M7", 425.119, 128.520], ["M7", 425.119, 134.520], ["M7", 505.871, 122.520], ["M7", 505.871, 128.520], ["M7", 505.871, 134.520], ["M7", 500.103, 122.520], ["M7", 500.103, 128.520], ["M7", 500.103, 134.520], ["M7", 494.335, 122.520], ["M7", 494.335, 128.520], ["M7", 494.335, 134.520], ["M7", 55.967, 159.240], ["M7", 55.967, 165.240], ["M7", 55.967, 171.240], ["M7", 50.199, 159.240], ["M7", 50.199, 165.240], ["M7", 50.199, 171.240], ["M7", 44.431, 159.240], ["M7", 44.431, 165.240], ["M7", 44.431, 171.240], ["M7", 125.183, 159.240], ["M7", 125.183, 165.240], ["M7", 125.183, 171.240], ["M7", 119.415, 159.240], ["M7", 119.415, 165.240], ["M7", 119.415, 171.240], ["M7", 113.647, 159.240], ["M7", 113.647, 165.240], ["M7", 113.647, 171.240], ["M7", 194.399, 159.240], ["M7", 194.399, 165.240], ["M7", 194.399, 171.240], ["M7", 188.631, 159.240], ["M7", 188.631, 165.240], ["M7", 188.631, 171.240], ["M7", 182.863, 159.240], ["M7", 182.863, 165.240], ["M7", 182.863, 171.240], ["M7", 263.615, 159.240], ["M7", 263.615, 165.240], ["M7", 263.615, 171.240], ["M7", 257.847, 159.240], ["M7", 257.847, 165.240], ["M7", 257.847, 171.240], ["M7", 252.079, 159.240], ["M7", 252.079, 165.240], ["M7", 252.079, 171.240], ["M7", 332.831, 159.240], ["M7", 332.831, 165.240], ["M7", 332.831, 171.240], ["M7", 327.063, 159.240], ["M7", 327.063, 165.240], ["M7", 327.063, 171.240], ["M7", 321.295, 159.240], ["M7", 321.295, 165.240], ["M7", 321.295, 171.240], ["M7", 402.047, 159.240], ["M7", 402.047, 165.240], ["M7", 402.047, 171.240], ["M7", 396.279, 159.240], ["M7", 396.279, 165.240], ["M7", 396.279, 171.240], ["M7", 390.511, 159.240], ["M7", 390.511, 165.240], ["M7", 390.511, 171.240], ["M7", 471.263, 159.240], ["M7", 471.263, 165.240], ["M7", 471.263, 171.240], ["M7", 465.495, 159.240], ["M7", 465.495, 165.240], ["M7", 465.495, 171.240], ["M7", 459.727, 159.240], ["M7", 459.727, 165.240], ["M7", 459.727, 171.240], ["M7", 21.359, 195.960], ["M7", 21.359, 201.960], ["M7", 21.359, 207.960], ["M7", 15.591, 195.960], ["M7", 15.591, 201.960], ["M7", 15.591, 207.960], ["M7", 9.823, 195.960], ["M7", 9.823, 201.960], ["M7", 9.823, 207.960], ["M7", 90.575, 195.960], ["M7", 90.575, 201.960], ["M7", 90.575, 207.960], ["M7", 84.807, 195.960], ["M7", 84.807, 201.960], ["M7", 84.807, 207.960], ["M7", 79.039, 195.960], ["M7", 79.039, 201.960], ["M7", 79.039, 207.960], ["M7", 159.791, 195.960], ["M7", 159.791, 201.960], ["M7", 159.791, 207.960], ["M7", 154.023, 195.960], ["M7", 154.023, 201.960], ["M7", 154.023, 207.960], ["M7", 148.255, 195.960], ["M7", 148.255, 201.960], ["M7", 148.255, 207.960], ["M7", 229.007, 195.960], ["M7", 229.007, 201.960], ["M7", 229.007, 207.960], ["M7", 223.239, 195.960], ["M7", 223.239, 201.960], ["M7", 223.239, 207.960], ["M7", 217.471, 195.960], ["M7", 217.471, 201.960], ["M7", 217.471, 207.960], ["M7", 298.223, 195.960], ["M7", 298.223, 201.960], ["M7", 298.223, 207.960], ["M7", 292.455, 195.960], ["M7", 292.455, 201.960], ["M7", 292.455, 207.960], ["M7", 286.687, 195.960], ["M7", 286.687, 201.960], ["M7", 286.687, 207.960], ["M7", 367.439, 195.960], ["M7", 367.439, 201.960], ["M7", 367.439, 207.960], ["M7", 361.671, 195.960], ["M7", 361.671, 201.960], ["M7", 361.671, 207.960], ["M7", 355.903, 195.960], ["M7", 355.903, 201.960], ["M7", 355.903, 207.960], ["M7", 436.655, 195.960], ["M7", 436.655, 201.960], ["M7", 436.655, 207.960], ["M7", 430.887, 195.960], ["M7", 430.887, 201.960], ["M7", 430.887, 207.960], ["M7", 425.119, 195.960], ["M7", 425.119, 201.960], ["M7", 425.119, 207.960], ["M7", 505.871, 195.960], ["M7", 505.871, 201.960], ["M7", 505.871, 207.960], ["M7", 500.103, 195.960], ["M7", 500.103, 201.960], ["M7", 500.103, 207.960], ["M7", 494.335, 195.960], ["M7", 494.335, 201.960], ["M7", 494.335, 207.960]]
