// Module bench of top_fmt_round_robin alone (make bench-units, tb/run_units.sh).
//
// Contract tested, from the module's own header and the Isaac-LTA interface (section Record flow and
// overload: holding registers served in round-robin order): the request after the last grant goes first.
// After a grant is taken (advance high with some request), the next grant is the lowest requester above
// it, else the lowest requester; after reset nothing is above the pointer, so the lowest requester goes
// first. A grant goes only to a requester, at most one at a time, and is combinational on the requests.
// The pointer moves only when a grant is taken. The bench assumes nothing about which record source sits
// at which index: it tests the order over the indices, with N = 12 as both groups of top_formatter use.
module top_fmt_round_robin_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int N = 12;
  localparam int RANDOM_CYCLES = 40000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [N-1:0] request = '0;
  logic         advance = 1'b0;
  logic [N-1:0] grant;

  top_fmt_round_robin #(.N(N)) dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (advance),
    .grant   (grant)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int checks = 0;
  int last = N - 1;      // index of the last grant taken; N - 1 after reset, so that none is above it

  function automatic logic [N-1:0] expected_grant(logic [N-1:0] req, int after);
    for (int i = after + 1; i < N; i++) if (req[i]) return N'(1) << i;
    for (int i = 0; i < N; i++) if (req[i]) return N'(1) << i;
    return '0;
  endfunction

  function automatic int index_of(logic [N-1:0] onehot);
    for (int i = 0; i < N; i++) if (onehot[i]) return i;
    return -1;
  endfunction

  // Applies requests and advance for one cycle: checks the grant before the edge, then moves the model.
  task automatic step(input logic [N-1:0] req, input logic adv, input string what);
    logic [N-1:0] want;
    request = req;
    advance = adv;
    #0.25;
    want = expected_grant(req, last);
    checks++;
    if (grant !== want) begin
      errors++;
      if (errors <= 10)
        $display("[%0t] MISMATCH %s: requests %03h after grant %0d: grant %03h, expected %03h", $realtime, what,
                 req, last, grant, want);
    end
    @(posedge clk);
    if (adv && req != '0) last = index_of(want);
    #0.25;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #0.25 rst_n = 1'b1;

    // From reset: the lowest requester first.
    step(12'b1010_0000_0000, 1'b0, "after reset");
    step(12'b1111_1111_1111, 1'b0, "after reset");

    // Each index in turn: after a grant at i - 1 is taken, i goes first among all requesters, and after one
    // at i - 2, i goes first when i - 1 does not request (one requester below and above it).
    for (int i = 0; i < N; i++) begin
      int below;
      below = (i + N - 1) % N;
      step(N'(1) << below, 1'b1, "setting the pointer");
      step('1, 1'b0, $sformatf("all request after grant %0d", below));
      if (i >= 2) begin
        step(N'(1) << (i - 2), 1'b1, "setting the pointer");
        step((N'(1) << (i - 2)) | (N'(1) << i) | (N'(1) << (N - 1)) | N'(1),
             1'b0, $sformatf("index %0d after grant %0d", i, i - 2));
      end
    end

    // A full rotation with every index requesting: each served once, in order.
    step(N'(1) << (N - 1), 1'b1, "setting the pointer");
    for (int i = 0; i < N; i++) step('1, 1'b1, "rotation");

    // The pointer holds while advance is low.
    step(12'b0000_0000_0100, 1'b1, "setting the pointer");
    for (int i = 0; i < 4; i++) step(12'b0010_0010_0001, 1'b0, "advance low");
    step(12'b0010_0010_0001, 1'b1, "advance high");

    // Random requests and advance.
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      logic [N-1:0] req;
      req = N'($urandom) & N'($urandom);
      if ($urandom_range(0, 7) == 0) req = '0;
      step(req, 1'($urandom_range(0, 3) != 0), "random");
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > RANDOM_CYCLES) $display("UNIT PASS top_fmt_round_robin");
    else $display("UNIT FAIL top_fmt_round_robin");
    $finish;
  end

endmodule
