// 32-bit event counter in two 16-bit halves, saturating or wrapping, cleared by a write.
module lane_counter #(
  parameter bit SATURATE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        increment,
  input  logic        clear,
  output logic [31:0] value
);

  logic        counter_clk;
  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;    // low half is all ones
  logic        high_full;   // high half is all ones
  logic        step;
  logic        carry;

  lta_clock_gate u_gate (
    .clk         (clk),
    .enable      (increment | clear | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (counter_clk)
  );

  // The all-ones flags are kept one step ahead, so the carry into the high
  // half and the saturation test need no 32-bit carry chain.
  assign step = increment & ~(SATURATE & low_full & high_full);
  assign carry = step & low_full;

  always_ff @(posedge counter_clk) begin
    if (!rst_n || clear) begin
      low <= 16'd0;
      high <= 16'd0;
      low_full <= 1'b0;
      high_full <= 1'b0;
    end else begin
      if (step) begin
        low <= low + 16'd1;
        low_full <= (low == 16'hFFFE);
      end
      if (carry) begin
        high <= high + 16'd1;
        high_full <= (high == 16'hFFFE);
      end
    end
  end

  assign value = {high, low};

endmodule
