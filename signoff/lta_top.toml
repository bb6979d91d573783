include = "signoff/lta_top.limits.toml"
design = "designs/lta_top.json"

# The routed lane's timing views; the early run before routing takes the
# placed lane's (-D lane_views=build/lta_lane).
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
sources.VDD = [["M7", 25.480, 19.000], ["M7", 25.480, 25.000], ["M7", 25.480, 31.000], ["M7", 79.480, 19.000], ["M7", 79.480, 25.000], ["M7", 79.480, 31.000], ["M7", 68.680, 19.000], ["M7", 68.680, 25.000], ["M7", 68.680, 31.000], ["M7", 126.096, 19.000], ["M7", 126.096, 25.000], ["M7", 126.096, 31.000], ["M7", 122.680, 19.000], ["M7", 122.680, 25.000], ["M7", 122.680, 31.000], ["M7", 176.680, 19.000], ["M7", 176.680, 25.000], ["M7", 176.680, 31.000], ["M7", 230.680, 19.000], ["M7", 230.680, 25.000], ["M7", 230.680, 31.000], ["M7", 219.880, 19.000], ["M7", 219.880, 25.000], ["M7", 219.880, 31.000], ["M7", 273.880, 19.000], ["M7", 273.880, 25.000], ["M7", 273.880, 31.000], ["M7", 320.208, 19.000], ["M7", 320.208, 25.000], ["M7", 320.208, 31.000], ["M7", 327.880, 19.000], ["M7", 327.880, 25.000], ["M7", 327.880, 31.000], ["M7", 317.080, 19.000], ["M7", 317.080, 25.000], ["M7", 317.080, 31.000], ["M7", 381.880, 19.000], ["M7", 381.880, 25.000], ["M7", 381.880, 31.000], ["M7", 371.080, 19.000], ["M7", 371.080, 25.000], ["M7", 371.080, 31.000], ["M7", 425.080, 19.000], ["M7", 425.080, 25.000], ["M7", 425.080, 31.000], ["M7", 479.080, 19.000], ["M7", 479.080, 25.000], ["M7", 479.080, 31.000], ["M7", 468.280, 19.000], ["M7", 468.280, 25.000], ["M7", 468.280, 31.000], ["M7", 25.480, 69.000], ["M7", 25.480, 75.000], ["M7", 25.480, 81.000], ["M7", 79.480, 69.000], ["M7", 79.480, 75.000], ["M7", 79.480, 81.000], ["M7", 68.680, 69.000], ["M7", 68.680, 75.000], ["M7", 68.680, 81.000], ["M7", 126.096, 69.000], ["M7", 126.096, 75.000], ["M7", 126.096, 81.000], ["M7", 122.680, 69.000], ["M7", 122.680, 75.000], ["M7", 122.680, 81.000], ["M7", 176.680, 69.000], ["M7", 176.680, 75.000], ["M7", 176.680, 81.000], ["M7", 230.680, 69.000], ["M7", 230.680, 75.000], ["M7", 230.680, 81.000], ["M7", 219.880, 69.000], ["M7", 219.880, 75.000], ["M7", 219.880, 81.000], ["M7", 273.880, 69.000], ["M7", 273.880, 75.000], ["M7", 273.880, 81.000], ["M7", 320.208, 69.000], ["M7", 320.208, 75.000], ["M7", 320.208, 81.000], ["M7", 327.880, 69.000], ["M7", 327.880, 75.000], ["M7", 327.880, 81.000], ["M7", 317.080, 69.000], ["M7", 317.080, 75.000], ["M7", 317.080, 81.000], ["M7", 381.880, 69.000], ["M7", 381.880, 75.000], ["M7", 381.880, 81.000], ["M7", 371.080, 69.000], ["M7", 371.080, 75.000], ["M7", 371.080, 81.000], ["M7", 425.080, 69.000], ["M7", 425.080, 75.000], ["M7", 425.080, 81.000], ["M7", 479.080, 69.000], ["M7", 479.080, 75.000], ["M7", 479.080, 81.000], ["M7", 468.280, 69.000], ["M7", 468.280, 75.000], ["M7", 468.280, 81.000], ["M7", 25.480, 119.000], ["M7", 25.480, 125.000], ["M7", 25.480, 131.000], ["M7", 79.480, 119.000], ["M7", 79.480, 125.000], ["M7", 79.480, 131.000], ["M7", 68.680, 119.000], ["M7", 68.680, 125.000], ["M7", 68.680, 131.000], ["M7", 126.096, 119.000], ["M7", 122.680, 119.000], ["M7", 122.680, 125.000], ["M7", 122.680, 131.000], ["M7", 176.680, 119.000], ["M7", 176.680, 125.000], ["M7", 176.680, 131.000], ["M7", 230.680, 119.000], ["M7", 230.680, 125.000], ["M7", 230.680, 131.000], ["M7", 219.880, 119.000], ["M7", 219.880, 125.000], ["M7", 219.880, 131.000], ["M7", 273.880, 119.000], ["M7", 273.880, 125.000], ["M7", 273.880, 131.000], ["M7", 320.208, 119.000], ["M7", 327.880, 119.000], ["M7", 327.880, 125.000], ["M7", 327.880, 131.000], ["M7", 317.080, 119.000], ["M7", 317.080, 125.000], ["M7", 317.080, 131.000], ["M7", 381.880, 119.000], ["M7", 381.880, 125.000], ["M7", 381.880, 131.000], ["M7", 371.080, 119.000], ["M7", 371.080, 125.000], ["M7", 371.080, 131.000], ["M7", 425.080, 119.000], ["M7", 425.080, 125.000], ["M7", 425.080, 131.000], ["M7", 479.080, 119.000], ["M7", 479.080, 125.000], ["M7", 479.080, 131.000], ["M7", 468.280, 119.000], ["M7", 468.280, 125.000], ["M7", 468.280, 131.000], ["M7", 25.480, 169.000], ["M7", 25.480, 175.000], ["M7", 25.480, 181.000], ["M7", 79.480, 169.000], ["M7", 79.480, 175.000], ["M7", 79.480, 181.000], ["M7", 68.680, 169.000], ["M7", 68.680, 175.000], ["M7", 68.680, 181.000], ["M7", 122.680, 169.000], ["M7", 122.680, 175.000], ["M7", 122.680, 181.000], ["M7", 176.680, 169.000], ["M7", 176.680, 175.000], ["M7", 176.680, 181.000], ["M7", 230.680, 169.000], ["M7", 230.680, 175.000], ["M7", 230.680, 181.000], ["M7", 219.880, 169.000], ["M7", 219.880, 175.000], ["M7", 219.880, 181.000], ["M7", 273.880, 169.000], ["M7", 273.880, 175.000], ["M7", 273.880, 181.000], ["M7", 327.880, 169.000], ["M7", 327.880, 175.000], ["M7", 327.880, 181.000], ["M7", 317.080, 169.000], ["M7", 317.080, 175.000], ["M7", 317.080, 181.000], ["M7", 381.880, 169.000], ["M7", 381.880, 175.000], ["M7", 381.880, 181.000], ["M7", 371.080, 169.000], ["M7", 371.080, 175.000], ["M7", 371.080, 181.000], ["M7", 425.080, 169.000], ["M7", 425.080, 175.000], ["M7", 425.080, 181.000], ["M7", 479.080, 169.000], ["M7", 479.080, 175.000], ["M7", 479.080, 181.000], ["M7", 468.280, 169.000], ["M7", 468.280, 175.000], ["M7", 468.280, 181.000]]
sources.VSS = [["M7", 57.080, 44.000], ["M7", 57.080, 50.000], ["M7", 57.080, 56.000], ["M7", 46.280, 44.000], ["M7", 46.280, 50.000], ["M7", 46.280, 56.000], ["M7", 100.280, 44.000], ["M7", 100.280, 50.000], ["M7", 100.280, 56.000], ["M7", 154.280, 44.000], ["M7", 154.280, 50.000], ["M7", 154.280, 56.000], ["M7", 143.480, 44.000], ["M7", 143.480, 50.000], ["M7", 143.480, 56.000], ["M7", 197.480, 44.000], ["M7", 197.480, 50.000], ["M7", 197.480, 56.000], ["M7", 256.336, 44.000], ["M7", 256.336, 50.000], ["M7", 256.336, 56.000], ["M7", 251.480, 44.000], ["M7", 251.480, 50.000], ["M7", 251.480, 56.000], ["M7", 305.480, 44.000], ["M7", 305.480, 50.000], ["M7", 305.480, 56.000], ["M7", 294.680, 44.000], ["M7", 294.680, 50.000], ["M7", 294.680, 56.000], ["M7", 348.680, 44.000], ["M7", 348.680, 50.000], ["M7", 348.680, 56.000], ["M7", 402.680, 44.000], ["M7", 402.680, 50.000], ["M7", 402.680, 56.000], ["M7", 450.448, 44.000], ["M7", 450.448, 50.000], ["M7", 450.448, 56.000], ["M7", 456.680, 44.000], ["M7", 456.680, 50.000], ["M7", 456.680, 56.000], ["M7", 445.880, 44.000], ["M7", 445.880, 50.000], ["M7", 445.880, 56.000], ["M7", 499.880, 44.000], ["M7", 499.880, 50.000], ["M7", 499.880, 56.000], ["M7", 57.080, 94.000], ["M7", 57.080, 100.000], ["M7", 57.080, 106.000], ["M7", 46.280, 94.000], ["M7", 46.280, 100.000], ["M7", 46.280, 106.000], ["M7", 100.280, 94.000], ["M7", 100.280, 100.000], ["M7", 100.280, 106.000], ["M7", 154.280, 94.000], ["M7", 154.280, 100.000], ["M7", 154.280, 106.000], ["M7", 143.480, 94.000], ["M7", 143.480, 100.000], ["M7", 143.480, 106.000], ["M7", 197.480, 94.000], ["M7", 197.480, 100.000], ["M7", 197.480, 106.000], ["M7", 256.336, 94.000], ["M7", 256.336, 100.000], ["M7", 256.336, 106.000], ["M7", 251.480, 94.000], ["M7", 251.480, 100.000], ["M7", 251.480, 106.000], ["M7", 305.480, 94.000], ["M7", 305.480, 100.000], ["M7", 305.480, 106.000], ["M7", 294.680, 94.000], ["M7", 294.680, 100.000], ["M7", 294.680, 106.000], ["M7", 348.680, 94.000], ["M7", 348.680, 100.000], ["M7", 348.680, 106.000], ["M7", 402.680, 94.000], ["M7", 402.680, 100.000], ["M7", 402.680, 106.000], ["M7", 450.448, 94.000], ["M7", 450.448, 100.000], ["M7", 450.448, 106.000], ["M7", 456.680, 94.000], ["M7", 456.680, 100.000], ["M7", 456.680, 106.000], ["M7", 445.880, 94.000], ["M7", 445.880, 100.000], ["M7", 445.880, 106.000], ["M7", 499.880, 94.000], ["M7", 499.880, 100.000], ["M7", 499.880, 106.000], ["M7", 57.080, 144.000], ["M7", 57.080, 150.000], ["M7", 57.080, 156.000], ["M7", 46.280, 144.000], ["M7", 46.280, 150.000], ["M7", 46.280, 156.000], ["M7", 100.280, 144.000], ["M7", 100.280, 150.000], ["M7", 100.280, 156.000], ["M7", 154.280, 144.000], ["M7", 154.280, 150.000], ["M7", 154.280, 156.000], ["M7", 143.480, 144.000], ["M7", 143.480, 150.000], ["M7", 143.480, 156.000], ["M7", 197.480, 144.000], ["M7", 197.480, 150.000], ["M7", 197.480, 156.000], ["M7", 251.480, 144.000], ["M7", 251.480, 150.000], ["M7", 251.480, 156.000], ["M7", 305.480, 144.000], ["M7", 305.480, 150.000], ["M7", 305.480, 156.000], ["M7", 294.680, 144.000], ["M7", 294.680, 150.000], ["M7", 294.680, 156.000], ["M7", 348.680, 144.000], ["M7", 348.680, 150.000], ["M7", 348.680, 156.000], ["M7", 402.680, 144.000], ["M7", 402.680, 150.000], ["M7", 402.680, 156.000], ["M7", 456.680, 144.000], ["M7", 456.680, 150.000], ["M7", 456.680, 156.000], ["M7", 445.880, 144.000], ["M7", 445.880, 150.000], ["M7", 445.880, 156.000], ["M7", 499.880, 144.000], ["M7", 499.880, 150.000], ["M7", 499.880, 156.000], ["M7", 57.080, 194.000], ["M7", 57.080, 200.000], ["M7", 57.080, 206.000], ["M7", 46.280, 194.000], ["M7", 46.280, 200.000], ["M7", 46.280, 206.000], ["M7", 100.280, 194.000], ["M7", 100.280, 200.000], ["M7", 100.280, 206.000], ["M7", 154.280, 194.000], ["M7", 154.280, 200.000], ["M7", 154.280, 206.000], ["M7", 143.480, 194.000], ["M7", 143.480, 200.000], ["M7", 143.480, 206.000], ["M7", 197.480, 194.000], ["M7", 197.480, 200.000], ["M7", 197.480, 206.000], ["M7", 251.480, 194.000], ["M7", 251.480, 200.000], ["M7", 251.480, 206.000], ["M7", 305.480, 194.000], ["M7", 305.480, 200.000], ["M7", 305.480, 206.000], ["M7", 294.680, 194.000], ["M7", 294.680, 200.000], ["M7", 294.680, 206.000], ["M7", 348.680, 194.000], ["M7", 348.680, 200.000], ["M7", 348.680, 206.000], ["M7", 402.680, 194.000], ["M7", 402.680, 200.000], ["M7", 402.680, 206.000], ["M7", 456.680, 194.000], ["M7", 456.680, 200.000], ["M7", 456.680, 206.000], ["M7", 445.880, 194.000], ["M7", 445.880, 200.000], ["M7", 445.880, 206.000], ["M7", 499.880, 194.000], ["M7", 499.880, 200.000], ["M7", 499.880, 206.000]]
