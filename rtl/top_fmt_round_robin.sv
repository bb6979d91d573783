// Round-robin arbiter: the request after the last grant goes first.
module top_fmt_round_robin #(
  parameter int N = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,     // the grant is taken in this cycle
  output logic [N-1:0] grant
);

  logic [N-1:0] after_last;       // requests above the last grant
  logic [N-1:0] masked;
  logic [N-1:0] grant_masked;
  logic [N-1:0] grant_lowest;
  logic masked_seen;
  logic request_seen;

  assign masked = request & after_last;

  // LOWEST REQUEST, ABOVE THE POINTER FIRST
  always_comb begin
    masked_seen = 1'b0;
    request_seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      grant_masked[i] = masked[i] & !masked_seen;
      grant_lowest[i] = request[i] & !request_seen;
      masked_seen = masked_seen | masked[i];
      request_seen = request_seen | request[i];
    end
    grant = masked_seen ? grant_masked : grant_lowest;
  end

  // POINTER
  logic [N-1:0] after_grant;
  logic grant_seen;

  always_comb begin
    grant_seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      after_grant[i] = grant_seen;
      grant_seen = grant_seen | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (request_seen && advance) begin
      after_last <= after_grant;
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
      assert ($countones(grant) <= 1) else $error("more than one grant");
      assert ((grant & ~request) == '0) else $error("grant without request");
    end
  end

endmodule
