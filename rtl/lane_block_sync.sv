// Gearbox from 32-bit words to 66-bit or 132-bit blocks, with sync-header lock.
module lane_block_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        idle,
  input  logic        cfg_enable,      // LANE_CTRL.enable, core_clk register
  input  logic        cfg_encoding,    // LANE_CTRL.encoding, core_clk register
  output logic        out_valid,
  output logic [31:0] out_data,        // scrambled payload word
  output logic        out_block_start,
  output logic        out_data_block,
  output logic        out_os_block,
  output logic        out_eligible,    // word of a block that began after lock
  output logic        out_lock_start,  // first word of the first block after lock
  output logic        out_lock_end,    // cycle after the last word of a lock
  output logic        locked
);

  // CONFIGURATION
  logic enable;
  logic encoding_synced;
  logic encoding;
  logic encoding_changed;

  lta_sync #(.WIDTH(1)) u_enable_sync (
    .clk   (clk),
    .rst_n (cfg_rst_n),
    .d     (cfg_enable),
    .q     (enable)
  );

  lta_sync #(.WIDTH(1)) u_encoding_sync (
    .clk   (clk),
    .rst_n (cfg_rst_n),
    .d     (cfg_encoding),
    .q     (encoding_synced)
  );

  // The encoding changes only while LANE_CTRL.enable is clear, but a disable
  // and enable written while rx_clk is stopped never show the enable low
  // here. A change of the synchronized encoding therefore drops lock like a
  // disable, and the lane hunts again on the new encoding.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      encoding <= 1'b0;
    end else begin
      encoding <= encoding_synced;
    end
  end

  assign encoding_changed = (encoding_synced != encoding);

  // GEARBOX CONTROL
  // The window holds the last two valid words and the top four bits of the
  // one before. Unconsumed bits sit at the top, at most 36 of them.
  logic [67:0] window;
  logic [5:0]  count;
  logic [1:0]  word_index;  // next payload word of the block
  logic        slip;        // skip one bit ahead of the next header
  logic        slip_set;

  logic [2:0] header_bits;
  logic       step_header;
  logic       last_word;
  logic [5:0] need;
  logic [6:0] count_new;
  logic       step_go;
  logic [5:0] step_offset;

  assign header_bits = encoding ? 3'd4 : 3'd2;
  assign step_header = (word_index == 2'd0);
  assign last_word = encoding ? (word_index == 2'd3) : (word_index != 2'd0);
  assign need = step_header ? (6'd32 + {3'd0, header_bits} + {5'd0, slip}) : 6'd32;
  assign count_new = {1'b0, count} + (in_valid ? 7'd32 : 7'd0);
  assign step_go = (count_new >= {1'b0, need});
  assign step_offset = 6'd4 - count_new[5:0];

  // Offsets of the step in the window, 68 minus the bits held
  logic       step_valid;
  logic       step_is_header;
  logic [5:0] header_offset;
  logic [5:0] payload_offset;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      window <= {in_data, window[67:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 6'd0;
      word_index <= 2'd0;
      slip <= 1'b0;
      step_valid <= 1'b0;
      step_is_header <= 1'b0;
      header_offset <= 6'd0;
      payload_offset <= 6'd0;
    end else begin
      step_valid <= step_go;
      step_is_header <= step_header;
      header_offset <= step_offset + {5'd0, slip};
      payload_offset <= step_offset + (step_header ? ({3'd0, header_bits} + {5'd0, slip}) : 6'd0);
      if (step_go) begin
        count <= count_new[5:0] - need;
        word_index <= last_word ? 2'd0 : word_index + 2'd1;
      end else begin
        count <= count_new[5:0];
      end
      slip <= slip_set | (slip & ~(step_go & step_header));
    end
  end

  // EXTRACTION
  logic [3:0]  header;
  logic [31:0] payload;

  assign header = 4'(window >> header_offset);
  assign payload = 32'(window >> payload_offset);

  // HEADER CHECK
  // Header bit 0 is the first bit in time.
  logic header_data;
  logic header_os;
  logic header_valid;
  logic header_check;

  assign header_data = encoding ? (header == 4'b1010) : (header[1:0] == 2'b10);
  assign header_os = encoding ? (header == 4'b0101) : (header[1:0] == 2'b01);
  assign header_valid = header_data | header_os;
  assign header_check = step_valid & step_is_header;

  // LOCK STATE
  logic [4:0] good_count;    // consecutive valid headers while hunting
  logic [3:0] bad_count;     // invalid headers in the current window
  logic [5:0] block_count;   // blocks in the current 64-block window
  logic       fresh;         // lock gained, first block not yet started
  logic       block_written;
  logic       block_data;
  logic       block_os;

  logic stop;
  logic gain_lock;
  logic lose_lock;
  logic written;

  assign stop = idle | ~enable | encoding_changed;
  assign gain_lock = header_check & ~locked & header_valid & (good_count == 5'd31);
  assign lose_lock = header_check & locked & ~header_valid & (bad_count == 4'd15);
  assign written = locked & ~lose_lock & ~stop;
  assign slip_set = header_check & ~locked & ~header_valid;

  // A 16th invalid header in the last block of a window still loses lock,
  // because lose_lock is tested ahead of the window restart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      good_count <= 5'd0;
      bad_count <= 4'd0;
      block_count <= 6'd0;
      fresh <= 1'b0;
    end else if (stop) begin
      locked <= 1'b0;
      good_count <= 5'd0;
      fresh <= 1'b0;
    end else if (header_check) begin
      if (locked) begin
        fresh <= 1'b0;
        block_count <= block_count + 6'd1;
        if (lose_lock) begin
          locked <= 1'b0;
          good_count <= 5'd0;
        end else if (block_count == 6'd63) begin
          bad_count <= 4'd0;
        end else if (!header_valid) begin
          bad_count <= bad_count + 4'd1;
        end
      end else if (gain_lock) begin
        locked <= 1'b1;
        good_count <= 5'd0;
        bad_count <= 4'd0;
        block_count <= 6'd0;
        fresh <= 1'b1;
      end else if (header_valid) begin
        good_count <= good_count + 5'd1;
      end else begin
        good_count <= 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_written <= 1'b0;
      block_data <= 1'b0;
      block_os <= 1'b0;
    end else if (header_check) begin
      block_written <= written;
      block_data <= header_data;
      block_os <= header_os;
    end else if (stop) begin
      block_written <= 1'b0;
    end
  end

  // WORD OUTPUT
  always_ff @(posedge clk) begin
    out_data <= payload;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_block_start <= 1'b0;
      out_data_block <= 1'b0;
      out_os_block <= 1'b0;
      out_eligible <= 1'b0;
      out_lock_start <= 1'b0;
      out_lock_end <= 1'b0;
    end else begin
      out_valid <= step_valid;
      out_block_start <= header_check;
      out_data_block <= header_check ? header_data : block_data;
      out_os_block <= header_check ? header_os : block_os;
      out_eligible <= step_valid & (header_check ? written : (block_written & locked & ~stop));
      out_lock_start <= header_check & written & fresh;
      out_lock_end <= locked & (stop | lose_lock);
    end
  end

  // CHECKS
  // Checks start at the first reset, since the state before it is random.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (count <= 6'd36)
        else $error("gearbox holds more than 36 unconsumed bits");
    end
  end

endmodule
