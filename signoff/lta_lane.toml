include = "signoff/lta_lane.limits.toml"
design = "designs/lta_lane.json"

[files]
synth = "build/lta_lane/1_synth.v"
odb = "build/lta_lane/6_final.odb"
gds = "build/lta_lane/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lta_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lta_lane.shift.sdc"]

# PORT BUDGETS
# The lane's own budgets, derived from the top's in the lane constraints:
# the top's 620 ps plus 30 ps of feed on the south edge, counted from the
# rx_clk pin as the top counts them, 550 ps for the top's side of a
# flop-to-flop north pin, and the 3.0 ns scan budget plus 300 ps of
# top-level route in shift.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 0.650]
against = "pin"

[[timing.port]]
name = "rx_valid"
modes = ["func"]
input_ns = [0.0, 0.650]
against = "pin"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "rx_valid"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "lane_*"
modes = ["shift"]
output_ns = [0.0, 3.3]

# MACROS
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
what = "constant_output"
names = ["lane_tag[25]", "lane_tag[26]", "lane_tag[27]", "lane_tag[28]", "lane_tag[29]", "lane_tag[30]", "lane_tag[31]"]
reason = "lane_tag[31:25] is reserved and reads 0 (Isaac-LTA interface, lane tag bits)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock branches"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
modes = ["func"]
reason = "raw resets, asserted asynchronously and released by the reset synchronizer of each domain"

[[crossing]]
scheme = "reset"
from = ["u_rx_reset.stage2", "u_rx_link_reset.stage2", "u_core_link_reset.stage2"]
modes = ["func"]
reason = "a domain's in-reset status, synchronized into the other domain so that a reader sees its writer in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb.write_gray", "u_eb.read_gray", "u_eb.read_pointer[6]"]
reason = "elastic-buffer pointers in Gray code; the read pointer's top bit is also the Gray code's top bit, which synthesis merged"

[[crossing]]
scheme = "synchroniser"
from = ["u_intake.idle", "u_status.update_toggle", "u_block_sync.locked"]
reason = "single-bit levels and a toggle through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_lane_ctrl.value"]
to = ["u_block_sync.u_enable_sync.stage1", "u_block_sync.u_encoding_sync.stage1", "u_os_match.u_strip_sync.stage1"]
reason = "lane enable, encoding and SKP stripping, one bit each, through two-flop synchronizers. The encoding changes only while the lane is disabled, and a change that reaches rx_clk drops lock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.g_filter[*].u_control.value"]
to = ["g_filter[*].u_filter.u_enable_sync.stage1"]
reason = "a filter's enable bit alone through a two-flop synchronizer, which only masks the loaded FILTER_CTRL word so that a disable takes effect within two rx_clk edges"

[[crossing]]
scheme = "synchroniser"
from = ["g_filter[*].u_filter.request", "g_filter[*].u_filter.seen"]
reason = "request and acknowledge toggles of a filter's FILTER_CTRL handshake, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["g_filter[*].u_filter.held"]
to = ["g_filter[*].u_filter.loaded"]
reason = "the seven FILTER_CTRL fields cross as one word. The core side changes the held copy only when the acknowledge equals the request, and the rx side loads it once, in the cycle after its request synchronizer shows a new toggle, so every loaded word is the whole of one write"

[[crossing]]
scheme = "qualified"
from = ["u_regs.g_filter[*].u_mask_hi.value", "u_regs.g_filter[*].u_mask_lo.value", "u_regs.g_filter[*].u_value_hi.value", "u_regs.g_filter[*].u_value_lo.value"]
reason = "the 128 value and mask bits of a filter cross as levels into its compare bank. They may change only while the filter is disabled, and the disable reaches the rx side through u_enable_sync within two rx_clk edges, before a value or mask write (at least four core_clk cycles later). The interface lets rx_clk stop only after 18 consecutive rx_clk cycles with rx_valid low or while rx_rst_n is low, when the lane is unlocked and writes no word for at least the 32 blocks that it needs to lock, so a word compared with a new value meets the new FILTER_CTRL"
