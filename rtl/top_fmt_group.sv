// One arbitration group: round robin over holding registers into a two-record queue.
module top_fmt_group #(
  parameter int N = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [N-1:0]         hold_valid,
  input  logic [N-1:0][127:0]  hold_record,
  output logic [N-1:0]         take,        // the holding register empties this cycle
  output logic                 head_valid,
  output logic [127:0]         head_record,
  input  logic                 pop
);

  // QUEUE STATE
  logic [1:0] count;
  logic write_slot;
  logic read_slot;
  logic [127:0] slot [2];

  // Space is judged from the registered count alone, which keeps the final
  // stage out of this path. Two slots then still pass one record per cycle.
  logic space;

  assign space = count != 2'd2;
  assign head_valid = count != 2'd0;
  assign head_record = slot[read_slot];

  // ARBITRATION
  // The grant selects the record whether or not there is space, and space
  // only enables the push, to keep the count off the record multiplexer.
  logic [N-1:0] grant;
  logic push;
  logic [127:0] push_record;

  top_fmt_round_robin #(
    .N (N)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (hold_valid),
    .advance (space),
    .grant   (grant)
  );

  always_comb begin
    push_record = '0;
    for (int i = 0; i < N; i++) begin
      push_record = push_record | (hold_record[i] & {128{grant[i]}});
    end
  end

  // The arbiter grants whenever any register is full.
  assign take = grant & {N{space}};
  assign push = space & (|hold_valid);

  // QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      slot[0] <= '0;
      slot[1] <= '0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if (push) begin
        slot[write_slot] <= push_record;
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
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
      if (pop) begin
        assert (head_valid) else $error("group queue popped while empty");
      end
    end
  end

endmodule
