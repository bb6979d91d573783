// Record time base: core_clk cycles since the core_clk reset ended.
module top_timestamp (
  input  logic        clk,
  input  logic        rst_n,
  output logic [47:0] timestamp
);

  logic [15:0] low_count;
  logic [15:0] middle_count;
  logic [15:0] high_count;
  logic        middle_carry;  // low_count is at 0xFFFF
  logic        high_carry;    // low_count and middle_count are at 0xFFFF

  // The carries are registered one count early, so all three parts step on the same edge
  // and the 48-bit value never shows a half-carried count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_count <= '0;
      middle_count <= '0;
      high_count <= '0;
      middle_carry <= 1'b0;
      high_carry <= 1'b0;
    end else begin
      low_count <= low_count + 16'd1;
      middle_carry <= (low_count == 16'hFFFE);
      high_carry <= (low_count == 16'hFFFE) && (middle_count == 16'hFFFF);
      if (middle_carry) begin
        middle_count <= middle_count + 16'd1;
      end
      if (high_carry) begin
        high_count <= high_count + 16'd1;
      end
    end
  end

  assign timestamp = {high_count, middle_count, low_count};

endmodule
