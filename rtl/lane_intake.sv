// Lane input registers, electrical-idle detection and the rx root-gate enable.
module lane_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        buffer_rst_n,    // elastic-buffer write side, low at once
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic        update_toggle,   // core_clk, flips on each configuration write
  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        idle,
  output logic        gate_enable
);

  // INPUT REGISTERS
  // Two stages: the root gate opens one cycle after rx_valid rises, and the
  // gated logic takes the first word from the second stage.
  logic [31:0] data_first;
  logic        valid_first;

  always_ff @(posedge clk) begin
    data_first <= rx_data;
    out_data <= data_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_first <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_first <= rx_valid;
      out_valid <= valid_first;
    end
  end

  // ELECTRICAL IDLE
  logic [3:0] low_count;
  logic       idle_entry;
  logic       idle_next;

  assign idle_entry = ~idle & ~valid_first & (low_count == 4'd15);
  assign idle_next = (idle | idle_entry) & ~valid_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_count <= 4'd0;
      idle <= 1'b1;
    end else begin
      idle <= idle_next;
      if (valid_first || idle) begin
        low_count <= 4'd0;
      end else begin
        low_count <= low_count + 4'd1;
      end
    end
  end

  // CONFIGURATION UPDATE
  logic update_synced;
  logic update_seen;
  logic update_pending;

  lta_sync #(.WIDTH(1)) u_update_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (update_toggle),
    .q     (update_synced)
  );

  assign update_pending = (update_synced != update_seen);

  // ROOT GATE
  // Held open while the domain is in reset, for four cycles after release
  // and after a configuration update, so the gated logic sees its reset,
  // drops lock and takes the new settings. After idle entry it stays open
  // for ten cycles, so the end of the lock reaches the elastic buffer.
  logic [3:0] hold_count;
  logic [3:0] hold_next;
  logic       gate_open;

  always_comb begin
    if (idle_entry) begin
      hold_next = 4'd10;
    end else if (update_pending) begin
      hold_next = 4'd4;
    end else begin
      hold_next = hold_count - {3'd0, hold_count != 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      update_seen <= 1'b0;
      hold_count <= 4'd4;
      gate_open <= 1'b1;
    end else begin
      update_seen <= update_synced;
      hold_count <= hold_next;
      gate_open <= ~idle_next | (hold_next != 4'd0);
    end
  end

  // The buffer reset opens the gate without waiting for an edge, so a short
  // reset pulse still reaches the gated flops.
  assign gate_enable = gate_open | ~buffer_rst_n;

endmodule
