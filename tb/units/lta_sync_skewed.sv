// Synchronizer model for module benches, compiled in place of the two-flop lta_sync.
module lta_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] late;   // first flop kept its old value at the last edge

  // Each bit that differs from the first flop is taken at this edge or, at random, one edge later, as
  // when the first flop resolves late. A change thus reaches q after two or three edges, chosen per bit and
  // per change, so that the bits of one change can arrive on different edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      late <= '0;
      q <= RESET_VALUE;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] != stage1[i] && !late[i] && $urandom_range(1) == 1) begin
          late[i] <= 1'b1;
        end else begin
          stage1[i] <= d[i];
          late[i] <= 1'b0;
        end
      end
      q <= stage1;
    end
  end

endmodule
