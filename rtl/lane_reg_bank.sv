// Configuration register behind its own write-enable clock gate.
module lane_reg_bank #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  logic bank_clk;

  // The gate also opens in reset so that the synchronous reset takes effect.
  lta_clock_gate u_gate (
    .clk         (clk),
    .enable      (write | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      value <= RESET_VALUE;
    end else begin
      value <= write_data;
    end
  end

endmodule
