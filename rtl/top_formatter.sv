// Trace record formatter: record sources, arbitration, drop accounting and the trace FIFO.
module top_formatter
  import lta_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n_raw,
  input  logic         trace_rst_n_raw,
  input  logic         test_mode,
  input  logic [47:0]  timestamp,
  input  logic [3:0]   record_ctrl,
  input  logic [7:0]   lane_valid,
  input  logic [255:0] lane_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] lane_tag,       // os_code and errored are used
  input  logic [63:0]  lane_event,     // ordered-set pulses are used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   pair_valid,
  input  logic [127:0] pair_data_a,
  input  logic [127:0] pair_data_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0]  pair_tag_a,     // capture and capture_index are used
  input  logic [55:0]  pair_tag_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   link_change,
  input  logic [15:0]  link_state,
  input  logic [15:0]  link_old_state,
  input  logic         trigger_pulse,
  input  logic [7:0]   trigger_state,
  input  logic [7:0]   trigger_next_state,
  input  logic [15:0]  trigger_count,
  input  logic         drops_clear,
  output logic [31:0]  record_drops,
  output logic         busy,
  input  logic         trace_clk,
  output logic [127:0] trace_data,
  output logic         trace_valid,
  input  logic         trace_ready
);

  localparam int GROUP_SIZE = 12;
  localparam int SOURCES = 2 * GROUP_SIZE;   // ordinary sources
  localparam int DROP_BITS = SOURCES + 1;    // and the trigger queue

  // Fixed latency of top_deskew from the trailing word at the top input
  // register to out_valid. Capture records subtract it from the timestamp.
  localparam int DESKEW_LATENCY = 10;

  // Trace FIFO levels, in records
  localparam int FIFO_DEPTH = 128;
  localparam int ORDINARY_LIMIT = FIFO_DEPTH - 2;   // last two entries for trigger records
  localparam int CLOSE_LEVEL = 96;                  // an open gap closes at or below this

  // Cycles from a drop to the counters that hold it
  localparam int COUNT_LATENCY = 4;

  // Deskew tag fields
  localparam int DTAG_CAPTURE = 6;
  localparam int DTAG_CAPTURE_IDX_LSB = 7;

  // SOURCE NUMBERING
  // Each group holds lanes 4g to 4g+3, pairs 2g and 2g+1 and link directions
  // 2g and 2g+1.
  function automatic int os_index(input int lane);
    return (lane / 4) * GROUP_SIZE + lane % 4;
  endfunction

  function automatic int errored_index(input int lane);
    return (lane / 4) * GROUP_SIZE + 4 + lane % 4;
  endfunction

  function automatic int capture_index(input int pair);
    return (pair / 2) * GROUP_SIZE + 8 + pair % 2;
  endfunction

  function automatic int link_index(input int pair);
    return (pair / 2) * GROUP_SIZE + 10 + pair % 2;
  endfunction

  // FIFO RESETS
  // Either raw reset clears both sides of the FIFO. The write side runs on
  // the gated clock, so busy holds the gate open while it is in reset. Each
  // side reports itself ready to the other only when both of its reset
  // outputs have released, which is after its pointers have been cleared.
  logic write_rst_n;
  logic write_async_rst_n;
  logic write_ready;
  logic read_ready;
  logic fifo_open;                // both sides out of reset, as seen here

  lta_reset_sync u_write_reset (
    .clk         (clk),
    .raw_rst_n   (core_rst_n_raw & trace_rst_n_raw),
    .test_mode   (test_mode),
    .rst_n       (write_rst_n),
    .async_rst_n (write_async_rst_n)
  );

  assign write_ready = write_rst_n & write_async_rst_n;

  lta_sync #(
    .WIDTH (1)
  ) u_read_ready_sync (
    .clk   (clk),
    .rst_n (write_rst_n),
    .d     (read_ready),
    .q     (fifo_open)
  );

  // CAPTURE TIMESTAMP
  // timestamp - DESKEW_LATENCY, registered. The count advances by one in every
  // core_clk cycle, so the borrow out of the low byte takes the upper part
  // held from the cycle before the last wrap instead of a 40-bit subtractor.
  // That cycle lies within the deskew latency of any capture record, so the
  // clock has run through it.
  localparam logic [7:0] CAPTURE_OFFSET = 8'(DESKEW_LATENCY - 1);

  logic [39:0] high_before_wrap;
  logic [47:0] capture_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_before_wrap <= '0;
      capture_time <= '0;
    end else begin
      if (timestamp[7:0] == 8'hFF) begin
        high_before_wrap <= timestamp[47:8];
      end
      capture_time[7:0] <= timestamp[7:0] - CAPTURE_OFFSET;
      capture_time[47:8] <= (timestamp[7:0] < CAPTURE_OFFSET) ? high_before_wrap : timestamp[47:8];
    end
  end

  // NEW RECORDS
  // Type and source are constants of each source and are added after the
  // holding registers.
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0][127:0] new_record;
  logic [SOURCES-1:0][127:0] source_fields;
  logic capture_a;
  logic capture_b;
  logic [3:0] capture_filter;

  always_comb begin
    request = '0;
    new_record = '0;
    source_fields = '0;
    capture_a = 1'b0;
    capture_b = 1'b0;
    capture_filter = '0;
    for (int n = 0; n < NUM_LANES; n++) begin
      request[os_index(n)] = record_ctrl[1] & lane_valid[n] & (|lane_event[8*n +: 6]);
      new_record[os_index(n)] = {37'd0, lane_data[32*n +: 32], lane_tag[32*n+TAG_OS_CODE_LSB +: 3], 8'd0, timestamp};
      source_fields[os_index(n)] = {72'd0, 4'(n), REC_OS_EVENT, 48'd0};
      request[errored_index(n)] = record_ctrl[3] & lane_valid[n] & lane_tag[32*n+TAG_ERRORED];
      new_record[errored_index(n)] = {80'd0, timestamp};
      source_fields[errored_index(n)] = {72'd0, 4'(n), REC_ERRORED, 48'd0};
    end
    for (int k = 0; k < NUM_PAIRS; k++) begin
      capture_a = pair_tag_a[14*k+DTAG_CAPTURE];
      capture_b = pair_tag_b[14*k+DTAG_CAPTURE];
      capture_filter = capture_a ? pair_tag_a[14*k+DTAG_CAPTURE_IDX_LSB +: 4] : pair_tag_b[14*k+DTAG_CAPTURE_IDX_LSB +: 4];
      request[capture_index(k)] = record_ctrl[0] & pair_valid[k] & (capture_a | capture_b);
      new_record[capture_index(k)] = {2'd0, capture_b, capture_a, capture_filter, pair_data_b[32*k +: 32], pair_data_a[32*k +: 32], 8'd0, capture_time};
      source_fields[capture_index(k)] = {72'd0, 4'(k), REC_CAPTURE, 48'd0};
      request[link_index(k)] = record_ctrl[2] & link_change[k];
      new_record[link_index(k)] = {64'd0, link_old_state[4*k +: 4], link_state[4*k +: 4], 8'd0, timestamp};
      source_fields[link_index(k)] = {72'd0, 4'(k), REC_LINK_STATE, 48'd0};
    end
  end

  // HOLDING REGISTERS
  // A holding register takes a new record in the cycle that its group takes
  // the old one, so one source can pass a record in every cycle.
  logic gap_open;
  logic [SOURCES-1:0] hold_valid;
  logic [SOURCES-1:0][127:0] hold_record;
  logic [SOURCES-1:0][127:0] group_input;
  logic [SOURCES-1:0] take;
  logic [SOURCES-1:0] accept;
  logic [SOURCES-1:0] load;
  logic [SOURCES-1:0] ordinary_drop;

  assign accept = {SOURCES{fifo_open & !gap_open}} & (~hold_valid | take);
  assign load = request & accept;
  assign ordinary_drop = request & ~accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
      hold_record <= '0;
    end else begin
      hold_valid <= load | (hold_valid & ~take);
      for (int i = 0; i < SOURCES; i++) begin
        if (load[i]) begin
          hold_record[i] <= new_record[i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      group_input[i] = hold_record[i] | source_fields[i];
    end
  end

  // ARBITRATION GROUPS
  logic [1:0] group_valid;
  logic [1:0][127:0] group_record;
  logic [1:0] group_pop;

  top_fmt_group #(
    .N (GROUP_SIZE)
  ) u_group0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .hold_valid  (hold_valid[GROUP_SIZE-1:0]),
    .hold_record (group_input[GROUP_SIZE-1:0]),
    .take        (take[GROUP_SIZE-1:0]),
    .head_valid  (group_valid[0]),
    .head_record (group_record[0]),
    .pop         (group_pop[0])
  );

  top_fmt_group #(
    .N (GROUP_SIZE)
  ) u_group1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .hold_valid  (hold_valid[SOURCES-1:GROUP_SIZE]),
    .hold_record (group_input[SOURCES-1:GROUP_SIZE]),
    .take        (take[SOURCES-1:GROUP_SIZE]),
    .head_valid  (group_valid[1]),
    .head_record (group_record[1]),
    .pop         (group_pop[1])
  );

  // TRIGGER QUEUE
  logic [1:0] trigger_waiting;
  logic trigger_write_slot;
  logic trigger_read_slot;
  logic [79:0] trigger_slot [2];  // count, next state, state, timestamp
  logic [79:0] trigger_head;
  logic trigger_pop;
  logic trigger_push;
  logic trigger_lost;

  assign trigger_head = trigger_slot[trigger_read_slot];
  assign trigger_push = trigger_pulse & ((trigger_waiting != 2'd2) | trigger_pop);
  assign trigger_lost = trigger_pulse & !trigger_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_waiting <= '0;
      trigger_write_slot <= 1'b0;
      trigger_read_slot <= 1'b0;
      trigger_slot[0] <= '0;
      trigger_slot[1] <= '0;
    end else begin
      trigger_waiting <= trigger_waiting + 2'(trigger_push) - 2'(trigger_pop);
      if (trigger_push) begin
        trigger_slot[trigger_write_slot] <= {trigger_count, trigger_next_state, trigger_state, timestamp};
        trigger_write_slot <= !trigger_write_slot;
      end
      if (trigger_pop) begin
        trigger_read_slot <= !trigger_read_slot;
      end
    end
  end

  // GAP
  // A lost trigger record is counted like a dropped ordinary record. The
  // time of the first drop is the cycle in which it was dropped, taken one
  // cycle late from a registered copy to keep it off the arbitration path.
  logic [DROP_BITS-1:0] drop_vector;
  logic any_drop;
  logic gap_opened;               // the gap opened in the previous cycle
  logic [47:0] drop_timestamp;    // timestamp of the previous cycle
  logic [47:0] first_drop_time;
  logic close;

  assign drop_vector = {trigger_lost, ordinary_drop};
  assign any_drop = |drop_vector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_open <= 1'b0;
      gap_opened <= 1'b0;
      drop_timestamp <= '0;
      first_drop_time <= '0;
    end else begin
      gap_open <= !close & (gap_open | any_drop);
      gap_opened <= !gap_open & any_drop;
      drop_timestamp <= timestamp;
      if (gap_opened) begin
        first_drop_time <= drop_timestamp;
      end
    end
  end

  // DROP COUNT
  localparam int SLICES = 5;
  localparam int SLICE_BITS = DROP_BITS / SLICES;

  logic [DROP_BITS-1:0] drop_stage;
  logic [SLICES-1:0][2:0] slice_count;
  logic [SLICES-1:0][2:0] slice_sum;
  logic [4:0] drop_count;
  logic [4:0] count_sum;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_sum[s] = '0;
      for (int j = 0; j < SLICE_BITS; j++) begin
        slice_sum[s] = slice_sum[s] + 3'(drop_stage[SLICE_BITS*s+j]);
      end
    end
    count_sum = '0;
    for (int s = 0; s < SLICES; s++) begin
      count_sum = count_sum + 5'(slice_count[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_stage <= '0;
      slice_count <= '0;
      drop_count <= '0;
    end else begin
      drop_stage <= drop_vector;
      slice_count <= slice_sum;
      drop_count <= count_sum;
    end
  end

  // Clear wins over an increment in the same cycle.
  top_fmt_counter #(
    .WIDTH     (32),
    .LOW_WIDTH (8),
    .ADD_WIDTH (5)
  ) u_record_drops (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (drops_clear),
    .add     (drops_clear ? 5'd0 : drop_count),
    .value   (record_drops)
  );

  // FIFO LEVEL
  logic write_enable;
  logic [6:0] write_addr;
  logic [127:0] write_data;
  logic [7:0] write_pointer;      // entries taken, written or reserved
  logic advanced;                 // write_pointer moved at the last edge
  logic [7:0] publish_pointer;    // entries written, as shown to the read side
  logic [7:0] publish_limit;
  logic [7:0] publish_next;
  logic [7:0] write_gray;
  logic [7:0] read_gray;
  logic [7:0] read_gray_sync;
  logic [7:0] read_binary;
  logic [7:0] read_binary_next;
  logic [7:0] occupancy;          // one cycle old, without the entry taken at the last edge
  logic room_trigger;
  logic room_ordinary;
  logic room_close;

  lta_sync #(
    .WIDTH (8)
  ) u_read_gray_sync (
    .clk   (clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  logic read_parity;

  always_comb begin
    read_parity = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      read_parity = read_parity ^ read_gray_sync[i];
      read_binary_next[i] = read_parity;
    end
  end

  // The level counts the entry taken at the last edge, and the read pointer
  // is late, so the level is never below the true one.
  assign room_trigger = advanced ? occupancy < 8'(FIFO_DEPTH - 1) : occupancy < 8'(FIFO_DEPTH);
  assign room_ordinary = advanced ? occupancy < 8'(ORDINARY_LIMIT - 1) : occupancy < 8'(ORDINARY_LIMIT);
  assign room_close = advanced ? occupancy < 8'(CLOSE_LEVEL) : occupancy <= 8'(CLOSE_LEVEL);

  // OVERFLOW RECORD
  // The gap closes in the cycle in which its record wins the selection and
  // takes its FIFO entry, which is the record's time, so the next gap cannot
  // begin before it. Drops up to that cycle reach the gap count COUNT_LATENCY
  // cycles later, and the count then restarts with the next gap. The record
  // is written into its entry once its count is final. Later records go on
  // into the entries behind it.
  logic [COUNT_LATENCY-1:0] close_delay;
  logic count_final;
  logic count_held;               // count final and held, record not yet written
  logic count_ready;
  logic [23:0] gap_count;
  logic [23:0] overflow_count_hold;
  logic [23:0] overflow_count;
  logic [47:0] overflow_first;
  logic [47:0] overflow_time;     // cycle in which the gap closed
  logic overflow_busy;            // gap closed, record not yet written
  logic overflow_reserved;        // entry taken, record not yet written
  logic [7:0] overflow_pointer;
  logic overflow_take;            // the record wins the selection
  logic overflow_direct;          // and is written at once
  logic overflow_reserve;         // or takes its entry for later
  logic fill_hole;                // the reserved entry is written
  logic overflow_written;

  assign count_final = close_delay[COUNT_LATENCY-1];
  assign count_ready = count_final | count_held;
  assign overflow_count = count_final ? gap_count : overflow_count_hold;
  assign overflow_direct = overflow_take & count_ready;
  assign overflow_reserve = overflow_take & !count_ready;
  assign overflow_written = overflow_direct | fill_hole;
  assign close = gap_open & !overflow_busy & fifo_open & room_close & (trigger_waiting == 2'd0);

  top_fmt_counter #(
    .WIDTH     (24),
    .LOW_WIDTH (8),
    .ADD_WIDTH (5)
  ) u_gap_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (count_final),
    .add     (drop_count),
    .value   (gap_count)
  );

  // A FIFO reset loses a reserved entry, so the record takes a new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_delay <= '0;
      count_held <= 1'b0;
      overflow_count_hold <= '0;
      overflow_first <= '0;
      overflow_time <= '0;
      overflow_busy <= 1'b0;
      overflow_reserved <= 1'b0;
      overflow_pointer <= '0;
    end else begin
      close_delay <= {close_delay[COUNT_LATENCY-2:0], close};
      count_held <= count_ready & !overflow_written;
      overflow_busy <= (close | overflow_busy) & !overflow_written;
      overflow_reserved <= (overflow_reserve | overflow_reserved) & !fill_hole & fifo_open;
      if (count_final) begin
        overflow_count_hold <= gap_count;
      end
      if (close) begin
        overflow_time <= timestamp;
      end
      if (close_delay[0]) begin
        overflow_first <= first_drop_time;
      end
      if (overflow_reserve) begin
        overflow_pointer <= write_pointer;
      end
    end
  end

  // RECORD SELECTION
  // The write into a reserved entry comes first, then the trigger queue, the
  // overflow record and the two groups in turn.
  logic ordinary_turn;
  logic last_group;
  logic [1:0] group_ready;
  logic advance;
  logic write_select;
  logic [127:0] trigger_record;
  logic [127:0] overflow_record;
  logic [127:0] selected_record;

  assign fill_hole = fifo_open & overflow_reserved & count_ready;
  assign trigger_pop = fifo_open & !fill_hole & (trigger_waiting != 2'd0) & room_trigger;
  assign overflow_take = close | (fifo_open & !fill_hole & overflow_busy & !overflow_reserved & (trigger_waiting == 2'd0) & room_trigger);

  // ordinary_turn repeats only the terms of overflow_take that it does not
  // already hold, which keeps the group selection shallow.
  assign ordinary_turn = fifo_open & !fill_hole & room_ordinary & (trigger_waiting == 2'd0) & !(overflow_busy & !overflow_reserved) & !(gap_open & !overflow_busy & room_close);
  assign group_ready = group_valid & {2{ordinary_turn}};
  assign group_pop[0] = group_ready[0] & (!group_ready[1] | last_group);
  assign group_pop[1] = group_ready[1] & (!group_ready[0] | !last_group);
  assign advance = trigger_pop | overflow_take | (|group_ready);
  assign write_select = fill_hole | trigger_pop | overflow_direct | (|group_ready);

  assign trigger_record = {40'd0, trigger_head[79:48], 4'd0, REC_TRIGGER, trigger_head[47:0]};
  assign overflow_record = {overflow_first, overflow_count, 4'd0, REC_OVERFLOW, overflow_time};

  always_comb begin
    if (trigger_pop) begin
      selected_record = trigger_record;
    end else if (fill_hole || overflow_direct) begin
      selected_record = overflow_record;
    end else if (group_pop[1]) begin
      selected_record = group_record[1];
    end else begin
      selected_record = group_record[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_group <= 1'b0;
    end else if (|group_pop) begin
      last_group <= group_pop[1];
    end
  end

  // FIFO WRITE SIDE
  // The read side is shown entries one at a time, up to a reserved entry,
  // so that its Gray pointer moves by one bit at a time.
  assign publish_limit = overflow_reserved ? overflow_pointer : write_pointer;
  assign publish_next = publish_pointer + 8'd1;

  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      write_enable <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      write_pointer <= '0;
      advanced <= 1'b0;
      publish_pointer <= '0;
      write_gray <= '0;
      read_binary <= '0;
      occupancy <= '0;
    end else begin
      write_enable <= write_select;
      advanced <= advance;
      if (write_select) begin
        write_addr <= fill_hole ? overflow_pointer[6:0] : write_pointer[6:0];
        write_data <= selected_record;
      end
      if (advance) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (publish_pointer != publish_limit) begin
        publish_pointer <= publish_next;
        write_gray <= publish_next ^ (publish_next >> 1);
      end
      read_binary <= read_binary_next;
      occupancy <= write_pointer - read_binary;
    end
  end

  // TRACE FIFO
  logic ram_read_enable;
  logic [6:0] ram_read_addr;
  logic [127:0] ram_read_data;

  lta_ram_trace u_ram_low (
    .write_clk    (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[63:0]),
    .read_clk     (trace_clk),
    .read_enable  (ram_read_enable),
    .read_addr    (ram_read_addr),
    .read_data    (ram_read_data[63:0])
  );

  lta_ram_trace u_ram_high (
    .write_clk    (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[127:64]),
    .read_clk     (trace_clk),
    .read_enable  (ram_read_enable),
    .read_addr    (ram_read_addr),
    .read_data    (ram_read_data[127:64])
  );

  top_fmt_trace_read u_read (
    .trace_clk       (trace_clk),
    .raw_rst_n       (core_rst_n_raw & trace_rst_n_raw),
    .test_mode       (test_mode),
    .write_gray      (write_gray),
    .write_ready     (write_ready),
    .read_gray       (read_gray),
    .read_ready      (read_ready),
    .ram_read_enable (ram_read_enable),
    .ram_read_addr   (ram_read_addr),
    .ram_read_data   (ram_read_data),
    .trace_data      (trace_data),
    .trace_valid     (trace_valid),
    .trace_ready     (trace_ready)
  );

  // CLOCK GATE HOLD
  assign busy = (|hold_valid) | (|group_valid) | (trigger_waiting != 2'd0) | gap_open | overflow_busy | overflow_reserved | (|close_delay) | (|drop_stage) | (|slice_count) | (drop_count != 5'd0) | write_enable | advanced | (publish_pointer != write_pointer) | (occupancy != 8'd0) | !write_ready;

  // ASSERTIONS
  // Checks start at the first reset, since the state before it is random.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_rst_n && checks_on) begin
      if (publish_pointer != publish_limit) begin
        assert ($countones(write_gray ^ (publish_next ^ (publish_next >> 1))) == 1) else $error("write pointer Gray code moved more than one bit");
      end
      assert (8'(write_pointer - read_binary) <= 8'(FIFO_DEPTH)) else $error("trace FIFO overfilled");
      assert (8'(write_pointer - publish_pointer) <= 8'(FIFO_DEPTH)) else $error("trace FIFO published pointer out of range");
    end
    if (rst_n && checks_on) begin
      assert (trigger_waiting <= 2'd2) else $error("trigger queue above two records");
      if (|group_pop) begin
        assert (room_ordinary) else $error("ordinary record written without room");
        assert (!overflow_take) else $error("ordinary record written in the cycle of an overflow record");
      end
      if (overflow_reserved) begin
        assert (8'(overflow_pointer - publish_pointer) <= 8'(FIFO_DEPTH)) else $error("reserved entry published before it was written");
      end
    end
  end

endmodule
