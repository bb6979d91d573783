// Masked 64-bit compare at four byte alignments over the written-word window.
module lane_filter (
  input  logic        clk,
  input  logic        cfg_rst_n,
  input  logic        copy_rst_n,      // rx side of the handshake, from core_rst_n alone
  input  logic        core_clk,        // bank root-gated core_clk, for the FILTER_CTRL handshake
  input  logic        core_rst_n,
  output logic        core_busy,       // core_clk must run: a word is due or in flight, or in reset
  input  logic        test_mode,
  input  logic        cfg_enable,      // FILTER_CTRL fields, core_clk registers
  input  logic [3:0]  cfg_align_mask,
  input  logic        cfg_capture,
  input  logic        cfg_data_only,
  input  logic [63:0] cfg_value,       // changes only while the filter is disabled
  input  logic [63:0] cfg_mask,
  input  logic [95:0] window,
  input  logic        compare_write,   // flags of the word compared in the last cycle
  input  logic        compare_data_block,
  output logic        hit,
  output logic        capture_hit
);

  // CONTROL HANDSHAKE
  // The FILTER_CTRL fields cross as one word. The held copy and the request
  // toggle change together, and only when the returned acknowledge equals the
  // request, that is after the rx side has loaded the previous word. The rx
  // side loads the held copy in the cycle after its synchronizer shows a new
  // toggle, at least two rx_clk edges after the launch, so the held copy has
  // settled, and it cannot change again before that load has been
  // acknowledged. Every loaded word is therefore the whole of one launch. A
  // write made while a word is in flight or rx_clk is stopped stays in the
  // register, and the latest value is launched when the acknowledge returns.
  // Only core_rst_n resets the handshake, on both sides. An rx_rst_n pulse
  // leaves the loaded copy in place, so the filter needs no core_clk edge
  // before it compares the first word after the PHY reset.
  logic [6:0] setting;
  logic [6:0] held;
  logic       request;
  logic       acknowledge;
  logic       launch;
  logic       request_clk;   // core side, open while a word is due or in flight
  logic       request_synced;
  logic       seen;
  logic [6:0] loaded;

  assign setting = {cfg_data_only, cfg_capture, cfg_align_mask, cfg_enable};
  assign launch = (request == acknowledge) & (held != setting);

  // The acknowledge resets to 1, so that nothing is launched after a reset
  // until the rx side's own acknowledge has been sampled.
  lta_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (request_clk),
    .rst_n (core_rst_n),
    .d     (seen),
    .q     (acknowledge)
  );

  // The bank root gate that drives core_clk is open while core_busy is high.
  assign core_busy = launch | (request != acknowledge) | ~core_rst_n;

  lta_clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (core_busy),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!core_rst_n) begin
      held <= 7'd0;
      request <= 1'b0;
    end else if (launch) begin
      held <= setting;
      request <= ~request;
    end
  end

  // rx side
  lta_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (copy_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge clk) begin
    if (!copy_rst_n) begin
      seen <= 1'b0;
      loaded <= 7'd0;
    end else if (request_synced != seen) begin
      seen <= request_synced;
      loaded <= held;
    end
  end

  // CONFIGURATION
  // The enable also crosses on its own synchronizer, so that a disable takes
  // effect within two rx_clk edges as before and value and mask writes stay
  // safe. It only ever masks the loaded word, which keeps that word whole.
  logic       enable_synced;
  logic       enable;
  logic [3:0] align_mask;
  logic       capture;
  logic       data_only;
  logic       active;   // enable of the last cycle, so the compare bank has been clocked

  lta_sync #(.WIDTH(1)) u_enable_sync (
    .clk   (clk),
    .rst_n (cfg_rst_n),
    .d     (cfg_enable),
    .q     (enable_synced)
  );

  assign enable = loaded[0] & enable_synced;
  assign align_mask = loaded[4:1];
  assign capture = loaded[5];
  assign data_only = loaded[6];

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      active <= 1'b0;
    end else begin
      active <= enable;
    end
  end

  // BYTE COMPARE
  // The bank is clocked only while the synchronized enable is high. Value and
  // mask are written at least four core_clk cycles after a disable, longer
  // than one rx_clk period at either rate, so a value in change reaches the
  // hit register only after the synchronized enable is low. rx_clk may stop
  // only after 18 rx_clk cycles with rx_valid low, when the lane is unlocked,
  // or while rx_rst_n is low. No word is then written until the lane has
  // locked again, long after the enable has crossed.
  logic            compare_clk;
  logic [3:0][7:0] byte_mismatch;

  lta_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (compare_clk)
  );

  for (genvar a = 0; a < 4; a++) begin : g_align
    for (genvar k = 0; k < 8; k++) begin : g_byte
      always_ff @(posedge compare_clk) begin
        byte_mismatch[a][k] <= |((window[8*(a+k) +: 8] ^ cfg_value[8*k +: 8]) & cfg_mask[8*k +: 8]);
      end
    end
  end

  // MATCH
  logic [3:0] align_match;
  logic       match;

  for (genvar a = 0; a < 4; a++) begin : g_match
    assign align_match[a] = ~|byte_mismatch[a];
  end

  assign match = active & enable & compare_write & (compare_data_block | ~data_only) & |(align_match & align_mask);

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      hit <= 1'b0;
      capture_hit <= 1'b0;
    end else begin
      hit <= match;
      capture_hit <= match & capture;
    end
  end

endmodule
