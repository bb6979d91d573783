// Module bench of top_timestamp alone (make bench-units, tb/run_units.sh).
//
// Contract tested, from the Isaac-LTA specification (section on the formatter: "The timestamp is a
// free-running 48-bit count of core_clk cycles") and interface (timestamp: core_clk cycles since core_clk
// reset release): 0 in the first cycle after reset, then one more in every cycle, modulo 2^48.
//
// The carries into bits 16 and up take 2^16 to 2^48 cycles from reset, and the top offers no register that
// presets the count (TIME_LO and TIME_HI are read-only), so the bench deposits counts: at a falling edge it
// forces the three 16-bit parts to V = 2^k - 16 for k = 5 to 48 and releases them, then checks 48 steps of
// one across 2^k. This assumes the module's own state layout, as its header describes it: the count is
// {high_count, middle_count, low_count}, and the registered carries middle_carry and high_carry are high
// only in a cycle where low_count is 0xFFFF. No deposited low part is 0xFFFE or 0xFFFF, so both carries are
// deposited at 0, the state that counting from reset reaches at V. From reset the bench also counts through
// the first carry into the middle part (70,000 cycles) with no deposit.
module top_timestamp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint MODULUS = 64'd1 << 48;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [47:0] timestamp;

  top_timestamp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .timestamp (timestamp)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int checks = 0;

  task automatic expect_value(input longint unsigned want, input string what);
    checks++;
    if (timestamp !== 48'(want)) begin
      errors++;
      if (errors <= 10) $display("[%0t] MISMATCH %s: timestamp %012h, expected %012h", $realtime, what, timestamp, 48'(want));
    end
  endtask

  // Checks the count at each of the next cycles, sampled between edges.
  task automatic count_from(input longint unsigned first, input int cycles, input string what);
    for (int n = 0; n < cycles; n++) begin
      expect_value((first + n) % MODULUS, what);
      @(posedge clk);
      #0.25;
    end
  endtask

  task automatic deposit(input longint unsigned value);
    @(negedge clk);
    force dut.low_count = value[15:0];
    force dut.middle_count = value[31:16];
    force dut.high_count = value[47:32];
    force dut.middle_carry = 1'b0;
    force dut.high_carry = 1'b0;
    #0.1;
    release dut.low_count;
    release dut.middle_count;
    release dut.high_count;
    release dut.middle_carry;
    release dut.high_carry;
    @(posedge clk);
    #0.25;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    // 0 from the release until the first edge after it, then one more at each edge
    #0.25 rst_n = 1'b1;
    count_from(0, 70000, "from reset");

    for (int k = 5; k <= 48; k++) begin
      longint unsigned value;
      value = ((64'd1 << k) - 16) % MODULUS;
      deposit(value);
      // the deposited value stood until this edge, which added one
      count_from((value + 1) % MODULUS, 48, $sformatf("across 2^%0d", k));
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 70000) $display("UNIT PASS top_timestamp");
    else $display("UNIT FAIL top_timestamp");
    $finish;
  end

endmodule
