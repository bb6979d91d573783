`timescale 1ns/1ps

module lta_reset_x_tb;

  // CLOCKS
  localparam realtime CORE_PERIOD = 0.8888;
  localparam realtime RX_PERIOD = 1.5515;
  localparam realtime TRACE_PERIOD = 1.25;
  localparam realtime PCLK_PERIOD = 5.0;

  // Raw resets are released off every clock edge, after more than 100 core_clk cycles low.
  localparam realtime RELEASE_TIME = 120.3;

  int stopped_lane;
  int window_cycles;

  logic       core_clk = 1'b0;
  logic       trace_clk = 1'b0;
  logic       pclk = 1'b0;
  logic [7:0] rx_clk = '0;
  logic [7:0] rx_running;

  initial begin
    if (!$value$plusargs("stopped_lane=%d", stopped_lane)) stopped_lane = 3;
    if (!$value$plusargs("window=%d", window_cycles)) window_cycles = 600;
    for (int lane = 0; lane < 8; lane++) rx_running[lane] = (lane != stopped_lane);
  end

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(TRACE_PERIOD / 2) trace_clk = ~trace_clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // Each lane's recovered clock starts at its own phase, and the stopped one stays low.
  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_clock
    initial begin
      #(0.11 * lane);
      forever begin
        #(RX_PERIOD / 2);
        rx_clk[lane] = rx_running[lane] ? ~rx_clk[lane] : 1'b0;
      end
    end
  end

  // RESETS
  logic rx_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic trace_rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    #(RELEASE_TIME);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    trace_rst_n = 1'b1;
    presetn = 1'b1;
  end

  // DESIGN
  // Every lane is in electrical idle and the APB and trigger inputs are quiet. Scan inputs are
  // tied as on a board in functional mode.
  logic [127:0] trace_data;
  logic         trace_valid;
  logic         trig_out;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [19:0]  scan_out;

  lta_top dut (
    .rx_clk_0    (rx_clk[0]),
    .rx_clk_1    (rx_clk[1]),
    .rx_clk_2    (rx_clk[2]),
    .rx_clk_3    (rx_clk[3]),
    .rx_clk_4    (rx_clk[4]),
    .rx_clk_5    (rx_clk[5]),
    .rx_clk_6    (rx_clk[6]),
    .rx_clk_7    (rx_clk[7]),
    .rx_rst_n_0  (rx_rst_n),
    .rx_rst_n_1  (rx_rst_n),
    .rx_rst_n_2  (rx_rst_n),
    .rx_rst_n_3  (rx_rst_n),
    .rx_rst_n_4  (rx_rst_n),
    .rx_rst_n_5  (rx_rst_n),
    .rx_rst_n_6  (rx_rst_n),
    .rx_rst_n_7  (rx_rst_n),
    .rx_data_0   (32'h0),
    .rx_data_1   (32'h0),
    .rx_data_2   (32'h0),
    .rx_data_3   (32'h0),
    .rx_data_4   (32'h0),
    .rx_data_5   (32'h0),
    .rx_data_6   (32'h0),
    .rx_data_7   (32'h0),
    .rx_valid_0  (1'b0),
    .rx_valid_1  (1'b0),
    .rx_valid_2  (1'b0),
    .rx_valid_3  (1'b0),
    .rx_valid_4  (1'b0),
    .rx_valid_5  (1'b0),
    .rx_valid_6  (1'b0),
    .rx_valid_7  (1'b0),
    .trace_clk   (trace_clk),
    .trace_rst_n (trace_rst_n),
    .trace_data  (trace_data),
    .trace_valid (trace_valid),
    .trace_ready (1'b1),
    .trig_out    (trig_out),
    .arm_in      (1'b0),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (20'h0),
    .scan_out    (scan_out)
  );

  // CHECK
  // Checking starts at the release of the raw resets and leaves out no cycle. A synchronizer
  // asserts its domain's reset two edges after the raw reset falls and releases it four edges
  // after the raw reset rises (Isaac-LTA interface, section Conventions). Every control output
  // comes from a register on a running clock, so each has taken its reset long before the
  // release, and the specification leaves no cycle after it in which an output may be unknown.
  localparam int OUTPUTS = 5;

  logic  checking = 1'b0;
  int    checked_cycles = 0;
  int    failures = 0;
  int    unknown_samples [OUTPUTS];
  string first_unknown [OUTPUTS];
  int    last_unknown_cycle [OUTPUTS];

  initial for (int output_index = 0; output_index < OUTPUTS; output_index++) unknown_samples[output_index] = 0;

  function automatic string output_name(input int output_index);
    case (output_index)
      0: return "trig_out";
      1: return "trace_valid";
      2: return "apb_pready";
      3: return "apb_pslverr";
      default: return "scan_out";
    endcase
  endfunction

  task automatic note_unknown(input int output_index, input logic [19:0] value, input int width);
    string bits;
    failures++;
    if (unknown_samples[output_index] == 0) begin
      bits = "";
      if (width > 1) begin
        bits = ",";
        for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
          if ($isunknown(value[bit_index])) bits = {bits, $sformatf(" %s[%0d]", output_name(output_index), bit_index)};
        end
      end
      first_unknown[output_index] = $sformatf("first at %0.3f ns (core_clk cycle %0d after release)%s",
                                              $realtime, checked_cycles, bits);
    end
    unknown_samples[output_index]++;
    last_unknown_cycle[output_index] = checked_cycles;
  endtask

  task automatic check_outputs();
    if ($isunknown(trig_out)) note_unknown(0, {19'h0, trig_out}, 1);
    if ($isunknown(trace_valid)) note_unknown(1, {19'h0, trace_valid}, 1);
    if ($isunknown(apb_pready)) note_unknown(2, {19'h0, apb_pready}, 1);
    if ($isunknown(apb_pslverr)) note_unknown(3, {19'h0, apb_pslverr}, 1);
    if ($isunknown(scan_out)) note_unknown(4, scan_out, 20);
  endtask

  // Sampled in every core_clk cycle, and on every change in between, since the APB and trace
  // outputs belong to other clocks.
  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      check_outputs();
    end
  end

  always @(trig_out or trace_valid or apb_pready or apb_pslverr or scan_out) begin
    if (checking) check_outputs();
  end

  initial begin
    #(RELEASE_TIME);
    $display("Raw resets released at %0d ps", $rtoi(RELEASE_TIME * 1000.0));
    checking = 1'b1;
    check_outputs();
    wait (checked_cycles == window_cycles);
    checking = 1'b0;
    $display("Stopped rx_clk: lane %0d. Checked %0d core_clk cycles from %0.1f ns to %0.1f ns.",
             stopped_lane, checked_cycles, RELEASE_TIME, $realtime);
    $display("Outputs at the end: trig_out %b, trace_valid %b, apb_pready %b, apb_pslverr %b, scan_out %h",
             trig_out, trace_valid, apb_pready, apb_pslverr, scan_out);
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown_samples[output_index] > 0) begin
        $display("FAIL %s unknown in %0d samples up to cycle %0d, %s", output_name(output_index),
                 unknown_samples[output_index], last_unknown_cycle[output_index], first_unknown[output_index]);
      end
    end
    if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL (%0d unknown samples)", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(RELEASE_TIME + 2.0 * window_cycles * CORE_PERIOD + 100.0);
    $display("RESET X FAIL (watchdog)");
    $finish;
  end

endmodule
