include = "signoff/lta_top.limits.toml"
design = "designs/lta_top_eco.json"

# The routed lane's abstract and timing views, which the top's flow reads
# from its tree onward; the early run before routing takes the placed
# lane's (-D lane_views=build/lta_lane).
[vars]
lane_views = "build/lta_lane/final"

# Release 1.2 is Release 1.1's top with the trigger width brought in by
# the ECO stage, so the patched synthesis is the netlist that equiv
# compares.
[files]
synth = "build/eco/lta_top/1_synth.v"
odb = "build/eco/lta_top/6_final.odb"
gds = "build/eco/lta_top/6_final.gds"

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
# The placed lane's abstract, which the top's database keeps from its
# floorplan and the ECO stage does not replace.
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

# FROZEN LAYOUT
[frozen]
start = "build/lta_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # The nine new registers are new sinks of the clock tree: the four
  # TRIG_CTRL bits on u_apb's ungated core_clk leaves and the pulse
  # stretch on column 8's gated leaves.
  "u_apb/trig_width*", "u_sequencer/stretch_count*", "u_sequencer/stretched_trig_out*",
  # Fill is taken up before the edit and placed again around the new
  # cells, so the sites that the new cells take lose their fillers.
  "FILLER_*",
  # Release 1.1's gates in the cones that the patch changes, which no
  # longer drive anything once their registers read the new cones
  # (823 cells).
  "_1806_", "_1458_", "_1408_", "_1403_",
  "_1398_", "_1393_", "_1383_", "_1453_",
  "_1443_", "_1438_", "_1433_", "_1428_",
  "u_apb/_2132_", "u_apb/_1403_", "u_apb/_1397_", "u_apb/_1391_",
  "u_apb/_1385_", "u_apb/_1379_", "u_apb/_1368_", "u_apb/_1349_",
  "u_apb/_1345_", "u_apb/_1339_", "u_apb/_1493_", "u_apb/_1330_",
  "u_apb/_1321_", "u_apb/_1306_", "u_apb/_1302_", "u_apb/_1297_",
  "u_apb/_1291_", "u_apb/_1287_", "u_apb/_1481_", "u_apb/_1276_",
  "u_apb/_2135_", "u_apb/_1471_", "u_apb/_1457_", "u_apb/_1448_",
  "u_apb/_1438_", "u_apb/_1430_", "u_apb/_1421_", "u_apb/_1409_",
  "u_apb/_2081_", "u_apb/_2064_", "u_apb/_2101_", "u_apb/_1878_",
  "u_apb/_1988_", "u_apb/_1985_", "u_apb/_1982_", "u_apb/_2097_",
  "u_apb/_2001_", "u_apb/_1997_", "u_apb/_1993_", "u_apb/_2105_",
  "u_apb/_2102_", "u_apb/_2100_", "u_apb/_1976_", "u_apb/_1973_",
  "u_apb/_1970_", "u_apb/_2094_", "u_apb/_1965_", "u_apb/_1963_",
  "u_apb/_1961_", "u_apb/_1959_", "u_apb/_1957_", "u_apb/_1955_",
  "u_apb/_1953_", "u_apb/_2092_", "u_apb/_1867_", "u_apb/_1827_",
  "u_apb/_1820_", "u_apb/_1814_", "u_apb/_1810_", "u_apb/_1806_",
  "u_apb/_1802_", "u_apb/_1797_", "u_apb/_1793_", "u_apb/_1789_",
  "u_apb/_1785_", "u_apb/_1863_", "u_apb/_1781_", "u_apb/_1774_",
  "u_apb/_1768_", "u_apb/_1764_", "u_apb/_1760_", "u_apb/_1756_",
  "u_apb/_1751_", "u_apb/_1747_", "u_apb/_1743_", "u_apb/_1739_",
  "u_apb/_1859_", "u_apb/_1735_", "u_apb/_2075_", "u_apb/_1855_",
  "u_apb/_1851_", "u_apb/_1847_", "u_apb/_1843_", "u_apb/_1839_",
  "u_apb/_1835_", "u_apb/_1831_", "u_apb/_2139_", "u_apb/_2023_",
  "u_deskew2/_2814_", "u_deskew2/_1916_", "u_deskew2/_1903_", "u_deskew2/_1902_",
  "u_deskew2/_1901_", "u_deskew2/_1900_", "u_deskew2/_1899_", "u_deskew2/_1898_",
  "u_deskew2/_2840_", "u_deskew2/_2815_", "u_deskew2/_1859_", "u_deskew2/_1854_",
  "u_deskew2/_1845_", "u_deskew2/_1839_", "u_deskew2/_1829_", "u_deskew2/_2828_",
  "u_deskew2/_2822_", "u_deskew2/_2841_", "u_deskew2/_1881_", "u_deskew2/_1879_",
  "u_deskew2/_1877_", "u_deskew2/_1874_", "u_deskew2/_2834_", "u_deskew2/_2848_",
  "u_deskew2/_1895_", "u_deskew2/_1892_", "u_deskew2/_1889_", "u_deskew2/_1885_",
  "u_deskew2/_2838_", "u_deskew2/_2377_", "u_deskew2/_2324_", "u_deskew2/_2319_",
  "u_deskew2/_2314_", "u_deskew2/_2309_", "u_deskew2/_2302_", "u_deskew2/_2297_",
  "u_deskew2/_2292_", "u_deskew2/_2286_", "u_deskew2/_2279_", "u_deskew2/_2274_",
  "u_deskew2/_2372_", "u_deskew2/_2268_", "u_deskew2/_2263_", "u_deskew2/_2258_",
  "u_deskew2/_2253_", "u_deskew2/_2246_", "u_deskew2/_2241_", "u_deskew2/_2236_",
  "u_deskew2/_2230_", "u_deskew2/_2223_", "u_deskew2/_2218_", "u_deskew2/_2367_",
  "u_deskew2/_2212_", "u_deskew2/_2207_", "u_deskew2/_2202_", "u_deskew2/_2197_",
  "u_deskew2/_2190_", "u_deskew2/_2185_", "u_deskew2/_2180_", "u_deskew2/_2174_",
  "u_deskew2/_2167_", "u_deskew2/_2162_", "u_deskew2/_2362_", "u_deskew2/_2156_",
  "u_deskew2/_2151_", "u_deskew2/_2146_", "u_deskew2/_2852_", "u_deskew2/_2357_",
  "u_deskew2/_2352_", "u_deskew2/_2347_", "u_deskew2/_2341_", "u_deskew2/_2335_",
  "u_deskew2/_2330_", "u_deskew2/_2835_", "u_deskew2/_2818_", "u_deskew2/_1871_",
  "u_deskew2/_1868_", "u_deskew2/_1865_", "u_deskew2/_1862_", "u_deskew2/_2831_",
  "u_sequencer/_1375_", "u_sequencer/_1381_", "u_sequencer/_1355_", "u_sequencer/_1352_",
  "u_sequencer/_1349_", "u_sequencer/_1346_", "u_sequencer/_1343_", "u_sequencer/_1340_",
  "u_sequencer/_1337_", "u_sequencer/_1377_", "u_sequencer/_1305_", "u_sequencer/_1303_",
  "u_sequencer/_1301_", "u_sequencer/_1299_", "u_sequencer/_1371_", "u_sequencer/_1357_",
  "_1803_", "_1805_", "_1454_", "_1455_",
  "_1456_", "_1457_", "_1405_", "_1406_",
  "_1400_", "_1401_", "_1394_", "_1395_",
  "_1389_", "_1390_", "_1391_", "_1392_",
  "_1379_", "_1380_", "_1382_", "_1373_",
  "_1450_", "_1451_", "_1357_", "_1340_",
  "_1325_", "_1318_", "_1301_", "_1795_",
  "_1434_", "_1435_", "_1437_", "_1429_",
  "_1430_", "_1432_", "_1425_", "_1426_",
  "_1427_", "u_apb/_2128_", "u_apb/_2131_", "u_apb/_1507_",
  "u_apb/_1364_", "u_apb/_1377_", "u_apb/_1334_", "u_apb/_1492_",
  "u_apb/_1325_", "u_apb/_1316_", "u_apb/_1311_", "u_apb/_1351_",
  "u_apb/_1480_", "u_apb/_1470_", "u_apb/_1455_", "u_apb/_1446_",
  "u_apb/_1436_", "u_apb/_1428_", "u_apb/_2079_", "u_apb/_2080_",
  "u_apb/_2062_", "u_apb/_2063_", "u_apb/_1877_", "u_apb/_1979_",
  "u_apb/_1987_", "u_apb/_1984_", "u_apb/_1981_", "u_apb/_2096_",
  "u_apb/_1990_", "u_apb/_1975_", "u_apb/_1972_", "u_apb/_1969_",
  "u_apb/_2093_", "u_apb/_1944_", "u_apb/_1964_", "u_apb/_1962_",
  "u_apb/_1960_", "u_apb/_1958_", "u_apb/_1956_", "u_apb/_1954_",
  "u_apb/_1952_", "u_apb/_2091_", "u_apb/_1864_", "u_apb/_1866_",
  "u_apb/_1822_", "u_apb/_1826_", "u_apb/_1815_", "u_apb/_1819_",
  "u_apb/_1811_", "u_apb/_1813_", "u_apb/_1807_", "u_apb/_1809_",
  "u_apb/_1803_", "u_apb/_1805_", "u_apb/_1799_", "u_apb/_1801_",
  "u_apb/_1794_", "u_apb/_1796_", "u_apb/_1790_", "u_apb/_1792_",
  "u_apb/_1786_", "u_apb/_1788_", "u_apb/_1782_", "u_apb/_1784_",
  "u_apb/_1860_", "u_apb/_1862_", "u_apb/_1776_", "u_apb/_1780_",
  "u_apb/_1769_", "u_apb/_1773_", "u_apb/_1765_", "u_apb/_1767_",
  "u_apb/_1761_", "u_apb/_1763_", "u_apb/_1757_", "u_apb/_1759_",
  "u_apb/_1753_", "u_apb/_1755_", "u_apb/_1748_", "u_apb/_1750_",
  "u_apb/_1744_", "u_apb/_1746_", "u_apb/_1740_", "u_apb/_1742_",
  "u_apb/_1736_", "u_apb/_1738_", "u_apb/_1856_", "u_apb/_1858_",
  "u_apb/_1728_", "u_apb/_1734_", "u_apb/_2072_", "u_apb/_2074_",
  "u_apb/_1852_", "u_apb/_1854_", "u_apb/_1848_", "u_apb/_1850_",
  "u_apb/_1844_", "u_apb/_1846_", "u_apb/_1840_", "u_apb/_1842_",
  "u_apb/_1836_", "u_apb/_1838_", "u_apb/_1832_", "u_apb/_1834_",
  "u_apb/_1828_", "u_apb/_1830_", "u_apb/_2137_", "u_apb/_2138_",
  "u_apb/_2021_", "u_deskew2/_2813_", "u_deskew2/_1896_", "u_deskew2/_1858_",
  "u_deskew2/_1850_", "u_deskew2/_1851_", "u_deskew2/_1853_", "u_deskew2/_1842_",
  "u_deskew2/_1843_", "u_deskew2/_1836_", "u_deskew2/_1837_", "u_deskew2/_1838_",
  "u_deskew2/_1819_", "u_deskew2/_1826_", "u_deskew2/_1828_", "u_deskew2/_2826_",
  "u_deskew2/_2827_", "u_deskew2/_2821_", "u_deskew2/_1873_", "u_deskew2/_1894_",
  "u_deskew2/_1891_", "u_deskew2/_1888_", "u_deskew2/_1883_", "u_deskew2/_2837_",
  "u_deskew2/_2376_", "u_deskew2/_2323_", "u_deskew2/_2318_", "u_deskew2/_2313_",
  "u_deskew2/_2308_", "u_deskew2/_2301_", "u_deskew2/_2296_", "u_deskew2/_2290_",
  "u_deskew2/_2285_", "u_deskew2/_2278_", "u_deskew2/_2273_", "u_deskew2/_2371_",
  "u_deskew2/_2267_", "u_deskew2/_2262_", "u_deskew2/_2257_", "u_deskew2/_2252_",
  "u_deskew2/_2245_", "u_deskew2/_2240_", "u_deskew2/_2234_", "u_deskew2/_2229_",
  "u_deskew2/_2222_", "u_deskew2/_2217_", "u_deskew2/_2366_", "u_deskew2/_2211_",
  "u_deskew2/_2206_", "u_deskew2/_2201_", "u_deskew2/_2196_", "u_deskew2/_2189_",
  "u_deskew2/_2184_", "u_deskew2/_2178_", "u_deskew2/_2173_", "u_deskew2/_2166_",
  "u_deskew2/_2161_", "u_deskew2/_2361_", "u_deskew2/_2155_", "u_deskew2/_2150_",
  "u_deskew2/_2145_", "u_deskew2/_2851_", "u_deskew2/_2356_", "u_deskew2/_2351_",
  "u_deskew2/_2345_", "u_deskew2/_2340_", "u_deskew2/_2334_", "u_deskew2/_2329_",
  "u_deskew2/_2816_", "u_deskew2/_2817_", "u_deskew2/_1870_", "u_deskew2/_1867_",
  "u_deskew2/_1864_", "u_deskew2/_1861_", "u_deskew2/_1824_", "u_deskew2/_2829_",
  "u_deskew2/_2830_", "u_sequencer/_1372_", "u_sequencer/_1374_", "u_sequencer/_1379_",
  "u_sequencer/_1380_", "u_sequencer/_1334_", "u_sequencer/_1336_", "u_sequencer/_0984_",
  "u_sequencer/_0991_", "u_sequencer/_1000_", "u_sequencer/_1009_", "u_sequencer/_1016_",
  "u_sequencer/_1023_", "u_sequencer/_1030_", "u_sequencer/_0973_", "_1802_",
  "_1804_", "_1404_", "_1407_", "_1399_",
  "_1402_", "_1369_", "_1370_", "_1372_",
  "_1449_", "_1452_", "_1353_", "_1354_",
  "_1356_", "_1336_", "_1339_", "_1319_",
  "_1321_", "_1323_", "_1324_", "_1312_",
  "_1314_", "_1317_", "_1296_", "_1297_",
  "_1791_", "_1793_", "_1439_", "_1442_",
  "_1431_", "u_apb/_2127_", "u_apb/_2130_", "u_apb/_1501_",
  "u_apb/_1506_", "u_apb/_1363_", "u_apb/_1372_", "u_apb/_1376_",
  "u_apb/_1266_", "u_apb/_1491_", "u_apb/_1473_", "u_apb/_1460_",
  "u_apb/_1459_", "u_apb/_1450_", "u_apb/_1440_", "u_apb/_1433_",
  "u_apb/_1425_", "u_apb/_2076_", "u_apb/_2078_", "u_apb/_2061_",
  "u_apb/_1871_", "u_apb/_1978_", "u_apb/_1980_", "u_apb/_2099_",
  "u_apb/_1967_", "u_apb/_1951_", "u_apb/_1865_", "u_apb/_1726_",
  "u_apb/_1823_", "u_apb/_1818_", "u_apb/_1812_", "u_apb/_1808_",
  "u_apb/_1804_", "u_apb/_1800_", "u_apb/_1795_", "u_apb/_1791_",
  "u_apb/_1787_", "u_apb/_1783_", "u_apb/_1861_", "u_apb/_1777_",
  "u_apb/_1772_", "u_apb/_1766_", "u_apb/_1762_", "u_apb/_1758_",
  "u_apb/_1754_", "u_apb/_1749_", "u_apb/_1745_", "u_apb/_1741_",
  "u_apb/_1737_", "u_apb/_1857_", "u_apb/_1730_", "u_apb/_2073_",
  "u_apb/_1853_", "u_apb/_1849_", "u_apb/_1845_", "u_apb/_1841_",
  "u_apb/_1837_", "u_apb/_1833_", "u_apb/_1829_", "u_apb/_2136_",
  "u_apb/_2077_", "u_apb/_2025_", "u_deskew2/_1848_", "u_deskew2/_1849_",
  "u_deskew2/_1852_", "u_deskew2/_1840_", "u_deskew2/_1841_", "u_deskew2/_1833_",
  "u_deskew2/_1835_", "u_deskew2/_1811_", "u_deskew2/_1818_", "u_deskew2/_2824_",
  "u_deskew2/_2825_", "u_deskew2/_2820_", "u_deskew2/_1855_", "u_deskew2/_1863_",
  "u_deskew2/_1860_", "u_deskew2/_1823_", "u_sequencer/_1373_", "u_sequencer/_0982_",
  "u_sequencer/_0983_", "u_sequencer/_0989_", "u_sequencer/_0990_", "u_sequencer/_0998_",
  "u_sequencer/_0999_", "u_sequencer/_1007_", "u_sequencer/_1008_", "u_sequencer/_1014_",
  "u_sequencer/_1015_", "u_sequencer/_1021_", "u_sequencer/_1022_", "u_sequencer/_1028_",
  "u_sequencer/_1029_", "u_sequencer/_0970_", "u_sequencer/_0972_", "_1378_",
  "_1371_", "_1352_", "_1346_", "_1335_",
  "_1315_", "_1293_", "_1300_", "_1290_",
  "_1436_", "u_apb/_2129_", "u_apb/_1495_", "u_apb/_1500_",
  "u_apb/_1401_", "u_apb/_1389_", "u_apb/_1383_", "u_apb/_1375_",
  "u_apb/_1265_", "u_apb/_1488_", "u_apb/_1472_", "u_apb/_1479_",
  "u_apb/_1458_", "u_apb/_1469_", "u_apb/_1449_", "u_apb/_1454_",
  "u_apb/_1439_", "u_apb/_1445_", "u_apb/_1432_", "u_apb/_1422_",
  "u_apb/_1424_", "u_apb/_1407_", "u_apb/_2060_", "u_apb/_1949_",
  "u_apb/_1725_", "u_apb/_1732_", "u_apb/_2024_", "u_apb/_1461_",
  "u_apb/_2022_", "u_deskew2/_1803_", "u_deskew2/_1830_", "u_deskew2/_1832_",
  "u_deskew2/_1810_", "u_deskew2/_1827_", "u_deskew2/_1814_", "u_sequencer/_0890_",
  "u_sequencer/_0980_", "u_sequencer/_0900_", "u_sequencer/_0968_", "u_sequencer/_0971_",
  "u_sequencer/_0987_", "u_sequencer/_0996_", "u_sequencer/_1005_", "u_sequencer/_1012_",
  "u_sequencer/_1019_", "u_sequencer/_1026_", "u_sequencer/_0897_", "_1374_",
  "_1375_", "_1376_", "_1377_", "_1355_",
  "_1348_", "_1350_", "_1342_", "_1343_",
  "_1345_", "_1331_", "_1332_", "_1334_",
  "_1282_", "_1285_", "_1289_", "u_apb/_1497_",
  "u_apb/_1499_", "u_apb/_1423_", "u_apb/_1504_", "u_apb/_1398_",
  "u_apb/_1400_", "u_apb/_1386_", "u_apb/_1388_", "u_apb/_1380_",
  "u_apb/_1382_", "u_apb/_1371_", "u_apb/_1374_", "u_apb/_1486_",
  "u_apb/_1487_", "u_apb/_1474_", "u_apb/_1463_", "u_apb/_1476_",
  "u_apb/_1478_", "u_apb/_1466_", "u_apb/_1468_", "u_apb/_1442_",
  "u_apb/_1453_", "u_apb/_1441_", "u_apb/_1444_", "u_apb/_1431_",
  "u_apb/_1404_", "u_apb/_1406_", "u_apb/_1723_", "u_apb/_1350_",
  "u_deskew2/_1812_", "u_sequencer/_0804_", "u_sequencer/_0885_", "u_sequencer/_0892_",
  "u_sequencer/_0979_", "u_sequencer/_0933_", "u_sequencer/_0966_", "u_sequencer/_0986_",
  "u_sequencer/_0995_", "u_sequencer/_1004_", "u_sequencer/_1011_", "u_sequencer/_1018_",
  "u_sequencer/_1025_", "u_sequencer/_0896_", "_1347_", "_1333_",
  "_1287_", "u_apb/_1494_", "u_apb/_1496_", "u_apb/_1498_",
  "u_apb/_1399_", "u_apb/_1395_", "u_apb/_1387_", "u_apb/_1381_",
  "u_apb/_1373_", "u_apb/_1362_", "u_apb/_1483_", "u_apb/_1485_",
  "u_apb/_1464_", "u_apb/_1475_", "u_apb/_1477_", "u_apb/_1465_",
  "u_apb/_1467_", "u_apb/_1452_", "u_apb/_1443_", "u_apb/_1435_",
  "u_apb/_1427_", "u_apb/_1405_", "u_sequencer/_0743_", "u_sequencer/_0763_",
  "u_sequencer/_0783_", "u_sequencer/_0803_", "u_sequencer/_0824_", "u_sequencer/_0844_",
  "u_sequencer/_0864_", "u_sequencer/_0884_", "u_sequencer/_0891_", "u_sequencer/_0908_",
  "u_sequencer/_0916_", "u_sequencer/_0924_", "u_sequencer/_0932_", "u_sequencer/_0941_",
  "u_sequencer/_0949_", "u_sequencer/_0957_", "u_sequencer/_0965_", "u_sequencer/_0993_",
  "u_sequencer/_0994_", "u_sequencer/_1003_", "u_sequencer/_0894_", "u_apb/_1111_",
  "_1351_", "u_apb/_1503_", "u_apb/_1392_", "u_apb/_1394_",
  "u_apb/_1355_", "u_apb/_1361_", "u_apb/_1482_", "u_apb/_1484_",
  "u_apb/_1490_", "u_apb/_1434_", "u_sequencer/_0736_", "u_sequencer/_0742_",
  "u_sequencer/_0756_", "u_sequencer/_0762_", "u_sequencer/_0776_", "u_sequencer/_0796_",
  "u_sequencer/_0802_", "u_sequencer/_0817_", "u_sequencer/_0823_", "u_sequencer/_0837_",
  "u_sequencer/_0843_", "u_sequencer/_0857_", "u_sequencer/_0877_", "u_sequencer/_0883_",
  "u_sequencer/_0905_", "u_sequencer/_0907_", "u_sequencer/_0913_", "u_sequencer/_0915_",
  "u_sequencer/_0921_", "u_sequencer/_0923_", "u_sequencer/_0929_", "u_sequencer/_0931_",
  "u_sequencer/_0938_", "u_sequencer/_0940_", "u_sequencer/_0946_", "u_sequencer/_0948_",
  "u_sequencer/_0954_", "u_sequencer/_0956_", "u_sequencer/_0962_", "u_sequencer/_0964_",
  "u_apb/_1502_", "u_apb/_1393_", "u_apb/_1356_", "u_apb/_1489_",
  "u_sequencer/_0726_", "u_sequencer/_0729_", "u_sequencer/_0732_", "u_sequencer/_0741_",
  "u_sequencer/_0746_", "u_sequencer/_0752_", "u_sequencer/_0755_", "u_sequencer/_0761_",
  "u_sequencer/_0769_", "u_sequencer/_0772_", "u_sequencer/_0786_", "u_sequencer/_0789_",
  "u_sequencer/_0792_", "u_sequencer/_0795_", "u_sequencer/_0801_", "u_sequencer/_0807_",
  "u_sequencer/_0810_", "u_sequencer/_0813_", "u_sequencer/_0822_", "u_sequencer/_0827_",
  "u_sequencer/_0830_", "u_sequencer/_0833_", "u_sequencer/_0836_", "u_sequencer/_0842_",
  "u_sequencer/_0853_", "u_sequencer/_0856_", "u_sequencer/_0867_", "u_sequencer/_0876_",
  "u_sequencer/_0882_", "u_sequencer/_0901_", "u_sequencer/_0902_", "u_sequencer/_0903_",
  "u_sequencer/_0906_", "u_sequencer/_0909_", "u_sequencer/_0910_", "u_sequencer/_0911_",
  "u_sequencer/_0912_", "u_sequencer/_0914_", "u_sequencer/_0917_", "u_sequencer/_0918_",
  "u_sequencer/_0919_", "u_sequencer/_0922_", "u_sequencer/_0925_", "u_sequencer/_0926_",
  "u_sequencer/_0927_", "u_sequencer/_0928_", "u_sequencer/_0930_", "u_sequencer/_0934_",
  "u_sequencer/_0935_", "u_sequencer/_0936_", "u_sequencer/_0937_", "u_sequencer/_0942_",
  "u_sequencer/_0945_", "u_sequencer/_0947_", "u_sequencer/_0950_", "u_sequencer/_0951_",
  "u_sequencer/_0952_", "u_sequencer/_0953_", "u_sequencer/_0955_", "u_sequencer/_0958_",
  "u_sequencer/_0959_", "u_sequencer/_0961_", "u_sequencer/_0963_",
  # Repair buffers of Release 1.1 on those cones, swept with them
  # (267 cells).
  "place3579", "place3580", "place3583", "place3584",
  "place3585", "place3586", "place3587", "place3589",
  "place3590", "place3592", "place3593", "place3577",
  "place3168", "place3193", "place3194", "place3195",
  "place3196", "u_apb/u_time_gate/place3311", "u_sequencer/place2858", "u_sequencer/place2857",
  "u_sequencer/place2804", "u_sequencer/place2856", "u_sequencer/place2855", "u_sequencer/place2854",
  "u_sequencer/place2853", "u_sequencer/place2859", "max_length110", "place4090",
  "place4089", "place4092", "place4091", "wire7689",
  "place4080", "place4079", "wire7693", "wire7695",
  "wire7729", "wire7731", "place4083", "place4082",
  "wire8041", "place4085", "u_apb/place3259", "u_apb/place3261",
  "u_apb/place3263", "u_apb/place3265", "u_apb/place3267", "u_apb/place4050",
  "u_apb/place4051", "u_apb/place4052", "u_apb/place3257", "u_apb/hold7004",
  "u_apb/place3407", "u_apb/fanout5591", "u_apb/place3408", "u_apb/u_time_gate/place3312",
  "u_deskew2/place3297", "u_deskew2/fanout5522", "u_deskew2/fanout5523", "u_deskew2/fanout5807",
  "u_deskew2/place3189", "u_deskew2/place3190", "u_deskew2/place3191", "u_deskew2/place3192",
  "u_deskew2/place3254", "u_deskew2/place3255", "u_deskew2/place3253", "place4751",
  "place4687", "place4784", "place4661", "wire8051",
  "place4750", "place4716", "place4783", "wire8035",
  "place4685", "place4715", "place4782", "place4656",
  "place4683", "place4781", "wire8042", "place4748",
  "place4654", "place4652", "place4746", "place4682",
  "place4779", "place4712", "wire7690", "place4094",
  "place4741", "wire8037", "wire8040", "wire7694",
  "wire7696", "wire7730", "place4101", "place4103",
  "place4102", "wire7732", "place4619", "hold8230",
  "place4728", "place4696", "place4084", "place4760",
  "place4727", "place4695", "place4759", "place4758",
  "wire8371", "place4726", "place4673", "u_apb/place3260",
  "u_apb/place3262", "u_apb/place3264", "u_apb/place3266", "u_apb/place3325",
  "u_apb/place3268", "u_apb/place3316", "u_apb/place4370", "u_apb/place3410",
  "u_apb/place4367", "u_apb/place3411", "u_apb/place3412", "u_apb/place3413",
  "u_apb/place3319", "u_apb/place3318", "u_apb/place3322", "u_apb/place3321",
  "u_apb/place3258", "u_apb/fanout6053", "u_apb/fanout6051", "u_apb/fanout6022",
  "u_apb/fanout5731", "u_apb/place3569", "u_deskew2/fanout5622", "u_deskew2/place3296",
  "u_deskew2/fanout5623", "u_deskew2/fanout5572", "u_deskew2/fanout5573", "u_deskew2/place3390",
  "place4785", "wire8368", "place4717", "place4662",
  "place4686", "place4659", "place4658", "place4657",
  "place4714", "place4655", "place4653", "place4744",
  "wire8044", "place4777", "place4646", "place4774",
  "place4740", "wire8046", "place4096", "place4773",
  "place4770", "place4640", "place4737", "wire8047",
  "place4638", "place4734", "place4677", "place4767",
  "wire8048", "place4733", "wire8049", "place4766",
  "place4675", "place4761", "wire8050", "place4634",
  "place4632", "u_apb/place3315", "u_apb/wire5496", "u_apb/place3326",
  "u_apb/place3414", "u_apb/wire5498", "u_apb/place3317", "u_apb/place3456",
  "u_apb/place4368", "u_apb/place3320", "u_apb/wire5527", "u_apb/wire5529",
  "u_deskew2/place3455", "place4663", "place4660", "place4710",
  "place4647", "place4707", "place4098", "place4097",
  "place4641", "place4705", "place4099", "place4639",
  "place4702", "place4701", "place4635", "place4764",
  "place4104", "place4697", "place4633", "u_apb/place3817",
  "u_apb/wire5497", "u_apb/wire5499", "u_apb/wire5627", "u_apb/place3457",
  "u_apb/wire5528", "u_apb/wire5530", "u_apb/place4593", "u_apb/place4521",
  "u_sequencer/hold7792", "place4664", "wire8043", "place4778",
  "place4650", "place4745", "place4681", "place4739",
  "wire8369", "wire8367", "place4771", "wire8038",
  "place4738", "wire8376", "place4736", "place4704",
  "place4769", "place4730", "place4762", "wire8374",
  "u_apb/place3409", "u_apb/place3666", "u_apb/wire5628", "u_sequencer/place3169",
  "place4711", "place4651", "place4644", "place4642",
  "place4679", "place4698", "u_apb/place3571", "u_apb/place3821",
  "place3811", "u_apb/place3809", "u_apb/place3459", "u_apb/place3461",
  "place4645", "place4772", "place4643", "u_apb/wire8003",
  "u_apb/place3667", "u_apb/place4589", "u_apb/place3820", "u_apb/place4575",
  "u_apb/place3460", "u_apb/place3462", "u_apb/place3572",
]
reason = "Release 1.2's trigger width comes in as a functional ECO: nine new registers, the changed cones of the APB, sequencer and deskew registers copied from the patched synthesis, and the gates and buffers of the old cones swept; no other cell of Release 1.1 is moved or removed"

# ECO SIZE
# The patched synthesis has 1,039 gates and 9 registers that Release
# 1.1's top lacks, found by comparing its cones with Release 1.1's
# synthesis cone by cone, and Release 1.1's synthesis has 823 gates in
# the replaced cones. The bounds allow a tenth more for repair on the
# new side (1,048 to 1,150) and a third more on the old side, which is
# what Release 1.1's own repair added to those cones (267 buffers on 823
# gates, so 823 to 1,100). Repair may resize only cells on the new nets,
# at most one in twenty of the new cells. Every unchanged cell is locked
# while the new ones are placed, so none moves. Each new cell brings
# about two nets to route, its output and one reconnected input.
[[goal]]
figure = "cells_added"
max = 1150

[[goal]]
figure = "cells_removed"
max = 1100

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2600
