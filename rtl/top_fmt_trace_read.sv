// Trace FIFO read side and the trace port, on trace_clk.
module top_fmt_trace_read (
  input  logic         trace_clk,
  input  logic         raw_rst_n,        // AND of the core_clk and trace_clk raw resets
  input  logic         test_mode,
  input  logic [7:0]   write_gray,       // core_clk domain
  input  logic         write_ready,      // core_clk domain, the write side is out of reset
  output logic [7:0]   read_gray,        // records sent, Gray code
  output logic         read_ready,       // out of reset, pointers cleared
  output logic         ram_read_enable,
  output logic [6:0]   ram_read_addr,
  input  logic [127:0] ram_read_data,
  output logic [127:0] trace_data,
  output logic         trace_valid,
  input  logic         trace_ready
);

  // RESET AND CROSSINGS
  logic rst_n;
  logic async_rst_n;
  logic [7:0] write_gray_sync;
  logic writer_alive;

  lta_reset_sync u_reset (
    .clk         (trace_clk),
    .raw_rst_n   (raw_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n),
    .async_rst_n (async_rst_n)
  );

  lta_sync #(
    .WIDTH (8)
  ) u_write_gray_sync (
    .clk   (trace_clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  lta_sync #(
    .WIDTH (1)
  ) u_write_ready_sync (
    .clk   (trace_clk),
    .rst_n (rst_n),
    .d     (write_ready),
    .q     (writer_alive)
  );

  assign read_ready = rst_n & async_rst_n;

  // POINTERS
  // Entries are read ahead into the output stage, but an entry is freed for
  // the write side only when its record is accepted at the port, so the
  // level seen there counts every record not yet sent.
  logic [7:0] read_pointer;       // entries read from the memory
  logic [7:0] read_pointer_next;
  logic [7:0] read_position;      // Gray code of read_pointer
  logic [7:0] read_position_next;
  logic [7:0] sent_pointer;       // records accepted at the port
  logic [7:0] sent_pointer_next;
  logic [7:0] read_gray_next;
  logic available;
  logic accepted;

  // The buffer reads as empty while the write side is in reset.
  assign available = writer_alive & (read_position != write_gray_sync);
  assign read_pointer_next = read_pointer + 8'd1;
  assign read_position_next = read_pointer_next ^ (read_pointer_next >> 1);
  assign sent_pointer_next = sent_pointer + 8'd1;
  assign read_gray_next = sent_pointer_next ^ (sent_pointer_next >> 1);
  assign ram_read_addr = read_pointer[6:0];

  // OUTPUT REGISTER
  // The memory holds its read data until the next read, so the record read
  // last waits there while the port register is full, and a new read is
  // issued only when that record moves on in the same cycle.
  logic memory_valid;             // read data not yet moved to the port
  logic port_valid;
  logic port_free;

  // The port closes as soon as either raw reset falls, ahead of the
  // synchronous reset that clears port_valid.
  assign trace_valid = port_valid & async_rst_n;
  assign port_free = !port_valid | trace_ready;
  assign accepted = port_valid & trace_ready;
  assign ram_read_enable = available & (!memory_valid | port_free);

  always_ff @(posedge trace_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_position <= '0;
      sent_pointer <= '0;
      read_gray <= '0;
    end else begin
      if (ram_read_enable) begin
        read_pointer <= read_pointer_next;
        read_position <= read_position_next;
      end
      if (accepted) begin
        sent_pointer <= sent_pointer_next;
        read_gray <= read_gray_next;
      end
    end
  end

  always_ff @(posedge trace_clk) begin
    if (!rst_n) begin
      memory_valid <= 1'b0;
      port_valid <= 1'b0;
      trace_data <= '0;
    end else begin
      memory_valid <= ram_read_enable | (memory_valid & !port_free);
      if (port_free) begin
        port_valid <= memory_valid;
        if (memory_valid) begin
          trace_data <= ram_read_data;
        end
      end
    end
  end

  // ASSERTIONS
  // Checks start at the first reset, since the state before it is random.
  logic checks_on = 1'b0;

  always_ff @(posedge trace_clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge trace_clk) begin
    if (rst_n && checks_on) begin
      if (ram_read_enable) begin
        assert (read_position != write_gray_sync) else $error("trace FIFO read of an unwritten entry");
        assert (!memory_valid || port_free) else $error("trace FIFO read over a record not yet sent");
      end
      if (accepted) begin
        assert ($countones(read_gray ^ read_gray_next) == 1) else $error("sent pointer Gray code moved more than one bit");
      end
      assert (8'(read_pointer - sent_pointer) <= 8'd2) else $error("more than two records between memory and port");
    end
  end

endmodule
