// Module bench of lane_counter alone, one instance of each SATURATE value (make bench-units).
//
// Contract tested, from the Isaac-LTA interface (sections Lane registers and Requests that meet): a counter
// is 32 bits wide and reads 0 after reset. Each increment adds one. A saturating counter (ERRORED_COUNT,
// DROP_COUNT, FILTER_HITS) then holds at 0xFFFF_FFFF, and a wrapping one (WORD_COUNT) goes on from 0. A
// write clears it, and a clear in the cycle of an increment wins, so the increment is lost.
//
// Reaching 2^32 - 1 from reset takes 4.3 s of simulated time, so the bench deposits counts. At a falling
// edge it forces low, high, low_full and high_full and releases them. This assumes the module's own state
// layout: the value is {high, low}, and the flags are kept one step ahead of the count, so that outside a
// clock edge low_full = (low == 16'hFFFF) and high_full = (high == 16'hFFFF), the state that counting from
// reset reaches at the deposited value. Before the first deposit the bench counts from reset through the
// first carries into the high half.
module lane_counter_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN_ERRORS = 10;
  localparam int HOLD_CYCLES = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // DUT
  // Index 0 saturates, index 1 wraps.
  logic        increment [2];
  logic        clear [2];
  logic [31:0] value [2];

  lane_counter #(.SATURATE(1'b1)) u_saturating (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .increment (increment[0]),
    .clear     (clear[0]),
    .value     (value[0])
  );

  lane_counter #(.SATURATE(1'b0)) u_wrapping (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .increment (increment[1]),
    .clear     (clear[1]),
    .value     (value[1])
  );

  always #0.5 clk = ~clk;

  // MODEL
  logic [31:0] model [2];
  bit          model_known [2];
  int          errors = 0;
  int          checks = 0;
  int          saturated_checks = 0;
  int          wrap_checks = 0;
  int          high_carries [2];
  int          carries_from_reset [2];

  function automatic string counter_name(int index);
    return index == 0 ? "saturating" : "wrapping";
  endfunction

  function automatic logic [31:0] next_value(int index, logic [31:0] current, bit step, bit wipe);
    if (!rst_n || wipe) return 32'd0;
    if (!step) return current;
    if (index == 0 && current == 32'hFFFF_FFFF) return current;
    return current + 32'd1;
  endfunction

  // Applies one cycle of increments and clears to both counters and checks both values after the edge.
  task automatic cycle(input bit step0, input bit wipe0, input bit step1, input bit wipe1, input string what);
    bit step [2];
    bit wipe [2];
    step = '{step0, step1};
    wipe = '{wipe0, wipe1};
    @(negedge clk);
    for (int i = 0; i < 2; i++) begin
      increment[i] = step[i];
      clear[i] = wipe[i];
    end
    @(posedge clk);
    for (int i = 0; i < 2; i++) begin
      logic [31:0] previous;
      previous = model[i];
      model[i] = next_value(i, model[i], step[i], wipe[i]);
      if (!rst_n || wipe[i]) model_known[i] = 1'b1;
      if (model[i][31:16] != previous[31:16] && model[i] != 32'd0) high_carries[i]++;
      if (i == 0 && step[i] && !wipe[i] && previous == 32'hFFFF_FFFF) saturated_checks++;
      if (i == 1 && step[i] && !wipe[i] && previous == 32'hFFFF_FFFF) wrap_checks++;
    end
    #0.25;
    for (int i = 0; i < 2; i++) begin
      if (!model_known[i]) continue;
      checks++;
      if (value[i] !== model[i]) begin
        errors++;
        if (errors <= SHOWN_ERRORS)
          $display("[%0t] MISMATCH %s counter, %s: value %08h, expected %08h (increment %0d, clear %0d)",
                   $realtime, counter_name(i), what, value[i], model[i], step[i], wipe[i]);
        model[i] = value[i];
      end
    end
  endtask

  task automatic random_cycles(input int count, input int increment_percent, input int clear_per_million,
                               input string what);
    repeat (count) begin
      bit step [2];
      bit wipe [2];
      for (int i = 0; i < 2; i++) begin
        step[i] = $urandom_range(99) < increment_percent;
        wipe[i] = $urandom_range(999_999) < clear_per_million;
      end
      cycle(step[0], wipe[0], step[1], wipe[1], what);
    end
  endtask

  // DEPOSITS
  task automatic deposit(input logic [31:0] saturating_value, input logic [31:0] wrapping_value);
    @(negedge clk);
    increment = '{1'b0, 1'b0};
    clear = '{1'b0, 1'b0};
    force u_saturating.low = saturating_value[15:0];
    force u_saturating.high = saturating_value[31:16];
    force u_saturating.low_full = (saturating_value[15:0] == 16'hFFFF);
    force u_saturating.high_full = (saturating_value[31:16] == 16'hFFFF);
    force u_wrapping.low = wrapping_value[15:0];
    force u_wrapping.high = wrapping_value[31:16];
    force u_wrapping.low_full = (wrapping_value[15:0] == 16'hFFFF);
    force u_wrapping.high_full = (wrapping_value[31:16] == 16'hFFFF);
    #0.1;
    release u_saturating.low;
    release u_saturating.high;
    release u_saturating.low_full;
    release u_saturating.high_full;
    release u_wrapping.low;
    release u_wrapping.high;
    release u_wrapping.low_full;
    release u_wrapping.high_full;
    model = '{saturating_value, wrapping_value};
  endtask

  // Steps both counters from a deposit across 2^32 - 1 and on for HOLD_CYCLES with increments, with one
  // cycle in eight idle.
  task automatic across_top(input logic [31:0] start, input string what);
    longint unsigned cycles;
    deposit(start, start);
    cycles = ((64'd1 << 32) - 64'(start)) * 8 / 7 + 64;
    for (longint unsigned n = 0; n < cycles; n++) begin
      bit step;
      step = $urandom_range(7) != 0;
      cycle(step, 1'b0, step, 1'b0, what);
    end
    repeat (HOLD_CYCLES) cycle(1'b1, 1'b0, 1'b1, 1'b0, what);
  endtask

  // CHECKS
  function automatic bit flags_consistent(output string text);
    bit good;
    good = (u_saturating.low_full == (u_saturating.low == 16'hFFFF))
        && (u_saturating.high_full == (u_saturating.high == 16'hFFFF))
        && (u_wrapping.low_full == (u_wrapping.low == 16'hFFFF))
        && (u_wrapping.high_full == (u_wrapping.high == 16'hFFFF));
    text = $sformatf("saturating %04h_%04h flags %0d%0d, wrapping %04h_%04h flags %0d%0d",
                     u_saturating.high, u_saturating.low, u_saturating.high_full, u_saturating.low_full,
                     u_wrapping.high, u_wrapping.low, u_wrapping.high_full, u_wrapping.low_full);
    return good;
  endfunction

  // SEQUENCE
  initial begin
    string text;
    model = '{32'd0, 32'd0};
    model_known = '{1'b0, 1'b0};
    high_carries = '{0, 0};
    increment = '{1'b0, 1'b0};
    clear = '{1'b0, 1'b0};

    // reset, with increments and clears offered
    random_cycles(6, 50, 300_000, "in reset");
    @(negedge clk);
    rst_n = 1'b1;
    cycle(1'b0, 1'b0, 1'b0, 1'b0, "after reset");

    // clears against increments
    random_cycles(20000, 50, 20_000, "from reset, frequent clears");
    repeat (200) cycle(1'b1, 1'b1, 1'b1, 1'b1, "clear with increment");

    // from a clear across the first carries into the high half
    cycle(1'b0, 1'b1, 1'b0, 1'b1, "clear");
    random_cycles(250_000, 92, 0, "first carries");
    carries_from_reset = high_carries;
    if (!flags_consistent(text)) begin
      errors++;
      $display("[%0t] MISMATCH flags after counting from reset: %s", $realtime, text);
    end
    random_cycles(4000, 60, 5_000, "clears above 2^16");

    // deposits below the top, across the last carries
    across_top(32'hFFFF_FFF0, "across 2^32 - 1 from ffff_fff0");
    across_top(32'hFFFE_FFF0, "across 2^32 - 1 from fffe_fff0");
    across_top(32'hFFFD_FFF4, "across 2^32 - 1 from fffd_fff4");
    across_top(32'hFFFE_FFFF, "across 2^32 - 1 from fffe_ffff");
    across_top(32'hFFFF_FFFF, "across 2^32 - 1 from ffff_ffff");
    across_top(32'hFFFF_FFFE, "across 2^32 - 1 from ffff_fffe");

    // held at the top, then cleared against an increment
    deposit(32'hFFFF_FFFF, 32'hFFFF_FFFF);
    random_cycles(3000, 70, 0, "held at 2^32 - 1");
    cycle(1'b1, 1'b1, 1'b1, 1'b1, "clear with increment at 2^32 - 1");
    random_cycles(3000, 80, 1_000, "after a clear at 2^32 - 1");

    // carries into random high halves
    repeat (40) begin
      logic [31:0] start [2];
      for (int i = 0; i < 2; i++) start[i] = {16'($urandom), 16'hFFF0 + 16'($urandom_range(15))};
      deposit(start[0], start[1]);
      random_cycles(64, 85, 0, $sformatf("across a carry from %08h and %08h", start[0], start[1]));
      if (!flags_consistent(text)) begin
        errors++;
        $display("[%0t] MISMATCH flags after a carry: %s", $realtime, text);
      end
    end

    $display("%0d checks, %0d errors; %0d and %0d carries into the high half from reset, %0d increments held at 2^32 - 1, %0d wraps",
             checks, errors, carries_from_reset[0], carries_from_reset[1], saturated_checks, wrap_checks);
    if (errors == 0 && checks > 1_000_000 && carries_from_reset[0] >= 2 && carries_from_reset[1] >= 2
        && saturated_checks > 10000 && wrap_checks >= 6)
      $display("UNIT PASS lane_counter");
    else
      $display("UNIT FAIL lane_counter");
    $finish;
  end

endmodule
