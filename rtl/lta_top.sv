// Isaac-LTA top level: eight lane partitions, deskew, link state, trigger sequencer and trace formatter.
module lta_top
  import lta_pkg::*;
(
  // LANE INPUTS, SOUTH EDGE
  input  logic         rx_clk_0,
  input  logic         rx_clk_1,
  input  logic         rx_clk_2,
  input  logic         rx_clk_3,
  input  logic         rx_clk_4,
  input  logic         rx_clk_5,
  input  logic         rx_clk_6,
  input  logic         rx_clk_7,
  input  logic         rx_rst_n_0,
  input  logic         rx_rst_n_1,
  input  logic         rx_rst_n_2,
  input  logic         rx_rst_n_3,
  input  logic         rx_rst_n_4,
  input  logic         rx_rst_n_5,
  input  logic         rx_rst_n_6,
  input  logic         rx_rst_n_7,
  input  logic [31:0]  rx_data_0,
  input  logic [31:0]  rx_data_1,
  input  logic [31:0]  rx_data_2,
  input  logic [31:0]  rx_data_3,
  input  logic [31:0]  rx_data_4,
  input  logic [31:0]  rx_data_5,
  input  logic [31:0]  rx_data_6,
  input  logic [31:0]  rx_data_7,
  input  logic         rx_valid_0,
  input  logic         rx_valid_1,
  input  logic         rx_valid_2,
  input  logic         rx_valid_3,
  input  logic         rx_valid_4,
  input  logic         rx_valid_5,
  input  logic         rx_valid_6,
  input  logic         rx_valid_7,

  // TRACE PORT, NORTH EDGE
  input  logic         trace_clk,
  input  logic         trace_rst_n,
  output logic [127:0] trace_data,
  output logic         trace_valid,
  input  logic         trace_ready,

  // TRIGGER, WEST EDGE
  output logic         trig_out,
  input  logic         arm_in,

  // APB, WEST EDGE
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // CORE CLOCK, NORTH EDGE
  input  logic         core_clk,
  input  logic         core_rst_n,

  // SCAN, WEST EDGE
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

endmodule
