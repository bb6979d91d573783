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
# final top's power grid.
[power]
sources.VDD = [["M7", 23.896, 12.090], ["M7", 23.896, 18.090], ["M7", 23.896, 24.090], ["M7", 18.210, 12.090], ["M7", 18.210, 18.090], ["M7", 18.210, 24.090], ["M7", 12.524, 12.090], ["M7", 12.524, 18.090], ["M7", 12.524, 24.090], ["M7", 92.128, 12.090], ["M7", 92.128, 18.090], ["M7", 92.128, 24.090], ["M7", 86.442, 12.090], ["M7", 86.442, 18.090], ["M7", 86.442, 24.090], ["M7", 80.756, 12.090], ["M7", 80.756, 18.090], ["M7", 80.756, 24.090], ["M7", 160.360, 12.090], ["M7", 160.360, 18.090], ["M7", 160.360, 24.090], ["M7", 154.674, 12.090], ["M7", 154.674, 18.090], ["M7", 154.674, 24.090], ["M7", 148.988, 12.090], ["M7", 148.988, 18.090], ["M7", 148.988, 24.090], ["M7", 228.592, 12.090], ["M7", 228.592, 18.090], ["M7", 228.592, 24.090], ["M7", 222.906, 12.090], ["M7", 222.906, 18.090], ["M7", 222.906, 24.090], ["M7", 217.220, 12.090], ["M7", 217.220, 18.090], ["M7", 217.220, 24.090], ["M7", 296.824, 12.090], ["M7", 296.824, 18.090], ["M7", 296.824, 24.090], ["M7", 291.138, 12.090], ["M7", 291.138, 18.090], ["M7", 291.138, 24.090], ["M7", 285.452, 12.090], ["M7", 285.452, 18.090], ["M7", 285.452, 24.090], ["M7", 365.056, 12.090], ["M7", 365.056, 18.090], ["M7", 365.056, 24.090], ["M7", 359.370, 12.090], ["M7", 359.370, 18.090], ["M7", 359.370, 24.090], ["M7", 353.684, 12.090], ["M7", 353.684, 18.090], ["M7", 353.684, 24.090], ["M7", 433.288, 12.090], ["M7", 433.288, 18.090], ["M7", 433.288, 24.090], ["M7", 427.602, 12.090], ["M7", 427.602, 18.090], ["M7", 427.602, 24.090], ["M7", 421.916, 12.090], ["M7", 421.916, 18.090], ["M7", 421.916, 24.090], ["M7", 501.520, 12.090], ["M7", 501.520, 18.090], ["M7", 501.520, 24.090], ["M7", 495.834, 12.090], ["M7", 495.834, 18.090], ["M7", 495.834, 24.090], ["M7", 490.148, 12.090], ["M7", 490.148, 18.090], ["M7", 490.148, 24.090], ["M7", 58.012, 48.270], ["M7", 58.012, 54.270], ["M7", 58.012, 60.270], ["M7", 52.326, 48.270], ["M7", 52.326, 54.270], ["M7", 52.326, 60.270], ["M7", 46.640, 48.270], ["M7", 46.640, 54.270], ["M7", 46.640, 60.270], ["M7", 126.244, 48.270], ["M7", 126.244, 54.270], ["M7", 126.244, 60.270], ["M7", 120.558, 48.270], ["M7", 120.558, 54.270], ["M7", 120.558, 60.270], ["M7", 114.872, 48.270], ["M7", 114.872, 54.270], ["M7", 114.872, 60.270], ["M7", 194.476, 48.270], ["M7", 194.476, 54.270], ["M7", 194.476, 60.270], ["M7", 188.790, 48.270], ["M7", 188.790, 54.270], ["M7", 188.790, 60.270], ["M7", 183.104, 48.270], ["M7", 183.104, 54.270], ["M7", 183.104, 60.270], ["M7", 262.708, 48.270], ["M7", 262.708, 54.270], ["M7", 262.708, 60.270], ["M7", 257.022, 48.270], ["M7", 257.022, 54.270], ["M7", 257.022, 60.270], ["M7", 251.336, 48.270], ["M7", 251.336, 54.270], ["M7", 251.336, 60.270], ["M7", 330.940, 48.270], ["M7", 330.940, 54.270], ["M7", 330.940, 60.270], ["M7", 325.254, 48.270], ["M7", 325.254, 54.270], ["M7", 325.254, 60.270], ["M7", 319.568, 48.270], ["M7", 319.568, 54.270], ["M7", 319.568, 60.270], ["M7", 399.172, 48.270], ["M7", 399.172, 54.270], ["M7", 399.172, 60.270], ["M7", 393.486, 48.270], ["M7", 393.486, 54.270], ["M7", 393.486, 60.270], ["M7", 387.800, 48.270], ["M7", 387.800, 54.270], ["M7", 387.800, 60.270], ["M7", 467.404, 48.270], ["M7", 467.404, 54.270], ["M7", 467.404, 60.270], ["M7", 461.718, 48.270], ["M7", 461.718, 54.270], ["M7", 461.718, 60.270], ["M7", 456.032, 48.270], ["M7", 456.032, 54.270], ["M7", 456.032, 60.270], ["M7", 23.896, 84.450], ["M7", 23.896, 90.450], ["M7", 23.896, 96.450], ["M7", 18.210, 84.450], ["M7", 18.210, 90.450], ["M7", 18.210, 96.450], ["M7", 12.524, 84.450], ["M7", 12.524, 90.450], ["M7", 12.524, 96.450], ["M7", 92.128, 84.450], ["M7", 92.128, 90.450], ["M7", 92.128, 96.450], ["M7", 86.442, 84.450], ["M7", 86.442, 90.450], ["M7", 86.442, 96.450], ["M7", 80.756, 84.450], ["M7", 80.756, 90.450], ["M7", 80.756, 96.450], ["M7", 160.360, 84.450], ["M7", 160.360, 90.450], ["M7", 160.360, 96.450], ["M7", 154.674, 84.450], ["M7", 154.674, 90.450], ["M7", 154.674, 96.450], ["M7", 148.988, 84.450], ["M7", 148.988, 90.450], ["M7", 148.988, 96.450], ["M7", 228.592, 84.450], ["M7", 228.592, 90.450], ["M7", 228.592, 96.450], ["M7", 222.906, 84.450], ["M7", 222.906, 90.450], ["M7", 222.906, 96.450], ["M7", 217.220, 84.450], ["M7", 217.220, 90.450], ["M7", 217.220, 96.450], ["M7", 296.824, 84.450], ["M7", 296.824, 90.450], ["M7", 296.824, 96.450], ["M7", 291.138, 84.450], ["M7", 291.138, 90.450], ["M7", 291.138, 96.450], ["M7", 285.452, 84.450], ["M7", 285.452, 90.450], ["M7", 285.452, 96.450], ["M7", 365.056, 84.450], ["M7", 365.056, 90.450], ["M7", 365.056, 96.450], ["M7", 359.370, 84.450], ["M7", 359.370, 90.450], ["M7", 359.370, 96.450], ["M7", 353.684, 84.450], ["M7", 353.684, 90.450], ["M7", 353.684, 96.450], ["M7", 433.288, 84.450], ["M7", 433.288, 90.450], ["M7", 433.288, 96.450], ["M7", 427.602, 84.450], ["M7", 427.602, 90.450], ["M7", 427.602, 96.450], ["M7", 421.916, 84.450], ["M7", 421.916, 90.450], ["M7", 421.916, 96.450], ["M7", 501.520, 84.450], ["M7", 501.520, 90.450], ["M7", 501.520, 96.450], ["M7", 495.834, 84.450], ["M7", 495.834, 90.450], ["M7", 495.834, 96.450], ["M7", 490.148, 84.450], ["M7", 490.148, 90.450], ["M7", 490.148, 96.450], ["M7", 58.012, 120.630], ["M7", 58.012, 126.630], ["M7", 58.012, 132.630], ["M7", 52.326, 120.630], ["M7", 52.326, 126.630], ["M7", 52.326, 132.630], ["M7", 46.640, 120.630], ["M7", 46.640, 126.630], ["M7", 46.640, 132.630], ["M7", 126.244, 120.630], ["M7", 126.244, 126.630], ["M7", 126.244, 132.630], ["M7", 120.558, 120.630], ["M7", 120.558, 126.630], ["M7", 120.558, 132.630], ["M7", 114.872, 120.630], ["M7", 114.872, 126.630], ["M7", 114.872, 132.630], ["M7", 194.476, 120.630], ["M7", 194.476, 126.630], ["M7", 194.476, 132.630], ["M7", 188.790, 120.630], ["M7", 188.790, 126.630], ["M7", 188.790, 132.630], ["M7", 183.104, 120.630], ["M7", 183.104, 126.630], ["M7", 183.104, 132.630], ["M7", 262.708, 120.630], ["M7", 262.708, 126.630], ["M7", 262.708, 132.630], ["M7", 257.022, 120.630], ["M7", 257.022, 126.630], ["M7", 257.022, 132.630], ["M7", 251.336, 120.630], ["M7", 251.336, 126.630], ["M7", 251.336, 132.630], ["M7", 330.940, 120.630], ["M7", 330.940, 126.630], ["M7", 330.940, 132.630], ["M7", 325.254, 120.630], ["M7", 325.254, 126.630], ["M7", 325.254, 132.630], ["M7", 319.568, 120.630], ["M7", 319.568, 126.630], ["M7", 319.568, 132.630], ["M7", 399.172, 120.630], ["M7", 399.172, 126.630], ["M7", 399.172, 132.630], ["M7", 393.486, 120.630], ["M7", 393.486, 126.630], ["M7", 393.486, 132.630], ["M7", 387.800, 120.630], ["M7", 387.800, 126.630], ["M7", 387.800, 132.630], ["M7", 467.404, 120.630], ["M7", 467.404, 126.630], ["M7", 467.404, 132.630], ["M7", 461.718, 120.630], ["M7", 461.718, 126.630], ["M7", 461.718, 132.630], ["M7", 456.032, 120.630], ["M7", 456.032, 126.630], ["M7", 456.032, 132.630], ["M7", 23.896, 156.810], ["M7", 23.896, 162.810], ["M7", 23.896, 168.810], ["M7", 18.210, 156.810], ["M7", 18.210, 162.810], ["M7", 18.210, 168.810], ["M7", 12.524, 156.810], ["M7", 12.524, 162.810], ["M7", 12.524, 168.810], ["M7", 92.128, 156.810], ["M7", 92.128, 162.810], ["M7", 92.128, 168.810], ["M7", 86.442, 156.810], ["M7", 86.442, 162.810], ["M7", 86.442, 168.810], ["M7", 80.756, 156.810], ["M7", 80.756, 162.810], ["M7", 80.756, 168.810], ["M7", 160.360, 156.810], ["M7", 160.360, 162.810], ["M7", 160.360, 168.810], ["M7", 154.674, 156.810], ["M7", 154.674, 162.810], ["M7", 154.674, 168.810], ["M7", 148.988, 156.810], ["M7", 148.988, 162.810], ["M7", 148.988, 168.810], ["M7", 228.592, 156.810], ["M7", 228.592, 162.810], ["M7", 228.592, 168.810], ["M7", 222.906, 156.810], ["M7", 222.906, 162.810], ["M7", 222.906, 168.810], ["M7", 217.220, 156.810], ["M7", 217.220, 162.810], ["M7", 217.220, 168.810], ["M7", 296.824, 156.810], ["M7", 296.824, 162.810], ["M7", 296.824, 168.810], ["M7", 291.138, 156.810], ["M7", 291.138, 162.810], ["M7", 291.138, 168.810], ["M7", 285.452, 156.810], ["M7", 285.452, 162.810], ["M7", 285.452, 168.810], ["M7", 365.056, 156.810], ["M7", 365.056, 162.810], ["M7", 365.056, 168.810], ["M7", 359.370, 156.810], ["M7", 359.370, 162.810], ["M7", 359.370, 168.810], ["M7", 353.684, 156.810], ["M7", 353.684, 162.810], ["M7", 353.684, 168.810], ["M7", 433.288, 156.810], ["M7", 433.288, 162.810], ["M7", 433.288, 168.810], ["M7", 427.602, 156.810], ["M7", 427.602, 162.810], ["M7", 427.602, 168.810], ["M7", 421.916, 156.810], ["M7", 421.916, 162.810], ["M7", 421.916, 168.810], ["M7", 501.520, 156.810], ["M7", 501.520, 162.810], ["M7", 501.520, 168.810], ["M7", 495.834, 156.810], ["M7", 495.834, 162.810], ["M7", 495.834, 168.810], ["M7", 490.148, 156.810], ["M7", 490.148, 162.810], ["M7", 490.148, 168.810], ["M7", 58.012, 192.990], ["M7", 58.012, 198.990], ["M7", 58.012, 204.990], ["M7", 52.326, 192.990], ["M7", 52.326, 198.990], ["M7", 52.326, 204.990], ["M7", 46.640, 192.990], ["M7", 46.640, 198.990], ["M7", 46.640, 204.990], ["M7", 126.244, 192.990], ["M7", 126.244, 198.990], ["M7", 126.244, 204.990], ["M7", 120.558, 192.990], ["M7", 120.558, 198.990], ["M7", 120.558, 204.990], ["M7", 114.872, 192.990], ["M7", 114.872, 198.990], ["M7", 114.872, 204.990], ["M7", 194.476, 192.990], ["M7", 194.476, 198.990], ["M7", 194.476, 204.990], ["M7", 188.790, 192.990], ["M7", 188.790, 198.990], ["M7", 188.790, 204.990], ["M7", 183.104, 192.990], ["M7", 183.104, 198.990], ["M7", 183.104, 204.990], ["M7", 262.708, 192.990], ["M7", 262.708, 198.990], ["M7", 262.708, 204.990], ["M7", 257.022, 192.990], ["M7", 257.022, 198.990], ["M7", 257.022, 204.990], ["M7", 251.336, 192.990], ["M7", 251.336, 198.990], ["M7", 251.336, 204.990], ["M7", 330.940, 192.990], ["M7", 330.940, 198.990], ["M7", 330.940, 204.990], ["M7", 325.254, 192.990], ["M7", 325.254, 198.990], ["M7", 325.254, 204.990], ["M7", 319.568, 192.990], ["M7", 319.568, 198.990], ["M7", 319.568, 204.990], ["M7", 399.172, 192.990], ["M7", 399.172, 198.990], ["M7", 399.172, 204.990], ["M7", 393.486, 192.990], ["M7", 393.486, 198.990], ["M7", 393.486, 204.990], ["M7", 387.800, 192.990], ["M7", 387.800, 198.990], ["M7", 387.800, 204.990], ["M7", 467.404, 192.990], ["M7", 467.404, 198.990], ["M7", 467.404, 204.990], ["M7", 461.718, 192.990], ["M7", 461.718, 198.990], ["M7", 461.718, 204.990], ["M7", 456.032, 192.990], ["M7", 456.032, 198.990], ["M7", 456.032, 204.990]]
sources.VSS = [["M7", 55.169, 12.090], ["M7", 55.169, 18.090], ["M7", 55.169, 24.090], ["M7", 49.483, 12.090], ["M7", 49.483, 18.090], ["M7", 49.483, 24.090], ["M7", 43.797, 12.090], ["M7", 43.797, 18.090], ["M7", 43.797, 24.090], ["M7", 123.401, 12.090], ["M7", 123.401, 18.090], ["M7", 123.401, 24.090], ["M7", 117.715, 12.090], ["M7", 117.715, 18.090], ["M7", 117.715, 24.090], ["M7", 112.029, 12.090], ["M7", 112.029, 18.090], ["M7", 112.029, 24.090], ["M7", 191.633, 12.090], ["M7", 191.633, 18.090], ["M7", 191.633, 24.090], ["M7", 185.947, 12.090], ["M7", 185.947, 18.090], ["M7", 185.947, 24.090], ["M7", 180.261, 12.090], ["M7", 180.261, 18.090], ["M7", 180.261, 24.090], ["M7", 259.865, 12.090], ["M7", 259.865, 18.090], ["M7", 259.865, 24.090], ["M7", 254.179, 12.090], ["M7", 254.179, 18.090], ["M7", 254.179, 24.090], ["M7", 248.493, 12.090], ["M7", 248.493, 18.090], ["M7", 248.493, 24.090], ["M7", 328.097, 12.090], ["M7", 328.097, 18.090], ["M7", 328.097, 24.090], ["M7", 322.411, 12.090], ["M7", 322.411, 18.090], ["M7", 322.411, 24.090], ["M7", 316.725, 12.090], ["M7", 316.725, 18.090], ["M7", 316.725, 24.090], ["M7", 396.329, 12.090], ["M7", 396.329, 18.090], ["M7", 396.329, 24.090], ["M7", 390.643, 12.090], ["M7", 390.643, 18.090], ["M7", 390.643, 24.090], ["M7", 384.957, 12.090], ["M7", 384.957, 18.090], ["M7", 384.957, 24.090], ["M7", 464.561, 12.090], ["M7", 464.561, 18.090], ["M7", 464.561, 24.090], ["M7", 458.875, 12.090], ["M7", 458.875, 18.090], ["M7", 458.875, 24.090], ["M7", 453.189, 12.090], ["M7", 453.189, 18.090], ["M7", 453.189, 24.090], ["M7", 21.053, 48.270], ["M7", 21.053, 54.270], ["M7", 21.053, 60.270], ["M7", 15.367, 48.270], ["M7", 15.367, 54.270], ["M7", 15.367, 60.270], ["M7", 9.681, 48.270], ["M7", 9.681, 54.270], ["M7", 9.681, 60.270], ["M7", 89.285, 48.270], ["M7", 89.285, 54.270], ["M7", 89.285, 60.270], ["M7", 83.599, 48.270], ["M7", 83.599, 54.270], ["M7", 83.599, 60.270], ["M7", 77.913, 48.270], ["M7", 77.913, 54.270], ["M7", 77.913, 60.270], ["M7", 157.517, 48.270], ["M7", 157.517, 54.270], ["M7", 157.517, 60.270], ["M7", 151.831, 48.270], ["M7", 151.831, 54.270], ["M7", 151.831, 60.270], ["M7", 146.145, 48.270], ["M7", 146.145, 54.270], ["M7", 146.145, 60.270], ["M7", 225.749, 48.270], ["M7", 225.749, 54.270], ["M7", 225.749, 60.270], ["M7", 220.063, 48.270], ["M7", 220.063, 54.270], ["M7", 220.063, 60.270], ["M7", 214.377, 48.270], ["M7", 214.377, 54.270], ["M7", 214.377, 60.270], ["M7", 293.981, 48.270], ["M7", 293.981, 54.270], ["M7", 293.981, 60.270], ["M7", 288.295, 48.270], ["M7", 288.295, 54.270], ["M7", 288.295, 60.270], ["M7", 282.609, 48.270], ["M7", 282.609, 54.270], ["M7", 282.609, 60.270], ["M7", 362.213, 48.270], ["M7", 362.213, 54.270], ["M7", 362.213, 60.270], ["M7", 356.527, 48.270], ["M7", 356.527, 54.270], ["M7", 356.527, 60.270], ["M7", 350.841, 48.270], ["M7", 350.841, 54.270], ["M7", 350.841, 60.270], ["M7", 430.445, 48.270], ["M7", 430.445, 54.270], ["M7", 430.445, 60.270], ["M7", 424.759, 48.270], ["M7", 424.759, 54.270], ["M7", 424.759, 60.270], ["M7", 419.073, 48.270], ["M7", 419.073, 54.270], ["M7", 419.073, 60.270], ["M7", 498.677, 48.270], ["M7", 498.677, 54.270], ["M7", 498.677, 60.270], ["M7", 492.991, 48.270], ["M7", 492.991, 54.270], ["M7", 492.991, 60.270], ["M7", 487.305, 48.270], ["M7", 487.305, 54.270], ["M7", 487.305, 60.270], ["M7", 55.169, 84.450], ["M7", 55.169, 90.450], ["M7", 55.169, 96.450], ["M7", 49.483, 84.450], ["M7", 49.483, 90.450], ["M7", 49.483, 96.450], ["M7", 43.797, 84.450], ["M7", 43.797, 90.450], ["M7", 43.797, 96.450], ["M7", 123.401, 84.450], ["M7", 123.401, 90.450], ["M7", 123.401, 96.450], ["M7", 117.715, 84.450], ["M7", 117.715, 90.450], ["M7", 117.715, 96.450], ["M7", 112.029, 84.450], ["M7", 112.029, 90.450], ["M7", 112.029, 96.450], ["M7", 191.633, 84.450], ["M7", 191.633, 90.450], ["M7", 191.633, 96.450], ["M7", 185.947, 84.450], ["M7", 185.947, 90.450], ["M7", 185.947, 96.450], ["M7", 180.261, 84.450], ["M7", 180.261, 90.450], ["M7", 180.261, 96.450], ["M7", 259.865, 84.450], ["M7", 259.865, 90.450], ["M7", 259.865, 96.450], ["M7", 254.179, 84.450], ["M7", 254.179, 90.450], ["M7", 254.179, 96.450], ["M7", 248.493, 84.450], ["M7", 248.493, 90.450], ["M7", 248.493, 96.450], ["M7", 328.097, 84.450], ["M7", 328.097, 90.450], ["M7", 328.097, 96.450], ["M7", 322.411, 84.450], ["M7", 322.411, 90.450], ["M7", 322.411, 96.450], ["M7", 316.725, 84.450], ["M7", 316.725, 90.450], ["M7", 316.725, 96.450], ["M7", 396.329, 84.450], ["M7", 396.329, 90.450], ["M7", 396.329, 96.450], ["M7", 390.643, 84.450], ["M7", 390.643, 90.450], ["M7", 390.643, 96.450], ["M7", 384.957, 84.450], ["M7", 384.957, 90.450], ["M7", 384.957, 96.450], ["M7", 464.561, 84.450], ["M7", 464.561, 90.450], ["M7", 464.561, 96.450], ["M7", 458.875, 84.450], ["M7", 458.875, 90.450], ["M7", 458.875, 96.450], ["M7", 453.189, 84.450], ["M7", 453.189, 90.450], ["M7", 453.189, 96.450], ["M7", 21.053, 120.630], ["M7", 21.053, 126.630], ["M7", 21.053, 132.630], ["M7", 15.367, 120.630], ["M7", 15.367, 126.630], ["M7", 15.367, 132.630], ["M7", 9.681, 120.630], ["M7", 9.681, 126.630], ["M7", 9.681, 132.630], ["M7", 89.285, 120.630], ["M7", 89.285, 126.630], ["M7", 89.285, 132.630], ["M7", 83.599, 120.630], ["M7", 83.599, 126.630], ["M7", 83.599, 132.630], ["M7", 77.913, 120.630], ["M7", 77.913, 126.630], ["M7", 77.913, 132.630], ["M7", 157.517, 120.630], ["M7", 157.517, 126.630], ["M7", 157.517, 132.630], ["M7", 151.831, 120.630], ["M7", 151.831, 126.630], ["M7", 151.831, 132.630], ["M7", 146.145, 120.630], ["M7", 146.145, 126.630], ["M7", 146.145, 132.630], ["M7", 225.749, 120.630], ["M7", 225.749, 126.630], ["M7", 225.749, 132.630], ["M7", 220.063, 120.630], ["M7", 220.063, 126.630], ["M7", 220.063, 132.630], ["M7", 214.377, 120.630], ["M7", 214.377, 126.630], ["M7", 214.377, 132.630], ["M7", 293.981, 120.630], ["M7", 293.981, 126.630], ["M7", 293.981, 132.630], ["M7", 288.295, 120.630], ["M7", 288.295, 126.630], ["M7", 288.295, 132.630], ["M7", 282.609, 120.630], ["M7", 282.609, 126.630], ["M7", 282.609, 132.630], ["M7", 362.213, 120.630], ["M7", 362.213, 126.630], ["M7", 362.213, 132.630], ["M7", 356.527, 120.630], ["M7", 356.527, 126.630], ["M7", 356.527, 132.630], ["M7", 350.841, 120.630], ["M7", 350.841, 126.630], ["M7", 350.841, 132.630], ["M7", 430.445, 120.630], ["M7", 430.445, 126.630], ["M7", 430.445, 132.630], ["M7", 424.759, 120.630], ["M7", 424.759, 126.630], ["M7", 424.759, 132.630], ["M7", 419.073, 120.630], ["M7", 419.073, 126.630], ["M7", 419.073, 132.630], ["M7", 498.677, 120.630], ["M7", 498.677, 126.630], ["M7", 498.677, 132.630], ["M7", 492.991, 120.630], ["M7", 492.991, 126.630], ["M7", 492.991, 132.630], ["M7", 487.305, 120.630], ["M7", 487.305, 126.630], ["M7", 487.305, 132.630], ["M7", 55.169, 156.810], ["M7", 55.169, 162.810], ["M7", 55.169, 168.810], ["M7", 49.483, 156.810], ["M7", 49.483, 162.810], ["M7", 49.483, 168.810], ["M7", 43.797, 156.810], ["M7", 43.797, 162.810], ["M7", 43.797, 168.810], ["M7", 123.401, 156.810], ["M7", 123.401, 162.810], ["M7", 123.401, 168.810], ["M7", 117.715, 156.810], ["M7", 117.715, 162.810], ["M7", 117.715, 168.810], ["M7", 112.029, 156.810], ["M7", 112.029, 162.810], ["M7", 112.029, 168.810], ["M7", 191.633, 156.810], ["M7", 191.633, 162.810], ["M7", 191.633, 168.810], ["M7", 185.947, 156.810], ["M7", 185.947, 162.810], ["M7", 185.947, 168.810], ["M7", 180.261, 156.810], ["M7", 180.261, 162.810], ["M7", 180.261, 168.810], ["M7", 259.865, 156.810], ["M7", 259.865, 162.810], ["M7", 259.865, 168.810], ["M7", 254.179, 156.810], ["M7", 254.179, 162.810], ["M7", 254.179, 168.810], ["M7", 248.493, 156.810], ["M7", 248.493, 162.810], ["M7", 248.493, 168.810], ["M7", 328.097, 156.810], ["M7", 328.097, 162.810], ["M7", 328.097, 168.810], ["M7", 322.411, 156.810], ["M7", 322.411, 162.810], ["M7", 322.411, 168.810], ["M7", 316.725, 156.810], ["M7", 316.725, 162.810], ["M7", 316.725, 168.810], ["M7", 396.329, 156.810], ["M7", 396.329, 162.810], ["M7", 396.329, 168.810], ["M7", 390.643, 156.810], ["M7", 390.643, 162.810], ["M7", 390.643, 168.810], ["M7", 384.957, 156.810], ["M7", 384.957, 162.810], ["M7", 384.957, 168.810], ["M7", 464.561, 156.810], ["M7", 464.561, 162.810], ["M7", 464.561, 168.810], ["M7", 458.875, 156.810], ["M7", 458.875, 162.810], ["M7", 458.875, 168.810], ["M7", 453.189, 156.810], ["M7", 453.189, 162.810], ["M7", 453.189, 168.810], ["M7", 21.053, 192.990], ["M7", 21.053, 198.990], ["M7", 21.053, 204.990], ["M7", 15.367, 192.990], ["M7", 15.367, 198.990], ["M7", 15.367, 204.990], ["M7", 9.681, 192.990], ["M7", 9.681, 198.990], ["M7", 9.681, 204.990], ["M7", 89.285, 192.990], ["M7", 89.285, 198.990], ["M7", 89.285, 204.990], ["M7", 83.599, 192.990], ["M7", 83.599, 198.990], ["M7", 83.599, 204.990], ["M7", 77.913, 192.990], ["M7", 77.913, 198.990], ["M7", 77.913, 204.990], ["M7", 157.517, 192.990], ["M7", 157.517, 198.990], ["M7", 157.517, 204.990], ["M7", 151.831, 192.990], ["M7", 151.831, 198.990], ["M7", 151.831, 204.990], ["M7", 146.145, 192.990], ["M7", 146.145, 198.990], ["M7", 146.145, 204.990], ["M7", 225.749, 192.990], ["M7", 225.749, 198.990], ["M7", 225.749, 204.990], ["M7", 220.063, 192.990], ["M7", 220.063, 198.990], ["M7", 220.063, 204.990], ["M7", 214.377, 192.990], ["M7", 214.377, 198.990], ["M7", 214.377, 204.990], ["M7", 293.981, 192.990], ["M7", 293.981, 198.990], ["M7", 293.981, 204.990], ["M7", 288.295, 192.990], ["M7", 288.295, 198.990], ["M7", 288.295, 204.990], ["M7", 282.609, 192.990], ["M7", 282.609, 198.990], ["M7", 282.609, 204.990], ["M7", 362.213, 192.990], ["M7", 362.213, 198.990], ["M7", 362.213, 204.990], ["M7", 356.527, 192.990], ["M7", 356.527, 198.990], ["M7", 356.527, 204.990], ["M7", 350.841, 192.990], ["M7", 350.841, 198.990], ["M7", 350.841, 204.990], ["M7", 430.445, 192.990], ["M7", 430.445, 198.990], ["M7", 430.445, 204.990], ["M7", 424.759, 192.990], ["M7", 424.759, 198.990], ["M7", 424.759, 204.990], ["M7", 419.073, 192.990], ["M7", 419.073, 198.990], ["M7", 419.073, 204.990], ["M7", 498.677, 192.990], ["M7", 498.677, 198.990], ["M7", 498.677, 204.990], ["M7", 492.991, 192.990], ["M7", 492.991, 198.990], ["M7", 492.991, 204.990], ["M7", 487.305, 192.990], ["M7", 487.305, 198.990], ["M7", 487.305, 204.990]]
