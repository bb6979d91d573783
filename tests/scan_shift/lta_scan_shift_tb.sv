`timescale 1ns/1ps

module lta_scan_shift_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 2;
`endif
  localparam realtime SCAN_PERIOD = 10.0;  // 100 MHz

  // SHIFT MODE
  // Functional clocks stay low and raw resets high. test_mode holds every synchronized reset
  // inactive and opens every clock gate. A lane takes core_clk from the top's clock mux, so
  // the lane alone gets scan_clk there.
  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

`ifdef LEVEL_TOP
  lta_top dut (
    .rx_clk_0    (1'b0), .rx_clk_1 (1'b0), .rx_clk_2 (1'b0), .rx_clk_3 (1'b0),
    .rx_clk_4    (1'b0), .rx_clk_5 (1'b0), .rx_clk_6 (1'b0), .rx_clk_7 (1'b0),
    .rx_rst_n_0  (1'b1), .rx_rst_n_1 (1'b1), .rx_rst_n_2 (1'b1), .rx_rst_n_3 (1'b1),
    .rx_rst_n_4  (1'b1), .rx_rst_n_5 (1'b1), .rx_rst_n_6 (1'b1), .rx_rst_n_7 (1'b1),
    .rx_data_0   (32'h0), .rx_data_1 (32'h0), .rx_data_2 (32'h0), .rx_data_3 (32'h0),
    .rx_data_4   (32'h0), .rx_data_5 (32'h0), .rx_data_6 (32'h0), .rx_data_7 (32'h0),
    .rx_valid_0  (1'b0), .rx_valid_1 (1'b0), .rx_valid_2 (1'b0), .rx_valid_3 (1'b0),
    .rx_valid_4  (1'b0), .rx_valid_5 (1'b0), .rx_valid_6 (1'b0), .rx_valid_7 (1'b0),
    .trace_clk   (1'b0),
    .trace_rst_n (1'b1),
    .trace_data  (),
    .trace_valid (),
    .trace_ready (1'b0),
    .trig_out    (),
    .arm_in      (1'b0),
    .pclk        (1'b0),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .core_clk    (1'b0),
    .core_rst_n  (1'b1),
    .scan_clk    (scan_clk),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  lta_lane dut (
    .rx_clk     (1'b0),
    .rx_rst_n   (1'b1),
    .rx_data    (32'h0),
    .rx_valid   (1'b0),
    .lane_valid (),
    .lane_data  (),
    .lane_tag   (),
    .lane_event (),
    .lane_idle  (),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (8'h0),
    .cfg_wdata  (32'h0),
    .cfg_ack    (),
    .cfg_err    (),
    .cfg_rdata  (),
    .core_clk   (scan_clk),  // the top's clock mux
    .core_rst_n (1'b1),
    .scan_clk   (scan_clk),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // EXPECTED CHAINS
  // Length and inversion parity of each chain come from the netlist walk, -1 for a chain that
  // the walk could not follow.
  int walked_length [CHAINS];
  int walked_parity [CHAINS];
  int longest;

  // PATTERN
  // All zeros, then all ones, then a pseudo-random stream from one xorshift generator per chain.
  int zero_cycles;
  int one_cycles;
  int random_cycles;
  int total_cycles;
  logic [CHAINS-1:0] applied [];
  logic [CHAINS-1:0] sampled [];
  logic [31:0]       generator [CHAINS];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  function automatic logic [CHAINS-1:0] pattern(input int cycle);
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle < zero_cycles) begin
        bits[chain] = 1'b0;
      end else if (cycle < zero_cycles + one_cycles) begin
        bits[chain] = 1'b1;
      end else begin
        generator[chain] = xorshift(generator[chain]);
        bits[chain] = generator[chain][0];
      end
    end
    return bits;
  endfunction

  // CHECK
  // A sample taken after edge k holds the bit applied before edge k - L + 1 of a chain of L
  // flops, inverted when the parity is odd. The flush measures L and the parity on its own,
  // and the whole stream is then compared with the walked chain.
  int failures = 0;

  task automatic judge(input int chain);
    int zero_level;
    int measured_length;
    int model_length;
    int model_parity;
    int random_compared;
    int mismatches;
    int first_mismatch;
    logic expected;
    string verdict;

    zero_level = sampled[zero_cycles - 1][chain];
    measured_length = -1;
    for (int cycle = zero_cycles; cycle < zero_cycles + one_cycles; cycle++) begin
      if (sampled[cycle][chain] != zero_level[0]) begin
        measured_length = cycle - zero_cycles + 1;
        break;
      end
    end

    model_length = walked_length[chain] > 0 ? walked_length[chain] : measured_length;
    model_parity = walked_length[chain] > 0 ? walked_parity[chain] : zero_level;
    random_compared = 0;
    mismatches = 0;
    first_mismatch = -1;
    if (model_length > 0) begin
      for (int cycle = model_length - 1; cycle < total_cycles; cycle++) begin
        expected = applied[cycle - model_length + 1][chain] ^ model_parity[0];
        if (cycle - model_length + 1 >= zero_cycles + one_cycles) random_compared++;
        if (sampled[cycle][chain] !== expected) begin
          mismatches++;
          if (first_mismatch < 0) first_mismatch = cycle;
        end
      end
    end

    verdict = (walked_length[chain] > 0 && measured_length == walked_length[chain] &&
               zero_level == walked_parity[chain] && mismatches == 0 && random_compared >= 2 * model_length)
              ? "PASS" : "FAIL";
    if (verdict == "FAIL") failures++;
    if (measured_length < 0) begin
      $display("chain %2d: length %5d walked, scan_out stuck at %0d through %0d cycles of ones %s",
               chain, walked_length[chain], zero_level, one_cycles, verdict);
    end else begin
      $display("chain %2d: length %5d walked, %5d flushed, parity %0d walked, %0d flushed, %6d random bits compared, %0d mismatches%s %s",
               chain, walked_length[chain], measured_length, walked_parity[chain], zero_level, random_compared, mismatches,
               first_mismatch < 0 ? "" : $sformatf(" (first after edge %0d)", first_mismatch), verdict);
    end
  endtask

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), walked_length[chain])) walked_length[chain] = -1;
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), walked_parity[chain])) walked_parity[chain] = 0;
      generator[chain] = 32'h9E3779B9 ^ (32'h01000193 * (chain + 1));
    end
    if (!$value$plusargs("longest=%d", longest)) begin
      $display("SCAN SHIFT FAIL (no +longest)");
      $finish;
    end

    zero_cycles = longest + 8;
    one_cycles = longest + 8;
    random_cycles = 3 * longest;
    total_cycles = zero_cycles + one_cycles + random_cycles;
    applied = new[total_cycles];
    sampled = new[total_cycles];
    $display("Shifting %0d cycles at %0.0f MHz into %0d chains (longest %0d)", total_cycles, 1000.0 / SCAN_PERIOD, CHAINS, longest);

    // Inputs change on the falling edge, after the outputs of the last rising edge are sampled.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge scan_clk);
      if (cycle > 0) sampled[cycle - 1] = scan_out;
      applied[cycle] = pattern(cycle);
      scan_in = applied[cycle];
    end
    @(negedge scan_clk);
    sampled[total_cycles - 1] = scan_out;

    for (int chain = 0; chain < CHAINS; chain++) judge(chain);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d of %0d chains)", failures, CHAINS);
    end
    $finish;
  end

endmodule
