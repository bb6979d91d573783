include = "signoff/lta_top.limits.toml"
design = "designs/lta_top.json"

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
name = "rx_rst_n_*"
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
name = "trace_rst_n"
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

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 3.0]

# MACROS
[[macro]]
name = "lta_lane"
lef = "build/lta_lane/lta_lane.lef"
gds = "build/lta_lane/6_final.gds"
lib = { slow = "build/lta_lane/lta_lane_SS.lib", typical = "build/lta_lane/lta_lane_TT.lib", fast = "build/lta_lane/lta_lane_FF.lib" }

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
from = ["u_apb.request_toggle", "u_apb.answer_toggle"]
reason = "APB bridge request and answer toggles through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_write", "u_apb.request_wdata"]
reason = "request held in pclk registers from the request toggle until the answer toggle returns; core_clk takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.answer_rdata", "u_apb.answer_error"]
reason = "answer held in core_clk registers until the next request; pclk takes it on the synchronized answer toggle"
