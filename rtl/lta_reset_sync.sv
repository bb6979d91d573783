// Reset synchronizer: asserts at once, releases two clock edges after the raw reset.
module lta_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Shift mode holds every domain out of reset so that chains shift.
  assign rst_n = stage2 | test_mode;

endmodule
