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

  // CLOCKS
  logic rx_clk_root;
  logic rx_clk_gated;
  logic rx_gate_enable;
  logic core_clk_gated;
  logic core_gate_enable;

  lta_clock_mux u_rx_clock_mux (
    .func_clk  (rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clk_root)
  );

  lta_clock_gate u_rx_root_gate (
    .clk         (rx_clk_root),
    .enable      (rx_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (rx_clk_gated)
  );

  lta_clock_gate u_core_root_gate (
    .clk         (core_clk),
    .enable      (core_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (core_clk_gated)
  );

  // RESETS
  // The elastic buffer and the configuration update keep state on both sides,
  // so each side has a second synchronizer on the AND of both raw resets. The
  // buffer is held from the unretimed output, which asserts without a clock
  // edge, to the release of the retimed one, and each side reads the other's
  // unretimed output as its status.
  logic rx_domain_rst_n;
  logic rx_domain_async_rst_n;   // low at once, also with rx_clk stopped
  logic rx_link_rst_n;
  logic rx_link_status_n;
  logic rx_buffer_rst_n;
  logic rx_copy_rst_n;           // settings copies, from core_rst_n alone
  logic core_domain_rst_n;
  logic core_link_rst_n;
  logic core_link_status_n;
  logic core_buffer_rst_n;
  logic link_raw_rst_n;

  assign link_raw_rst_n = rx_rst_n & core_rst_n;
  assign rx_buffer_rst_n = rx_link_rst_n & rx_link_status_n;
  assign core_buffer_rst_n = core_link_rst_n & core_link_status_n;

  lta_reset_sync u_rx_reset (
    .clk         (rx_clk_root),
    .raw_rst_n   (rx_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rx_domain_rst_n),
    .async_rst_n (rx_domain_async_rst_n)
  );

  lta_reset_sync u_rx_link_reset (
    .clk         (rx_clk_root),
    .raw_rst_n   (link_raw_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rx_link_rst_n),
    .async_rst_n (rx_link_status_n)
  );

  lta_reset_sync u_rx_copy_reset (
    .clk         (rx_clk_root),
    .raw_rst_n   (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rx_copy_rst_n),
    .async_rst_n ()
  );

  lta_reset_sync u_core_reset (
    .clk         (core_clk),
    .raw_rst_n   (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_domain_rst_n),
    .async_rst_n ()
  );

  lta_reset_sync u_core_link_reset (
    .clk         (core_clk),
    .raw_rst_n   (link_raw_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_link_rst_n),
    .async_rst_n (core_link_status_n)
  );

  // SETTINGS FROM THE REGISTERS
  logic                        lane_enable;
  logic                        lane_encoding;
  logic                        lane_strip_skp;
  logic [NUM_FILTERS-1:0]      filter_enable;
  logic [NUM_FILTERS-1:0][3:0] filter_align_mask;
  logic [NUM_FILTERS-1:0]      filter_capture;
  logic [NUM_FILTERS-1:0]      filter_data_only;
  logic [NUM_FILTERS-1:0][63:0] filter_value;
  logic [NUM_FILTERS-1:0][63:0] filter_mask;
  logic                        config_written;
  logic                        access_open;
  logic                        update_toggle;

  // INTAKE
  logic [31:0] intake_data;
  logic        intake_valid;
  logic        rx_idle;

  lane_intake u_intake (
    .clk           (rx_clk_root),
    .rst_n         (rx_domain_rst_n),
    .link_rst_n    (rx_link_rst_n),
    .buffer_rst_n  (rx_buffer_rst_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .update_toggle (update_toggle),
    .out_data      (intake_data),
    .out_valid     (intake_valid),
    .idle          (rx_idle),
    .gate_enable   (rx_gate_enable)
  );

  // BLOCK LOCK
  logic        block_valid;
  logic [31:0] block_data;
  logic        block_start;
  logic        block_data_block;
  logic        block_os_block;
  logic        block_eligible;
  logic        block_lock_start;
  logic        block_lock_end;
  logic        rx_locked;

  lane_block_sync u_block_sync (
    .clk             (rx_clk_gated),
    .rst_n           (rx_domain_rst_n),
    .cfg_rst_n       (rx_link_rst_n),
    .in_data         (intake_data),
    .in_valid        (intake_valid),
    .idle            (rx_idle),
    .cfg_enable      (lane_enable),
    .cfg_encoding    (lane_encoding),
    .out_valid       (block_valid),
    .out_data        (block_data),
    .out_block_start (block_start),
    .out_data_block  (block_data_block),
    .out_os_block    (block_os_block),
    .out_eligible    (block_eligible),
    .out_lock_start  (block_lock_start),
    .out_lock_end    (block_lock_end),
    .locked          (rx_locked)
  );

  // DESCRAMBLER
  logic        plain_valid;
  logic [31:0] plain_data;
  logic        plain_block_start;
  logic        plain_data_block;
  logic        plain_os_block;
  logic        plain_eligible;
  logic        plain_lock_start;
  logic        plain_lock_end;

  lane_descrambler u_descrambler (
    .clk             (rx_clk_gated),
    .rst_n           (rx_domain_rst_n),
    .in_valid        (block_valid),
    .in_data         (block_data),
    .in_block_start  (block_start),
    .in_data_block   (block_data_block),
    .in_os_block     (block_os_block),
    .in_eligible     (block_eligible),
    .in_lock_start   (block_lock_start),
    .in_lock_end     (block_lock_end),
    .out_valid       (plain_valid),
    .out_data        (plain_data),
    .out_block_start (plain_block_start),
    .out_data_block  (plain_data_block),
    .out_os_block    (plain_os_block),
    .out_eligible    (plain_eligible),
    .out_lock_start  (plain_lock_start),
    .out_lock_end    (plain_lock_end)
  );

  // FEC CHECK
  logic errored;

  lane_fec_check u_fec_check (
    .clk           (rx_clk_gated),
    .rst_n         (rx_domain_rst_n),
    .in_valid      (plain_valid),
    .in_data       (plain_data),
    .in_eligible   (plain_eligible),
    .in_lock_start (plain_lock_start),
    .out_errored   (errored)
  );

  // ORDERED SETS
  logic [95:0] window;
  logic        os_write;
  logic        os_data_block;
  logic        os_block_start;
  logic        os_word;
  logic [2:0]  os_code;
  logic        os_lock_end;

  lane_os_match u_os_match (
    .clk             (rx_clk_gated),
    .rst_n           (rx_domain_rst_n),
    .cfg_rst_n       (rx_link_rst_n),
    .cfg_strip_skp   (lane_strip_skp),
    .in_valid        (plain_valid),
    .in_data         (plain_data),
    .in_block_start  (plain_block_start),
    .in_data_block   (plain_data_block),
    .in_os_block     (plain_os_block),
    .in_eligible     (plain_eligible),
    .in_lock_start   (plain_lock_start),
    .in_lock_end     (plain_lock_end),
    .out_window      (window),
    .out_write       (os_write),
    .out_data_block  (os_data_block),
    .out_block_start (os_block_start),
    .out_os_word     (os_word),
    .out_os_code     (os_code),
    .out_lock_end    (os_lock_end)
  );

  // FILTERS
  logic                   compare_write;
  logic                   compare_data_block;
  logic [NUM_FILTERS-1:0] hit;
  logic [NUM_FILTERS-1:0] capture_hit;

  logic                   handshake_clk;
  logic [NUM_FILTERS-1:0] handshake_busy;

  for (genvar i = 0; i < NUM_FILTERS; i++) begin : g_filter
    lane_filter u_filter (
      .clk                (rx_clk_gated),
      .cfg_rst_n          (rx_link_rst_n),
      .copy_rst_n         (rx_copy_rst_n),
      .core_clk           (handshake_clk),
      .core_rst_n         (core_domain_rst_n),
      .core_busy          (handshake_busy[i]),
      .test_mode          (test_mode),
      .cfg_enable         (filter_enable[i]),
      .cfg_align_mask     (filter_align_mask[i]),
      .cfg_capture        (filter_capture[i]),
      .cfg_data_only      (filter_data_only[i]),
      .cfg_value          (filter_value[i]),
      .cfg_mask           (filter_mask[i]),
      .window             (window),
      .compare_write      (compare_write),
      .compare_data_block (compare_data_block),
      .hit                (hit[i]),
      .capture_hit        (capture_hit[i])
    );
  end

  // TAG
  logic        tagged_write;
  logic [31:0] tagged_data;
  logic [21:0] tagged_tag;
  logic        tagged_lock_end;

  lane_tag #(.FILTERS(NUM_FILTERS)) u_tag (
    .clk                (rx_clk_gated),
    .rst_n              (rx_domain_rst_n),
    .in_data            (window[95:64]),
    .in_write           (os_write),
    .in_data_block      (os_data_block),
    .in_block_start     (os_block_start),
    .in_os_word         (os_word),
    .in_os_code         (os_code),
    .in_lock_end        (os_lock_end),
    .hit                (hit),
    .capture_hit        (capture_hit),
    .compare_write      (compare_write),
    .compare_data_block (compare_data_block),
    .out_write          (tagged_write),
    .out_data           (tagged_data),
    .out_tag            (tagged_tag),
    .out_lock_end       (tagged_lock_end)
  );

  // ELASTIC BUFFER
  logic        eb_read;
  logic        eb_empty;
  logic        eb_valid;
  logic [31:0] eb_data;
  logic [25:0] eb_tag;

  lane_eb u_eb (
    .write_clk      (rx_clk_gated),
    .write_rst_n    (rx_buffer_rst_n),
    .write_status_n (rx_link_status_n),
    .in_write       (tagged_write),
    .in_data        (tagged_data),
    .in_tag         (tagged_tag),
    .in_errored     (errored),
    .in_lock_end    (tagged_lock_end),
    .read_clk       (core_clk),
    .read_clk_gated (core_clk_gated),
    .read_rst_n     (core_buffer_rst_n),
    .read_status_n  (core_link_status_n),
    .read_enable    (eb_read),
    .empty          (eb_empty),
    .out_valid      (eb_valid),
    .out_data       (eb_data),
    .out_tag        (eb_tag)
  );

  // OUTPUT
  lane_out u_out (
    .clk        (core_clk_gated),
    .rst_n        (core_buffer_rst_n),
    .domain_rst_n (core_domain_rst_n),
    .in_valid   (eb_valid),
    .in_data    (eb_data),
    .in_tag     (eb_tag),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .lane_tag   (lane_tag),
    .os_event   (lane_event[5:0])
  );

  // STATUS
  logic status_rx_reset;
  logic status_lock;
  logic status_idle;

  lane_status u_status (
    .clk             (core_clk),
    .rst_n           (core_domain_rst_n),
    .link_rst_n      (core_link_rst_n),
    .buffer_rst_n    (core_buffer_rst_n),
    .rx_running      (rx_domain_async_rst_n),
    .rx_idle         (rx_idle),
    .rx_locked       (rx_locked),
    .eb_empty        (eb_empty),
    .eb_read         (eb_read),
    .access_open     (access_open),
    .config_written  (config_written),
    .status_rx_reset (status_rx_reset),
    .status_lock     (status_lock),
    .status_idle     (status_idle),
    .lane_idle       (lane_idle),
    .level_event     (lane_event[7:6]),
    .gate_enable     (core_gate_enable),
    .update_toggle   (update_toggle)
  );

  // REGISTERS
  lane_regs #(.FILTERS(NUM_FILTERS)) u_regs (
    .clk               (core_clk),
    .rst_n             (core_domain_rst_n),
    .test_mode         (test_mode),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_err           (cfg_err),
    .cfg_rdata         (cfg_rdata),
    .status_rx_reset   (status_rx_reset),
    .status_lock       (status_lock),
    .status_idle       (status_idle),
    .status_empty      (eb_empty),
    .word_valid        (lane_valid),
    .word_tag          (lane_tag[23:0]),
    .lane_enable       (lane_enable),
    .lane_encoding     (lane_encoding),
    .lane_strip_skp    (lane_strip_skp),
    .filter_enable     (filter_enable),
    .filter_align_mask (filter_align_mask),
    .filter_capture    (filter_capture),
    .filter_data_only  (filter_data_only),
    .filter_value      (filter_value),
    .filter_mask       (filter_mask),
    .config_written    (config_written),
    .access_open       (access_open),
    .handshake_busy    (|handshake_busy),
    .handshake_clk     (handshake_clk)
  );

  // SCAN
  // Chains are stitched after placement; scan_en has no functional use.
  assign scan_out = 2'b00;

endmodule
