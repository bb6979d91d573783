module lta_tb_lane_driver #(
  parameter int LANE = 0
) (
  input  logic        rx_clk,
  output logic [31:0] rx_data,
  output logic        rx_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  import lta_tb_pkg::*;

  localparam logic [3:0] KIND_IDLE = 4'd0;
  localparam logic [3:0] KIND_WORD = 4'd1;

  int unsigned pointer;
  int unsigned idle_left;
  int unsigned next_shift;
  logic [35:0] entry;
  longint      steps;

  // Words change on the falling edge so that they are stable at the rising edge.
  initial begin
    rx_data = '0;
    rx_valid = 1'b0;
    wait (lanes_go);
    // Entry 0 ends every stream, so a lane based there has none and may have its clock stopped.
    if (lane_base[LANE] == 0) begin
      lane_finished[LANE] = 1'b1;
      wait (1'b0);
    end
    steps = longint'(lane_start_ps[LANE]);
    #(steps * 1ps);
    @(negedge rx_clk);
    pointer = lane_base[LANE];
    idle_left = 0;
    next_shift = 0;
    forever begin
      if (next_shift < shift_count[LANE] && shift_cycle[LANE][next_shift] == lane_cycle[LANE]) begin
        rx_valid <= 1'b0;
        steps = longint'(shift_ps[LANE][next_shift]);
        #(steps * 1ps);
        next_shift++;
        @(negedge rx_clk);
      end
      entry = stim[pointer];
      if (entry[35:32] == KIND_WORD) begin
        rx_data <= entry[31:0];
        rx_valid <= 1'b1;
        if (lane_cycle[LANE] >= lane_count_from[LANE]) lane_counted_words[LANE]++;
        pointer++;
      end else if (entry[35:32] == KIND_IDLE) begin
        rx_valid <= 1'b0;
        if (idle_left == 0) idle_left = entry[31:0];
        idle_left--;
        if (idle_left == 0) pointer++;
      end else begin
        rx_valid <= 1'b0;
        lane_finished[LANE] = 1'b1;
        break;
      end
      lane_cycle[LANE]++;
      @(negedge rx_clk);
    end
  end

endmodule
