// Reset synchronizer with a synchronous output for the domain and an asynchronous in-reset status.
module lta_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n,
  output logic async_rst_n
);

  logic stage1;
  logic stage2;
  logic retime1;
  logic retime2;

  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Two plain flops retime the assertion too. A raw reset that falls near a clock edge
  // would otherwise reach some synchronous-reset flops one cycle before others.
  always_ff @(posedge clk) begin
    retime1 <= stage2;
    retime2 <= retime1;
  end

  // Shift mode holds every domain out of reset so that chains shift.
  assign rst_n = retime2 | test_mode;
  assign async_rst_n = stage2 | test_mode;

endmodule
