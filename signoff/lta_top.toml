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
# final top's power grid (Release 1.2's, top-release-9).
[power]
sources.VDD = [["M7", 24.202, 12.338], ["M7", 24.202, 18.338], ["M7", 24.202, 24.338], ["M7", 18.444, 12.338], ["M7", 18.444, 18.338], ["M7", 18.444, 24.338], ["M7", 12.686, 12.338], ["M7", 12.686, 18.338], ["M7", 12.686, 24.338], ["M7", 93.298, 12.338], ["M7", 93.298, 18.338], ["M7", 93.298, 24.338], ["M7", 87.540, 12.338], ["M7", 87.540, 18.338], ["M7", 87.540, 24.338], ["M7", 81.782, 12.338], ["M7", 81.782, 18.338], ["M7", 81.782, 24.338], ["M7", 162.394, 12.338], ["M7", 162.394, 18.338], ["M7", 162.394, 24.338], ["M7", 156.636, 12.338], ["M7", 156.636, 18.338], ["M7", 156.636, 24.338], ["M7", 150.878, 12.338], ["M7", 150.878, 18.338], ["M7", 150.878, 24.338], ["M7", 231.490, 12.338], ["M7", 231.490, 18.338], ["M7", 231.490, 24.338], ["M7", 225.732, 12.338], ["M7", 225.732, 18.338], ["M7", 225.732, 24.338], ["M7", 219.974, 12.338], ["M7", 219.974, 18.338], ["M7", 219.974, 24.338], ["M7", 300.586, 12.338], ["M7", 300.586, 18.338], ["M7", 300.586, 24.338], ["M7", 294.828, 12.338], ["M7", 294.828, 18.338], ["M7", 294.828, 24.338], ["M7", 289.070, 12.338], ["M7", 289.070, 18.338], ["M7", 289.070, 24.338], ["M7", 369.682, 12.338], ["M7", 369.682, 18.338], ["M7", 369.682, 24.338], ["M7", 363.924, 12.338], ["M7", 363.924, 18.338], ["M7", 363.924, 24.338], ["M7", 358.166, 12.338], ["M7", 358.166, 18.338], ["M7", 358.166, 24.338], ["M7", 438.778, 12.338], ["M7", 438.778, 18.338], ["M7", 438.778, 24.338], ["M7", 433.020, 12.338], ["M7", 433.020, 18.338], ["M7", 433.020, 24.338], ["M7", 427.262, 12.338], ["M7", 427.262, 18.338], ["M7", 427.262, 24.338], ["M7", 507.874, 12.338], ["M7", 507.874, 18.338], ["M7", 507.874, 24.338], ["M7", 502.116, 12.338], ["M7", 502.116, 18.338], ["M7", 502.116, 24.338], ["M7", 496.358, 12.338], ["M7", 496.358, 18.338], ["M7", 496.358, 24.338], ["M7", 58.750, 49.013], ["M7", 58.750, 55.013], ["M7", 58.750, 61.013], ["M7", 52.992, 49.013], ["M7", 52.992, 55.013], ["M7", 52.992, 61.013], ["M7", 47.234, 49.013], ["M7", 47.234, 55.013], ["M7", 47.234, 61.013], ["M7", 127.846, 49.013], ["M7", 127.846, 55.013], ["M7", 127.846, 61.013], ["M7", 122.088, 49.013], ["M7", 122.088, 55.013], ["M7", 122.088, 61.013], ["M7", 116.330, 49.013], ["M7", 116.330, 55.013], ["M7", 116.330, 61.013], ["M7", 196.942, 49.013], ["M7", 196.942, 55.013], ["M7", 196.942, 61.013], ["M7", 191.184, 49.013], ["M7", 191.184, 55.013], ["M7", 191.184, 61.013], ["M7", 185.426, 49.013], ["M7", 185.426, 55.013], ["M7", 185.426, 61.013], ["M7", 266.038, 49.013], ["M7", 266.038, 55.013], ["M7", 266.038, 61.013], ["M7", 260.280, 49.013], ["M7", 260.280, 55.013], ["M7", 260.280, 61.013], ["M7", 254.522, 49.013], ["M7", 254.522, 55.013], ["M7", 254.522, 61.013], ["M7", 335.134, 49.013], ["M7", 335.134, 55.013], ["M7", 335.134, 61.013], ["M7", 329.376, 49.013], ["M7", 329.376, 55.013], ["M7", 329.376, 61.013], ["M7", 323.618, 49.013], ["M7", 323.618, 55.013], ["M7", 323.618, 61.013], ["M7", 404.230, 49.013], ["M7", 404.230, 55.013], ["M7", 404.230, 61.013], ["M7", 398.472, 49.013], ["M7", 398.472, 55.013], ["M7", 398.472, 61.013], ["M7", 392.714, 49.013], ["M7", 392.714, 55.013], ["M7", 392.714, 61.013], ["M7", 473.326, 49.013], ["M7", 473.326, 55.013], ["M7", 473.326, 61.013], ["M7", 467.568, 49.013], ["M7", 467.568, 55.013], ["M7", 467.568, 61.013], ["M7", 461.810, 49.013], ["M7", 461.810, 55.013], ["M7", 461.810, 61.013], ["M7", 24.202, 85.688], ["M7", 24.202, 91.688], ["M7", 24.202, 97.688], ["M7", 18.444, 85.688], ["M7", 18.444, 91.688], ["M7", 18.444, 97.688], ["M7", 12.686, 85.688], ["M7", 12.686, 91.688], ["M7", 12.686, 97.688], ["M7", 93.298, 85.688], ["M7", 93.298, 91.688], ["M7", 93.298, 97.688], ["M7", 87.540, 85.688], ["M7", 87.540, 91.688], ["M7", 87.540, 97.688], ["M7", 81.782, 85.688], ["M7", 81.782, 91.688], ["M7", 81.782, 97.688], ["M7", 162.394, 85.688], ["M7", 162.394, 91.688], ["M7", 162.394, 97.688], ["M7", 156.636, 85.688], ["M7", 156.636, 91.688], ["M7", 156.636, 97.688], ["M7", 150.878, 85.688], ["M7", 150.878, 91.688], ["M7", 150.878, 97.688], ["M7", 231.490, 85.688], ["M7", 231.490, 91.688], ["M7", 231.490, 97.688], ["M7", 225.732, 85.688], ["M7", 225.732, 91.688], ["M7", 225.732, 97.688], ["M7", 219.974, 85.688], ["M7", 219.974, 91.688], ["M7", 219.974, 97.688], ["M7", 300.586, 85.688], ["M7", 300.586, 91.688], ["M7", 300.586, 97.688], ["M7", 294.828, 85.688], ["M7", 294.828, 91.688], ["M7", 294.828, 97.688], ["M7", 289.070, 85.688], ["M7", 289.070, 91.688], ["M7", 289.070, 97.688], ["M7", 369.682, 85.688], ["M7", 369.682, 91.688], ["M7", 369.682, 97.688], ["M7", 363.924, 85.688], ["M7", 363.924, 91.688], ["M7", 363.924, 97.688], ["M7", 358.166, 85.688], ["M7", 358.166, 91.688], ["M7", 358.166, 97.688], ["M7", 438.778, 85.688], ["M7", 438.778, 91.688], ["M7", 438.778, 97.688], ["M7", 433.020, 85.688], ["M7", 433.020, 91.688], ["M7", 433.020, 97.688], ["M7", 427.262, 85.688], ["M7", 427.262, 91.688], ["M7", 427.262, 97.688], ["M7", 507.874, 85.688], ["M7", 507.874, 91.688], ["M7", 507.874, 97.688], ["M7", 502.116, 85.688], ["M7", 502.116, 91.688], ["M7", 502.116, 97.688], ["M7", 496.358, 85.688], ["M7", 496.358, 91.688], ["M7", 496.358, 97.688], ["M7", 58.750, 122.363], ["M7", 58.750, 128.363], ["M7", 58.750, 134.363], ["M7", 52.992, 122.363], ["M7", 52.992, 128.363], ["M7", 52.992, 134.363], ["M7", 47.234, 122.363], ["M7", 47.234, 128.363], ["M7", 47.234, 134.363], ["M7", 127.846, 122.363], ["M7", 127.846, 128.363], ["M7", 127.846, 134.363], ["M7", 122.088, 122.363], ["M7", 122.088, 128.363], ["M7", 122.088, 134.363], ["M7", 116.330, 122.363], ["M7", 116.330, 128.363], ["M7", 116.330, 134.363], ["M7", 196.942, 122.363], ["M7", 196.942, 128.363], ["M7", 196.942, 134.363], ["M7", 191.184, 122.363], ["M7", 191.184, 128.363], ["M7", 191.184, 134.363], ["M7", 185.426, 122.363], ["M7", 185.426, 128.363], ["M7", 185.426, 134.363], ["M7", 266.038, 122.363], ["M7", 266.038, 128.363], ["M7", 266.038, 134.363], ["M7", 260.280, 122.363], ["M7", 260.280, 128.363], ["M7", 260.280, 134.363], ["M7", 254.522, 122.363], ["M7", 254.522, 128.363], ["M7", 254.522, 134.363], ["M7", 335.134, 122.363], ["M7", 335.134, 128.363], ["M7", 335.134, 134.363], ["M7", 329.376, 122.363], ["M7", 329.376, 128.363], ["M7", 329.376, 134.363], ["M7", 323.618, 122.363], ["M7", 323.618, 128.363], ["M7", 323.618, 134.363], ["M7", 404.230, 122.363], ["M7", 404.230, 128.363], ["M7", 404.230, 134.363], ["M7", 398.472, 122.363], ["M7", 398.472, 128.363], ["M7", 398.472, 134.363], ["M7", 392.714, 122.363], ["M7", 392.714, 128.363], ["M7", 392.714, 134.363], ["M7", 473.326, 122.363], ["M7", 473.326, 128.363], ["M7", 473.326, 134.363], ["M7", 467.568, 122.363], ["M7", 467.568, 128.363], ["M7", 467.568, 134.363], ["M7", 461.810, 122.363], ["M7", 461.810, 128.363], ["M7", 461.810, 134.363], ["M7", 24.202, 159.038], ["M7", 24.202, 165.038], ["M7", 24.202, 171.038], ["M7", 18.444, 159.038], ["M7", 18.444, 165.038], ["M7", 18.444, 171.038], ["M7", 12.686, 159.038], ["M7", 12.686, 165.038], ["M7", 12.686, 171.038], ["M7", 93.298, 159.038], ["M7", 93.298, 165.038], ["M7", 93.298, 171.038], ["M7", 87.540, 159.038], ["M7", 87.540, 165.038], ["M7", 87.540, 171.038], ["M7", 81.782, 159.038], ["M7", 81.782, 165.038], ["M7", 81.782, 171.038], ["M7", 162.394, 159.038], ["M7", 162.394, 165.038], ["M7", 162.394, 171.038], ["M7", 156.636, 159.038], ["M7", 156.636, 165.038], ["M7", 156.636, 171.038], ["M7", 150.878, 159.038], ["M7", 150.878, 165.038], ["M7", 150.878, 171.038], ["M7", 231.490, 159.038], ["M7", 231.490, 165.038], ["M7", 231.490, 171.038], ["M7", 225.732, 159.038], ["M7", 225.732, 165.038], ["M7", 225.732, 171.038], ["M7", 219.974, 159.038], ["M7", 219.974, 165.038], ["M7", 219.974, 171.038], ["M7", 300.586, 159.038], ["M7", 300.586, 165.038], ["M7", 300.586, 171.038], ["M7", 294.828, 159.038], ["M7", 294.828, 165.038], ["M7", 294.828, 171.038], ["M7", 289.070, 159.038], ["M7", 289.070, 165.038], ["M7", 289.070, 171.038], ["M7", 369.682, 159.038], ["M7", 369.682, 165.038], ["M7", 369.682, 171.038], ["M7", 363.924, 159.038], ["M7", 363.924, 165.038], ["M7", 363.924, 171.038], ["M7", 358.166, 159.038], ["M7", 358.166, 165.038], ["M7", 358.166, 171.038], ["M7", 438.778, 159.038], ["M7", 438.778, 165.038], ["M7", 438.778, 171.038], ["M7", 433.020, 159.038], ["M7", 433.020, 165.038], ["M7", 433.020, 171.038], ["M7", 427.262, 159.038], ["M7", 427.262, 165.038], ["M7", 427.262, 171.038], ["M7", 507.874, 159.038], ["M7", 507.874, 165.038], ["M7", 507.874, 171.038], ["M7", 502.116, 159.038], ["M7", 502.116, 165.038], ["M7", 502.116, 171.038], ["M7", 496.358, 159.038], ["M7", 496.358, 165.038], ["M7", 496.358, 171.038], ["M7", 58.750, 195.713], ["M7", 58.750, 201.713], ["M7", 58.750, 207.713], ["M7", 52.992, 195.713], ["M7", 52.992, 201.713], ["M7", 52.992, 207.713], ["M7", 47.234, 195.713], ["M7", 47.234, 201.713], ["M7", 47.234, 207.713], ["M7", 127.846, 195.713], ["M7", 127.846, 201.713], ["M7", 127.846, 207.713], ["M7", 122.088, 195.713], ["M7", 122.088, 201.713], ["M7", 122.088, 207.713], ["M7", 116.330, 195.713], ["M7", 116.330, 201.713], ["M7", 116.330, 207.713], ["M7", 196.942, 195.713], ["M7", 196.942, 201.713], ["M7", 196.942, 207.713], ["M7", 191.184, 195.713], ["M7", 191.184, 201.713], ["M7", 191.184, 207.713], ["M7", 185.426, 195.713], ["M7", 185.426, 201.713], ["M7", 185.426, 207.713], ["M7", 266.038, 195.713], ["M7", 266.038, 201.713], ["M7", 266.038, 207.713], ["M7", 260.280, 195.713], ["M7", 260.280, 201.713], ["M7", 260.280, 207.713], ["M7", 254.522, 195.713], ["M7", 254.522, 201.713], ["M7", 254.522, 207.713], ["M7", 335.134, 195.713], ["M7", 335.134, 201.713], ["M7", 335.134, 207.713], ["M7", 329.376, 195.713], ["M7", 329.376, 201.713], ["M7", 329.376, 207.713], ["M7", 323.618, 195.713], ["M7", 323.618, 201.713], ["M7", 323.618, 207.713], ["M7", 404.230, 195.713], ["M7", 404.230, 201.713], ["M7", 404.230, 207.713], ["M7", 398.472, 195.713], ["M7", 398.472, 201.713], ["M7", 398.472, 207.713], ["M7", 392.714, 195.713], ["M7", 392.714, 201.713], ["M7", 392.714, 207.713], ["M7", 473.326, 195.713], ["M7", 473.326, 201.713], ["M7", 473.326, 207.713], ["M7", 467.568, 195.713], ["M7", 467.568, 201.713], ["M7", 467.568, 207.713], ["M7", 461.810, 195.713], ["M7", 461.810, 201.713], ["M7", 461.810, 207.713]]
sources.VSS = [["M7", 55.871, 12.338], ["M7", 55.871, 18.338], ["M7", 55.871, 24.338], ["M7", 50.113, 12.338], ["M7", 50.113, 18.338], ["M7", 50.113, 24.338], ["M7", 44.355, 12.338], ["M7", 44.355, 18.338], ["M7", 44.355, 24.338], ["M7", 124.967, 12.338], ["M7", 124.967, 18.338], ["M7", 124.967, 24.338], ["M7", 119.209, 12.338], ["M7", 119.209, 18.338], ["M7", 119.209, 24.338], ["M7", 113.451, 12.338], ["M7", 113.451, 18.338], ["M7", 113.451, 24.338], ["M7", 194.063, 12.338], ["M7", 194.063, 18.338], ["M7", 194.063, 24.338], ["M7", 188.305, 12.338], ["M7", 188.305, 18.338], ["M7", 188.305, 24.338], ["M7", 182.547, 12.338], ["M7", 182.547, 18.338], ["M7", 182.547, 24.338], ["M7", 263.159, 12.338], ["M7", 263.159, 18.338], ["M7", 263.159, 24.338], ["M7", 257.401, 12.338], ["M7", 257.401, 18.338], ["M7", 257.401, 24.338], ["M7", 251.643, 12.338], ["M7", 251.643, 18.338], ["M7", 251.643, 24.338], ["M7", 332.255, 12.338], ["M7", 332.255, 18.338], ["M7", 332.255, 24.338], ["M7", 326.497, 12.338], ["M7", 326.497, 18.338], ["M7", 326.497, 24.338], ["M7", 320.739, 12.338], ["M7", 320.739, 18.338], ["M7", 320.739, 24.338], ["M7", 401.351, 12.338], ["M7", 401.351, 18.338], ["M7", 401.351, 24.338], ["M7", 395.593, 12.338], ["M7", 395.593, 18.338], ["M7", 395.593, 24.338], ["M7", 389.835, 12.338], ["M7", 389.835, 18.338], ["M7", 389.835, 24.338], ["M7", 470.447, 12.338], ["M7", 470.447, 18.338], ["M7", 470.447, 24.338], ["M7", 464.689, 12.338], ["M7", 464.689, 18.338], ["M7", 464.689, 24.338], ["M7", 458.931, 12.338], ["M7", 458.931, 18.338], ["M7", 458.931, 24.338], ["M7", 21.323, 49.013], ["M7", 21.323, 55.013], ["M7", 21.323, 61.013], ["M7", 15.565, 49.013], ["M7", 15.565, 55.013], ["M7", 15.565, 61.013], ["M7", 9.807, 49.013], ["M7", 9.807, 55.013], ["M7", 9.807, 61.013], ["M7", 90.419, 49.013], ["M7", 90.419, 55.013], ["M7", 90.419, 61.013], ["M7", 84.661, 49.013], ["M7", 84.661, 55.013], ["M7", 84.661, 61.013], ["M7", 78.903, 49.013], ["M7", 78.903, 55.013], ["M7", 78.903, 61.013], ["M7", 159.515, 49.013], ["M7", 159.515, 55.013], ["M7", 159.515, 61.013], ["M7", 153.757, 49.013], ["M7", 153.757, 55.013], ["M7", 153.757, 61.013], ["M7", 147.999, 49.013], ["M7", 147.999, 55.013], ["M7", 147.999, 61.013], ["M7", 228.611, 49.013], ["M7", 228.611, 55.013], ["M7", 228.611, 61.013], ["M7", 222.853, 49.013], ["M7", 222.853, 55.013], ["M7", 222.853, 61.013], ["M7", 217.095, 49.013], ["M7", 217.095, 55.013], ["M7", 217.095, 61.013], ["M7", 297.707, 49.013], ["M7", 297.707, 55.013], ["M7", 297.707, 61.013], ["M7", 291.949, 49.013], ["M7", 291.949, 55.013], ["M7", 291.949, 61.013], ["M7", 286.191, 49.013], ["M7", 286.191, 55.013], ["M7", 286.191, 61.013], ["M7", 366.803, 49.013], ["M7", 366.803, 55.013], ["M7", 366.803, 61.013], ["M7", 361.045, 49.013], ["M7", 361.045, 55.013], ["M7", 361.045, 61.013], ["M7", 355.287, 49.013], ["M7", 355.287, 55.013], ["M7", 355.287, 61.013], ["M7", 435.899, 49.013], ["M7", 435.899, 55.013], ["M7", 435.899, 61.013], ["M7", 430.141, 49.013], ["M7", 430.141, 55.013], ["M7", 430.141, 61.013], ["M7", 424.383, 49.013], ["M7", 424.383, 55.013], ["M7", 424.383, 61.013], ["M7", 504.995, 49.013], ["M7", 504.995, 55.013], ["M7", 504.995, 61.013], ["M7", 499.237, 49.013], ["M7", 499.237, 55.013], ["M7", 499.237, 61.013], ["M7", 493.479, 49.013], ["M7", 493.479, 55.013], ["M7", 493.479, 61.013], ["M7", 55.871, 85.688], ["M7", 55.871, 91.688], ["M7", 55.871, 97.688], ["M7", 50.113, 85.688], ["M7", 50.113, 91.688], ["M7", 50.113, 97.688], ["M7", 44.355, 85.688], ["M7", 44.355, 91.688], ["M7", 44.355, 97.688], ["M7", 124.967, 85.688], ["M7", 124.967, 91.688], ["M7", 124.967, 97.688], ["M7", 119.209, 85.688], ["M7", 119.209, 91.688], ["M7", 119.209, 97.688], ["M7", 113.451, 85.688], ["M7", 113.451, 91.688], ["M7", 113.451, 97.688], ["M7", 194.063, 85.688], ["M7", 194.063, 91.688], ["M7", 194.063, 97.688], ["M7", 188.305, 85.688], ["M7", 188.305, 91.688], ["M7", 188.305, 97.688], ["M7", 182.547, 85.688], ["M7", 182.547, 91.688], ["M7", 182.547, 97.688], ["M7", 263.159, 85.688], ["M7", 263.159, 91.688], ["M7", 263.159, 97.688], ["M7", 257.401, 85.688], ["M7", 257.401, 91.688], ["M7", 257.401, 97.688], ["M7", 251.643, 85.688], ["M7", 251.643, 91.688], ["M7", 251.643, 97.688], ["M7", 332.255, 85.688], ["M7", 332.255, 91.688], ["M7", 332.255, 97.688], ["M7", 326.497, 85.688], ["M7", 326.497, 91.688], ["M7", 326.497, 97.688], ["M7", 320.739, 85.688], ["M7", 320.739, 91.688], ["M7", 320.739, 97.688], ["M7", 401.351, 85.688], ["M7", 401.351, 91.688], ["M7", 401.351, 97.688], ["M7", 395.593, 85.688], ["M7", 395.593, 91.688], ["M7", 395.593, 97.688], ["M7", 389.835, 85.688], ["M7", 389.835, 91.688], ["M7", 389.835, 97.688], ["M7", 470.447, 85.688], ["M7", 470.447, 91.688], ["M7", 470.447, 97.688], ["M7", 464.689, 85.688], ["M7", 464.689, 91.688], ["M7", 464.689, 97.688], ["M7", 458.931, 85.688], ["M7", 458.931, 91.688], ["M7", 458.931, 97.688], ["M7", 21.323, 122.363], ["M7", 21.323, 128.363], ["M7", 21.323, 134.363], ["M7", 15.565, 122.363], ["M7", 15.565, 128.363], ["M7", 15.565, 134.363], ["M7", 9.807, 122.363], ["M7", 9.807, 128.363], ["M7", 9.807, 134.363], ["M7", 90.419, 122.363], ["M7", 90.419, 128.363], ["M7", 90.419, 134.363], ["M7", 84.661, 122.363], ["M7", 84.661, 128.363], ["M7", 84.661, 134.363], ["M7", 78.903, 122.363], ["M7", 78.903, 128.363], ["M7", 78.903, 134.363], ["M7", 159.515, 122.363], ["M7", 159.515, 128.363], ["M7", 159.515, 134.363], ["M7", 153.757, 122.363], ["M7", 153.757, 128.363], ["M7", 153.757, 134.363], ["M7", 147.999, 122.363], ["M7", 147.999, 128.363], ["M7", 147.999, 134.363], ["M7", 228.611, 122.363], ["M7", 228.611, 128.363], ["M7", 228.611, 134.363], ["M7", 222.853, 122.363], ["M7", 222.853, 128.363], ["M7", 222.853, 134.363], ["M7", 217.095, 122.363], ["M7", 217.095, 128.363], ["M7", 217.095, 134.363], ["M7", 297.707, 122.363], ["M7", 297.707, 128.363], ["M7", 297.707, 134.363], ["M7", 291.949, 122.363], ["M7", 291.949, 128.363], ["M7", 291.949, 134.363], ["M7", 286.191, 122.363], ["M7", 286.191, 128.363], ["M7", 286.191, 134.363], ["M7", 366.803, 122.363], ["M7", 366.803, 128.363], ["M7", 366.803, 134.363], ["M7", 361.045, 122.363], ["M7", 361.045, 128.363], ["M7", 361.045, 134.363], ["M7", 355.287, 122.363], ["M7", 355.287, 128.363], ["M7", 355.287, 134.363], ["M7", 435.899, 122.363], ["M7", 435.899, 128.363], ["M7", 435.899, 134.363], ["M7", 430.141, 122.363], ["M7", 430.141, 128.363], ["M7", 430.141, 134.363], ["M7", 424.383, 122.363], ["M7", 424.383, 128.363], ["M7", 424.383, 134.363], ["M7", 504.995, 122.363], ["M7", 504.995, 128.363], ["M7", 504.995, 134.363], ["M7", 499.237, 122.363], ["M7", 499.237, 128.363], ["M7", 499.237, 134.363], ["M7", 493.479, 122.363], ["M7", 493.479, 128.363], ["M7", 493.479, 134.363], ["M7", 55.871, 159.038], ["M7", 55.871, 165.038], ["M7", 55.871, 171.038], ["M7", 50.113, 159.038], ["M7", 50.113, 165.038], ["M7", 50.113, 171.038], ["M7", 44.355, 159.038], ["M7", 44.355, 165.038], ["M7", 44.355, 171.038], ["M7", 124.967, 159.038], ["M7", 124.967, 165.038], ["M7", 124.967, 171.038], ["M7", 119.209, 159.038], ["M7", 119.209, 165.038], ["M7", 119.209, 171.038], ["M7", 113.451, 159.038], ["M7", 113.451, 165.038], ["M7", 113.451, 171.038], ["M7", 194.063, 159.038], ["M7", 194.063, 165.038], ["M7", 194.063, 171.038], ["M7", 188.305, 159.038], ["M7", 188.305, 165.038], ["M7", 188.305, 171.038], ["M7", 182.547, 159.038], ["M7", 182.547, 165.038], ["M7", 182.547, 171.038], ["M7", 263.159, 159.038], ["M7", 263.159, 165.038], ["M7", 263.159, 171.038], ["M7", 257.401, 159.038], ["M7", 257.401, 165.038], ["M7", 257.401, 171.038], ["M7", 251.643, 159.038], ["M7", 251.643, 165.038], ["M7", 251.643, 171.038], ["M7", 332.255, 159.038], ["M7", 332.255, 165.038], ["M7", 332.255, 171.038], ["M7", 326.497, 159.038], ["M7", 326.497, 165.038], ["M7", 326.497, 171.038], ["M7", 320.739, 159.038], ["M7", 320.739, 165.038], ["M7", 320.739, 171.038], ["M7", 401.351, 159.038], ["M7", 401.351, 165.038], ["M7", 401.351, 171.038], ["M7", 395.593, 159.038], ["M7", 395.593, 165.038], ["M7", 395.593, 171.038], ["M7", 389.835, 159.038], ["M7", 389.835, 165.038], ["M7", 389.835, 171.038], ["M7", 470.447, 159.038], ["M7", 470.447, 165.038], ["M7", 470.447, 171.038], ["M7", 464.689, 159.038], ["M7", 464.689, 165.038], ["M7", 464.689, 171.038], ["M7", 458.931, 159.038], ["M7", 458.931, 165.038], ["M7", 458.931, 171.038], ["M7", 21.323, 195.713], ["M7", 21.323, 201.713], ["M7", 21.323, 207.713], ["M7", 15.565, 195.713], ["M7", 15.565, 201.713], ["M7", 15.565, 207.713], ["M7", 9.807, 195.713], ["M7", 9.807, 201.713], ["M7", 9.807, 207.713], ["M7", 90.419, 195.713], ["M7", 90.419, 201.713], ["M7", 90.419, 207.713], ["M7", 84.661, 195.713], ["M7", 84.661, 201.713], ["M7", 84.661, 207.713], ["M7", 78.903, 195.713], ["M7", 78.903, 201.713], ["M7", 78.903, 207.713], ["M7", 159.515, 195.713], ["M7", 159.515, 201.713], ["M7", 159.515, 207.713], ["M7", 153.757, 195.713], ["M7", 153.757, 201.713], ["M7", 153.757, 207.713], ["M7", 147.999, 195.713], ["M7", 147.999, 201.713], ["M7", 147.999, 207.713], ["M7", 228.611, 195.713], ["M7", 228.611, 201.713], ["M7", 228.611, 207.713], ["M7", 222.853, 195.713], ["M7", 222.853, 201.713], ["M7", 222.853, 207.713], ["M7", 217.095, 195.713], ["M7", 217.095, 201.713], ["M7", 217.095, 207.713], ["M7", 297.707, 195.713], ["M7", 297.707, 201.713], ["M7", 297.707, 207.713], ["M7", 291.949, 195.713], ["M7", 291.949, 201.713], ["M7", 291.949, 207.713], ["M7", 286.191, 195.713], ["M7", 286.191, 201.713], ["M7", 286.191, 207.713], ["M7", 366.803, 195.713], ["M7", 366.803, 201.713], ["M7", 366.803, 207.713], ["M7", 361.045, 195.713], ["M7", 361.045, 201.713], ["M7", 361.045, 207.713], ["M7", 355.287, 195.713], ["M7", 355.287, 201.713], ["M7", 355.287, 207.713], ["M7", 435.899, 195.713], ["M7", 435.899, 201.713], ["M7", 435.899, 207.713], ["M7", 430.141, 195.713], ["M7", 430.141, 201.713], ["M7", 430.141, 207.713], ["M7", 424.383, 195.713], ["M7", 424.383, 201.713], ["M7", 424.383, 207.713], ["M7", 504.995, 195.713], ["M7", 504.995, 201.713], ["M7", 504.995, 207.713], ["M7", 499.237, 195.713], ["M7", 499.237, 201.713], ["M7", 499.237, 207.713], ["M7", 493.479, 195.713], ["M7", 493.479, 201.713], ["M7", 493.479, 207.713]]
