// Module bench of lane_filter alone, with the synchronizer model of lta_sync_skewed.sv (make bench-units).
//
// Contract tested, from the Isaac-LTA interface (section Filters): a word's match and capture follow the
// filter's setting as a whole. A FILTER_CTRL write while words stream must leave every word meeting one
// whole setting, the one before the write or one after it, never a mix of their fields. Later words never
// meet an older setting than earlier ones, and from SETTLE rx_clk cycles after a write every word meets it.
// The output latency is taken from a first stretch with one setting, so that a pipeline stage more or
// less needs no change here.
//
// core_busy is high while the core side of the handshake is in reset, and from a FILTER_CTRL write until
// the rx side's acknowledge can have returned. In the first half of the rounds core_clk reaches the filter
// through a model of the bank root gate, open only in access cycles, while core_busy is high or in reset,
// and the same word checks hold.
module lane_filter_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime RX_HALF = 0.7757ns;   // Gen3 rx_clk
  localparam realtime CORE_HALF = 0.4444ns;
  localparam int SETTLE = 24;
  localparam int DISABLE_GAP = 4;
  localparam int ROUNDS = 300;
  localparam int CALIBRATION = 300;
  localparam int SHOWN_ERRORS = 10;
  localparam logic [7:0] MARK = 8'h5A;

  // DUT
  logic        rx_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        cfg_enable = 1'b0;
  logic [3:0]  cfg_align_mask = '0;
  logic        cfg_capture = 1'b0;
  logic        cfg_data_only = 1'b0;
  logic [63:0] cfg_value = '0;
  logic [63:0] cfg_mask = '0;
  logic [95:0] window = '0;
  logic        compare_write = 1'b0;
  logic        compare_data_block = 1'b0;
  logic        hit;
  logic        capture_hit;
  logic        core_busy;
  logic        handshake_clk;
  logic        access = 1'b0;
  logic        gating = 1'b1;

  // BANK ROOT GATE
  // Open for every edge while gating is low.
  lta_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (access | core_busy | ~rx_rst_n),
    .test_enable (~gating),
    .gated_clk   (handshake_clk)
  );

  lane_filter dut (
    .clk                (rx_clk),
    .cfg_rst_n          (rx_rst_n),
    .copy_rst_n         (rx_rst_n),
    .core_clk           (handshake_clk),
    .core_rst_n         (rx_rst_n),
    .core_busy          (core_busy),
    .test_mode          (1'b0),
    .cfg_enable         (cfg_enable),
    .cfg_align_mask     (cfg_align_mask),
    .cfg_capture        (cfg_capture),
    .cfg_data_only      (cfg_data_only),
    .cfg_value          (cfg_value),
    .cfg_mask           (cfg_mask),
    .window             (window),
    .compare_write      (compare_write),
    .compare_data_block (compare_data_block),
    .hit                (hit),
    .capture_hit        (capture_hit)
  );

  always #(RX_HALF) rx_clk = ~rx_clk;
  always #(CORE_HALF) core_clk = ~core_clk;

  // SETTINGS
  typedef struct packed {
    logic        enable;
    logic [3:0]  align_mask;
    logic        capture;
    logic        data_only;
    logic [63:0] value;
    logic [63:0] mask;
  } setting_t;

  setting_t settings [$];
  realtime  setting_time [$];

  function automatic logic [6:0] control_word(setting_t setting);
    return {setting.data_only, setting.capture, setting.align_mask, setting.enable};
  endfunction

  function automatic setting_t with_control(bit enable, logic [3:0] align_mask, bit capture, bit data_only);
    setting_t setting;
    setting = settings[settings.size() - 1];
    setting.enable = enable;
    setting.align_mask = align_mask;
    setting.capture = capture;
    setting.data_only = data_only;
    return setting;
  endfunction

  // The registers change at the core_clk edge that ends the access cycle, as the lane registers do.
  task automatic write(setting_t setting);
    bit isolated;
    isolated = setting_time.size() < 2
               || $realtime - setting_time[setting_time.size() - 1] > 2 * SETTLE * RX_HALF;
    @(posedge core_clk);
    access <= 1'b1;
    @(posedge core_clk);
    access <= 1'b0;
    cfg_enable <= setting.enable;
    cfg_align_mask <= setting.align_mask;
    cfg_capture <= setting.capture;
    cfg_data_only <= setting.data_only;
    cfg_value <= setting.value;
    cfg_mask <= setting.mask;
    if (isolated && control_word(setting) != control_word(settings[settings.size() - 1])) -> isolated_write;
    settings.push_back(setting);
    setting_time.push_back($realtime);
  endtask

  task automatic write_control(bit enable, logic [3:0] align_mask, bit capture, bit data_only);
    write(with_control(enable, align_mask, capture, data_only));
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic settle();
    repeat (SETTLE + $urandom_range(2, 12)) @(posedge rx_clk);
    core_cycles($urandom_range(3));
    @(negedge core_clk);
    if (core_busy && rx_rst_n)
      fail($sformatf("core_busy still high at %.3f ns, %.3f ns after the last FILTER_CTRL write",
                     $realtime, ($realtime - setting_time[setting_time.size() - 1]) / 1ns));
  endtask

  // Value and mask compare one byte, and change only once a disable has settled.
  task automatic new_compare_byte();
    setting_t setting;
    int position;
    write_control(1'b0, settings[settings.size() - 1].align_mask, 1'b0, 1'b0);
    settle();
    position = $urandom_range(7);
    setting = settings[settings.size() - 1];
    setting.value = 64'(MARK) << (8 * position);
    setting.mask = 64'hFF << (8 * position);
    write(setting);
    core_cycles($urandom_range(1, 4));
  endtask

  // The same with the value and mask written DISABLE_GAP core_clk cycles after the disable, the least
  // that the filter's contract allows, so that only the enable's own synchronizer stops the compare in time.
  task automatic new_compare_byte_soon();
    setting_t setting;
    int position;
    write_control(1'b0, settings[settings.size() - 1].align_mask, 1'b0, 1'b0);
    core_cycles(DISABLE_GAP - 2);
    position = $urandom_range(7);
    setting = settings[settings.size() - 1];
    setting.value = 64'(MARK) << (8 * position);
    setting.mask = 64'hFF << (8 * position);
    write(setting);
    settle();
  endtask

  // WORD STREAM
  // Words come in blocks of four, of data or of an ordered set. A word is written in most cycles, and
  // each of its bytes is MARK with a probability of 3/8, so that every alignment matches often.
  realtime      edge_time [$];
  logic [95:0]  windows [$];
  logic [1:0]   flags [$];     // compare_write and compare_data_block at the edge
  logic [1:0]   results [$];   // hit and capture_hit after the edge
  int           block_left = 0;
  bit           block_data = 1'b1;
  bit           next_write = 1'b0;
  bit           next_data = 1'b0;

  function automatic logic [31:0] random_word();
    logic [31:0] word;
    for (int k = 0; k < 4; k++) word[8*k +: 8] = ($urandom_range(7) < 3) ? MARK : 8'($urandom);
    return word;
  endfunction

  always @(posedge rx_clk) begin
    edge_time.push_back($realtime);
    windows.push_back(window);
    flags.push_back({compare_write, compare_data_block});
  end

  always @(negedge rx_clk) begin
    results.push_back({hit, capture_hit});
    compare_write <= next_write;
    compare_data_block <= next_data;
    next_write = $urandom_range(99) < 85;
    next_data = 1'b0;
    if (next_write) begin
      if (block_left == 0) begin
        block_left = 4;
        block_data = $urandom_range(2) != 0;
      end
      block_left--;
      next_data = block_data;
      window <= {random_word(), window[95:32]};
    end
  end

  // REFERENCE
  function automatic logic [1:0] expected(setting_t setting, logic [95:0] compared, logic [1:0] word_flags);
    bit match;
    match = 1'b0;
    if (!setting.enable || !word_flags[1] || (setting.data_only && !word_flags[0])) return 2'b00;
    for (int a = 0; a < 4; a++)
      if (setting.align_mask[a] && ((compared[8*a +: 64] ^ setting.value) & setting.mask) == 64'h0) match = 1'b1;
    return {match, match & setting.capture};
  endfunction

  // CHECKS
  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("MISMATCH %s", message);
  endfunction

  // HANDSHAKE BUSY
  // After a write that changes FILTER_CTRL with the handshake idle, the word is launched at the next
  // core_clk edge, seen by the rx side at the third rx_clk edge after that at the earliest, and its
  // acknowledge returns at the second core_clk edge after that. core_busy must be high at each core_clk
  // edge up to and including that one.
  event    isolated_write;
  bit      busy_due = 1'b0;
  realtime busy_write_time;
  int      busy_windows = 0;
  int      core_edges = 0;
  int      passed_edges = 0;

  always @(isolated_write) begin
    busy_write_time = $realtime;
    @(negedge core_clk);
    busy_due = 1'b1;
    @(posedge core_clk);
    repeat (3) @(posedge rx_clk);
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    busy_due = 1'b0;
    busy_windows++;
  end

  always @(posedge core_clk) begin
    if (!rx_rst_n && !core_busy) fail($sformatf("core_busy low at %.3f ns with core_rst_n low", $realtime));
    if (busy_due && !core_busy)
      fail($sformatf("core_busy low at %.3f ns, %.3f ns after the FILTER_CTRL write at %.3f ns, before the acknowledge can have returned",
                     $realtime, ($realtime - busy_write_time) / 1ns, busy_write_time));
    if (gating) core_edges++;
  end

  always @(posedge handshake_clk) begin
    if (gating) passed_edges++;
  end

  // Word n is compared at edge n with its flags at edge n + 1, and its result shows after edge n + latency.
  function automatic int find_latency(int first, int last, setting_t setting);
    int found;
    int hits;
    found = -1;
    for (int latency = 1; latency <= 4; latency++) begin
      int wrong;
      wrong = 0;
      hits = 0;
      for (int n = first; n <= last; n++) begin
        if (results[n + latency] != expected(setting, windows[n], flags[n + 1])) wrong++;
        hits += results[n + latency][1];
      end
      if (wrong == 0) begin
        if (found >= 0) fail($sformatf("latencies %0d and %0d both fit the first stretch", found, latency));
        found = latency;
      end
    end
    if (found < 0) fail("no latency of 1 to 4 rx_clk cycles fits the first stretch with one setting");
    else if (hits < 50) fail($sformatf("only %0d hits in the first stretch", hits));
    return found;
  endfunction

  function automatic string candidates_text(int low, int high, logic [95:0] compared, logic [1:0] word_flags);
    string text;
    text = $sformatf("FILTER_CTRL %02h gives %02b", control_word(settings[low]), expected(settings[low], compared, word_flags));
    for (int i = low + 1; i <= high; i++)
      text = {text, $sformatf(", FILTER_CTRL %02h gives %02b", control_word(settings[i]),
                              expected(settings[i], compared, word_flags))};
    return text;
  endfunction

  function automatic void check_words(int first, int latency);
    int low;
    int high;
    int floor;
    int told_apart;
    int words;
    low = 0;
    high = 0;
    floor = 0;
    told_apart = 0;
    words = 0;
    for (int n = first; n + latency < results.size() && n + 1 < flags.size(); n++) begin
      logic [1:0] got;
      int chosen;
      bit differ;
      while (low + 1 < settings.size() && setting_time[low + 1] <= edge_time[n - SETTLE]) low++;
      while (high + 1 < settings.size() && setting_time[high + 1] < edge_time[n + latency]) high++;
      if (floor < low) floor = low;
      got = results[n + latency];
      words++;
      chosen = -1;
      differ = 1'b0;
      for (int i = low; i <= high; i++)
        if (expected(settings[i], windows[n], flags[n + 1]) != expected(settings[low], windows[n], flags[n + 1])) differ = 1'b1;
      for (int i = floor; i <= high && chosen < 0; i++)
        if (expected(settings[i], windows[n], flags[n + 1]) == got) chosen = i;
      if (chosen < 0) begin
        string note;
        note = floor > low ? " (an earlier word met a newer setting)" : "";
        fail($sformatf("word at %.3f ns (written %0d, data block %0d): hit and capture_hit %02b, where %s%s",
                       edge_time[n] / 1ns, flags[n + 1][1], flags[n + 1][0], got,
                       candidates_text(floor, high, windows[n], flags[n + 1]), note));
      end else begin
        checks++;
        floor = chosen;
      end
      if (differ) told_apart++;
    end
    $display("%0d settings written, %0d words checked, %0d of them while settings that give them different results were crossing",
             settings.size() - 1, words, told_apart);
  endfunction

  // SEQUENCE
  initial begin
    int first;
    int latency;
    setting_t calibration;
    settings.push_back('0);
    setting_time.push_back(0);
    new_compare_byte();
    repeat (4) @(posedge rx_clk);
    @(negedge rx_clk);
    rx_rst_n = 1'b1;

    // one setting, for the latency
    write_control(1'b1, 4'b0101, 1'b1, 1'b0);
    calibration = settings[settings.size() - 1];
    repeat (SETTLE) @(posedge rx_clk);
    first = edge_time.size();
    repeat (CALIBRATION) @(posedge rx_clk);

    for (int round = 0; round < ROUNDS; round++) begin
      if (round == ROUNDS / 2) begin
        @(negedge core_clk);
        $display("%0d of %0d core_clk edges passed the root gate, %0d writes checked for core_busy",
                 passed_edges, core_edges, busy_windows);
        gating = 1'b0;
      end

      // the change of the fault report, both ways
      write_control(1'b1, 4'b0001, 1'b0, 1'b1);
      settle();
      write_control(1'b1, 4'b1000, 1'b1, 1'b0);
      settle();
      write_control(1'b1, 4'b0001, 1'b0, 1'b1);
      settle();

      // enable set and cleared together with the other fields
      write_control(1'b0, 4'b1000, 1'b1, 1'b0);
      settle();
      write_control(1'b1, 4'b0001, 1'b0, 1'b1);
      settle();
      write_control(1'b0, 4'b0110, 1'b0, 1'b1);
      settle();
      write_control(1'b1, 4'b1000, 1'b1, 1'b0);
      settle();

      // a second write soon after the first
      write_control(1'b1, 4'b0001, 1'b0, 1'b1);
      core_cycles($urandom_range(4, 12));
      write_control(1'b1, 4'b0110, 1'b1, 1'b1);
      settle();

      // random fields at random spacing
      repeat (4) begin
        write_control($urandom_range(3) != 0, 4'($urandom), 1'($urandom), 1'($urandom));
        core_cycles($urandom_range(4, 40));
      end
      settle();

      new_compare_byte();
      write_control(1'b1, 4'b1111, 1'b1, 1'b0);
      settle();
      new_compare_byte_soon();
    end
    settle();
    repeat (8) @(posedge rx_clk);

    latency = find_latency(first, first + CALIBRATION - 8, calibration);
    if (latency > 0) check_words(first + CALIBRATION, latency);
    $display("%0d writes checked for core_busy in both halves", busy_windows);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 10000 && busy_windows > 1000 && core_edges > 2 * passed_edges)
      $display("UNIT PASS lane_filter");
    else
      $display("UNIT FAIL lane_filter");
    $finish;
  end

endmodule
