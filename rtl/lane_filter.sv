// Masked 64-bit compare at four byte alignments over the written-word window.
module lane_filter (
  input  logic        clk,
  input  logic        cfg_rst_n,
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

  // CONFIGURATION
  logic       enable;
  logic [3:0] align_mask;
  logic       capture;
  logic       data_only;
  logic       active;   // enable of the last cycle, so the compare bank has been clocked

  lta_sync #(.WIDTH(7)) u_control_sync (
    .clk   (clk),
    .rst_n (cfg_rst_n),
    .d     ({cfg_data_only, cfg_capture, cfg_align_mask, cfg_enable}),
    .q     ({data_only, capture, align_mask, enable})
  );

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
  // hit register only after the synchronized enable is low.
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
