// Registered word stream and ordered-set event pulses to the top level.
module lane_out
  import lta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [23:0] in_tag,
  output logic        lane_valid,
  output logic [31:0] lane_data,
  output logic [31:0] lane_tag,
  output logic [5:0]  os_event
);

  logic [2:0] os_code;

  assign os_code = in_tag[TAG_OS_CODE_LSB +: 3];

  always_ff @(posedge clk) begin
    lane_data <= in_data;
  end

  // The tag reads 0 between words, so flags are never seen twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_tag <= 32'd0;
      os_event <= 6'd0;
    end else begin
      lane_valid <= in_valid;
      lane_tag <= in_valid ? {8'd0, in_tag} : 32'd0;
      for (int k = 0; k < 6; k++) begin
        os_event[k] <= in_valid & (os_code == 3'(k + 1));
      end
    end
  end

endmodule
