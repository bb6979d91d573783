// Module bench of lane_eb alone, with its macro model and the link reset synchronizers of lta_lane
// (make bench-units).
//
// Contract tested, from the Isaac-LTA interface (sections Elastic buffer, Lane tag and Resets) and
// specification (section Resets): words leave in the order offered, each at most once. A word offered
// while either side is in reset is dropped, and so is a word that finds the buffer full. A word that
// follows a dropped word carries the drop tag bit, and a word carries the errored bit when in_errored was
// high at its own edge or at an edge after the previous written word. A reset of either side clears the
// buffer, so no word accepted before a reset leaves after it, and every word offered while both sides are
// out of reset and the buffer has room is delivered.
//
// The buffer's resets come from the AND of the raw resets through two lta_reset_sync instances, as in
// lta_lane. A side counts as in reset while its status output is low, from the raw assertion to the
// second edge of its own clock after the raw release, which is the release that the specification gives.
// Words offered while the write side itself is in reset are cleared with the buffer and need not set the
// drop bit. The interface does not say, and lta_lane offers none then, since the link reset clears the
// lane enable. The rx root gate is taken as open, so write_clk is rx_clk.
//
// The end of a lock (in_lock_end, in a cycle without a word) is a break entry, tag bits 25 and 24 set, read
// after every word written before it and before every word after it. A lock end that is not written, with
// the buffer full or the read side not ready, sets bit 24 of the next written word instead. A break entry
// leaves the drop and errored flags pending for the next word. Lock ends without a written word between
// them may share one entry.
module lane_eb_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam int DEPTH = 64;
  localparam int SHOWN_ERRORS = 10;
  localparam realtime GEN3_HALF = 0.7757ns;
  localparam realtime GEN2_HALF = 1.5515ns;
  localparam realtime CORE_HALF = 0.4444ns;

  // CLOCKS
  // Edges fall on whole picoseconds and reset changes half way between, so that no reset changes in the
  // time step of an edge, where the order of the two would be the simulator's choice.
  logic    rx_clk = 1'b0;
  logic    core_clk = 1'b0;
  bit      rx_run = 1'b1;
  bit      core_run = 1'b1;
  realtime rx_half = GEN3_HALF;
  realtime core_half = CORE_HALF;

  function automatic realtime whole_ps(realtime span);
    return $rtoi(span / 1ps + 0.5) * 1ps;
  endfunction

  always begin
    wait (rx_run);
    #(whole_ps(rx_half)) rx_clk = 1'b1;
    #(whole_ps(rx_half)) rx_clk = 1'b0;
  end

  always begin
    wait (core_run);
    #(whole_ps(core_half)) core_clk = 1'b1;
    #(whole_ps(core_half)) core_clk = 1'b0;
  end

  // RESETS
  logic rx_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_raw_rst_n;
  logic rx_link_rst_n;
  logic rx_link_status_n;
  logic core_link_rst_n;
  logic core_link_status_n;
  logic write_rst_n;
  logic read_rst_n;

  assign link_raw_rst_n = rx_rst_n & core_rst_n;
  assign write_rst_n = rx_link_rst_n & rx_link_status_n;
  assign read_rst_n = core_link_rst_n & core_link_status_n;

  lta_reset_sync u_rx_link_reset (
    .clk         (rx_clk),
    .raw_rst_n   (link_raw_rst_n),
    .test_mode   (1'b0),
    .rst_n       (rx_link_rst_n),
    .async_rst_n (rx_link_status_n)
  );

  lta_reset_sync u_core_link_reset (
    .clk         (core_clk),
    .raw_rst_n   (link_raw_rst_n),
    .test_mode   (1'b0),
    .rst_n       (core_link_rst_n),
    .async_rst_n (core_link_status_n)
  );

  // CORE ROOT GATE
  // As lane_status opens it: while the read side is in reset and four cycles after, while the buffer is
  // not empty, and two cycles after a read.
  logic       core_clk_gated;
  logic       core_gate_enable;
  logic [2:0] wake_count;
  logic [1:0] drain_count;
  logic       read_enable;
  logic       empty;

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      wake_count <= 3'd4;
      drain_count <= 2'd0;
    end else begin
      wake_count <= wake_count - {2'd0, wake_count != 3'd0};
      drain_count <= read_enable ? 2'd2 : drain_count - {1'b0, drain_count != 2'd0};
    end
  end

  assign core_gate_enable = ~read_rst_n | (wake_count != 3'd0) | (drain_count != 2'd0) | ~empty;

  lta_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_gate_enable),
    .test_enable (1'b0),
    .gated_clk   (core_clk_gated)
  );

  // DUT
  logic        in_write = 1'b0;
  logic [31:0] in_data = '0;
  logic [21:0] in_tag = '0;
  logic        in_errored = 1'b0;
  logic        in_lock_end = 1'b0;
  logic        out_valid;
  logic [31:0] out_data;
  logic [25:0] out_tag;

  lane_eb dut (
    .write_clk      (rx_clk),
    .write_rst_n    (write_rst_n),
    .write_status_n (rx_link_status_n),
    .in_write       (in_write),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .in_errored     (in_errored),
    .in_lock_end    (in_lock_end),
    .read_clk       (core_clk),
    .read_clk_gated (core_clk_gated),
    .read_rst_n     (read_rst_n),
    .read_status_n  (core_link_status_n),
    .read_enable    (read_enable),
    .empty          (empty),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_tag        (out_tag)
  );

  // WORD STREAM
  // A word carries its sequence number as data, below 2^31. Cycles without a word put a value with bit 31
  // set on in_data, so that a word never offered shows as such. A lock end is followed by a gap without
  // words, for the relock, of up to 40 cycles and in a quarter of cases none.
  typedef struct {
    int          edge_index;
    int          epoch;
    logic [21:0] tag;
  } offer_t;

  typedef struct {
    int edge_index;
    int epoch;
  } lock_end_t;

  offer_t    offers [$];
  lock_end_t lock_ends [$];
  realtime   edge_time [$];
  bit        write_out [$];        // write_rst_n high at the edge
  bit        read_out [$];         // read side's status high at the edge
  bit        read_held [$];        // read_rst_n low at the edge
  int        errored_prefix [$];   // edges up to this one with in_errored and write_rst_n high
  int        release_edge [$];     // per epoch, first edge with write_rst_n high
  realtime   read_time [$];        // reads of the current epoch
  int        epoch = 0;
  bit        streaming = 1'b1;
  int        write_percent = 90;
  int        errored_percent = 4;
  int        lock_end_permille = 4;
  int        relock_left = 0;

  initial release_edge.push_back(-1);

  always @(negedge link_raw_rst_n) begin
    epoch++;
    release_edge.push_back(-1);
    read_time.delete();
  end

  always @(negedge rx_clk) begin
    bit lock_end;
    lock_end = streaming && $urandom_range(999) < lock_end_permille;
    in_lock_end <= lock_end;
    if (lock_end) begin
      relock_left = $urandom_range(3) == 0 ? 0 : $urandom_range(1, 40);
    end else if (relock_left > 0) begin
      relock_left--;
    end
    if (!lock_end && relock_left == 0 && streaming && $urandom_range(99) < write_percent) begin
      in_write <= 1'b1;
      in_data <= 32'(offers.size());
      in_tag <= 22'($urandom);
      offers.push_back('{edge_index: -1, epoch: -1, tag: '0});
    end else begin
      in_write <= 1'b0;
      in_data <= 32'h8000_0000 | 32'($urandom);
      in_tag <= 22'($urandom);
    end
    in_errored <= streaming && $urandom_range(99) < errored_percent;
  end

  // Each word is recorded at the edge that offers it, with the values the buffer sees before that edge.
  always @(posedge rx_clk) begin
    int index;
    index = edge_time.size();
    edge_time.push_back($realtime);
    write_out.push_back(write_rst_n);
    read_out.push_back(core_link_status_n);
    read_held.push_back(!read_rst_n);
    errored_prefix.push_back((index > 0 ? errored_prefix[index - 1] : 0) + int'(write_rst_n && in_errored));
    if (write_rst_n && release_edge[epoch] < 0) release_edge[epoch] = index;
    if (in_write) begin
      offers[in_data].edge_index = index;
      offers[in_data].epoch = epoch;
      offers[in_data].tag = in_tag;
    end
    if (in_lock_end) lock_ends.push_back('{edge_index: index, epoch: epoch});
  end

  always @(posedge core_clk) begin
    if (read_rst_n && read_enable) read_time.push_back($realtime);
  end

  // CHECKS
  int errors = 0;
  int checks = 0;
  int delivered = 0;
  int delivered_in_epoch = 0;
  int last_seq = -1;
  int last_epoch = -1;
  int drops_in_reset = 0;
  int drops_full = 0;
  int drop_bits = 0;
  int errored_bits = 0;
  int early_words = 0;
  int item_epoch = -1;
  int covered_edge = -1;          // lock ends up to this edge are accounted for
  int entries_since_word = 0;
  int lock_next = 0;
  int break_entries = 0;
  int breaks_carried = 0;
  int carried_full = 0;
  int carried_not_ready = 0;
  int drops_across_break = 0;
  int errored_across_break = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("[%.3f ns] MISMATCH %s", $realtime, message);
  endfunction

  function automatic int reads_before(realtime moment);
    int low;
    int high;
    low = 0;
    high = read_time.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (read_time[middle] < moment) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  // A word not delivered between two delivered words of one epoch, or before the first one after the
  // write side's release, must have been dropped for one of two reasons. Either the read side's status or
  // write_rst_n was low at its edge or one of the three before it (two for the synchronizer, one of
  // margin). Or the words accepted before it since the reset, less the reads made before the third edge
  // before it, fill the buffer (two edges for the Gray read pointer's synchronizer, one of margin).
  // The same holds for a lock end that was not written as an entry.
  typedef enum {UNEXPLAINED, NOT_READY, FULL} skip_reason_t;

  function automatic skip_reason_t skip_reason(int edge_index, int accepted);
    for (int e = edge_index - 3; e <= edge_index; e++)
      if (e < 0 || !write_out[e] || !read_out[e]) return NOT_READY;
    if (edge_index >= 3 && accepted - reads_before(edge_time[edge_index - 3]) >= DEPTH) return FULL;
    return UNEXPLAINED;
  endfunction

  function automatic void check_skipped(int seq, int accepted);
    int edge_index;
    skip_reason_t reason;
    edge_index = offers[seq].edge_index;
    reason = skip_reason(edge_index, accepted);
    if (reason == NOT_READY) begin
      drops_in_reset++;
    end else if (reason == FULL) begin
      drops_full++;
    end else begin
      fail($sformatf("word %0d offered at %.3f ns dropped with both sides out of reset and %0d of %0d entries in use",
                     seq, edge_time[edge_index] / 1ns, accepted - reads_before(edge_time[edge_index]), DEPTH));
    end
  endfunction

  // BREAKS
  // Lock ends of one epoch after edge low_edge and before edge high_edge, offered with write_rst_n high
  function automatic int lock_ends_between(int of_epoch, int low_edge, int high_edge, output int last_edge);
    int count;
    while (lock_next < lock_ends.size() && lock_ends[lock_next].epoch < of_epoch) lock_next++;
    count = 0;
    last_edge = -1;
    for (int i = lock_next; i < lock_ends.size() && lock_ends[i].epoch == of_epoch; i++) begin
      if (lock_ends[i].edge_index >= high_edge) break;
      if (lock_ends[i].edge_index > low_edge && write_out[lock_ends[i].edge_index]) begin
        count++;
        last_edge = lock_ends[i].edge_index;
      end
    end
    return count;
  endfunction

  // Entries read after the last word of an epoch, up to its reset or the end of the run. A lock end after
  // that word which is not read as an entry by the end of the run must still be pending, unwritten.
  function automatic void check_trailing_breaks(int of_epoch, bit run_end);
    int open;
    int last_edge;
    open = lock_ends_between(of_epoch, covered_edge, edge_time.size(), last_edge);
    if (entries_since_word > open)
      fail($sformatf("%0d break entries read after the last word of a reset period, for %0d lock ends",
                     entries_since_word, open));
    if (run_end && open > 0 && entries_since_word == 0 && skip_reason(last_edge, delivered_in_epoch) == UNEXPLAINED)
      fail($sformatf("lock end at %.3f ns, after the last word, never read as a break entry", edge_time[last_edge] / 1ns));
  endfunction

  function automatic void start_item();
    if (item_epoch == epoch) return;
    if (item_epoch >= 0) check_trailing_breaks(item_epoch, 1'b0);
    item_epoch = epoch;
    delivered_in_epoch = 0;
    covered_edge = -1;
    entries_since_word = 0;
  endfunction

  function automatic void check_entry(logic [25:0] tag);
    int open;
    int last_edge;
    start_item();
    checks++;
    if (!tag[24]) fail($sformatf("entry without a word read with the break bit clear (tag %07h)", tag));
    open = lock_ends_between(epoch, covered_edge, edge_time.size(), last_edge);
    if (entries_since_word >= open)
      fail($sformatf("break entry read with %0d lock ends offered since the last word, and %0d entries read for them already",
                     open, entries_since_word));
    entries_since_word++;
    break_entries++;
    delivered_in_epoch++;
  endfunction

  // The last of a word's lock ends was either written as an entry, and the word has no break bit, or
  // not written, and the word carries it. Lock ends before the last may share an entry with a later one,
  // so for them only the number of entries is bounded.
  function automatic void check_word_breaks(int seq, bit break_bit, int first, int errored_from);
    int open;
    int last_edge;
    int word_edge;
    string place;
    word_edge = offers[seq].edge_index;
    open = lock_ends_between(epoch, covered_edge, word_edge, last_edge);
    place = $sformatf("word %0d offered at %.3f ns", seq, edge_time[word_edge] / 1ns);
    if (open == 0) begin
      if (entries_since_word > 0)
        fail($sformatf("%0d break entries read before %s, with no lock end offered since the word before it",
                       entries_since_word, place));
      if (break_bit) fail($sformatf("%s carries the break bit, with no lock end offered since the word before it", place));
    end else if (break_bit) begin
      breaks_carried++;
      case (skip_reason(last_edge, delivered_in_epoch))
        NOT_READY: carried_not_ready++;
        FULL: carried_full++;
        default: fail($sformatf("lock end at %.3f ns not written with both sides out of reset and %0d of %0d entries in use; %s carries its break",
                                edge_time[last_edge] / 1ns, delivered_in_epoch - reads_before(edge_time[last_edge]), DEPTH, place));
      endcase
      if (entries_since_word >= open)
        fail($sformatf("%0d break entries read for %0d lock ends before %s, which also carries the break bit",
                       entries_since_word, open, place));
    end else if (entries_since_word == 0) begin
      fail($sformatf("%s read after the lock end at %.3f ns with neither a break entry before it nor the break bit",
                     place, edge_time[last_edge] / 1ns));
    end else if (entries_since_word > open) begin
      fail($sformatf("%0d break entries read for %0d lock ends before %s", entries_since_word, open, place));
    end else begin
      for (int s = first; s < seq; s++) begin
        if (offers[s].edge_index < last_edge) begin
          drops_across_break++;
          break;
        end
      end
      if (errored_prefix[last_edge] - (errored_from > 0 ? errored_prefix[errored_from - 1] : 0) > 0) errored_across_break++;
    end
    covered_edge = word_edge;
    entries_since_word = 0;
  endfunction

  function automatic void check_word(logic [31:0] data, logic [25:0] tag);
    int seq;
    int first;
    int errored_from;
    bit want_drop;
    bit want_errored;
    start_item();
    checks++;
    if (data[31] || int'(data) >= offers.size() || offers[data].edge_index < 0) begin
      fail($sformatf("word %08h (tag %07h) delivered, never offered", data, tag));
      return;
    end
    seq = int'(data);
    if (seq <= last_seq) begin
      fail($sformatf("word %0d (offered at %.3f ns) delivered after word %0d", seq,
                     edge_time[offers[seq].edge_index] / 1ns, last_seq));
      return;
    end
    if (offers[seq].epoch != epoch) begin
      fail($sformatf("word %0d offered at %.3f ns delivered after a reset at a later time", seq,
                     edge_time[offers[seq].edge_index] / 1ns));
    end else if (!write_out[offers[seq].edge_index] || !read_out[offers[seq].edge_index]) begin
      fail($sformatf("word %0d offered at %.3f ns, with write_rst_n %0d and the read side's status %0d, delivered",
                     seq, edge_time[offers[seq].edge_index] / 1ns, write_out[offers[seq].edge_index],
                     read_out[offers[seq].edge_index]));
    end

    // words dropped since the previous written word, and the edges whose in_errored it carries
    if (last_epoch == epoch && last_seq >= 0) begin
      first = last_seq + 1;
      errored_from = offers[last_seq].edge_index + 1;
    end else begin
      first = seq;
      while (first > 0 && offers[first - 1].epoch == epoch && write_out[offers[first - 1].edge_index]) first--;
      errored_from = release_edge[epoch];
    end
    for (int s = first; s < seq; s++) check_skipped(s, delivered_in_epoch);
    want_drop = first < seq;
    want_errored = errored_prefix[offers[seq].edge_index] - (errored_from > 0 ? errored_prefix[errored_from - 1] : 0) > 0;
    if (tag[23:0] !== {want_drop, want_errored, offers[seq].tag})
      fail($sformatf("word %0d offered at %.3f ns: tag %06h, expected %06h (%0d words dropped before it since the last written word)",
                     seq, edge_time[offers[seq].edge_index] / 1ns, tag[23:0], {want_drop, want_errored, offers[seq].tag},
                     seq - first));
    check_word_breaks(seq, tag[24], first, errored_from);
    early_words += int'(read_held[offers[seq].edge_index]);
    drop_bits += int'(tag[23]);
    errored_bits += int'(tag[22]);
    last_seq = seq;
    last_epoch = epoch;
    delivered++;
    delivered_in_epoch++;
  endfunction

  // A word leaves at the gated edge after the read, where lane_out takes it.
  always @(posedge core_clk_gated) begin
    if (read_rst_n && out_valid) begin
      if (out_tag[25]) check_entry(out_tag);
      else check_word(out_data, out_tag);
    end
  end

  // SCENARIO STEPS
  task automatic rx_cycles(int count);
    repeat (count) @(posedge rx_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_time(int low_ps, int high_ps);
    #($urandom_range(low_ps, high_ps) * 1ps);
  endtask

  // A reset written here acts only at the simulator's next time step with an event, so each change is
  // followed by a 100 fs step, which is also off the grid of edges.
  task automatic off_edge_grid();
    longint tenths;
    tenths = longint'($realtime / 100fs);
    #(((15 - tenths % 10) % 10) * 100fs);
  endtask

  // Either raw reset or both, from a fraction of a cycle to 60 ns.
  task automatic assert_reset();
    off_edge_grid();
    case ($urandom_range(2))
      0: rx_rst_n = 1'b0;
      1: core_rst_n = 1'b0;
      default: begin
        rx_rst_n = 1'b0;
        core_rst_n = 1'b0;
      end
    endcase
    #100fs;
  endtask

  task automatic release_reset();
    off_edge_grid();
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #100fs;
  endtask

  task automatic reset_pulse();
    assert_reset();
    if ($urandom_range(3) == 0) wait_time(50, 2000);
    else wait_time(2000, 60000);
    release_reset();
  endtask

  task automatic stop_core();
    core_run = 1'b0;
    #(2 * core_half + 10ps);
  endtask

  task automatic stop_rx();
    rx_run = 1'b0;
    #(2 * rx_half + 10ps);
  endtask

  task automatic resets_while_streaming(int rounds);
    repeat (rounds) begin
      wait_time(30000, 600000);
      reset_pulse();
    end
    wait_time(100000, 300000);
  endtask

  // core_clk stopped before the reset, in it, or within five cycles after its release, and kept stopped
  // while the write side leaves reset and words stream
  task automatic core_stopped_through_release(int rounds);
    repeat (rounds) begin
      wait_time(20000, 300000);
      case ($urandom_range(2))
        0: begin
          stop_core();
          reset_pulse();
        end
        1: begin
          assert_reset();
          wait_time(100, 20000);
          stop_core();
          wait_time(100, 20000);
          release_reset();
        end
        default: begin
          reset_pulse();
          core_cycles($urandom_range(0, 5));
          wait_time(0, 800);
          stop_core();
        end
      endcase
      rx_cycles($urandom_range(5, 300));
      core_run = 1'b1;
    end
    wait_time(100000, 300000);
  endtask

  // the same with rx_clk stopped, so the read side leaves reset first
  task automatic rx_stopped_through_release(int rounds);
    repeat (rounds) begin
      wait_time(20000, 300000);
      if ($urandom_range(1)) begin
        stop_rx();
        reset_pulse();
      end else begin
        assert_reset();
        wait_time(100, 20000);
        stop_rx();
        wait_time(100, 20000);
        release_reset();
      end
      core_cycles($urandom_range(5, 300));
      rx_run = 1'b1;
    end
    wait_time(100000, 300000);
  endtask

  // core_clk stopped with both sides out of reset, so the buffer fills
  task automatic core_stopped_running(int rounds);
    repeat (rounds) begin
      wait_time(20000, 300000);
      stop_core();
      rx_cycles($urandom_range(20, 200));
      core_run = 1'b1;
    end
    wait_time(100000, 300000);
  endtask

  // SEQUENCE
  initial begin
    int trailing;
    int exposed;
    wait_time(5000, 9000);
    release_reset();
    wait_time(2000000, 2000000);

    // Gen3 against core_clk
    resets_while_streaming(120);
    core_stopped_through_release(180);
    rx_stopped_through_release(90);
    core_stopped_running(60);

    // Gen2, every cycle written
    rx_half = GEN2_HALF;
    write_percent = 100;
    resets_while_streaming(60);
    core_stopped_through_release(90);

    // core_clk slower than rx_clk, the buffer overflowing, and lock ends often meeting it full
    rx_half = GEN3_HALF;
    core_half = 2.5ns;
    write_percent = 95;
    lock_end_permille = 20;
    resets_while_streaming(60);
    core_stopped_through_release(90);
    rx_stopped_through_release(30);
    lock_end_permille = 4;

    // rx_clk faster than core_clk
    rx_half = 0.3ns;
    core_half = CORE_HALF;
    write_percent = 80;
    resets_while_streaming(60);
    core_stopped_through_release(90);
    rx_stopped_through_release(30);

    // streaming ends and the buffer drains
    rx_half = GEN3_HALF;
    write_percent = 90;
    wait_time(500000, 500000);
    streaming = 1'b0;
    wait_time(500000, 500000);

    trailing = 0;
    for (int s = last_seq + 1; s < offers.size(); s++) begin
      if (offers[s].epoch == epoch && write_out[offers[s].edge_index]) begin
        check_skipped(s, delivered_in_epoch);
        trailing++;
      end
    end

    start_item();
    check_trailing_breaks(epoch, 1'b1);

    exposed = 0;
    foreach (offers[s]) if (offers[s].edge_index >= 0 && write_out[offers[s].edge_index] && !read_out[offers[s].edge_index]) exposed++;

    $display("%0d words offered in %0d resets, %0d delivered (%0d with the drop bit, %0d with the errored bit)",
             offers.size(), epoch, delivered, drop_bits, errored_bits);
    $display("%0d dropped with a side in reset, %0d dropped on a full buffer, %0d lost to a reset or offered in one",
             drops_in_reset, drops_full, offers.size() - delivered - drops_in_reset - drops_full);
    $display("%0d words offered with the write side out of reset and the read side in reset, %0d checked after the last delivered",
             exposed, trailing);
    $display("%0d delivered words were offered after the read side's status release and before read_rst_n rose",
             early_words);
    $display("%0d lock ends, %0d read as break entries, %0d carried by the next word (%0d on a full buffer, %0d with a side not ready)",
             lock_ends.size(), break_entries, breaks_carried, carried_full, carried_not_ready);
    $display("%0d words read after a break entry with a drop before its lock end, %0d with an errored edge before it",
             drops_across_break, errored_across_break);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && delivered > 50000 && drops_in_reset > 2000 && drops_full > 2000 && exposed > 2000 && drop_bits > 100
        && errored_bits > 1000 && break_entries > 200 && carried_full > 10 && carried_not_ready > 10
        && drops_across_break > 5 && errored_across_break > 10)
      $display("UNIT PASS lane_eb");
    else
      $display("UNIT FAIL lane_eb");
    $finish;
  end

endmodule
