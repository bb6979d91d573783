// Word-indexed deskew of one bonded lane pair.
module top_deskew
  import lta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        valid_a,
  input  logic [31:0] data_a,
  input  logic [31:0] tag_a,
  input  logic        valid_b,
  input  logic [31:0] data_b,
  input  logic [31:0] tag_b,
  output logic        out_valid,
  output logic [31:0] out_data_a,
  output logic [31:0] out_data_b,
  output logic [13:0] out_tag_a,
  output logic [13:0] out_tag_b,
  output logic        aligned,
  output logic        error_pulse
);

  // A pair leaves 10 cycles after the trailing word reaches the top input
  // register: DELAY cycles in flops, the memory read and the output register.
  // top_formatter takes this latency off the capture timestamp.
  localparam int DELAY = 8;       // trailing lane, core_clk cycles in flops
  localparam int DEPTH = 32;      // store entries
  localparam int TAG_BITS = 12;   // deskew tag bits 11:0, bits 13:12 are reserved
  localparam int WORD_BITS = TAG_BITS + 32;

  // DESKEW TAG AND MARKERS
  logic [TAG_BITS-1:0] short_tag_a;
  logic [TAG_BITS-1:0] short_tag_b;
  logic marker_a;
  logic marker_b;

  assign short_tag_a = {tag_a[TAG_DROP], tag_a[TAG_CAPTURE_IDX_LSB +: 4], tag_a[TAG_CAPTURE], tag_a[TAG_ERRORED], tag_a[TAG_BLOCK_START], tag_a[TAG_OS_WORD], tag_a[TAG_OS_CODE_LSB +: 3]};
  assign short_tag_b = {tag_b[TAG_DROP], tag_b[TAG_CAPTURE_IDX_LSB +: 4], tag_b[TAG_CAPTURE], tag_b[TAG_ERRORED], tag_b[TAG_BLOCK_START], tag_b[TAG_OS_WORD], tag_b[TAG_OS_CODE_LSB +: 3]};
  assign marker_a = valid_a & tag_a[TAG_BLOCK_START] & tag_a[TAG_OS_WORD];
  assign marker_b = valid_b & tag_b[TAG_BLOCK_START] & tag_b[TAG_OS_WORD];

  // LANE ROLES
  logic waiting;                  // leading marker seen, trailing marker not yet
  logic lead_b;                   // lane 2k+1 leads
  logic hunting;
  logic lead_b_now;
  logic lead_valid;
  logic lead_marker;
  logic [WORD_BITS-1:0] lead_word;
  logic trail_valid;
  logic trail_marker;
  logic [WORD_BITS-1:0] trail_word;

  assign hunting = !waiting & !aligned;

  // Lane 2k leads when both markers arrive in the same cycle.
  assign lead_b_now = hunting ? !marker_a : lead_b;

  assign lead_valid = lead_b_now ? valid_b : valid_a;
  assign lead_marker = lead_b_now ? marker_b : marker_a;
  assign lead_word = lead_b_now ? {short_tag_b, data_b} : {short_tag_a, data_a};
  assign trail_valid = lead_b_now ? valid_a : valid_b;
  assign trail_marker = lead_b_now ? marker_a : marker_b;
  assign trail_word = lead_b_now ? {short_tag_a, data_a} : {short_tag_b, data_b};

  // MARKER COMPARE
  logic write_request;
  logic trail_push;
  logic meet;

  assign write_request = enable & (hunting ? lead_marker : lead_valid);
  assign meet = enable & !aligned & trail_marker & (waiting | lead_marker);
  assign trail_push = aligned ? enable & trail_valid : meet;

  // STREAM BREAKS
  // A lane marks a break at its place in its word stream: the break bit,
  // alone or with a word, at the end of a lock or a reset of its elastic
  // buffer, and the drop bit on the word after words dropped at that buffer.
  // Every word written before the break has reached the top by then.
  logic word_break;
  logic stream_break;

  assign word_break = tag_a[TAG_BREAK] | tag_b[TAG_BREAK] | (valid_a & tag_a[TAG_DROP]) | (valid_b & tag_b[TAG_DROP]);
  assign stream_break = !hunting & word_break;

  // STORE OCCUPANCY AND PAIRING ERRORS
  logic [5:0] fill;               // words accepted for the store and not yet read
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic store_write_enable;
  logic [4:0] store_write_addr;
  logic [45:0] store_write_data;
  logic store_read_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] store_read_data;   // bits 45:44 are the reserved tag bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DELAY-1:0] delay_valid;
  logic [WORD_BITS-1:0] delay_word [DELAY];
  logic read_request;
  logic entry_ready;
  logic overrun;
  logic underflow;
  logic pair_error;
  logic flush;
  logic write_accept;

  assign read_request = delay_valid[DELAY-1];

  // The newest accepted word is written one edge after it is accepted, so a
  // fill of one is readable only once that write has gone.
  assign entry_ready = (fill > 6'd1) | ((fill == 6'd1) & !store_write_enable);

  assign overrun = write_request & (fill == 6'(DEPTH));
  assign underflow = read_request & !entry_ready;
  assign pair_error = enable & (overrun | underflow | stream_break);
  assign flush = !enable | pair_error;
  assign write_accept = write_request & !flush;
  assign store_read_enable = enable & read_request & entry_ready;

  // ALIGNMENT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      aligned <= 1'b0;
      lead_b <= 1'b0;
      error_pulse <= 1'b0;
    end else begin
      error_pulse <= pair_error;
      if (flush) begin
        waiting <= 1'b0;
        aligned <= 1'b0;
        lead_b <= 1'b0;
      end else if (hunting && write_request) begin
        waiting <= !meet;
        aligned <= meet;
        lead_b <= lead_b_now;
      end else if (waiting && meet) begin
        waiting <= 1'b0;
        aligned <= 1'b1;
      end
    end
  end

  // LEADING LANE INTO THE STORE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write_enable <= 1'b0;
      store_write_addr <= '0;
      store_write_data <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else if (flush) begin
      store_write_enable <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      store_write_enable <= write_accept;
      if (write_accept) begin
        store_write_addr <= write_pointer;
        store_write_data <= {2'b00, lead_word};
        write_pointer <= write_pointer + 5'd1;
      end
      if (store_read_enable) begin
        read_pointer <= read_pointer + 5'd1;
      end
      fill <= fill + 6'(write_accept) - 6'(store_read_enable);
    end
  end

  lta_ram_deskew u_store (
    .clk          (clk),
    .write_enable (store_write_enable),
    .write_addr   (store_write_addr),
    .write_data   (store_write_data),
    .read_enable  (store_read_enable),
    .read_addr    (read_pointer),
    .read_data    (store_read_data)
  );

  // TRAILING LANE DELAY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else if (flush) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], trail_push};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DELAY; i++) begin
        delay_word[i] <= '0;
      end
    end else begin
      delay_word[0] <= trail_word;
      for (int i = 1; i < DELAY; i++) begin
        delay_word[i] <= delay_word[i-1];
      end
    end
  end

  // PAIR OUTPUT
  logic read_valid;
  logic [WORD_BITS-1:0] read_trail;
  logic [WORD_BITS-1:0] out_lead;

  assign out_lead = store_read_data[WORD_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_trail <= '0;
      out_valid <= 1'b0;
      out_data_a <= '0;
      out_data_b <= '0;
      out_tag_a <= '0;
      out_tag_b <= '0;
    end else begin
      read_valid <= store_read_enable & !flush;
      read_trail <= delay_word[DELAY-1];
      out_valid <= read_valid & !flush;
      if (read_valid) begin
        if (lead_b) begin
          out_data_a <= read_trail[31:0];
          out_tag_a <= {2'b00, read_trail[WORD_BITS-1:32]};
          out_data_b <= out_lead[31:0];
          out_tag_b <= {2'b00, out_lead[WORD_BITS-1:32]};
        end else begin
          out_data_a <= out_lead[31:0];
          out_tag_a <= {2'b00, out_lead[WORD_BITS-1:32]};
          out_data_b <= read_trail[31:0];
          out_tag_b <= {2'b00, read_trail[WORD_BITS-1:32]};
        end
      end
    end
  end

  // ASSERTIONS
  logic markers_met;              // the compare cycle was the previous one
  logic [DEPTH-1:0] entry_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      markers_met <= 1'b0;
      entry_written <= '0;
    end else begin
      markers_met <= meet & !flush;
      if (flush) begin
        entry_written <= '0;
      end else begin
        for (int i = 0; i < DEPTH; i++) begin
          if (store_write_enable && store_write_addr == 5'(i)) begin
            entry_written[i] <= 1'b1;
          end else if (store_read_enable && read_pointer == 5'(i)) begin
            entry_written[i] <= 1'b0;
          end
        end
      end
    end
  end

  // Checks start at the first reset, since the state before it is random.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      if (markers_met) begin
        assert (aligned && delay_valid[0] && read_pointer == 5'd0) else $error("marker compare took more than one cycle");
      end
      if (store_read_enable) begin
        assert (entry_written[read_pointer]) else $error("deskew read of an unwritten entry");
      end
      if (store_write_enable) begin
        assert (!entry_written[store_write_addr]) else $error("deskew write over an unread entry");
      end
      assert (!(store_read_enable && store_write_enable && store_write_addr == read_pointer)) else $error("deskew read meets write");
      assert (fill <= 6'(DEPTH)) else $error("deskew fill above depth");
    end
  end

endmodule
