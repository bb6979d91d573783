module lta_tb;

  import lta_pkg::*;
  import lta_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK PERIODS (fs)
  localparam longint CORE_FS = 888_800;
  localparam longint TRACE_FS = 1_250_000;
  localparam longint PCLK_FS = 5_000_000;
  localparam longint SCAN_FS = 10_000_000;
  localparam int APB_TIMEOUT = 16;
  localparam int SHOWN_ERRORS = 40;

  // DUT PORTS
  logic         rx_clk [8];
  logic         rx_rst_n [8];
  logic [31:0]  rx_data [8];
  logic         rx_valid [8];
  logic         trace_clk;
  logic         trace_rst_n;
  logic [127:0] trace_data;
  logic         trace_valid;
  logic         trace_ready;
  logic         trig_out;
  logic         arm_in;
  logic         pclk;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         core_clk;
  logic         core_rst_n;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  lta_top dut (
    .rx_clk_0 (rx_clk[0]), .rx_clk_1 (rx_clk[1]), .rx_clk_2 (rx_clk[2]), .rx_clk_3 (rx_clk[3]),
    .rx_clk_4 (rx_clk[4]), .rx_clk_5 (rx_clk[5]), .rx_clk_6 (rx_clk[6]), .rx_clk_7 (rx_clk[7]),
    .rx_rst_n_0 (rx_rst_n[0]), .rx_rst_n_1 (rx_rst_n[1]), .rx_rst_n_2 (rx_rst_n[2]), .rx_rst_n_3 (rx_rst_n[3]),
    .rx_rst_n_4 (rx_rst_n[4]), .rx_rst_n_5 (rx_rst_n[5]), .rx_rst_n_6 (rx_rst_n[6]), .rx_rst_n_7 (rx_rst_n[7]),
    .rx_data_0 (rx_data[0]), .rx_data_1 (rx_data[1]), .rx_data_2 (rx_data[2]), .rx_data_3 (rx_data[3]),
    .rx_data_4 (rx_data[4]), .rx_data_5 (rx_data[5]), .rx_data_6 (rx_data[6]), .rx_data_7 (rx_data[7]),
    .rx_valid_0 (rx_valid[0]), .rx_valid_1 (rx_valid[1]), .rx_valid_2 (rx_valid[2]), .rx_valid_3 (rx_valid[3]),
    .rx_valid_4 (rx_valid[4]), .rx_valid_5 (rx_valid[5]), .rx_valid_6 (rx_valid[6]), .rx_valid_7 (rx_valid[7]),
    .trace_clk (trace_clk), .trace_rst_n (trace_rst_n), .trace_data (trace_data),
    .trace_valid (trace_valid), .trace_ready (trace_ready),
    .trig_out (trig_out), .arm_in (arm_in),
    .pclk (pclk), .presetn (presetn), .apb_psel (apb_psel), .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite), .apb_paddr (apb_paddr), .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .scan_clk (scan_clk), .scan_en (scan_en), .test_mode (test_mode),
    .scan_in (scan_in), .scan_out (scan_out)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    lta_tb_lane_driver #(.LANE(lane)) u_driver (
      .rx_clk   (rx_clk[lane]),
      .rx_data  (rx_data[lane]),
      .rx_valid (rx_valid[lane])
    );
  end

  // RESULT BOOKKEEPING
  int errors = 0;
  int checks = 0;
  int min_checks = 1;
  string test_name = "";
  string cases_dir = "tests/cases/";   // +cases=DIR/ for command and stim files kept elsewhere (make bench-counters)

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("[%0t] MISMATCH %s", $realtime, message);
  endfunction

  function automatic void pass_check();
    checks++;
  endfunction

  function automatic void check(bit condition, string message);
    if (condition) checks++;
    else fail(message);
  endfunction

  // CLOCKS
  // Edges are kept in integer femtoseconds and each one is rounded to the 1 ps precision, so the period
  // never drifts. Verilator 5.046 mis-times a delay computed from $realtime, and delays here never use it.
  bit clock_held [4] = '{default: 1'b0};  // core_clk, trace_clk, pclk, scan_clk

  // A held clock skips its rising edges but keeps its grid, so it restarts in phase.
  task automatic run_clock(ref logic clk, input longint period_fs, input longint phase_fs, input int meter);
    longint edge_fs;
    longint now_ps;
    longint next_ps;
    clk = 1'b0;
    edge_fs = phase_fs;
    now_ps = 0;
    forever begin
      next_ps = (edge_fs + 500) / 1000;
      #((next_ps - now_ps) * 1ps);
      now_ps = next_ps;
      if (clk || !clock_held[meter]) clk = ~clk;
      edge_fs += period_fs / 2;
    end
  endtask

  function automatic void hold_core_clk(bit held);
    clock_held[0] = held;
    if (held) meter_stop(0);
  endfunction

  // The meter also stops at the restart, to drop an edge that it may have counted at the stop.
  function automatic void hold_pclk(bit held);
    clock_held[2] = held;
    meter_stop(2);
  endfunction

  task automatic delay_ps(input real duration_ps);
    longint steps;
    steps = longint'(duration_ps);
    if (steps > 0) #(steps * 1ps);
  endtask

  // pclk and scan_clk edges fall on trace_clk edges. Nothing crosses between these domains, and every
  // shared edge saves the simulator a time step.
  initial run_clock(core_clk, CORE_FS, 100_000, 0);
  initial run_clock(trace_clk, TRACE_FS, 333_000, 1);
  initial run_clock(pclk, PCLK_FS, 1_583_000, 2);
  initial run_clock(scan_clk, SCAN_FS, 1_583_000, 3);

  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_clock
    initial begin
      longint period_fs;
      longint edge_fs;
      longint now_ps;
      longint next_ps;
      rx_clk[lane] = 1'b0;
      wait (clocks_configured);
      period_fs = longint'(lane_period_ps[lane] * 1000.0);
      now_ps = longint'($realtime * 1000.0);
      edge_fs = now_ps * 1000 + longint'(lane_phase_ps[lane] * 1000.0);
      forever begin
        if (rx_clock_stopped[lane]) begin
          rx_clk[lane] = 1'b0;
          meter_stop(4 + lane);
          wait (!rx_clock_stopped[lane]);
          period_fs = longint'(lane_period_ps[lane] * 1000.0);
          now_ps = longint'($realtime * 1000.0);
          edge_fs = now_ps * 1000 + longint'(lane_phase_ps[lane] * 1000.0);
        end
        next_ps = (edge_fs + 500) / 1000;
        if (next_ps > now_ps) #((next_ps - now_ps) * 1ps);
        now_ps = next_ps;
        if (!rx_clock_stopped[lane]) rx_clk[lane] = ~rx_clk[lane];
        edge_fs += period_fs / 2;
      end
    end
  end

  // CLOCK METERS
  // Each clock's period is measured over its longest run between stops and must be within 0.1% of the
  // period the run asks for.
  localparam int METERS = 12;
  localparam int METER_MIN_CYCLES = 200;
  string   meter_name [METERS] = '{"core_clk", "trace_clk", "pclk", "scan_clk", "rx_clk_0", "rx_clk_1",
                                   "rx_clk_2", "rx_clk_3", "rx_clk_4", "rx_clk_5", "rx_clk_6", "rx_clk_7"};
  bit      meter_started [METERS] = '{default: 1'b0};
  realtime meter_first [METERS];
  realtime meter_last [METERS];
  longint  meter_cycles [METERS] = '{default: 0};
  real     meter_best_ns [METERS] = '{default: 0.0};
  longint  meter_best_cycles [METERS] = '{default: 0};

  function automatic real meter_intent_ns(int index);
    case (index)
      0: return real'(CORE_FS) / 1.0e6;
      1: return real'(TRACE_FS) / 1.0e6;
      2: return real'(PCLK_FS) / 1.0e6;
      3: return real'(SCAN_FS) / 1.0e6;
      default: return lane_period_ps[index - 4] / 1000.0;
    endcase
  endfunction

  function automatic void meter_close(int index);
    if (meter_cycles[index] > meter_best_cycles[index]) begin
      meter_best_cycles[index] = meter_cycles[index];
      meter_best_ns[index] = (meter_last[index] - meter_first[index]) / real'(meter_cycles[index]);
    end
  endfunction

  function automatic void meter_edge(int index);
    if (!meter_started[index]) begin
      meter_started[index] = 1'b1;
      meter_first[index] = $realtime;
      meter_cycles[index] = 0;
    end else begin
      meter_cycles[index]++;
    end
    meter_last[index] = $realtime;
  endfunction

  function automatic void meter_stop(int index);
    meter_close(index);
    meter_started[index] = 1'b0;
  endfunction

  always @(posedge core_clk) meter_edge(0);
  always @(posedge trace_clk) meter_edge(1);
  always @(posedge pclk) meter_edge(2);
  always @(posedge scan_clk) meter_edge(3);
  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_meter
    always @(posedge rx_clk[lane]) meter_edge(4 + lane);
  end

  function automatic void meter_judge(int index);
    real intent;
    real error;
    meter_close(index);
    intent = meter_intent_ns(index);
    if (meter_best_cycles[index] < METER_MIN_CYCLES) return;
    error = (meter_best_ns[index] - intent) / intent;
    $display("clock %s period %.5f ns over %0d cycles, intended %.5f ns, off by %.1f ppm", meter_name[index],
             meter_best_ns[index], meter_best_cycles[index], intent, 1.0e6 * error);
    check(error < 0.001 && error > -0.001,
          $sformatf("%s period %.5f ns is not within 0.1%% of %.5f ns", meter_name[index], meter_best_ns[index],
                    intent));
  endfunction

  task automatic report_clocks();
    for (int index = 0; index < METERS; index++) meter_judge(index);
  endtask

  // A stopped rx_clk may run again at another rate. The meter judges its runs at the old rate first.
  function automatic void retune_rx_clock(int lane, real period_ps);
    check(rx_clock_stopped[lane], $sformatf("rx_clk_%0d period changed while it runs", lane));
    meter_judge(4 + lane);
    meter_best_cycles[4 + lane] = 0;
    meter_best_ns[4 + lane] = 0.0;
    lane_period_ps[lane] = period_ps;
  endfunction

  // CORE CYCLE COUNT AND TRIGGER OUTPUT
  longint unsigned core_cycle = 0;  // core_clk cycles since core_rst_n release
  int core_epoch = 0;               // core resets so far
  int trace_epoch = 0;              // core or trace resets so far
  realtime core_edge_time [$];      // time of each core_clk edge of the current epoch
  longint unsigned trig_cycles [$];
  bit in_core_reset = 1'b1;
  bit trig_level [$];               // trig_out at each core_clk edge of the current epoch

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_cycle <= 0;
      in_core_reset <= 1'b1;
    end else begin
      if (in_core_reset) begin
        core_edge_time.delete();
        trig_level.delete();
      end
      in_core_reset <= 1'b0;
      core_edge_time.push_back($realtime);
      trig_level.push_back(trig_out === 1'b1);
      if (trig_out === 1'b1) begin
        trig_cycles.push_back(core_cycle);
      end else if (trig_out !== 1'b0) begin
        fail("trig_out is unknown");
      end
      core_cycle <= core_cycle + 1;
    end
  end

  // ARM INPUT
  task automatic arm_pulse();
    @(negedge core_clk);
    arm_in = 1'b1;
    @(negedge core_clk);
    arm_in = 1'b0;
  endtask

  // TRACE PORT MONITOR
  record_t received [$];
  int ready_mode = 1;
  int ready_percent = 100;
  bit trace_window = 1'b0;
  realtime window_times [$];
  bit window_ready [$];
  bit window_accept [$];
  bit held_valid = 1'b0;
  logic [127:0] held_data = '0;
  int trace_reset_edges = 0;
  int core_reset_trace_edges = 0;
  int fifo_order = 0;
  int trace_release_epoch = -1;
  realtime last_accept_time = 0;

  always @(negedge trace_clk) begin
    case (ready_mode)
      0: trace_ready <= 1'b0;
      1: trace_ready <= 1'b1;
      default: trace_ready <= ($urandom_range(99) < ready_percent);
    endcase
  end

  always @(posedge trace_clk) begin
    record_t item;
    trace_reset_edges = trace_rst_n ? 0 : trace_reset_edges + 1;
    core_reset_trace_edges = core_rst_n ? 0 : core_reset_trace_edges + 1;
    if (trace_reset_edges >= 4 || core_reset_trace_edges >= 4) begin
      if (trace_valid !== 1'b0) fail("trace_valid high while the trace FIFO is in reset");
      held_valid = 1'b0;
    end else if (trace_rst_n && core_rst_n) begin
      if (trace_valid === 1'bx) fail("trace_valid is unknown");
      if (held_valid) begin
        if (trace_valid !== 1'b1) fail("trace_valid fell before its record was accepted");
        else if (trace_data !== held_data) fail("trace_data changed while waiting for trace_ready");
      end
      if (trace_window) begin
        window_times.push_back($realtime);
        window_ready.push_back(trace_ready);
        window_accept.push_back(trace_ready && trace_valid === 1'b1);
      end
      if (trace_valid === 1'b1 && trace_ready) begin
        item.data = trace_data;
        item.accept_time = $realtime;
        item.epoch = core_epoch;
        item.fifo_epoch = trace_epoch;
        item.order = fifo_order;
        fifo_order++;
        received.push_back(item);
        if (dump_records) $display("record %032h at %0t", trace_data, $realtime);
        last_accept_time = $realtime;
        held_valid = 1'b0;
      end else begin
        held_valid = (trace_valid === 1'b1);
        held_data = trace_data;
      end
    end
  end

  // APB MASTER
  logic [63:0] table_shadow [2][256] = '{default: '{default: '0}};
  logic [31:0] table_low_held = '0;
  int start_state = 0;
  realtime apb_last_end = -1.0;
  int apb_accesses = 0;
  int apb_wait_cycles = 0;
  int apb_longest = 0;
  logic [31:0] saved [16] = '{default: '0};
  logic [15:0] control_address [$];   // SEQ_CTRL and TRIG_CTRL writes
  logic [31:0] control_data [$];
  realtime     control_start [$];
  realtime     control_end [$];

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit lost);
    int waited;
    realtime started;
    lost = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    // A transfer that directly follows another starts its setup phase in the same cycle.
    if ($realtime != apb_last_end) @(posedge pclk);
    started = $realtime;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      waited++;
      if (!presetn) begin
        lost = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        apb_accesses++;
        apb_wait_cycles += waited;
        if (waited > apb_longest) apb_longest = waited;
        break;
      end
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB access to %04h not ready within %0d pclk cycles", address, APB_TIMEOUT));
        lost = 1'b1;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_last_end = $realtime;
    if (!lost && !slverr && write) shadow_write(address, wdata);
    if (!lost && !slverr && write && (address == 16'h0004 || address == 16'h0028)) begin
      control_address.push_back(address);
      control_data.push_back(wdata);
      control_start.push_back(started);
      control_end.push_back($realtime);
    end
  endtask

  function automatic void shadow_write(logic [15:0] address, logic [31:0] data);
    int table_number;
    int entry;
    if (address[15:12] == 4'h1 || address[15:12] == 4'h2) begin
      table_number = address[15:12] - 1;
      entry = address[10:3];
      if (address[2] == 1'b0) table_low_held = data;
      else table_shadow[table_number][entry] = {data, table_low_held};
    end
    if (address[15:2] == 14'h0001) start_state = data[15:8];
  endfunction

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    bit slverr;
    bit lost;
    apb_access(1'b1, address, data, rdata, slverr, lost);
    if (!lost) check(slverr == expect_error,
                     $sformatf("APB write %04h = %08h: pslverr %0d, expected %0d", address, data, slverr, expect_error));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, input bit expect_error);
    bit slverr;
    bit lost;
    apb_access(1'b0, address, '0, data, slverr, lost);
    if (!lost) begin
      check(slverr == expect_error,
            $sformatf("APB read %04h: pslverr %0d, expected %0d", address, slverr, expect_error));
      if (slverr) check(data == 0, $sformatf("APB read %04h with pslverr returned %08h, not 0", address, data));
    end
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data, 1'b0);
    check((data & mask) == (expected & mask),
          $sformatf("read %04h = %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  // An open APB transfer must end, and the slave shows pready high and prdata 0 while presetn is low. The
  // domain's reset takes effect at the third pclk edge after presetn falls, seen here from the fourth.
  int apb_reset_edges = 0;
  always @(posedge pclk) begin
    apb_reset_edges = presetn ? 0 : apb_reset_edges + 1;
    if (apb_reset_edges >= 4) begin
      if (apb_pready !== 1'b1 || apb_prdata !== 32'h0)
        fail($sformatf("during presetn: pready %b prdata %08h", apb_pready, apb_prdata));
    end
  end

  // RESETS
  task automatic reset_all();
    for (int lane = 0; lane < 8; lane++) rx_rst_n[lane] = 1'b0;
    core_rst_n = 1'b0;
    trace_rst_n = 1'b0;
    presetn = 1'b0;
    #60ns;
    for (int lane = 0; lane < 8; lane++) rx_rst_n[lane] = 1'b1;
    core_rst_n = 1'b1;
    trace_rst_n = 1'b1;
    presetn = 1'b1;
    core_epoch++;
    trace_epoch++;
    fifo_order = 0;
    #60ns;
  endtask

  task automatic pulse_reset(input string kind, input real duration_ns);
    case (kind)
      "core": begin
        core_rst_n = 1'b0;
        delay_ps(duration_ns * 1000.0);
        core_rst_n = 1'b1;
        core_epoch++;
        trace_epoch++;
        fifo_order = 0;
      end
      "trace": begin
        trace_rst_n = 1'b0;
        delay_ps(duration_ns * 1000.0);
        trace_rst_n = 1'b1;
        trace_epoch++;
        trace_release_epoch = trace_epoch;
        fifo_order = 0;
      end
      "apb": begin
        presetn = 1'b0;
        delay_ps(duration_ns * 1000.0);
        presetn = 1'b1;
        repeat (4) @(posedge pclk);
      end
      default: fail({"unknown reset ", kind});
    endcase
  endtask

  // An APB read is started, and presetn falls in its access phase, so that the transfer is lost.
  task automatic reset_in_flight(input logic [15:0] address, input real duration_ns);
    logic [31:0] rdata;
    bit slverr;
    bit lost;
    fork
      apb_access(1'b0, address, '0, rdata, slverr, lost);
      begin
        @(posedge pclk);
        @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b0;
      end
    join
    check(lost, "APB transfer in flight was not cut by presetn");
    delay_ps(duration_ns * 1000.0);
    presetn = 1'b1;
    // The pclk domain leaves reset four edges after presetn rises. The next transfer drives its setup
    // phase after the fourth edge, so that the slave samples it in the first cycle out of reset.
    repeat (3) @(posedge pclk);
  endtask

  // The rx domain leaves reset four rx_clk edges after rx_rst_n rises, so the release lands on the falling
  // edge that drives word release_first - 4, and word release_first is the first one sampled out of reset. A
  // release runs beside the commands that follow.
  int unsigned release_first [8] = '{default: 0};

  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_release
    initial forever begin
      wait (release_first[lane] != 0);
      if (lane_cycle[lane] > release_first[lane] - 4) begin
        fail($sformatf("lane %0d passed cycle %0d before its rx reset was released", lane, release_first[lane] - 4));
      end else begin
        do @(posedge rx_clk[lane]); while (lane_cycle[lane] < release_first[lane] - 4);
        @(negedge rx_clk[lane]);
        rx_rst_n[lane] = 1'b1;
        if (verbose) $display("[%0t] rx_rst_n_%0d released for word cycle %0d", $realtime, lane, release_first[lane]);
      end
      release_first[lane] = 0;
    end
  end

  // core_rst_n rises at a falling core_clk edge and arm_in is high for the one cycle sampled at the fifth
  // rising edge, which is the first cycle of the core_clk domain out of reset. A shift moves the pulse.
  task automatic core_release_arm(input int shift);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_epoch++;
    trace_epoch++;
    fifo_order = 0;
    repeat (4 + shift) @(posedge core_clk);
    @(negedge core_clk);
    arm_in = 1'b1;
    @(negedge core_clk);
    arm_in = 1'b0;
  endtask

  // EXPECTATIONS FROM THE MODEL
  expect_t expected [$];
  int seq_events_lane [$];
  int seq_events_flags [$];
  int model_sent [8] = '{default: 0};
  int model_delivered [8] = '{default: 0};
  int model_skp [8] = '{default: 0};
  real model_header [8] = '{default: 0.0};
  int model_hunting [8] = '{default: 0};
  int lost_triggers = 0;
  bit have_calibration = 1'b0;
  longint calibration = 0;              // core_cycle minus timestamp, from trig_out

  function automatic int record_kind(logic [127:0] data);
    return int'(data[51:48]);
  endfunction

  function automatic int record_source(logic [127:0] data);
    return int'(data[55:52]);
  endfunction

  function automatic longint unsigned record_time(logic [127:0] data);
    return longint'(data[47:0]);
  endfunction

  function automatic bit payload_matches(expect_t item, logic [127:0] data);
    logic [71:0] payload;
    payload = data[127:56];
    return payload === item.payload;
  endfunction

  // RECORD CHECKS
  int missing_droppable = 0;
  int missing_optional = 0;

  task automatic check_records();
    int exp_list [$];
    int rec_list [$];
    int i;
    int j;
    missing_droppable = 0;
    missing_optional = 0;
    foreach (received[r]) begin
      int kind;
      kind = record_kind(received[r].data);
      if (!(kind inside {1, 2, 3, 4, 5, 6}))
        fail($sformatf("record %0d has unknown type %0d: %032h", r, kind, received[r].data));
      if (record_time(received[r].data) == 0) fail($sformatf("record %0d has timestamp 0", r));
    end
    for (int kind = 1; kind <= 5; kind++) begin
      if (kind == 4) continue;
      for (int source = 0; source < 16; source++) begin
        exp_list.delete();
        rec_list.delete();
        foreach (expected[e]) if (expected[e].kind == kind && expected[e].source == source) exp_list.push_back(e);
        foreach (received[r])
          if (record_kind(received[r].data) == kind && record_source(received[r].data) == source) rec_list.push_back(r);
        if (exp_list.size() == 0 && rec_list.size() == 0) continue;
        i = 0;
        j = 0;
        while (i < exp_list.size() && j < rec_list.size()) begin
          expect_t item;
          record_t got;
          item = expected[exp_list[i]];
          got = received[rec_list[j]];
          if (item.option == 3) begin
            while (j < rec_list.size() && received[rec_list[j]].epoch == item.epoch
                   && payload_matches(item, received[rec_list[j]].data)) j++;
            i++;
          end else if (got.epoch == item.epoch && payload_matches(item, got.data)) begin
            expected[exp_list[i]].matched = 1'b1;
            expected[exp_list[i]].record = rec_list[j];
            pass_check();
            i++;
            j++;
          end else begin
            // Skip ahead to the expectation that this record meets, else the record is unexpected.
            int ahead;
            ahead = -1;
            for (int n = i + 1; n < exp_list.size() && ahead < 0; n++)
              if (expected[exp_list[n]].epoch == got.epoch && payload_matches(expected[exp_list[n]], got.data)) ahead = n;
            if (ahead >= 0) begin
              for (; i < ahead; i++)
                if (expected[exp_list[i]].option == 0)
                  fail($sformatf("type %0d source %0d: expected record %018h (entry %0d) missing before %032h",
                                 kind, source, expected[exp_list[i]].payload, i, got.data));
            end else begin
              fail($sformatf("type %0d source %0d: record %032h (epoch %0d) where %018h (epoch %0d) was expected (entry %0d)",
                             kind, source, got.data, got.epoch, item.payload, item.epoch, i));
              j++;
            end
          end
        end
        for (; i < exp_list.size(); i++) begin
          if (expected[exp_list[i]].option == 0)
            fail($sformatf("type %0d source %0d: expected record %018h (entry %0d of %0d) missing",
                           kind, source, expected[exp_list[i]].payload, i, exp_list.size()));
        end
        for (; j < rec_list.size(); j++)
          fail($sformatf("type %0d source %0d: unexpected record %032h", kind, source, received[rec_list[j]].data));
        foreach (exp_list[n]) begin
          if (expected[exp_list[n]].matched) continue;
          if (expected[exp_list[n]].option == 2) missing_droppable++;
          if (expected[exp_list[n]].option == 1) missing_optional++;
        end
        for (int n = 1; n < rec_list.size(); n++) begin
          if (received[rec_list[n]].epoch == received[rec_list[n - 1]].epoch)
            check(record_time(received[rec_list[n]].data) > record_time(received[rec_list[n - 1]].data),
                  $sformatf("type %0d source %0d: timestamps out of order at record %0d", kind, source, rec_list[n]));
        end
      end
    end
    $display("records: %0d received, %0d expected, %0d droppable and %0d optional ones absent",
             received.size(), expected.size(), missing_droppable, missing_optional);
  endtask

  // CAPTURE RECORDS OF ONE BLOCK
  // In block-indexed streams each word carries its block's index in bits 31:16 and its place in the block in
  // bits 9:8, so the two words of every capture record must agree on both.
  task automatic check_capture_blocks(input int least);
    int compared;
    int mixed;
    compared = 0;
    mixed = 0;
    foreach (received[r]) begin
      logic [31:0] word_a;
      logic [31:0] word_b;
      if (record_kind(received[r].data) != 1) continue;
      word_a = received[r].data[87:56];
      word_b = received[r].data[119:88];
      compared++;
      if (word_a[31:16] == word_b[31:16] && word_a[10:8] == word_b[10:8]) begin
        pass_check();
      end else begin
        mixed++;
        fail($sformatf("pair %0d: capture record %032h pairs block %0d word %0d of lane %0d with block %0d word %0d of lane %0d",
                       record_source(received[r].data), received[r].data, word_a[31:16], word_a[9:8], word_a[15:12],
                       word_b[31:16], word_b[9:8], word_b[15:12]));
      end
    end
    check(compared >= least, $sformatf("only %0d capture records, at least %0d expected", compared, least));
    $display("capture blocks: %0d records compared, %0d pair words of two blocks", compared, mixed);
  endtask

  // SEQUENCER CHECK
  // The sequencer is replayed from the flag arrivals that the records show, or from the model's event list.
  task automatic check_sequencer(input int mode, input int allowed_lost);
    trigger_t model [$];
    trigger_t item;
    longint unsigned times [$];
    int lanes [$];
    int flags [$];
    int state;
    bit armed;
    int trig_records [$];
    int i;
    int j;
    logic [31:0] status;
    state = start_state;
    armed = 1'b1;
    if (mode == 0) begin
      foreach (expected[e]) begin
        if (expected[e].note_lane != 15 && expected[e].matched) begin
          times.push_back(record_time(received[expected[e].record].data));
          lanes.push_back(expected[e].note_lane);
          flags.push_back(expected[e].note_flags);
        end
      end
    end else begin
      foreach (seq_events_lane[n]) begin
        times.push_back(longint'(n) + 1);
        lanes.push_back(seq_events_lane[n]);
        flags.push_back(seq_events_flags[n]);
      end
    end
    // cycle by cycle in arrival order
    begin
      int order [$];
      for (int n = 0; n < times.size(); n++) order.push_back(n);
      order.sort() with (times[item]);
      i = 0;
      while (i < order.size() && armed) begin
        logic [11:0] lane_flags [8];
        longint unsigned now;
        bit taken;
        foreach (lane_flags[l]) lane_flags[l] = '0;
        now = times[order[i]];
        while (i < order.size() && times[order[i]] == now) begin
          lane_flags[lanes[order[i]]] |= flags[order[i]];
          i++;
        end
        taken = 1'b0;
        for (int b = 0; b < 2 && !taken; b++) begin
          logic [63:0] entry;
          bit hit;
          entry = table_shadow[b][state];
          hit = 1'b0;
          if (entry[30]) for (int l = 0; l < 8; l++) if (entry[12 + l] && |(lane_flags[l] & entry[11:0])) hit = 1'b1;
          if (hit) begin
            taken = 1'b1;
            if (verbose && model.size() < 14)
              $display("  replay at %0d: state %0d branch %0d to %0d, flags %03h %03h %03h %03h", now, state, b,
                       entry[27:20], lane_flags[0], lane_flags[1], lane_flags[2], lane_flags[3]);
            if (entry[28]) begin
              item.arrival = (mode == 0) ? now : 0;
              item.fired = state;
              item.next = entry[27:20];
              model.push_back(item);
            end
            state = entry[27:20];
            if (entry[29]) armed = 1'b0;
          end
        end
      end
    end
    foreach (received[r]) if (record_kind(received[r].data) == 4) trig_records.push_back(r);
    $display("sequencer: %0d flag events, %0d triggers expected, %0d trigger records, %0d trig_out pulses",
             times.size(), model.size(), trig_records.size(), trig_cycles.size());
    if (mode == 0) begin
      int gaps [4];
      longint unsigned sorted_times [$];
      foreach (expected[e])
        if (expected[e].note_lane != 15 && !expected[e].matched) fail("a record that shows a flag arrival is absent");
      sorted_times = times;
      sorted_times.sort();
      gaps = '{default: 0};
      for (int n = 1; n < sorted_times.size(); n++)
        if (sorted_times[n] - sorted_times[n - 1] < 4) gaps[sorted_times[n] - sorted_times[n - 1]]++;
      $display("flag arrivals 0, 1, 2 and 3 cycles apart: %0d, %0d, %0d, %0d", gaps[0], gaps[1], gaps[2], gaps[3]);
    end
    check(trig_cycles.size() == model.size(),
          $sformatf("%0d trig_out pulses, %0d triggers expected", trig_cycles.size(), model.size()));
    i = 0;
    j = 0;
    lost_triggers = 0;
    while (j < trig_records.size()) begin
      logic [127:0] data;
      data = received[trig_records[j]].data;
      if (record_source(data) != 0) fail($sformatf("trigger record with source %0d", record_source(data)));
      if (data[127:88] != 0) fail($sformatf("trigger record with reserved bits set: %032h", data));
      while (i < model.size() && !(int'(data[63:56]) == model[i].fired && int'(data[71:64]) == model[i].next)
             && lost_triggers < allowed_lost) begin
        lost_triggers++;
        i++;
      end
      if (i >= model.size()) begin
        fail($sformatf("unexpected trigger record %032h", data));
        break;
      end
      if (!(int'(data[63:56]) == model[i].fired && int'(data[71:64]) == model[i].next)) begin
        fail($sformatf("trigger record %032h: expected state %0d to %0d", data, model[i].fired, model[i].next));
        break;
      end
      pass_check();
      if (verbose && j < 14) $display("  trigger record %0d: %032h", j, data);
      check(longint'(data[87:72]) == ((i + 1) & 16'hFFFF),
            $sformatf("trigger record %032h: count %0d, expected %0d", data, data[87:72], i + 1));
      if (mode == 0) begin
        longint latency;
        latency = longint'(record_time(data)) - longint'(model[i].arrival);
        check(latency >= 1 && latency <= 6,
              $sformatf("trigger %0d: timestamp %0d is %0d cycles after its flag arrived (1 to 6 allowed)",
                        i, record_time(data), latency));
      end
      if (i < trig_cycles.size()) begin
        longint offset;
        offset = longint'(trig_cycles[i]) - longint'(record_time(data));
        if (!have_calibration) begin
          have_calibration = 1'b1;
          calibration = offset;
          $display("trig_out offset %0d cycles from the record timestamp", offset);
        end else begin
          check(offset == calibration,
                $sformatf("trigger %0d: trig_out cycle and record timestamp differ by %0d, earlier %0d",
                          i, offset, calibration));
        end
      end
      i++;
      j++;
    end
    lost_triggers += model.size() - i;
    check(lost_triggers <= allowed_lost, $sformatf("%0d trigger records lost, %0d allowed", lost_triggers, allowed_lost));
    if (allowed_lost > 0)
      check(lost_triggers == allowed_lost, $sformatf("%0d trigger records lost, %0d expected", lost_triggers, allowed_lost));
    apb_read(16'h0008, status, 1'b0);
    check(int'(status[7:0]) == state, $sformatf("SEQ_STATUS state %0d, expected %0d", status[7:0], state));
    check(status[8] == armed, $sformatf("SEQ_STATUS armed %0d, expected %0d", status[8], armed));
    check(longint'(status[31:16]) == (model.size() & 16'hFFFF),
          $sformatf("SEQ_STATUS counts %0d triggers, %0d expected", status[31:16], model.size()));
  endtask

  // OVERFLOW AND DROP ACCOUNTING
  int overflow_total = 0;

  // Every absent droppable record is counted by an overflow record of its core reset epoch, and RECORD_DROPS
  // of the current epoch equals those counts, plus the trigger records lost.
  task automatic check_drops(input int uncounted);
    int absent_droppable [int];
    int absent_optional [int];
    int counted [int];
    int overflow_records;
    longint unsigned previous_write;
    int previous_epoch;
    logic [31:0] drops;
    overflow_records = 0;
    previous_write = 0;
    previous_epoch = -1;
    for (int epoch = 0; epoch <= core_epoch; epoch++) begin
      absent_droppable[epoch] = 0;
      absent_optional[epoch] = 0;
      counted[epoch] = 0;
    end
    foreach (expected[e]) begin
      if (expected[e].matched || expected[e].kind == 4) continue;
      if (expected[e].option == 2) absent_droppable[expected[e].epoch]++;
      if (expected[e].option == 1) absent_optional[expected[e].epoch]++;
    end
    foreach (received[r]) begin
      logic [127:0] data;
      longint unsigned count;
      longint unsigned first_drop;
      data = received[r].data;
      if (record_kind(data) != 6) continue;
      overflow_records++;
      count = data[79:56];
      first_drop = data[127:80];
      check(record_source(data) == 0, "overflow record with a nonzero source");
      check(count >= 1, $sformatf("overflow record %0d counts no drop", r));
      check(first_drop <= record_time(data),
            $sformatf("overflow record %0d: first drop %0d after its write %0d", r, first_drop, record_time(data)));
      if (received[r].epoch == previous_epoch)
        check(first_drop >= previous_write,
              $sformatf("overflow record %0d: its gap began at %0d, before the previous gap closed at %0d",
                        r, first_drop, previous_write));
      previous_write = record_time(data);
      previous_epoch = received[r].epoch;
      counted[received[r].epoch] += int'(count);
    end
    overflow_total = counted[core_epoch];
    apb_read(16'h0010, drops, 1'b0);
    for (int epoch = 1; epoch <= core_epoch; epoch++) begin
      $display("drops in epoch %0d: overflow records count %0d, absent %0d droppable and %0d optional records",
               epoch, counted[epoch], absent_droppable[epoch], absent_optional[epoch]);
      check(absent_droppable[epoch] <= counted[epoch] + uncounted,
            $sformatf("epoch %0d: %0d records absent but only %0d counted by overflow records",
                      epoch, absent_droppable[epoch], counted[epoch]));
      check(counted[epoch] <= absent_droppable[epoch] + absent_optional[epoch] + lost_triggers,
            $sformatf("epoch %0d: overflow records count %0d drops but only %0d records are absent",
                      epoch, counted[epoch], absent_droppable[epoch] + absent_optional[epoch]));
    end
    $display("RECORD_DROPS %0d, %0d overflow records, %0d trigger records lost", drops, overflow_records, lost_triggers);
    if (absent_droppable[core_epoch] > counted[core_epoch] + uncounted) show_absent();
    check(drops == overflow_total,
          $sformatf("RECORD_DROPS %0d, overflow records count %0d (%0d trigger records lost)", drops, overflow_total,
                    lost_triggers));
  endtask

  // The same ordered set on both lanes of a pair reaches the top with the skew it had at the pins, give or
  // take the synchronizers and the lanes' own latency. The interface leaves that latency free, so the
  // difference is reported and not judged.
  string spreads [$];

  task automatic check_spread();
    longint unsigned stamp [string];
    int compared;
    int shown;
    real worst;
    compared = 0;
    shown = 0;
    worst = 0.0;
    foreach (expected[e]) begin
      if (expected[e].kind != 2 || !expected[e].matched) continue;
      stamp[$sformatf("%0d %08h", expected[e].source, expected[e].payload[34:3])] =
        record_time(received[expected[e].record].data);
    end
    foreach (spreads[n]) begin
      int a;
      int b;
      logic [31:0] word_a;
      logic [31:0] word_b;
      real cycles;
      real seen;
      string key_a;
      string key_b;
      void'($sscanf(spreads[n], "spread %d %d %h %h %f", a, b, word_a, word_b, cycles));
      key_a = $sformatf("%0d %08h", a, word_a);
      key_b = $sformatf("%0d %08h", b, word_b);
      if (!stamp.exists(key_a) || !stamp.exists(key_b)) continue;
      seen = real'(longint'(stamp[key_b]) - longint'(stamp[key_a]));
      if ((seen - cycles) > worst || (cycles - seen) > worst) worst = (seen > cycles) ? seen - cycles : cycles - seen;
      if ((seen - cycles > 3.5 || cycles - seen > 3.5) && shown < 4) begin
        $display("  lanes %0d and %0d: ordered set %08h reaches the top %0.0f cycles apart, %.1f at the pins",
                 a, b, word_a, seen, cycles);
        shown++;
      end
      compared++;
    end
    $display("spread: %0d ordered sets compared across pairs, largest departure from the pin skew %.1f cycles",
             compared, worst);
  endtask

  // A capture record and an ordered-set record of the same word both carry its arrival at the top.
  task automatic check_ties();
    longint unsigned stamp [int];
    int compared;
    compared = 0;
    foreach (expected[e]) begin
      longint unsigned now;
      if (expected[e].tie == 0 || !expected[e].matched) continue;
      now = record_time(received[expected[e].record].data);
      if (stamp.exists(expected[e].tie)) begin
        check(now == stamp[expected[e].tie],
              $sformatf("word %0d: capture and ordered-set records stamp its arrival at %0d and %0d",
                        expected[e].tie, stamp[expected[e].tie], now));
        compared++;
      end else begin
        stamp[expected[e].tie] = now;
      end
    end
    check(compared > 0, "no word was stamped by both a capture and an ordered-set record");
    $display("ties: %0d words stamped by two records", compared);
  endtask

  // The records made while trace_rst_n was low open a gap, and its overflow record is the first record out of
  // the port after the release. RECORD_DROPS holds the drops that the overflow records of this core epoch count.
  task automatic check_trace_release();
    int first;
    longint unsigned counted;
    logic [31:0] drops;
    first = -1;
    foreach (received[r]) if (first < 0 && received[r].fifo_epoch == trace_release_epoch) first = r;
    if (first < 0) begin
      fail("no record received after the trace reset");
      return;
    end
    check(record_kind(received[first].data) == 6,
          $sformatf("first record after the trace reset is %032h, not an overflow record", received[first].data));
    counted = 0;
    foreach (received[r])
      if (received[r].epoch == core_epoch && record_kind(received[r].data) == 6) counted += received[r].data[79:56];
    check(counted >= 1, "no drop counted by an overflow record after the trace reset");
    apb_read(16'h0010, drops, 1'b0);
    check(longint'(drops) == counted,
          $sformatf("RECORD_DROPS %0d after the trace reset, overflow records count %0d", drops, counted));
    $display("trace reset: record %0d is the first after the release, %0d drops counted", first, counted);
  endtask

  // Timestamp step from the first record of one kind, source and payload to the first of another.
  task automatic stamp_step(input int kind_a, input int source_a, input logic [71:0] payload_a, input int kind_b,
                            input int source_b, input logic [71:0] payload_b, input longint low, input longint high);
    int found [2];
    longint step;
    found = '{-1, -1};
    foreach (received[r]) begin
      if (found[0] < 0 && record_kind(received[r].data) == kind_a && record_source(received[r].data) == source_a
          && received[r].data[127:56] === payload_a) found[0] = r;
      if (found[1] < 0 && record_kind(received[r].data) == kind_b && record_source(received[r].data) == source_b
          && received[r].data[127:56] === payload_b) found[1] = r;
    end
    if (found[0] < 0 || found[1] < 0) begin
      fail($sformatf("stamp step: record %0d %0d %018h or %0d %0d %018h not received", kind_a, source_a, payload_a,
                     kind_b, source_b, payload_b));
      return;
    end
    step = longint'(record_time(received[found[1]].data)) - longint'(record_time(received[found[0]].data));
    check(step >= low && step <= high,
          $sformatf("record %032h is stamped %0d cycles after %032h, %0d to %0d expected", received[found[1]].data,
                    step, received[found[0]].data, low, high));
    $display("stamp step: %0d cycles from type %0d to type %0d (%0d to %0d expected)", step, kind_a, kind_b, low, high);
  endtask

  // Runs of absent records, to show where records went missing.
  task automatic show_absent();
    int shown;
    int run_start;
    int run_length;
    shown = 0;
    run_length = 0;
    foreach (expected[e]) begin
      bit absent;
      absent = !expected[e].matched && expected[e].option == 2;
      if (absent) begin
        if (run_length == 0) run_start = e;
        run_length++;
      end
      if ((!absent || e == expected.size() - 1) && run_length > 0) begin
        if (shown < 12)
          $display("  absent: %0d records from type %0d source %0d, the first %018h", run_length,
                   expected[run_start].kind, expected[run_start].source, expected[run_start].payload);
        shown++;
        run_length = 0;
      end
    end
  endtask

  // Each gap of a single record source is one run of absent records, counted by one overflow record. An absent
  // optional record inside or beside such a run may have been dropped with it, so it widens the count's range.
  task automatic check_gaps(input int kind, input int source, input int tolerance);
    int runs [$];
    int slack [$];
    int run_length;
    int run_optional;
    int overflow_counts [$];
    run_length = 0;
    run_optional = 0;
    foreach (expected[e]) begin
      if (expected[e].kind != kind || expected[e].source != source) continue;
      if (!expected[e].matched && expected[e].option == 2) run_length++;
      else if (!expected[e].matched && expected[e].option == 1) run_optional++;
      else if (expected[e].matched) begin
        if (run_length > 0) begin
          runs.push_back(run_length);
          slack.push_back(run_optional);
        end
        run_length = 0;
        run_optional = 0;
      end
    end
    if (run_length > 0) begin
      runs.push_back(run_length);
      slack.push_back(run_optional);
    end
    foreach (received[r]) if (record_kind(received[r].data) == 6) overflow_counts.push_back(int'(received[r].data[79:56]));
    check(runs.size() == overflow_counts.size(),
          $sformatf("%0d runs of dropped records but %0d overflow records", runs.size(), overflow_counts.size()));
    for (int n = 0; n < runs.size() && n < overflow_counts.size(); n++)
      check(overflow_counts[n] >= runs[n] && overflow_counts[n] <= runs[n] + slack[n] + tolerance,
            $sformatf("gap %0d: %0d records dropped, %0d optional ones absent, overflow record counts %0d", n,
                      runs[n], slack[n], overflow_counts[n]));
    // a lost trigger record is counted in the gap it falls into
    check(overflow_counts.sum() >= runs.sum() + lost_triggers
          && overflow_counts.sum() <= runs.sum() + slack.sum() + lost_triggers,
          $sformatf("overflow records count %0d drops, %0d records, %0d optional ones and %0d trigger records were lost",
                    overflow_counts.sum(), runs.sum(), slack.sum(), lost_triggers));
    $display("gaps: %0d runs of dropped records, %0d overflow records", runs.size(), overflow_counts.size());
  endtask

  // The overflow record is written only once the FIFO holds at most 96 records.
  task automatic check_overflow_level();
    int checked;
    checked = 0;
    if (!have_calibration) begin
      fail("no trig_out pulse to place record timestamps in time");
      return;
    end
    foreach (received[r]) begin
      longint edge_index;
      realtime write_time;
      int written_before;
      int read_before;
      if (record_kind(received[r].data) != 6 || received[r].epoch != core_epoch) continue;
      edge_index = longint'(record_time(received[r].data)) + calibration + 2;
      if (edge_index < 0 || edge_index >= core_edge_time.size()) continue;
      write_time = core_edge_time[edge_index];
      written_before = received[r].order;
      read_before = 0;
      foreach (received[q])
        if (received[q].fifo_epoch == received[r].fifo_epoch && received[q].accept_time <= write_time) read_before++;
      check(written_before - read_before <= 96,
            $sformatf("overflow record %0d written with %0d records in the FIFO", r, written_before - read_before));
      checked++;
    end
    $display("overflow level: %0d overflow records placed in time", checked);
  endtask

  // FIGURES
  task automatic figure_lanes();
    real smallest;
    smallest = 1.0e9;
    for (int lane = 0; lane < 8; lane++) begin
      logic [31:0] words;
      logic [31:0] drops;
      real accounted;
      real ratio;
      if (model_sent[lane] == 0) continue;
      apb_read(16'h4000 + 16'(lane * 32'h400) + 16'h10, words, 1'b0);
      apb_read(16'h4000 + 16'(lane * 32'h400) + 16'h0C, drops, 1'b0);
      check(lane_counted_words[lane] == model_sent[lane],
            $sformatf("lane %0d: %0d words sent, the model sent %0d", lane, lane_counted_words[lane], model_sent[lane]));
      check(words == model_delivered[lane],
            $sformatf("lane %0d: WORD_COUNT %0d, the model delivers %0d", lane, words, model_delivered[lane]));
      check(drops == 0, $sformatf("lane %0d: DROP_COUNT %0d", lane, drops));
      accounted = real'(words) + real'(drops) + real'(model_skp[lane]) + model_header[lane] + real'(model_hunting[lane]);
      ratio = accounted / real'(lane_counted_words[lane]);
      $display("lane %0d: %0d sent, %0d delivered, %0d dropped, %0d SKP, %.1f header, %0d before lock: %.4f",
               lane, lane_counted_words[lane], words, drops, model_skp[lane], model_header[lane],
               model_hunting[lane], ratio);
      if (ratio < smallest) smallest = ratio;
    end
    $display("FIGURE lane_words_per_cycle %.4f", smallest);
  endtask

  // A trigger or overflow record is in the FIFO from its write, which its timestamp gives, until the port
  // takes it, so records certainly wait in those intervals. The figure counts trace_clk cycles in them.
  task automatic figure_trace();
    realtime starts [$];
    realtime stops [$];
    longint ready_cycles;
    longint accepted;
    real ratio;
    if (!have_calibration) begin
      fail("no trig_out pulse to place record timestamps in time");
      return;
    end
    foreach (received[r]) begin
      longint edge_index;
      if (!(record_kind(received[r].data) inside {4, 6}) || received[r].epoch != core_epoch) continue;
      edge_index = longint'(record_time(received[r].data)) + calibration + 1;
      if (edge_index < 0 || edge_index >= core_edge_time.size()) continue;
      // the write pointer needs a few trace_clk cycles to cross
      starts.push_back(core_edge_time[edge_index] + 5ns);
      stops.push_back(received[r].accept_time);
    end
    ready_cycles = 0;
    accepted = 0;
    foreach (window_times[n]) begin
      bit waiting;
      waiting = 1'b0;
      foreach (starts[i]) if (window_times[n] > starts[i] && window_times[n] <= stops[i]) waiting = 1'b1;
      if (waiting && window_ready[n]) begin
        ready_cycles++;
        if (window_accept[n]) accepted++;
        else if (ready_cycles - accepted <= 4)
          $display("  trace_valid low at %0t with trace_ready high and a record waiting", window_times[n]);
      end
    end
    check(ready_cycles >= 100, $sformatf("only %0d trace_clk cycles in the window with records certainly waiting", ready_cycles));
    ratio = ready_cycles > 0 ? real'(accepted) / real'(ready_cycles) : 0.0;
    $display("trace window: %0d cycles, %0d with trace_ready high while records certainly wait, %0d records taken",
             window_times.size(), ready_cycles, accepted);
    $display("FIGURE trace_records_per_cycle %.4f", ratio);
  endtask

  // CLOCK GATES
  // The kit's gate model counts the edges that each gate passes. The lanes' rx and core root gates and the
  // top's column gates are told apart by instance name. A netlist simulation takes the kit's cells from
  // Liberty, so that its gates have no model here and are reported as not judged.
  string       gate_kinds [$];
  int          gate_lanes [$];
  int unsigned gate_marks [$];
  realtime     gate_mark_time = 0;

  function automatic int text_at(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return i;
    return -1;
  endfunction

  function automatic void gate_classify();
    for (int i = gate_kinds.size(); i < lta_gate_probe::names.size(); i++) begin
      string name;
      int at;
      int lane;
      name = lta_gate_probe::names[i];
      if (text_at(name, "u_rx_root_gate") >= 0) gate_kinds.push_back("rx");
      else if (text_at(name, "u_core_root_gate") >= 0) gate_kinds.push_back("core");
      else if (text_at(name, "u_column_gate") >= 0) gate_kinds.push_back("column");
      else gate_kinds.push_back("other");
      lane = -1;
      at = text_at(name, "u_lane");
      if (at >= 0 && at + 6 < name.len() && name.getc(at + 6) inside {["0":"7"]}) lane = name.getc(at + 6) - "0";
      gate_lanes.push_back(lane);
    end
  endfunction

  // Each lane with gate models has exactly one rx and one core root gate among them, and a top with gate
  // models has nine column gates.
  function automatic void gate_survey();
    int lane_gates [8];
    int rx_gates [8];
    int core_gates [8];
    int top_gates;
    int columns;
    gate_classify();
    lane_gates = '{default: 0};
    rx_gates = '{default: 0};
    core_gates = '{default: 0};
    top_gates = 0;
    columns = 0;
    foreach (gate_kinds[i]) begin
      if (gate_lanes[i] < 0) begin
        top_gates++;
        if (gate_kinds[i] == "column") columns++;
      end else begin
        lane_gates[gate_lanes[i]]++;
        if (gate_kinds[i] == "rx") rx_gates[gate_lanes[i]]++;
        if (gate_kinds[i] == "core") core_gates[gate_lanes[i]]++;
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_gates[lane] == 0) continue;
      check(rx_gates[lane] == 1 && core_gates[lane] == 1,
            $sformatf("lane %0d: %0d gate models, among them %0d rx root and %0d core root gates", lane,
                      lane_gates[lane], rx_gates[lane], core_gates[lane]));
    end
    if (top_gates > 0)
      check(columns == 9, $sformatf("top: %0d gate models, among them %0d column gates", top_gates, columns));
  endfunction

  function automatic void gates_mark();
    gate_classify();
    gate_marks = lta_gate_probe::edges;
    gate_mark_time = $realtime;
  endfunction

  // No gate of the kinds given (rx, core, column, or all) passes an edge from the mark on. Lane gates count
  // only in the lanes that the mask selects.
  function automatic void gates_closed(string kinds, int lanes);
    int judged;
    int opened;
    int shown [string];
    gate_survey();
    if (lta_gate_probe::names.size() == 0) begin
      $display("clock gates: no gate model in this simulation, so gating is not judged");
      return;
    end
    judged = 0;
    opened = 0;
    shown.delete();
    foreach (gate_kinds[i]) begin
      int unsigned passed;
      if (gate_lanes[i] >= 0 && !lanes[gate_lanes[i]]) continue;
      if (kinds != "all" && text_at(kinds, gate_kinds[i]) < 0) continue;
      passed = lta_gate_probe::edges[i] - (i < gate_marks.size() ? gate_marks[i] : 0);
      judged++;
      if (passed != 0) begin
        opened++;
        // a few of each kind, so that a lane gate is not hidden behind the nine column gates
        if (!shown.exists(gate_kinds[i])) shown[gate_kinds[i]] = 0;
        if (shown[gate_kinds[i]] < 2)
          fail($sformatf("clock gate %s passed %0d edges since %0t", lta_gate_probe::names[i], passed, gate_mark_time));
        shown[gate_kinds[i]]++;
      end
    end
    check(opened == 0, $sformatf("%0d of %0d clock gates (%s, lanes %02h) passed edges since %0t", opened, judged, kinds,
                                 lanes, gate_mark_time));
    $display("clock gates: %0d judged (%s, lanes %02h) from %0t, %0d passed edges", judged, kinds, lanes,
             gate_mark_time, opened);
  endfunction

  // LANE REGISTER SWEEP
  function automatic logic [15:0] lane_register(int lane, int index);
    return 16'h4000 + 16'(lane * 32'h400) + 16'(index * 4);
  endfunction

  task automatic register_sweep(input int lane, input int first, input int step);
    logic [31:0] data;
    logic [31:0] pattern;
    int last;
    // control and status
    apb_write(lane_register(lane, 0), 32'hFFFF_FFF8, 1'b0);
    apb_expect(lane_register(lane, 0), 32'h0, 32'hFFFF_FFFF);
    apb_write(lane_register(lane, 0), 32'h6, 1'b0);
    apb_expect(lane_register(lane, 0), 32'h6, 32'hFFFF_FFFF);
    apb_write(lane_register(lane, 0), 32'h2, 1'b0);
    apb_expect(lane_register(lane, 0), 32'h2, 32'hFFFF_FFFF);
    apb_write(lane_register(lane, 0), 32'h4, 1'b0);
    apb_read(lane_register(lane, 1), data, 1'b0);
    check(data[31:4] == 0, $sformatf("lane %0d LANE_STATUS reserved bits %08h", lane, data));
    for (int index = 2; index <= 4; index++) begin
      apb_write(lane_register(lane, index), 32'hFFFF_FFFF, 1'b0);
      apb_expect(lane_register(lane, index), 32'h0, 32'hFFFF_FFFF);
    end
    // first and last index of the unmapped range below the filters
    for (int index = 5; index < 16; index += 10) begin
      apb_write(lane_register(lane, index), 32'h1, 1'b1);
      apb_read(lane_register(lane, index), data, 1'b1);
    end
    // filters
    for (int number = first; number < NUM_FILTERS; number += step) begin
      int base;
      base = 16'h10 + 8 * number;
      for (int offset = 1; offset <= 4; offset += 3) begin
        pattern = {8'(lane), 8'(number), 8'(offset), 8'hA5} ^ {offset[3:0], 28'h5A5A5A5};
        apb_write(lane_register(lane, base + offset), pattern, 1'b0);
        apb_expect(lane_register(lane, base + offset), pattern, 32'hFFFF_FFFF);
      end
      apb_write(lane_register(lane, base), 32'hFFFF_FF80 | 32'h7E, 1'b0);
      apb_expect(lane_register(lane, base), 32'h7E, 32'hFFFF_FFFF);
      apb_write(lane_register(lane, base + 5), 32'h1234_5678, 1'b0);
      apb_expect(lane_register(lane, base + 5), 32'h0, 32'hFFFF_FFFF);
      apb_write(lane_register(lane, base + 6 + (number & 1)), 32'h1, 1'b1);
    end
    // the words of one filter not swept above
    for (int offset = 2; offset <= 3; offset++) begin
      pattern = 32'h0F1E_2D3C ^ offset;
      apb_write(lane_register(lane, 16'h10 + 8 * (NUM_FILTERS - 1) + offset), pattern, 1'b0);
      apb_expect(lane_register(lane, 16'h10 + 8 * (NUM_FILTERS - 1) + offset), pattern, 32'hFFFF_FFFF);
    end
    last = 16'h10 + 8 * NUM_FILTERS;
    if (last < 256) begin
      apb_write(lane_register(lane, last), 32'h1, 1'b1);
      apb_read(lane_register(lane, last + 1), data, 1'b1);
    end
    apb_read(lane_register(lane, 255), data, 1'b1);
  endtask

  // A few registers of a lane, with patterns that tell the lanes and the fields apart.
  task automatic register_short(input int lane);
    logic [31:0] pattern;
    pattern = 32'h3C00_0000 | (lane << 16) | 32'h0000_5AA5;
    apb_write(lane_register(lane, 16'h11), pattern, 1'b0);
    apb_write(lane_register(lane, 16'h10 + 8 * (NUM_FILTERS - 1) + 4), ~pattern, 1'b0);
    apb_expect(lane_register(lane, 16'h11), pattern, 32'hFFFF_FFFF);
    apb_expect(lane_register(lane, 16'h10 + 8 * (NUM_FILTERS - 1) + 4), ~pattern, 32'hFFFF_FFFF);
    apb_write(lane_register(lane, 4), 32'hFFFF_FFFF, 1'b0);
    apb_expect(lane_register(lane, 4), 32'h0, 32'hFFFF_FFFF);
  endtask

  // Refusals: a filter's value or mask while it is enabled, the encoding while the lane stays enabled.
  task automatic refusal_checks(input int lane);
    logic [31:0] data;
    apb_write(lane_register(lane, 16'h11), 32'h1111_1111, 1'b0);
    apb_write(lane_register(lane, 16'h10), 32'h3, 1'b0);
    for (int offset = 1; offset <= 4; offset++) begin
      apb_write(lane_register(lane, 16'h10 + offset), 32'hDEAD_BEEF, 1'b1);
    end
    apb_expect(lane_register(lane, 16'h11), 32'h1111_1111, 32'hFFFF_FFFF);
    apb_write(lane_register(lane, 16'h10), 32'h0, 1'b0);
    apb_write(lane_register(lane, 16'h11), 32'h2222_2222, 1'b0);
    apb_expect(lane_register(lane, 16'h11), 32'h2222_2222, 32'hFFFF_FFFF);
    apb_write(lane_register(lane, 0), 32'h3, 1'b0);
    apb_write(lane_register(lane, 0), 32'h1, 1'b1);
    apb_expect(lane_register(lane, 0), 32'h3, 32'hFFFF_FFFF);
    apb_write(lane_register(lane, 0), 32'h7, 1'b0);
    apb_expect(lane_register(lane, 0), 32'h7, 32'hFFFF_FFFF);
    apb_write(lane_register(lane, 0), 32'h0, 1'b0);
    apb_write(lane_register(lane, 0), 32'h6, 1'b0);
    apb_expect(lane_register(lane, 0), 32'h6, 32'hFFFF_FFFF);
    apb_write(lane_register(lane, 0), 32'h5, 1'b0);
    apb_expect(lane_register(lane, 0), 32'h5, 32'hFFFF_FFFF);
    apb_write(lane_register(lane, 0), 32'h4, 1'b0);
  endtask

  // CORE RESET RELEASE AGAINST AN ACCESS
  // core_rst_n rises at a swept offset from the setup phase of a RECORD_CTRL write. The core_clk domain
  // leaves reset at the fourth core_clk edge after the rise. A write whose setup phase follows that edge is
  // taken, one that ends before it is refused, and in between pslverr must agree with what was written.
  task automatic core_release_sweep(input int steps, input real first_ps, input real step_ps);
    int taken;
    int refused;
    taken = 0;
    refused = 0;
    for (int n = 0; n < steps; n++) begin
      realtime setup_time;
      realtime release_time;
      realtime end_time;
      logic [31:0] value;
      logic [31:0] rdata;
      bit slverr;
      bit lost;
      value = 32'(1 + n % 15);
      core_rst_n = 1'b0;
      delay_ps(15000.0);
      @(posedge pclk);
      fork
        begin
          delay_ps(first_ps + n * step_ps);
          core_rst_n = 1'b1;
          core_epoch++;
          trace_epoch++;
          fifo_order = 0;
          repeat (4) @(posedge core_clk);
          release_time = $realtime;
        end
        begin
          repeat (3) @(posedge pclk);
          setup_time = $realtime;
          apb_last_end = $realtime;
          apb_access(1'b1, 16'h000C, value, rdata, slverr, lost);
          end_time = $realtime;
        end
      join
      if (release_time <= setup_time)
        check(!slverr, $sformatf("write %0d after core_clk left reset at %0t refused", n, release_time));
      if (end_time <= release_time)
        check(slverr, $sformatf("write %0d ended at %0t, before core_clk left reset, without pslverr", n, end_time));
      if (verbose)
        $display("  release %0t, setup phase %0t to %0t: pslverr %0d", release_time, setup_time, end_time, slverr);
      delay_ps(10000.0);
      apb_expect(16'h000C, slverr ? 32'h0 : value, 32'hFFFF_FFFF);
      if (slverr) refused++;
      else taken++;
    end
    $display("core reset release: %0d writes taken, %0d refused", taken, refused);
    check(taken > 0 && refused > 0, "the sweep did not cross the core_clk reset release");
  endtask

  // RESETS WITH THE BUS IDLE
  // The master's last transfer has ended and its address, write and data stay on the bus. A reset falls the
  // given number of pclk edges after that end plus an offset, and stays low for the time given. With a hold,
  // pclk stops before the fall and runs again 40 core_clk cycles after the release.
  task automatic idle_reset(input string kind, input int edges, input real fall_ps, input real low_ps,
                            input bit hold);
    repeat (edges) @(posedge pclk);
    if (hold) hold_pclk(1'b1);
    delay_ps(fall_ps);
    if (verbose)
      $display("[%0t] %s reset for %.3f ns, %0d pclk edges and %.3f ns after the last access%s", $realtime, kind,
               low_ps / 1000.0, edges, fall_ps / 1000.0, hold ? ", pclk stopped" : "");
    case (kind)
      "core": begin
        core_rst_n = 1'b0;
        delay_ps(low_ps);
        core_rst_n = 1'b1;
        core_epoch++;
        trace_epoch++;
        fifo_order = 0;
      end
      "apb": begin
        presetn = 1'b0;
        delay_ps(low_ps);
        presetn = 1'b1;
      end
      default: fail({"unknown reset ", kind});
    endcase
    repeat (40) @(posedge core_clk);
    if (hold) hold_pclk(1'b0);
    repeat (30) @(posedge pclk);
  endtask

  // A core reset like the one above, and a read whose setup phase starts at the first pclk edge after the
  // core_clk domain leaves reset, the fourth core_clk edge after core_rst_n rises.
  real release_leads_ns [$];  // setup phase start after the release

  task automatic release_read(input logic [15:0] address, input logic [31:0] expected, input int edges,
                              input real fall_ps, input real low_ps);
    realtime release_time;
    real lead_ns;
    logic [31:0] rdata;
    bit slverr;
    bit lost;
    repeat (edges) @(posedge pclk);
    delay_ps(fall_ps);
    core_rst_n = 1'b0;
    delay_ps(low_ps);
    core_rst_n = 1'b1;
    core_epoch++;
    trace_epoch++;
    fifo_order = 0;
    repeat (4) @(posedge core_clk);
    release_time = $realtime;
    @(posedge pclk);
    lead_ns = ($realtime - release_time) / 1ns;
    release_leads_ns.push_back(lead_ns);
    apb_last_end = $realtime;
    apb_access(1'b0, address, '0, rdata, slverr, lost);
    if (verbose) $display("  core reset %.3f ns, setup %.3f ns after the release: pslverr %0d, data %08h",
                          low_ps / 1000.0, lead_ns, slverr, rdata);
    check(!lost && !slverr && rdata == expected,
          $sformatf("read %04h set up %.3f ns after core_clk left reset (core_rst_n low %.3f ns): %s%08h, expected %08h",
                    address, lead_ns, low_ps / 1000.0, slverr ? "pslverr, data " : "data ", rdata, expected));
  endtask

  // Enough of the reads above must start their setup phase close to the release.
  function automatic void release_reads(int least, real within_ns);
    int near;
    real nearest;
    near = 0;
    nearest = 1.0e9;
    foreach (release_leads_ns[n]) begin
      if (release_leads_ns[n] < within_ns) near++;
      if (release_leads_ns[n] < nearest) nearest = release_leads_ns[n];
    end
    $display("reads after a core reset: %0d, %0d set up within %.1f ns of the release, the nearest at %.3f ns",
             release_leads_ns.size(), near, within_ns, nearest);
    check(near >= least, $sformatf("only %0d reads set up within %.1f ns of the release, %0d required", near,
                                   within_ns, least));
  endfunction

  // TRIGGER OUTPUT WIDTH
  // trig_out is judged at the port against the trigger records of the epoch. A record stamped with
  // cycle t is expected high from bench cycle t + trig_offset, the offset that Release 1.1 gives with a
  // width of 0. Windows group the triggers of one case by their cycle, in the order they were opened.
  int          trig_offset = 0;
  int          pulse_latency = -1;    // trigger timestamp minus the arrival of its flag
  string       window_mode [$];
  int          window_start [$];
  int          window_widths [$];
  int          window_w0 [$];
  int          window_w1 [$];
  int          window_w2 [$];
  longint      window_open [$];
  longint      window_close [$];
  realtime     window_open_time [$];
  realtime     window_close_time [$];
  int          window_epoch [$];
  int          window_checked = 0;
  realtime     latest_new = -1.0e9;   // TRIG_CTRL write starts against the first launch of their window
  realtime     earliest_old = 1.0e9;
  int          case_counts [string];

  function automatic int ring_next(int state);
    return int'(table_shadow[0][state][27:20]);
  endfunction

  function automatic void window_end();
    int last;
    last = window_mode.size() - 1;
    if (last >= 0 && window_close[last] < 0) begin
      window_close[last] = core_cycle;
      window_close_time[last] = $realtime;
    end
  endfunction

  function automatic void pulse_window(string mode, int start, int count, int w0, int w1, int w2);
    window_end();
    window_mode.push_back(mode);
    window_start.push_back(start);
    window_widths.push_back(count);
    window_w0.push_back(w0);
    window_w1.push_back(w1);
    window_w2.push_back(w2);
    window_open.push_back(core_cycle);
    window_close.push_back(-1);
    window_open_time.push_back($realtime);
    window_close_time.push_back(0);
    window_epoch.push_back(core_epoch);
  endfunction

  function automatic void count_case(string name);
    if (!case_counts.exists(name)) case_counts[name] = 0;
    case_counts[name]++;
  endfunction

  function automatic int case_count(string name);
    return case_counts.exists(name) ? case_counts[name] : 0;
  endfunction

  // Width of one trigger from the cycles it governs, up to the next trigger. A trigger that the next one
  // meets while trig_out is still high shows only a least width.
  function automatic void pulse_width(longint first, longint next, output int exact, output int least);
    longint cycle;
    longint last;
    exact = -1;
    least = 0;
    last = (next >= 0) ? next - 1 : trig_level.size() - 1;
    if (first < 0 || first > last) begin
      fail($sformatf("trigger at bench cycle %0d lies outside the sampled cycles 0 to %0d", first, last));
      return;
    end
    cycle = first;
    while (cycle <= last && trig_level[cycle]) cycle++;
    if (cycle == first) begin
      fail($sformatf("trig_out low in cycle %0d, the first cycle of its trigger", first));
      return;
    end
    if (cycle > last) begin
      if (next < 0)
        fail($sformatf("trig_out still high %0d cycles after the trigger at cycle %0d", last - first, first));
      least = int'(cycle - first - 1);
      return;
    end
    exact = int'(cycle - first - 1);
    least = exact;
    for (; cycle <= last; cycle++)
      if (trig_level[cycle]) begin
        fail($sformatf("trig_out high in cycle %0d without a trigger, %0d cycles after the one at %0d", cycle,
                       cycle - first, first));
        break;
      end
    check(exact <= 15, $sformatf("trig_out high for %0d cycles after the trigger at cycle %0d", exact + 1, first));
  endfunction

  function automatic bit width_fits(int exact, int least, int width);
    return (exact >= 0) ? exact == width : width >= least;
  endfunction

  function automatic string width_text(int exact, int least);
    return (exact >= 0) ? $sformatf("%0d", exact) : $sformatf(">=%0d", least);
  endfunction

  // The first or the last write to the address given that started inside a window.
  function automatic int window_write(int window, logic [15:0] address, bit last);
    int found;
    found = -1;
    foreach (control_address[n])
      if (control_address[n] == address && control_start[n] >= window_open_time[window]
          && control_start[n] < window_close_time[window] && (last || found < 0)) found = n;
    return found;
  endfunction

  task automatic check_pulses();
    int triggers [$];
    longint first [$];
    int exact [$];
    int least [$];
    longint quiet_until;
    logic [31:0] status;
    window_end();

    // trig_out against the trigger records of this epoch
    foreach (received[r])
      if (record_kind(received[r].data) == 4 && received[r].epoch == core_epoch) triggers.push_back(r);
    foreach (triggers[k]) first.push_back(longint'(record_time(received[triggers[k]].data)) + trig_offset);
    for (int k = 0; k < triggers.size(); k++) begin
      int e;
      int l;
      check(int'(received[triggers[k]].data[87:72]) == ((k + 1) & 16'hFFFF),
            $sformatf("trigger record %032h: count %0d, expected %0d", received[triggers[k]].data,
                      received[triggers[k]].data[87:72], k + 1));
      if (k > 0 && first[k] <= first[k - 1]) fail($sformatf("trigger records %0d and %0d out of order", k - 1, k));
      pulse_width(first[k], k + 1 < first.size() ? first[k + 1] : -1, e, l);
      exact.push_back(e);
      least.push_back(l);
    end
    quiet_until = first.size() > 0 ? first[0] : trig_level.size();
    for (longint cycle = 0; cycle < quiet_until && cycle < trig_level.size(); cycle++)
      if (trig_level[cycle]) begin
        fail($sformatf("trig_out high in cycle %0d of epoch %0d, before its first trigger", cycle, core_epoch));
        break;
      end
    apb_read(16'h0008, status, 1'b0);
    check(int'(status[31:16]) == (triggers.size() & 16'hFFFF),
          $sformatf("SEQ_STATUS counts %0d triggers, %0d trigger records in epoch %0d", status[31:16],
                    triggers.size(), core_epoch));

    // each window of this epoch
    for (int w = window_checked; w < window_mode.size(); w++) begin
      int members [$];
      int flags [$];
      int state;
      int write;
      string mode;
      string shown;
      if (window_epoch[w] != core_epoch) continue;
      mode = window_mode[w];
      foreach (first[k]) if (first[k] >= window_open[w] && first[k] < window_close[w]) members.push_back(k);
      foreach (received[r])
        if (record_kind(received[r].data) == 2 && received[r].epoch == core_epoch
            && longint'(record_time(received[r].data)) + trig_offset >= window_open[w]
            && longint'(record_time(received[r].data)) + trig_offset < window_close[w]) flags.push_back(r);
      shown = "";
      foreach (members[i]) shown = {shown, " ", width_text(exact[members[i]], least[members[i]])};
      $display("window %0d %s from cycle %0d: %0d triggers, widths%s", w, mode, window_open[w], members.size(),
               shown);

      // states that fired, from the start state along branch 0
      state = window_start[w];
      foreach (members[i]) begin
        logic [127:0] data;
        data = received[triggers[members[i]]].data;
        if (mode == "rearm" || mode == "arm") state = window_start[w];
        check(int'(data[63:56]) == state && int'(data[71:64]) == ring_next(state),
              $sformatf("window %0d trigger %0d: record %032h, expected state %0d to %0d", w, i, data, state,
                        ring_next(state)));
        state = ring_next(state);
      end

      // each trigger at the latency of the first one from the arrival of its flag
      if (mode != "fifo") begin
        check(flags.size() >= members.size(),
              $sformatf("window %0d: %0d triggers but %0d flag records", w, members.size(), flags.size()));
        foreach (members[i]) begin
          longint latency;
          if (i >= flags.size()) break;
          latency = longint'(record_time(received[triggers[members[i]]].data))
                    - longint'(record_time(received[flags[i]].data));
          if (pulse_latency < 0) begin
            pulse_latency = int'(latency);
            $display("trigger latency %0d cycles from the flag record to the trigger record", latency);
            check(latency >= 1 && latency <= 6, $sformatf("trigger latency %0d cycles, 1 to 6 allowed", latency));
          end
          check(latency == pulse_latency, $sformatf("window %0d trigger %0d: %0d cycles after its flag, earlier %0d",
                                                    w, i, latency, pulse_latency));
        end
      end

      case (mode)
        "fixed", "rearm": begin
          int widths [3];
          widths = '{window_w0[w], window_w1[w], window_w2[w]};
          check(members.size() == window_widths[w],
                $sformatf("window %0d: %0d triggers, %0d expected", w, members.size(), window_widths[w]));
          foreach (members[i])
            if (i < 3) check(width_fits(exact[members[i]], least[members[i]], widths[i]),
                             $sformatf("window %0d trigger %0d at cycle %0d: width %s, expected %0d", w, i,
                                       first[members[i]], width_text(exact[members[i]], least[members[i]]), widths[i]));
        end
        "write": begin
          int old_width;
          int new_width;
          int chosen [3];
          old_width = window_w0[w];
          new_width = window_w1[w];
          write = window_write(w, 16'h0028, 1'b0);
          check(write >= 0, $sformatf("window %0d: no TRIG_CTRL write", w));
          check(members.size() == 3, $sformatf("window %0d: %0d triggers, 3 expected", w, members.size()));
          if (write < 0 || members.size() != 3) continue;
          foreach (members[i]) begin
            longint cycle;
            bit fits_old;
            bit fits_new;
            cycle = first[members[i]];
            fits_old = width_fits(exact[members[i]], least[members[i]], old_width);
            fits_new = width_fits(exact[members[i]], least[members[i]], new_width);
            chosen[i] = (fits_old && !fits_new) ? old_width : (fits_new && !fits_old) ? new_width : -1;
            if (!fits_old && !fits_new)
              fail($sformatf("window %0d trigger %0d: width %s, neither %0d nor %0d", w, i,
                             width_text(exact[members[i]], least[members[i]]), old_width, new_width));
            if (cycle >= 8 && control_end[write] < core_edge_time[cycle - 8])
              check(fits_new, $sformatf("window %0d trigger %0d: TRIG_CTRL write ended at %0t, %s, but width %s", w, i,
                                        control_end[write], "7 edges before the launch",
                                        width_text(exact[members[i]], least[members[i]])));
            else if (i == 2)
              fail($sformatf("window %0d: TRIG_CTRL write ended at %0t, too late for the third trigger", w,
                             control_end[write]));
            if (control_start[write] > core_edge_time[cycle - 1])
              check(fits_old, $sformatf("window %0d trigger %0d: TRIG_CTRL write started at %0t, %s, but width %s", w, i,
                                        control_start[write], "after the launch",
                                        width_text(exact[members[i]], least[members[i]])));
          end
          check(chosen[2] == new_width,
                $sformatf("window %0d: third trigger does not have the new width %0d", w, new_width));
          check(!(chosen[0] == new_width && chosen[1] == old_width),
                $sformatf("window %0d: the first trigger has the new width and the second the old one", w));
          $display("  TRIG_CTRL %0d to %0d, access from %.2f to %.2f ns against the first launch: widths %0d %0d %0d",
                   old_width, new_width, (control_start[write] - core_edge_time[first[members[0]] - 1]) / 1ns,
                   (control_end[write] - core_edge_time[first[members[0]] - 1]) / 1ns, chosen[0], chosen[1], chosen[2]);
          if (chosen[0] == new_width && control_start[write] - core_edge_time[first[members[0]] - 1] > latest_new)
            latest_new = control_start[write] - core_edge_time[first[members[0]] - 1];
          if (chosen[0] == old_width && control_start[write] - core_edge_time[first[members[0]] - 1] < earliest_old)
            earliest_old = control_start[write] - core_edge_time[first[members[0]] - 1];
          if (chosen[0] == new_width) count_case("write_before");
          else if (chosen[0] == old_width && chosen[1] == new_width)
            count_case(old_width > new_width ? "write_between_lowered" : "write_between_raised");
          else if (chosen[0] == old_width && chosen[1] == old_width) count_case("write_after");
        end
        "disarm", "arm": begin
          write = window_write(w, 16'h0004, 1'b1);
          check(write >= 0, $sformatf("window %0d: no SEQ_CTRL write", w));
          check(flags.size() >= 2, $sformatf("window %0d: %0d flag records, 2 expected", w, flags.size()));
          foreach (members[i])
            check(width_fits(exact[members[i]], least[members[i]], window_w0[w]),
                  $sformatf("window %0d trigger %0d at cycle %0d: width %s, expected %0d", w, i, first[members[i]],
                            width_text(exact[members[i]], least[members[i]]), window_w0[w]));
          if (mode == "disarm") check(members.size() <= 2, $sformatf("window %0d: %0d triggers", w, members.size()));
          else check(members.size() >= 1 && members.size() <= 2,
                     $sformatf("window %0d: %0d triggers", w, members.size()));
          if (write < 0 || flags.size() < 2 || members.size() == 0) begin
            count_case({mode, "_outside"});
            continue;
          end
          $display("  SEQ_CTRL %08h, access from %.2f to %.2f ns against the first launch", control_data[write],
                   (control_start[write] - core_edge_time[first[members[0]] - 1]) / 1ns,
                   (control_end[write] - core_edge_time[first[members[0]] - 1]) / 1ns);
          // the second flag would launch at its arrival plus the latency
          if (mode == "disarm" && members.size() == 1
              && longint'(record_time(received[flags[1]].data)) + pulse_latency + trig_offset
                 <= first[members[0]] + window_w0[w])
            count_case("disarm_inside");
          else if (mode == "arm" && members.size() == 2 && first[members[1]] <= first[members[0]] + window_w0[w])
            count_case("arm_inside");
          else
            count_case({mode, "_outside"});
        end
        "fifo": begin
          int ordinary_records;
          int other_records;
          int trigger_at;
          check(members.size() == 1, $sformatf("window %0d: %0d trigger records, 1 expected", w, members.size()));
          if (members.size() != 1) continue;
          check(exact[members[0]] == window_w0[w], $sformatf("window %0d: width %s, expected %0d", w,
                                                             width_text(exact[members[0]], least[members[0]]), window_w0[w]));
          // Every record taken from the port after the window opened was written before the trigger record,
          // so the trigger record found the FIFO holding exactly that many.
          ordinary_records = 0;
          other_records = 0;
          trigger_at = -1;
          foreach (received[r]) begin
            if (received[r].accept_time < window_open_time[w] || received[r].accept_time >= window_close_time[w])
              continue;
            if (r == triggers[members[0]]) trigger_at = ordinary_records + other_records;
            else if (record_kind(received[r].data) == 2 && trigger_at < 0) ordinary_records++;
            else other_records++;
            check(received[r].accept_time > core_edge_time[first[members[0]]],
                  $sformatf("record %0d taken from the port before the trigger record was written", r));
          end
          check(ordinary_records == window_w1[w] && other_records == 0 && trigger_at == window_w1[w],
                $sformatf("window %0d: trigger record after %0d ordinary records, %0d other records, %0d expected before it",
                          w, ordinary_records, other_records, window_w1[w]));
          $display("  trigger record written with %0d records in the FIFO", ordinary_records);
          count_case("fifo");
        end
        default: fail({"unknown window mode ", mode});
      endcase
    end
    window_checked = window_mode.size();

    // The write loads a whole number of core_clk edges after its start, so the first write whose trigger
    // kept the old width loaded at the launch edge itself when it started less than a period after the
    // latest write that came in time.
    if (latest_new > -1.0e9 && earliest_old < 1.0e9) begin
      $display("TRIG_CTRL writes starting up to %.2f ns against the launch applied, from %.2f ns on they did not",
               latest_new / 1ns, earliest_old / 1ns);
      if (earliest_old - latest_new < real'(CORE_FS) / 1000.0 * 1ps) count_case("write_at_launch");
      latest_new = -1.0e9;
      earliest_old = 1.0e9;
    end
    foreach (first[k]) begin
      bit covered;
      covered = 1'b0;
      foreach (window_mode[w])
        if (window_epoch[w] == core_epoch && first[k] >= window_open[w] && first[k] < window_close[w]) covered = 1'b1;
      if (!covered) fail($sformatf("trigger at cycle %0d of epoch %0d outside every window", first[k], core_epoch));
    end
  endtask

  // Each case that a sweep must reach at least once.
  function automatic void pulse_cases(string names);
    string name;
    int begin_at;
    foreach (case_counts[name]) $display("case %s: %0d windows", name, case_counts[name]);
    begin_at = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        name = names.substr(begin_at, i - 1);
        check(case_count(name) > 0, $sformatf("no window reached the case '%s'", name));
        begin_at = i + 1;
      end
    end
  endfunction

  // An action k core_clk edges after trig_out rises: arm_in for one cycle, presetn, or core_rst_n. With
  // core_rst_n, trig_out must follow its count at the first two edges and be low from the third, the first
  // edge of the synchronous reset, until the release.
  task automatic in_pulse(input string action, input int edges, input real duration_ns);
    bit previous;
    int seen;
    previous = 1'b1;
    forever begin
      @(posedge core_clk);
      if (trig_out === 1'b1 && !previous) break;
      previous = (trig_out === 1'b1);
    end
    repeat (edges) @(posedge core_clk);
    @(negedge core_clk);
    case (action)
      "arm": begin
        arm_in = 1'b1;
        @(negedge core_clk);
        arm_in = 1'b0;
      end
      "apb": pulse_reset("apb", duration_ns);
      "core": begin
        realtime release_time;
        core_rst_n = 1'b0;
        release_time = $realtime + duration_ns * 1ns;
        seen = 0;
        while ($realtime < release_time) begin
          @(posedge core_clk);
          @(negedge core_clk);
          seen++;
          if (seen <= 2)
            check(trig_out === 1'b1, $sformatf("trig_out %b at edge %0d after core_rst_n fell", trig_out, seen));
          else check(trig_out === 1'b0, $sformatf("trig_out %b at edge %0d after core_rst_n fell", trig_out, seen));
        end
        core_rst_n = 1'b1;
        core_epoch++;
        trace_epoch++;
        fifo_order = 0;
        $display("core_rst_n low for %0d core_clk edges during a pulse", seen);
      end
      default: fail({"unknown action ", action});
    endcase
  endtask


  // COMMAND INTERPRETER
  int command_file = 0;
  bit verbose = 1'b0;
  bit dump_records = 1'b0;
  bit finished = 1'b0;
  int quiet_violations = 0;
  bit idle_window = 1'b0;
  realtime idle_start = 0;
  int idle_records = 0;     // records received before the idle window
  int marked_records = 0;
  int idle_triggers = 0;
  longint go_ps = 0;        // time of the go command

  always @(posedge core_clk) if (idle_window && trig_out === 1'b1) quiet_violations++;
  always @(posedge trace_clk) if (idle_window && trace_valid === 1'b1) quiet_violations++;

  task automatic wait_lane_cycle(input int lane, input int unsigned cycle);
    while (lane_cycle[lane] < cycle && !lane_finished[lane]) @(negedge rx_clk[lane] or posedge pclk);
  endtask

  // A command that names its fields must find them all, else the run fails.
  function automatic void fields(int found, int needed, string line);
    if (found < needed) fail({"unparsed line: ", line});
  endfunction

  // $realtime is copied to a variable before any arithmetic, because Verilator 5.046 rounds it down to whole
  // nanoseconds inside an expression.
  function automatic longint now_in_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Times from the go command, on whose time step every rx clock starts its grid again from its phase. A time
  // already passed fails the run, because the event would land outside the window that the model planned.
  task automatic wait_from_go(input real time_ns);
    longint target_ps;
    longint now_ps;
    target_ps = go_ps + longint'(time_ns * 1000.0);
    now_ps = now_in_ps();
    check(now_ps <= target_ps, $sformatf("at_ns %.3f reached %.3f ns late", time_ns, real'(now_ps - target_ps) / 1000.0));
    if (target_ps > now_ps) #((target_ps - now_ps) * 1ps);
  endtask

  task automatic drain(input real quiet_ns);
    realtime limit;
    limit = $realtime + 50us;
    last_accept_time = $realtime;
    while ($realtime - last_accept_time < quiet_ns * 1ns && $realtime < limit) #(100ns);
    check($realtime < limit, "records kept coming for 50 us after the streams ended");
  endtask

  task automatic execute(input string line);
    string word;
    int count;
    int a;
    int b;
    int c;
    int d;
    int e;
    real x;
    real y;
    real z;
    logic [31:0] data;
    logic [31:0] mask;
    logic [71:0] payload;
    string text;
    count = $sscanf(line, "%s", word);
    if (count < 1 || word.len() == 0 || word[0] == "#") return;
    if (verbose && word != "rec" && word != "seqev") $write("[%0t] %s", $realtime, line);
    case (word)
      "test": void'($sscanf(line, "test %s", test_name));
      "limit_us": begin
        void'($sscanf(line, "limit_us %d", a));
        fork
          begin
            delay_ps(real'(a) * 1.0e6);
            $display("[%0t] watchdog: run limit of %0d us reached", $realtime, a);
            $display("BENCH FAIL");
            $finish;
          end
        join_none
      end
      "min_checks": void'($sscanf(line, "min_checks %d", min_checks));
      "lane": begin
        void'($sscanf(line, "lane %d %f %f %f %d", a, x, y, z, b));
        lane_period_ps[a] = x;
        lane_phase_ps[a] = y;
        lane_start_ps[a] = z;
        lane_base[a] = b;
        if (a == 7) clocks_configured = 1'b1;
      end
      "stim": begin
        void'($sscanf(line, "stim %s", text));
        $readmemh({cases_dir, text}, stim);
      end
      "shift": begin
        void'($sscanf(line, "shift %d %d %f", a, b, x));
        shift_cycle[a][shift_count[a]] = b;
        shift_ps[a][shift_count[a]] = x;
        shift_count[a]++;
      end
      "words": begin
        void'($sscanf(line, "words %d %d %d %d %f %d %d", a, b, c, d, x, e, count));
        model_sent[a] = b;
        model_delivered[a] = c;
        model_skp[a] = d;
        model_header[a] = x;
        model_hunting[a] = e;
      end
      "rec": begin
        expect_t item;
        int tie;
        tie = 0;
        void'($sscanf(line, "rec %d %d %d %h %d %d %h %d", a, b, count, payload, c, e, data, tie));
        item.kind = a;
        item.source = b;
        item.epoch = count;
        item.payload = payload;
        item.option = c;
        item.note_lane = e;
        item.note_flags = data;
        item.tie = tie;
        item.matched = 1'b0;
        item.record = -1;
        expected.push_back(item);
      end
      "seqev": begin
        void'($sscanf(line, "seqev %d %h", a, data));
        seq_events_lane.push_back(a);
        seq_events_flags.push_back(data);
      end
      "reset_all": reset_all();
      "ready": begin
        void'($sscanf(line, "ready %d %d", a, b));
        ready_mode = a;
        ready_percent = b;
      end
      "go": begin
        lanes_go = 1'b1;
        go_ps = now_in_ps();
      end
      "at_ns": begin
        fields($sscanf(line, "at_ns %f", x), 1, line);
        wait_from_go(x);
      end
      "w": begin
        fields($sscanf(line, "w %h %h", a, data), 2, line);
        apb_write(16'(a), data, 1'b0);
      end
      "we": begin
        void'($sscanf(line, "we %h %h", a, data));
        apb_write(16'(a), data, 1'b1);
      end
      "r": begin
        fields($sscanf(line, "r %h %h %h", a, data, mask), 3, line);
        apb_expect(16'(a), data, mask);
      end
      "re": begin
        void'($sscanf(line, "re %h", a));
        apb_read(16'(a), data, 1'b1);
      end
      "rsave": begin
        void'($sscanf(line, "rsave %h %d", a, b));
        apb_read(16'(a), saved[b], 1'b0);
        check(saved[b] != 0, $sformatf("read %04h returned 0", a));
      end
      "rrange": begin
        fields($sscanf(line, "rrange %h %d %d", a, b, c), 3, line);
        apb_read(16'(a), data, 1'b0);
        check(longint'(data) >= b && longint'(data) <= c,
              $sformatf("read %04h = %0d, expected %0d to %0d", a, data, b, c));
        $display("read %04h = %0d, expected %0d to %0d", a, data, b, c);
      end
      "rdiff": begin
        // Two counters that no longer change: the first must exceed the second by exactly the given amount.
        logic [31:0] other;
        fields($sscanf(line, "rdiff %h %h %d", a, b, c), 3, line);
        apb_read(16'(a), data, 1'b0);
        apb_read(16'(b), other, 1'b0);
        check(data - other == 32'(c), $sformatf("read %04h = %0d and %04h = %0d, difference %0d, expected %0d",
                                                a, data, b, other, data - other, c));
        $display("read %04h = %0d and %04h = %0d, difference %0d, expected %0d", a, data, b, other, data - other, c);
      end
      "rsame": begin
        void'($sscanf(line, "rsame %h %d", a, b));
        apb_read(16'(a), data, 1'b0);
        check(data == saved[b], $sformatf("read %04h = %08h, earlier %08h", a, data, saved[b]));
      end
      "time_check": begin
        longint unsigned cycle_at_start;
        logic [31:0] high;
        cycle_at_start = core_cycle;
        apb_read(16'h0020, data, 1'b0);
        apb_read(16'h0024, high, 1'b0);
        check(longint'(data) + 8 >= longint'(cycle_at_start) && longint'(data) <= longint'(core_cycle) + 8,
              $sformatf("TIME_LO %0d outside the access window %0d to %0d", data, cycle_at_start, core_cycle));
        check(high == 0, $sformatf("TIME_HI %08h", high));
      end
      "wait_ns": begin
        void'($sscanf(line, "wait_ns %f", x));
        delay_ps(x * 1000.0);
      end
      "wait_cycle": begin
        void'($sscanf(line, "wait_cycle %d %d", a, b));
        wait_lane_cycle(a, b);
      end
      "guard_cycle": begin
        fields($sscanf(line, "guard_cycle %d %d", a, b), 2, line);
        check(lane_cycle[a] < b, $sformatf("lane %0d reached cycle %0d before the configuration was written (limit %0d)",
                                           a, lane_cycle[a], b));
      end
      "figure_from": begin
        void'($sscanf(line, "figure_from %d %d", a, b));
        lane_count_from[a] = b;
      end
      "wait_streams": begin
        for (int lane = 0; lane < 8; lane++) wait (lane_finished[lane]);
      end
      "drain": begin
        void'($sscanf(line, "drain %f", x));
        drain(x);
      end
      "trace_window": begin
        void'($sscanf(line, "trace_window %d", a));
        trace_window = a != 0;
      end
      "idle_window": begin
        void'($sscanf(line, "idle_window %d", a));
        idle_window = a != 0;
        if (a != 0) begin
          idle_start = $realtime;
          idle_records = received.size();
          idle_triggers = trig_cycles.size();
        end else begin
          $display("FIGURE idle_from_ns %0d", longint'(idle_start / 1ns));
          $display("FIGURE idle_to_ns %0d", longint'($realtime / 1ns));
        end
      end
      "arm_pulse": arm_pulse();
      "core_clk": begin
        x = 0.0;
        fields($sscanf(line, "core_clk %d", a), 1, line);
        count = $sscanf(line, "core_clk %d %f", a, x);
        // A delayed change runs beside the commands that follow, so an APB access can be under way when it lands.
        if (count == 2 && x > 0.0) begin
          fork
            begin
              delay_ps(x * 1000.0);
              hold_core_clk(a == 0);
            end
          join_none
        end else begin
          hold_core_clk(a == 0);
        end
      end
      "records_so_far": begin
        void'($sscanf(line, "records_so_far %d", a));
        check(received.size() == a, $sformatf("%0d records received by %0t, %0d expected", received.size(), $realtime, a));
      end
      "records_mark": marked_records = received.size();
      "records_unchanged": check(received.size() == marked_records,
                                 $sformatf("%0d records received since %0d were counted", received.size() - marked_records,
                                           marked_records));
      "rx_clk": begin
        void'($sscanf(line, "rx_clk %d %d", a, b));
        rx_clock_stopped[a] = (b == 0);
      end
      "rx_period": begin
        void'($sscanf(line, "rx_period %d %f", a, x));
        retune_rx_clock(a, x);
      end
      "rx_rst": begin
        fields($sscanf(line, "rx_rst %d %d", a, b), 2, line);
        rx_rst_n[a] = b[0];
      end
      "pulse_rx_rst": begin
        void'($sscanf(line, "pulse_rx_rst %d %f", a, x));
        rx_rst_n[a] = 1'b0;
        delay_ps(x * 1000.0);
        rx_rst_n[a] = 1'b1;
      end
      "pulse_rst": begin
        void'($sscanf(line, "pulse_rst %s %f", text, x));
        pulse_reset(text, x);
      end
      "core_release_sweep": begin
        void'($sscanf(line, "core_release_sweep %d %f %f", a, x, y));
        core_release_sweep(a, x, y);
      end
      "core_rst": begin
        void'($sscanf(line, "core_rst %d", a));
        core_rst_n = a[0];
        if (a != 0) begin
          core_epoch++;
          trace_epoch++;
          fifo_order = 0;
        end
      end
      "trace_rst": begin
        void'($sscanf(line, "trace_rst %d", a));
        trace_rst_n = a[0];
        if (a != 0) begin
          trace_epoch++;
          fifo_order = 0;
        end
      end
      "rx_release": begin
        void'($sscanf(line, "rx_release %d %d", a, b));
        release_first[a] = b;
      end
      "core_release_arm": begin
        a = 0;
        void'($sscanf(line, "core_release_arm %d", a));
        core_release_arm(a);
      end
      "idle_reset": begin
        void'($sscanf(line, "idle_reset %s %d %f %f %d", text, a, x, y, b));
        idle_reset(text, a, x, y, b != 0);
      end
      "release_read": begin
        void'($sscanf(line, "release_read %h %h %d %f %f", a, data, b, x, y));
        release_read(16'(a), data, b, x, y);
      end
      "release_reads": begin
        void'($sscanf(line, "release_reads %d %f", a, x));
        release_reads(a, x);
      end
      "apb_rst_in_flight": begin
        void'($sscanf(line, "apb_rst_in_flight %h %f", a, x));
        reset_in_flight(16'(a), x);
      end
      "regsweep": begin
        b = 0;
        c = 1;
        void'($sscanf(line, "regsweep %d %d %d", a, b, c));
        register_sweep(a, b, c);
      end
      "regshort": begin
        void'($sscanf(line, "regshort %d", a));
        register_short(a);
      end
      "refusals": begin
        void'($sscanf(line, "refusals %d", a));
        refusal_checks(a);
      end
      "check_records": check_records();
      "check_sequencer": begin
        a = 0;
        b = 0;
        void'($sscanf(line, "check_sequencer %d %d", a, b));
        check_sequencer(a, b);
      end
      "check_drops": begin
        a = 0;
        void'($sscanf(line, "check_drops %d", a));
        check_drops(a);
      end
      "check_gaps": begin
        void'($sscanf(line, "check_gaps %d %d %d", a, b, c));
        check_gaps(a, b, c);
      end
      "check_overflow_level": check_overflow_level();
      "check_trace_release": check_trace_release();
      "stamp_step": begin
        logic [71:0] other;
        longint low;
        longint high;
        void'($sscanf(line, "stamp_step %d %d %h %d %d %h %d %d", a, b, payload, c, d, other, low, high));
        stamp_step(a, b, payload, c, d, other, low, high);
      end
      "check_ties": check_ties();
      "check_capture_blocks": begin
        a = 1;
        void'($sscanf(line, "check_capture_blocks %d", a));
        check_capture_blocks(a);
      end
      "check_spread": check_spread();
      "spread": spreads.push_back(line);
      "check_quiet": begin
        check(quiet_violations == 0, $sformatf("%0d outputs seen during the idle window", quiet_violations));
        check(received.size() == idle_records,
              $sformatf("%0d records from an idle design", received.size() - idle_records));
        check(trig_cycles.size() == idle_triggers,
              $sformatf("%0d trig_out pulses from an idle design", trig_cycles.size() - idle_triggers));
      end
      "gates_mark": gates_mark();
      "gates_closed": begin
        void'($sscanf(line, "gates_closed %s %h", text, a));
        gates_closed(text, a);
      end
      "figure_lanes": figure_lanes();
      "figure_trace": figure_trace();
      "trig_offset": void'($sscanf(line, "trig_offset %d", trig_offset));
      "pulse_window": begin
        b = 0;
        c = -1;
        d = -1;
        e = -1;
        void'($sscanf(line, "pulse_window %s %d %d %d %d", text, a, c, d, e));
        pulse_window(text, a, (c >= 0) + (d >= 0) + (e >= 0), c, d, e);
      end
      "check_pulses": check_pulses();
      "pulse_cases": begin
        void'($sscanf(line, "pulse_cases %s", text));
        pulse_cases(text);
      end
      "in_pulse": begin
        x = 0.0;
        void'($sscanf(line, "in_pulse %s %d %f", text, a, x));
        in_pulse(text, a, x);
      end
      "kind_count": begin
        void'($sscanf(line, "kind_count %d %d", a, b));
        c = 0;
        foreach (received[r]) if (record_kind(received[r].data) == a) c++;
        check(c == b, $sformatf("%0d records of type %0d, %0d expected", c, a, b));
      end
      "end": begin
        finish_run();
        finished = 1'b1;
      end
      default: fail({"unknown command: ", line});
    endcase
  endtask

  task automatic finish_run();
    report_clocks();
    if (apb_accesses > 0)
      $display("APB: %0d accesses, %.1f pclk cycles in the access phase on average, %0d at most",
               apb_accesses, real'(apb_wait_cycles) / apb_accesses, apb_longest);
    $display("%0d checks, %0d errors, %0d records received", checks, errors, received.size());
    if (errors == 0 && checks >= min_checks) begin
      $display("BENCH PASS");
    end else begin
      if (checks < min_checks) $display("only %0d checks ran, %0d required", checks, min_checks);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // MAIN SEQUENCE
  initial begin
    string path;
    string line;
    real period_ns;
    trace_ready = 1'b1;
    arm_in = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    foreach (rx_rst_n[lane]) rx_rst_n[lane] = 1'b0;
    core_rst_n = 1'b0;
    trace_rst_n = 1'b0;
    presetn = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    verbose = $test$plusargs("verbose");
    dump_records = $test$plusargs("dump_records");
    if ($value$plusargs("period_ns=%f", period_ns)) $display("period_ns %.4f given, core_clk runs at %.4f ns", period_ns, real'(CORE_FS) / 1.0e6);
    void'($value$plusargs("cases=%s", cases_dir));
    path = {cases_dir, test_name, ".cmd"};
    command_file = $fopen(path, "r");
    if (command_file == 0) begin
      $display("cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s, NUM_FILTERS %0d", test_name, NUM_FILTERS);
    while (!finished && $fgets(line, command_file) > 0) execute(line);
    if (!finished) begin
      $display("command file ended without 'end'");
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
