// Elastic buffer from rx_clk to core_clk around one two-clock 64x64 register file.
module lane_eb (
  // WRITE SIDE, rx_clk
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_status_n,    // low at once, also with write_clk stopped
  input  logic        in_write,
  input  logic [31:0] in_data,
  input  logic [21:0] in_tag,
  input  logic        in_errored,        // may come with a word that is not written
  input  logic        in_lock_end,       // cycle after the last word of a lock, never with in_write

  // READ SIDE, core_clk
  input  logic        read_clk,          // ungated branch: pointers
  input  logic        read_clk_gated,    // root-gated branch: macro read port and data
  input  logic        read_rst_n,
  input  logic        read_status_n,     // low at once, also with read_clk stopped
  output logic        read_enable,
  output logic        empty,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [25:0] out_tag            // bit 25: break entry without a word
);

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  // POINTERS
  logic [6:0]  write_pointer;       // words accepted
  logic [6:0]  write_gray;          // words in the macro, for the read side
  logic [6:0]  read_pointer;
  logic [6:0]  read_gray;

  // PEER RESET
  // Each side sees the other side's reset status through a synchronizer. A
  // side whose clock stopped in reset clears its pointers at its first edge,
  // before its status releases, so the peer never acts on a stale pointer.
  logic read_side_ready;     // on write_clk
  logic write_side_ready;    // on read_clk

  lta_sync #(.WIDTH(1)) u_read_ready_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_status_n),
    .q     (read_side_ready)
  );

  lta_sync #(.WIDTH(1)) u_write_ready_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_status_n),
    .q     (write_side_ready)
  );

  // WRITE CONTROL
  logic [6:0]  read_gray_synced;
  logic        full;
  logic        accept;
  logic        errored_pending;
  logic        drop_pending;
  logic        break_pending;
  logic        ram_write;
  logic [5:0]  ram_write_addr;
  logic [63:0] ram_write_data;

  lta_sync #(.WIDTH(7)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign full = (to_gray(write_pointer) == {~read_gray_synced[6:5], read_gray_synced[4:0]});
  assign accept = (in_write | in_lock_end) & ~full & read_side_ready;

  // BREAK ENTRIES
  // The end of a lock is written as an entry without a word, in its place
  // among the words, so the top sees it after every word written before
  // it. If the buffer is full it goes with the next accepted word. Drop and
  // errored flags wait for the next word, and lane_out ignores the rest of
  // such an entry.

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= 7'd0;
      write_gray <= 7'd0;
      errored_pending <= 1'b0;
      drop_pending <= 1'b0;
      break_pending <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      write_gray <= to_gray(write_pointer);
      ram_write <= accept;
      if (accept) begin
        write_pointer <= write_pointer + 7'd1;
        break_pending <= 1'b0;
      end else begin
        break_pending <= break_pending | in_lock_end;
      end
      if (accept & in_write) begin
        errored_pending <= 1'b0;
        drop_pending <= 1'b0;
      end else begin
        errored_pending <= errored_pending | in_errored;
        drop_pending <= drop_pending | (in_write & ~accept);
      end
    end
  end

  // The macro entry: reserved bits 63:58, tag bits 25:0 in 57:32, word in 31:0.
  always_ff @(posedge write_clk) begin
    if (accept) begin
      ram_write_addr <= write_pointer[5:0];
      ram_write_data <= {6'd0, ~in_write, break_pending | in_lock_end, drop_pending, errored_pending | in_errored, in_tag, in_data};
    end
  end

  // READ CONTROL
  logic [6:0]  write_gray_synced;
  logic [6:0]  read_pointer_next;
  logic [63:0] ram_read_data;

  lta_sync #(.WIDTH(7)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign empty = (read_gray == write_gray_synced) | ~write_side_ready;
  assign read_enable = ~empty;
  assign read_pointer_next = read_pointer + 7'd1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= 7'd0;
      read_gray <= 7'd0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
    end
  end

  // MACRO
  lta_ram_eb u_ram (
    .write_clk    (write_clk),
    .write_enable (ram_write),
    .write_addr   (ram_write_addr),
    .write_data   (ram_write_data),
    .read_clk     (read_clk_gated),
    .read_enable  (read_enable),
    .read_addr    (read_pointer[5:0]),
    .read_data    (ram_read_data)
  );

  // READ DATA
  // The root gate is open in every cycle with read_enable high, because the
  // gate enable includes the buffer not being empty.
  always_ff @(posedge read_clk_gated) begin
    if (!read_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_enable;
    end
  end

  assign out_data = ram_read_data[31:0];
  assign out_tag = ram_read_data[57:32];

  // CHECKS
  logic [6:0] written_ahead;
  logic [6:0] read_gray_step;
  logic [6:0] write_gray_step;

  assign written_ahead = write_pointer - read_pointer - {6'd0, ram_write};
  assign read_gray_step = read_gray ^ (read_enable ? to_gray(read_pointer_next) : read_gray);
  assign write_gray_step = write_gray ^ to_gray(write_pointer);

  // Checks start at the first reset, since the state before it is random.
  logic read_checks_on = 1'b0;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_checks_on <= 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_rst_n && write_status_n && read_checks_on) begin
      assert (!read_enable || (written_ahead != 7'd0 && written_ahead <= 7'd64))
        else $error("elastic buffer read of an entry not yet written");
      assert (!(read_enable && ram_write && ram_write_addr == read_pointer[5:0]))
        else $error("elastic buffer read and write of one entry in the same cycle");
      assert ((read_gray_step & (read_gray_step - 7'd1)) == 7'd0)
        else $error("read pointer Gray code changes more than one bit");
    end
  end

  // Checks start at the first reset, since the state before it is random.
  logic write_checks_on = 1'b0;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_checks_on <= 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_rst_n && write_checks_on) begin
      assert ((write_gray_step & (write_gray_step - 7'd1)) == 7'd0)
        else $error("write pointer Gray code changes more than one bit");
      assert (!(ram_write && read_enable && read_rst_n && ram_write_addr == read_pointer[5:0]))
        else $error("elastic buffer write and read of one entry in the same cycle");
    end
  end

endmodule
