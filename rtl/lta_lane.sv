// Lane partition: decodes one USB4 lane on its recovered clock and hands words to core_clk.
module lta_lane
  import lta_pkg::*;
(
  // LANE INPUT, SOUTH EDGE
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,

  // WORD STREAM AND STATUS, NORTH EDGE
  output logic        lane_valid,
  output logic [31:0] lane_data,
  output logic [31:0] lane_tag,
  output logic [7:0]  lane_event,
  output logic        lane_idle,

  // CONFIGURATION BUS, NORTH EDGE
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  // CLOCK, RESET AND SCAN, NORTH EDGE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

endmodule
