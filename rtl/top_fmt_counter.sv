// Saturating event counter split into a low and a high part.
module top_fmt_counter #(
  parameter int WIDTH = 32,
  parameter int LOW_WIDTH = 8,
  parameter int ADD_WIDTH = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 restart,    // load add instead of accumulating it
  input  logic [ADD_WIDTH-1:0] add,
  output logic [WIDTH-1:0]     value
);

  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  logic [LOW_WIDTH-1:0] low;
  logic [HIGH_WIDTH-1:0] high;
  logic [HIGH_WIDTH-1:0] high_plus_one;
  logic [LOW_WIDTH:0] low_sum;
  logic carry;
  logic high_full;

  // Increment with one AND tree per bit, which keeps the upper half out of a
  // ripple chain.
  logic [HIGH_WIDTH-1:0] ones_below;

  always_comb begin
    for (int i = 0; i < HIGH_WIDTH; i++) begin
      ones_below[i] = &(high | ~((HIGH_WIDTH'(1) << i) - HIGH_WIDTH'(1)));
    end
  end

  assign low_sum = {1'b0, low} + (LOW_WIDTH + 1)'(add);
  assign carry = low_sum[LOW_WIDTH];
  assign high_full = &high;
  assign value = {high, low};

  // The carry takes high_plus_one, which trails high by one cycle. An add of
  // at most 2^ADD_WIDTH - 1 into LOW_WIDTH bits cannot carry in two cycles in
  // a row, so the stale cycle is never used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
      high_plus_one <= '0;
    end else begin
      high_plus_one <= high ^ ones_below;
      if (restart) begin
        low <= LOW_WIDTH'(add);
        high <= '0;
      end else if (carry && high_full) begin
        low <= '1;
        high <= '1;
      end else begin
        low <= low_sum[LOW_WIDTH-1:0];
        if (carry) begin
          high <= high_plus_one;
        end
      end
    end
  end

  // ASSERTIONS
  // Checks start at the first reset, since the state before it is random.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      if (!restart && carry) begin
        assert (high_plus_one == high + HIGH_WIDTH'(1)) else $error("counter carry met a stale upper half");
      end
    end
  end

endmodule
