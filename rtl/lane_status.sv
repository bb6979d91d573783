// Lane status levels on core_clk, the core root-gate enable and the update toggle.
module lane_status (
  input  logic       clk,            // ungated core_clk
  input  logic       rst_n,
  input  logic       link_rst_n,
  input  logic       buffer_rst_n,   // elastic-buffer read side, low at once
  input  logic       rx_running,     // rx_clk domain out of reset
  input  logic       rx_idle,
  input  logic       rx_locked,
  input  logic       eb_empty,
  input  logic       eb_read,
  input  logic       access_open,
  input  logic       config_written,
  output logic       status_rx_reset,
  output logic       status_lock,
  output logic       status_idle,
  output logic       lane_idle,
  output logic [1:0] level_event,    // lane_event bits 7:6
  output logic       gate_enable,
  output logic       update_toggle
);

  // RX LEVELS
  logic running_synced;
  logic idle_synced;
  logic locked_synced;

  lta_sync #(.WIDTH(3), .RESET_VALUE(3'b010)) u_level_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({rx_running, rx_idle, rx_locked}),
    .q     ({running_synced, idle_synced, locked_synced})
  );

  // A domain in reset reads as unlocked and not in electrical idle, so that the
  // top sees a lock loss and not a power-state entry. Its clock may be stopped,
  // so the root gate and lane_idle treat it as quiet.
  logic quiet;

  assign status_rx_reset = ~running_synced;
  assign status_idle = idle_synced & running_synced;
  assign status_lock = locked_synced & running_synced;
  assign quiet = idle_synced | status_rx_reset;

  // ROOT GATE
  // Open while the read side is in reset and four cycles after, while words
  // wait or leave, while the lane is active and while an access is open.
  logic [2:0] wake_count;
  logic [1:0] drain_count;

  always_ff @(posedge clk) begin
    if (!buffer_rst_n) begin
      wake_count <= 3'd4;
      drain_count <= 2'd0;
    end else begin
      wake_count <= wake_count - {2'd0, wake_count != 3'd0};
      drain_count <= eb_read ? 2'd2 : drain_count - {1'b0, drain_count != 2'd0};
    end
  end

  assign gate_enable = ~buffer_rst_n | (wake_count != 3'd0) | (drain_count != 2'd0) | ~eb_empty | ~quiet | access_open;

  // OUTPUT LEVELS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_idle <= 1'b1;
      level_event <= 2'b00;
    end else begin
      lane_idle <= quiet & eb_empty & (drain_count == 2'd0);
      level_event <= {status_idle, status_lock};
    end
  end

  // CONFIGURATION UPDATE
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      update_toggle <= 1'b0;
    end else if (config_written) begin
      update_toggle <= ~update_toggle;
    end
  end

endmodule
