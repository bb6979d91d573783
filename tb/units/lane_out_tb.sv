// Module bench of lane_out alone (make bench-units).
//
// Contract tested, from the Isaac-LTA interface (section Lane tag): a word leaves one cycle later with
// lane_valid, its data and tag bits 24:0, and the pulse of its ordered-set code on os_event. An entry
// without a word (tag bit 25) leaves lane_valid low and only lane_tag bit 24 high for one cycle. In the
// first cycle of a buffer reset (rst_n low, domain_rst_n high) lane_tag bit 24 is high for one cycle if a
// word has left since the last buffer or domain reset. Otherwise lane_tag reads 0 while lane_valid is low.
module lane_out_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_HALF = 0.4444ns;
  localparam int CYCLES = 400000;
  localparam int SHOWN_ERRORS = 10;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        domain_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic [25:0] in_tag = '0;
  logic        lane_valid;
  logic [31:0] lane_data;
  logic [31:0] lane_tag;
  logic [5:0]  os_event;

  lane_out dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .domain_rst_n (domain_rst_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_tag       (in_tag),
    .lane_valid   (lane_valid),
    .lane_data    (lane_data),
    .lane_tag     (lane_tag),
    .os_event     (os_event)
  );

  always #(CORE_HALF) clk = ~clk;

  // STIMULUS
  // Buffer resets last 1 to 12 cycles and domain resets up to 20; rst_n is low whenever domain_rst_n
  // is, as in lta_lane. Quiet stretches carry break entries alone, so that some resets follow no word.
  int buffer_reset_left = 0;
  int domain_reset_left = 4;
  int quiet_left = 0;

  always @(negedge clk) begin
    if (domain_reset_left > 0) begin
      domain_reset_left--;
    end else if ($urandom_range(4999) == 0) begin
      domain_reset_left = $urandom_range(1, 20);
    end
    if (buffer_reset_left > 0) begin
      buffer_reset_left--;
    end else if ($urandom_range(299) == 0) begin
      buffer_reset_left = $urandom_range(1, 12);
    end
    domain_rst_n <= domain_reset_left == 0;
    rst_n <= domain_reset_left == 0 && buffer_reset_left == 0;

    if (quiet_left > 0) begin
      quiet_left--;
    end else if ($urandom_range(499) == 0) begin
      quiet_left = $urandom_range(20, 600);
    end

    in_valid <= quiet_left > 0 ? $urandom_range(99) == 0 : $urandom_range(99) < 60;
    in_data <= $urandom;
    in_tag <= 26'($urandom);
    if (quiet_left > 0 || $urandom_range(19) == 0) begin
      in_tag[25] <= 1'b1;
      in_tag[24] <= 1'b1;
    end else begin
      in_tag[25] <= 1'b0;
      in_tag[24] <= $urandom_range(15) == 0;
    end
  end

  // REFERENCE
  typedef struct packed {
    logic        valid;
    logic [31:0] data;
    logic [31:0] tag;
    logic [5:0]  os_event;
  } out_t;

  out_t expected;
  bit   expected_known = 1'b0;
  bit   delivered = 1'b0;
  bit   in_buffer_reset = 1'b0;

  always @(posedge clk) begin
    out_t next;
    bit word;
    next = '0;
    word = in_valid && !in_tag[25];
    if (!domain_rst_n) begin
      delivered = 1'b0;
      in_buffer_reset = 1'b1;
      expected_known = 1'b1;
    end else if (!rst_n) begin
      next.tag[24] = delivered && !in_buffer_reset;
      delivered = 1'b0;
      in_buffer_reset = 1'b1;
    end else begin
      in_buffer_reset = 1'b0;
      if (word) begin
        next.valid = 1'b1;
        next.data = in_data;
        next.tag = {7'd0, in_tag[24:0]};
        if (in_tag[19:17] >= 3'd1 && in_tag[19:17] <= 3'd6) next.os_event[in_tag[19:17] - 3'd1] = 1'b1;
        delivered = 1'b1;
      end else if (in_valid) begin
        next.tag[24] = in_tag[24];
      end
    end
    expected <= next;
  end

  // CHECKS
  int errors = 0;
  int checks = 0;
  int words = 0;
  int entries = 0;
  int reset_breaks = 0;
  int quiet_resets = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("[%.3f ns] MISMATCH %s", $realtime, message);
  endfunction

  always @(negedge clk) begin
    if (expected_known) begin
      checks++;
      if (lane_valid !== expected.valid || lane_tag !== expected.tag || os_event !== expected.os_event
          || (expected.valid && lane_data !== expected.data))
        fail($sformatf("lane_valid %0d, lane_tag %08h, os_event %02h, lane_data %08h; expected %0d, %08h, %02h, %08h",
                       lane_valid, lane_tag, os_event, lane_data, expected.valid, expected.tag, expected.os_event,
                       expected.data));
      words += int'(expected.valid);
      entries += int'(!expected.valid && expected.tag[24] && rst_n);
      reset_breaks += int'(!expected.valid && expected.tag[24] && !rst_n);
    end
  end

  always @(negedge rst_n) begin
    if (domain_rst_n && !delivered) quiet_resets++;
  end

  // SEQUENCE
  initial begin
    repeat (CYCLES) @(posedge clk);
    @(negedge clk);
    $display("%0d words, %0d break entries, %0d breaks flagged at a buffer reset, %0d buffer resets with no word before them",
             words, entries, reset_breaks, quiet_resets);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && words > 100000 && entries > 5000 && reset_breaks > 500 && quiet_resets > 50)
      $display("UNIT PASS lane_out");
    else
      $display("UNIT FAIL lane_out");
    $finish;
  end

endmodule
