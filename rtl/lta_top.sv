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

  // CLOCKS
  // test_mode selects scan_clk at every clock port, so each tree has one source in shift.
  logic       core_root_clk;  // ungated core_clk branch
  logic       trace_root_clk;
  logic       pclk_root;
  logic [8:0] column_clk;     // gated core_clk, columns 0 to 7 above the lanes, 8 at the west end
  logic       column_enable;

  lta_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_root_clk)
  );

  lta_clock_mux u_trace_clock_mux (
    .func_clk  (trace_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (trace_root_clk)
  );

  lta_clock_mux u_pclk_mux (
    .func_clk  (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pclk_root)
  );

  // Column gates
  // Nine copies of the root gate under one registered enable, each at its own trunk tap, so a
  // top column and the lane below it see the same insertion delay.
  lta_clock_gate u_column_gate0 (
    .clk         (core_root_clk),
    .enable      (column_enable),
    .test_enable (test_mode),
    .gated_clk   (column_clk[0])
  );

  lta_clock_gate u_column_gate1 (
    .clk         (core_root_clk),
    .enable      (column_enable),
    .test_enable (test_mode),
    .gated_clk   (column_clk[1])
  );

  lta_clock_gate u_column_gate2 (
    .clk         (core_root_clk),
    .enable      (column_enable),
    .test_enable (test_mode),
    .gated_clk   (column_clk[2])
  );

  lta_clock_gate u_column_gate3 (
    .clk         (core_root_clk),
    .enable      (column_enable),
    .test_enable (test_mode),
    .gated_clk   (column_clk[3])
  );

  lta_clock_gate u_column_gate4 (
    .clk         (core_root_clk),
    .enable      (column_enable),
    .test_enable (test_mode),
    .gated_clk   (column_clk[4])
  );

  lta_clock_gate u_column_gate5 (
    .clk         (core_root_clk),
    .enable      (column_enable),
    .test_enable (test_mode),
    .gated_clk   (column_clk[5])
  );

  lta_clock_gate u_column_gate6 (
    .clk         (core_root_clk),
    .enable      (column_enable),
    .test_enable (test_mode),
    .gated_clk   (column_clk[6])
  );

  lta_clock_gate u_column_gate7 (
    .clk         (core_root_clk),
    .enable      (column_enable),
    .test_enable (test_mode),
    .gated_clk   (column_clk[7])
  );

  lta_clock_gate u_column_gate8 (
    .clk         (core_root_clk),
    .enable      (column_enable),
    .test_enable (test_mode),
    .gated_clk   (column_clk[8])
  );

  // CORE RESET
  logic core_reset_n;

  lta_reset_sync u_core_reset_sync (
    .clk         (core_root_clk),
    .raw_rst_n   (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n),
    .async_rst_n ()
  );

  // LANE PARTITIONS
  // Each lane gets the ungated core_clk, its own rx clock and the raw resets, since it gates
  // and synchronizes them itself.
  logic [NUM_LANES-1:0] lane_valid;
  logic [31:0]          lane_data [NUM_LANES];
  logic [31:0]          lane_tag [NUM_LANES];
  logic [7:0]           lane_event [NUM_LANES];
  logic [NUM_LANES-1:0] lane_idle;
  logic [NUM_LANES-1:0] lane_cfg_req;
  logic                 lane_cfg_write;
  logic [7:0]           lane_cfg_addr;
  logic [31:0]          lane_cfg_wdata;
  logic [NUM_LANES-1:0] lane_cfg_ack;
  logic [NUM_LANES-1:0] lane_cfg_err;
  logic [31:0]          lane_cfg_rdata [NUM_LANES];

  lta_lane u_lane0 (
    .rx_clk     (rx_clk_0),
    .rx_rst_n   (rx_rst_n_0),
    .rx_data    (rx_data_0),
    .rx_valid   (rx_valid_0),
    .lane_valid (lane_valid[0]),
    .lane_data  (lane_data[0]),
    .lane_tag   (lane_tag[0]),
    .lane_event (lane_event[0]),
    .lane_idle  (lane_idle[0]),
    .cfg_req    (lane_cfg_req[0]),
    .cfg_write  (lane_cfg_write),
    .cfg_addr   (lane_cfg_addr),
    .cfg_wdata  (lane_cfg_wdata),
    .cfg_ack    (lane_cfg_ack[0]),
    .cfg_err    (lane_cfg_err[0]),
    .cfg_rdata  (lane_cfg_rdata[0]),
    .core_clk   (core_root_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  lta_lane u_lane1 (
    .rx_clk     (rx_clk_1),
    .rx_rst_n   (rx_rst_n_1),
    .rx_data    (rx_data_1),
    .rx_valid   (rx_valid_1),
    .lane_valid (lane_valid[1]),
    .lane_data  (lane_data[1]),
    .lane_tag   (lane_tag[1]),
    .lane_event (lane_event[1]),
    .lane_idle  (lane_idle[1]),
    .cfg_req    (lane_cfg_req[1]),
    .cfg_write  (lane_cfg_write),
    .cfg_addr   (lane_cfg_addr),
    .cfg_wdata  (lane_cfg_wdata),
    .cfg_ack    (lane_cfg_ack[1]),
    .cfg_err    (lane_cfg_err[1]),
    .cfg_rdata  (lane_cfg_rdata[1]),
    .core_clk   (core_root_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  lta_lane u_lane2 (
    .rx_clk     (rx_clk_2),
    .rx_rst_n   (rx_rst_n_2),
    .rx_data    (rx_data_2),
    .rx_valid   (rx_valid_2),
    .lane_valid (lane_valid[2]),
    .lane_data  (lane_data[2]),
    .lane_tag   (lane_tag[2]),
    .lane_event (lane_event[2]),
    .lane_idle  (lane_idle[2]),
    .cfg_req    (lane_cfg_req[2]),
    .cfg_write  (lane_cfg_write),
    .cfg_addr   (lane_cfg_addr),
    .cfg_wdata  (lane_cfg_wdata),
    .cfg_ack    (lane_cfg_ack[2]),
    .cfg_err    (lane_cfg_err[2]),
    .cfg_rdata  (lane_cfg_rdata[2]),
    .core_clk   (core_root_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  lta_lane u_lane3 (
    .rx_clk     (rx_clk_3),
    .rx_rst_n   (rx_rst_n_3),
    .rx_data    (rx_data_3),
    .rx_valid   (rx_valid_3),
    .lane_valid (lane_valid[3]),
    .lane_data  (lane_data[3]),
    .lane_tag   (lane_tag[3]),
    .lane_event (lane_event[3]),
    .lane_idle  (lane_idle[3]),
    .cfg_req    (lane_cfg_req[3]),
    .cfg_write  (lane_cfg_write),
    .cfg_addr   (lane_cfg_addr),
    .cfg_wdata  (lane_cfg_wdata),
    .cfg_ack    (lane_cfg_ack[3]),
    .cfg_err    (lane_cfg_err[3]),
    .cfg_rdata  (lane_cfg_rdata[3]),
    .core_clk   (core_root_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  lta_lane u_lane4 (
    .rx_clk     (rx_clk_4),
    .rx_rst_n   (rx_rst_n_4),
    .rx_data    (rx_data_4),
    .rx_valid   (rx_valid_4),
    .lane_valid (lane_valid[4]),
    .lane_data  (lane_data[4]),
    .lane_tag   (lane_tag[4]),
    .lane_event (lane_event[4]),
    .lane_idle  (lane_idle[4]),
    .cfg_req    (lane_cfg_req[4]),
    .cfg_write  (lane_cfg_write),
    .cfg_addr   (lane_cfg_addr),
    .cfg_wdata  (lane_cfg_wdata),
    .cfg_ack    (lane_cfg_ack[4]),
    .cfg_err    (lane_cfg_err[4]),
    .cfg_rdata  (lane_cfg_rdata[4]),
    .core_clk   (core_root_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  lta_lane u_lane5 (
    .rx_clk     (rx_clk_5),
    .rx_rst_n   (rx_rst_n_5),
    .rx_data    (rx_data_5),
    .rx_valid   (rx_valid_5),
    .lane_valid (lane_valid[5]),
    .lane_data  (lane_data[5]),
    .lane_tag   (lane_tag[5]),
    .lane_event (lane_event[5]),
    .lane_idle  (lane_idle[5]),
    .cfg_req    (lane_cfg_req[5]),
    .cfg_write  (lane_cfg_write),
    .cfg_addr   (lane_cfg_addr),
    .cfg_wdata  (lane_cfg_wdata),
    .cfg_ack    (lane_cfg_ack[5]),
    .cfg_err    (lane_cfg_err[5]),
    .cfg_rdata  (lane_cfg_rdata[5]),
    .core_clk   (core_root_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  lta_lane u_lane6 (
    .rx_clk     (rx_clk_6),
    .rx_rst_n   (rx_rst_n_6),
    .rx_data    (rx_data_6),
    .rx_valid   (rx_valid_6),
    .lane_valid (lane_valid[6]),
    .lane_data  (lane_data[6]),
    .lane_tag   (lane_tag[6]),
    .lane_event (lane_event[6]),
    .lane_idle  (lane_idle[6]),
    .cfg_req    (lane_cfg_req[6]),
    .cfg_write  (lane_cfg_write),
    .cfg_addr   (lane_cfg_addr),
    .cfg_wdata  (lane_cfg_wdata),
    .cfg_ack    (lane_cfg_ack[6]),
    .cfg_err    (lane_cfg_err[6]),
    .cfg_rdata  (lane_cfg_rdata[6]),
    .core_clk   (core_root_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  lta_lane u_lane7 (
    .rx_clk     (rx_clk_7),
    .rx_rst_n   (rx_rst_n_7),
    .rx_data    (rx_data_7),
    .rx_valid   (rx_valid_7),
    .lane_valid (lane_valid[7]),
    .lane_data  (lane_data[7]),
    .lane_tag   (lane_tag[7]),
    .lane_event (lane_event[7]),
    .lane_idle  (lane_idle[7]),
    .cfg_req    (lane_cfg_req[7]),
    .cfg_write  (lane_cfg_write),
    .cfg_addr   (lane_cfg_addr),
    .cfg_wdata  (lane_cfg_wdata),
    .cfg_ack    (lane_cfg_ack[7]),
    .cfg_err    (lane_cfg_err[7]),
    .cfg_rdata  (lane_cfg_rdata[7]),
    .core_clk   (core_root_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  // Chains 16 to 19 hold the top's own flops and are stitched after placement.
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in[19:16];
  assign scan_out[19:16] = 4'h0;

  // TOP INPUT REGISTERS
  // Lane N's registers sit on column N. A word is at the top in the cycle after it leaves the lane.
  logic [NUM_LANES-1:0]             top_valid;
  logic [8*NUM_LANES-1:0]           top_event;
  logic [32*NUM_LANES-1:0]          top_data;
  logic [32*NUM_LANES-1:0]          top_tag;
  logic [NUM_LANES*NUM_FILTERS-1:0] top_flags;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_input
    logic        valid_reg;
    logic [7:0]  event_reg;
    logic [31:0] data_reg;
    logic [24:0] tag_reg;      // bits 31:25 of the lane tag are reserved
    logic [6:0]  unused_tag_bits;

    always_ff @(posedge column_clk[lane]) begin
      if (!core_reset_n) begin
        valid_reg <= 1'b0;
        event_reg <= '0;
      end else begin
        valid_reg <= lane_valid[lane];
        event_reg <= lane_event[lane];
      end
    end

    always_ff @(posedge column_clk[lane]) begin
      data_reg <= lane_data[lane];
      tag_reg <= lane_tag[lane][24:0];
    end

    assign unused_tag_bits = lane_tag[lane][31:25];
    assign top_valid[lane] = valid_reg;
    assign top_event[8*lane +: 8] = event_reg;
    assign top_data[32*lane +: 32] = data_reg;
    assign top_tag[32*lane +: 32] = {7'h0, tag_reg};
    assign top_flags[NUM_FILTERS*lane +: NUM_FILTERS] = tag_reg[NUM_FILTERS-1:0];
  end

  // DESKEW
  // Pair k is lanes 2k and 2k+1 and runs on column 2k.
  logic [3:0]   deskew_enable;
  logic [3:0]   pair_valid;
  logic [127:0] pair_data_a;
  logic [127:0] pair_data_b;
  logic [55:0]  pair_tag_a;
  logic [55:0]  pair_tag_b;
  logic [3:0]   deskew_aligned;
  logic [3:0]   deskew_error;

  top_deskew u_deskew0 (
    .clk         (column_clk[0]),
    .rst_n       (core_reset_n),
    .enable      (deskew_enable[0]),
    .valid_a     (top_valid[0]),
    .data_a      (top_data[31:0]),
    .tag_a       (top_tag[31:0]),
    .valid_b     (top_valid[1]),
    .data_b      (top_data[63:32]),
    .tag_b       (top_tag[63:32]),
    .out_valid   (pair_valid[0]),
    .out_data_a  (pair_data_a[31:0]),
    .out_data_b  (pair_data_b[31:0]),
    .out_tag_a   (pair_tag_a[13:0]),
    .out_tag_b   (pair_tag_b[13:0]),
    .aligned     (deskew_aligned[0]),
    .error_pulse (deskew_error[0])
  );

  top_deskew u_deskew1 (
    .clk         (column_clk[2]),
    .rst_n       (core_reset_n),
    .enable      (deskew_enable[1]),
    .valid_a     (top_valid[2]),
    .data_a      (top_data[95:64]),
    .tag_a       (top_tag[95:64]),
    .valid_b     (top_valid[3]),
    .data_b      (top_data[127:96]),
    .tag_b       (top_tag[127:96]),
    .out_valid   (pair_valid[1]),
    .out_data_a  (pair_data_a[63:32]),
    .out_data_b  (pair_data_b[63:32]),
    .out_tag_a   (pair_tag_a[27:14]),
    .out_tag_b   (pair_tag_b[27:14]),
    .aligned     (deskew_aligned[1]),
    .error_pulse (deskew_error[1])
  );

  top_deskew u_deskew2 (
    .clk         (column_clk[4]),
    .rst_n       (core_reset_n),
    .enable      (deskew_enable[2]),
    .valid_a     (top_valid[4]),
    .data_a      (top_data[159:128]),
    .tag_a       (top_tag[159:128]),
    .valid_b     (top_valid[5]),
    .data_b      (top_data[191:160]),
    .tag_b       (top_tag[191:160]),
    .out_valid   (pair_valid[2]),
    .out_data_a  (pair_data_a[95:64]),
    .out_data_b  (pair_data_b[95:64]),
    .out_tag_a   (pair_tag_a[41:28]),
    .out_tag_b   (pair_tag_b[41:28]),
    .aligned     (deskew_aligned[2]),
    .error_pulse (deskew_error[2])
  );

  top_deskew u_deskew3 (
    .clk         (column_clk[6]),
    .rst_n       (core_reset_n),
    .enable      (deskew_enable[3]),
    .valid_a     (top_valid[6]),
    .data_a      (top_data[223:192]),
    .tag_a       (top_tag[223:192]),
    .valid_b     (top_valid[7]),
    .data_b      (top_data[255:224]),
    .tag_b       (top_tag[255:224]),
    .out_valid   (pair_valid[3]),
    .out_data_a  (pair_data_a[127:96]),
    .out_data_b  (pair_data_b[127:96]),
    .out_tag_a   (pair_tag_a[55:42]),
    .out_tag_b   (pair_tag_b[55:42]),
    .aligned     (deskew_aligned[3]),
    .error_pulse (deskew_error[3])
  );

  // LINK STATE
  // Link direction k follows pair k and runs on column 2k+1.
  logic [3:0]  link_change;
  logic [15:0] link_state;
  logic [15:0] link_old_state;

  top_link_state u_link0 (
    .clk          (column_clk[1]),
    .rst_n        (core_reset_n),
    .event_a      (top_event[7:0]),
    .event_b      (top_event[15:8]),
    .valid_a      (top_valid[0]),
    .tag_a        (top_tag[31:0]),
    .valid_b      (top_valid[1]),
    .tag_b        (top_tag[63:32]),
    .state        (link_state[3:0]),
    .change_pulse (link_change[0]),
    .old_state    (link_old_state[3:0])
  );

  top_link_state u_link1 (
    .clk          (column_clk[3]),
    .rst_n        (core_reset_n),
    .event_a      (top_event[23:16]),
    .event_b      (top_event[31:24]),
    .valid_a      (top_valid[2]),
    .tag_a        (top_tag[95:64]),
    .valid_b      (top_valid[3]),
    .tag_b        (top_tag[127:96]),
    .state        (link_state[7:4]),
    .change_pulse (link_change[1]),
    .old_state    (link_old_state[7:4])
  );

  top_link_state u_link2 (
    .clk          (column_clk[5]),
    .rst_n        (core_reset_n),
    .event_a      (top_event[39:32]),
    .event_b      (top_event[47:40]),
    .valid_a      (top_valid[4]),
    .tag_a        (top_tag[159:128]),
    .valid_b      (top_valid[5]),
    .tag_b        (top_tag[191:160]),
    .state        (link_state[11:8]),
    .change_pulse (link_change[2]),
    .old_state    (link_old_state[11:8])
  );

  top_link_state u_link3 (
    .clk          (column_clk[7]),
    .rst_n        (core_reset_n),
    .event_a      (top_event[55:48]),
    .event_b      (top_event[63:56]),
    .valid_a      (top_valid[6]),
    .tag_a        (top_tag[223:192]),
    .valid_b      (top_valid[7]),
    .tag_b        (top_tag[255:224]),
    .state        (link_state[15:12]),
    .change_pulse (link_change[3]),
    .old_state    (link_old_state[15:12])
  );

  // TRIGGER SEQUENCER
  // Column 8, at the west end beside trig_out, arm_in and the APB slave. The formatter takes the
  // one-cycle trigger_pulse, not the stretched trig_out, so each trigger writes one record.
  logic        seq_arm;
  logic        seq_disarm;
  logic [7:0]  seq_start_state;
  logic [3:0]  trig_width;
  logic        table_request;
  logic        table_write;
  logic        table_select;
  logic [7:0]  table_index;
  logic [30:0] table_wdata;
  logic [30:0] table_rdata;
  logic        seq_armed;
  logic [7:0]  seq_state;
  logic        trigger_pulse;
  logic [7:0]  trigger_state;
  logic [7:0]  trigger_next_state;
  logic [15:0] trigger_count;

  top_sequencer u_sequencer (
    .clk                (column_clk[8]),
    .rst_n              (core_reset_n),
    .lane_valid         (top_valid),
    .lane_flags         (top_flags),
    .arm                (seq_arm),
    .disarm             (seq_disarm),
    .start_state        (seq_start_state),
    .trig_width         (trig_width),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_select       (table_select),
    .table_index        (table_index),
    .table_wdata        (table_wdata),
    .table_rdata        (table_rdata),
    .armed              (seq_armed),
    .state              (seq_state),
    .trig_out           (trigger_pulse),
    .stretched_trig_out (trig_out),
    .trigger_state      (trigger_state),
    .trigger_next_state (trigger_next_state),
    .trigger_count      (trigger_count)
  );

  // TIMESTAMP
  logic [47:0] timestamp;

  top_timestamp u_timestamp (
    .clk       (core_root_clk),
    .rst_n     (core_reset_n),
    .timestamp (timestamp)
  );

  // FORMATTER
  // The write side runs on column 5, the read side on trace_clk.
  logic [3:0]  record_ctrl;
  logic        drops_clear;
  logic [31:0] record_drops;
  logic        formatter_busy;

  top_formatter u_formatter (
    .clk                (column_clk[5]),
    .rst_n              (core_reset_n),
    .core_rst_n_raw     (core_rst_n),
    .trace_rst_n_raw    (trace_rst_n),
    .test_mode          (test_mode),
    .timestamp          (timestamp),
    .record_ctrl        (record_ctrl),
    .lane_valid         (top_valid),
    .lane_data          (top_data),
    .lane_tag           (top_tag),
    .lane_event         (top_event),
    .pair_valid         (pair_valid),
    .pair_data_a        (pair_data_a),
    .pair_data_b        (pair_data_b),
    .pair_tag_a         (pair_tag_a),
    .pair_tag_b         (pair_tag_b),
    .link_change        (link_change),
    .link_state         (link_state),
    .link_old_state     (link_old_state),
    .trigger_pulse      (trigger_pulse),
    .trigger_state      (trigger_state),
    .trigger_next_state (trigger_next_state),
    .trigger_count      (trigger_count),
    .drops_clear        (drops_clear),
    .record_drops       (record_drops),
    .busy               (formatter_busy),
    .trace_clk          (trace_root_clk),
    .trace_data         (trace_data),
    .trace_valid        (trace_valid),
    .trace_ready        (trace_ready)
  );

  // APB SLAVE AND BRIDGE
  logic                 apb_gate_request;
  logic [NUM_LANES-1:0] apb_cfg_req;
  logic                 apb_cfg_write;
  logic [7:0]           apb_cfg_addr;
  logic [31:0]          apb_cfg_wdata;
  logic                 return_ack;
  logic                 return_err;
  logic [31:0]          return_rdata;

  top_apb u_apb (
    .pclk            (pclk_root),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_clk        (core_root_clk),
    .core_rst_n_raw  (core_rst_n),
    .core_rst_n      (core_reset_n),
    .test_mode       (test_mode),
    .gate_open       (column_enable),
    .gate_request    (apb_gate_request),
    .arm_in          (arm_in),
    .seq_arm         (seq_arm),
    .seq_disarm      (seq_disarm),
    .seq_start_state (seq_start_state),
    .trig_width      (trig_width),
    .table_request   (table_request),
    .table_write     (table_write),
    .table_select    (table_select),
    .table_index     (table_index),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata),
    .seq_armed       (seq_armed),
    .seq_state       (seq_state),
    .trigger_count   (trigger_count),
    .record_ctrl     (record_ctrl),
    .drops_clear     (drops_clear),
    .record_drops    (record_drops),
    .deskew_enable   (deskew_enable),
    .deskew_aligned  (deskew_aligned),
    .deskew_error    (deskew_error),
    .link_state      (link_state),
    .timestamp       (timestamp),
    .cfg_req         (apb_cfg_req),
    .cfg_write       (apb_cfg_write),
    .cfg_addr        (apb_cfg_addr),
    .cfg_wdata       (apb_cfg_wdata),
    .cfg_ack         (return_ack),
    .cfg_err         (return_err),
    .cfg_rdata       (return_rdata)
  );

  // CONFIGURATION BUS
  // One register stage each way in the middle of the north band, on column 4. The bridge holds
  // the gate enable high from the cycle before its request until the answer is taken.
  logic        any_ack;
  logic        any_err;
  logic [31:0] any_rdata;

  always_comb begin
    any_rdata = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      any_rdata = any_rdata | (lane_cfg_rdata[lane] & {32{lane_cfg_ack[lane]}});
    end
  end

  assign any_ack = |lane_cfg_ack;
  assign any_err = |(lane_cfg_ack & lane_cfg_err);

  always_ff @(posedge column_clk[4]) begin
    if (!core_reset_n) begin
      lane_cfg_req <= '0;
      return_ack <= 1'b0;
      return_err <= 1'b0;
    end else begin
      lane_cfg_req <= apb_cfg_req;
      return_ack <= any_ack;
      return_err <= any_err;
    end
  end

  always_ff @(posedge column_clk[4]) begin
    lane_cfg_write <= apb_cfg_write;
    lane_cfg_addr <= apb_cfg_addr;
    lane_cfg_wdata <= apb_cfg_wdata;
    return_rdata <= any_rdata;
  end

  // COLUMN GATE ENABLE
  // The enable and everything that can close it are ungated flops with reset values. The gates
  // stay open in reset and for HOLD_CYCLES after the last activity, which also covers the cycles
  // after reset release and lets the deskew, link state and formatter pipelines drain.
  localparam logic [4:0] HOLD_CYCLES = 5'd31;

  logic [NUM_LANES-1:0] lane_idle_seen;
  logic                 seq_armed_seen;
  logic                 formatter_busy_seen;
  logic [4:0]           hold_count;
  logic                 activity;

  assign activity = ~&lane_idle_seen | seq_armed_seen | formatter_busy_seen | apb_gate_request;

  always_ff @(posedge core_root_clk) begin
    if (!core_reset_n) begin
      lane_idle_seen <= '0;
      seq_armed_seen <= 1'b0;
      formatter_busy_seen <= 1'b0;
      hold_count <= HOLD_CYCLES;
      column_enable <= 1'b1;
    end else begin
      lane_idle_seen <= lane_idle;
      seq_armed_seen <= seq_armed;
      formatter_busy_seen <= formatter_busy;
      if (activity) begin
        hold_count <= HOLD_CYCLES;
      end else if (hold_count != 5'd0) begin
        hold_count <= hold_count - 5'd1;
      end
      column_enable <= activity | (hold_count != 5'd0);
    end
  end

endmodule
