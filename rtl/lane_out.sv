// Registered word stream and ordered-set event pulses to the top level.
module lane_out
  import lta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,            // elastic-buffer read side
  input  logic        domain_rst_n,     // core_rst_n alone
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [25:0] in_tag,           // bit 25: break entry without a word
  output logic        lane_valid,
  output logic [31:0] lane_data,
  output logic [31:0] lane_tag,
  output logic [5:0]  os_event
);

  logic [2:0]  os_code;
  logic        word;
  logic [23:0] word_tag;
  logic        stream_break;

  assign os_code = in_tag[TAG_OS_CODE_LSB +: 3];
  assign word = in_valid & ~in_tag[25];

  always_ff @(posedge clk) begin
    lane_data <= in_data;
  end

  // The tag reads 0 between words, so flags are never seen twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      word_tag <= 24'd0;
      os_event <= 6'd0;
    end else begin
      lane_valid <= word;
      word_tag <= word ? in_tag[23:0] : 24'd0;
      for (int k = 0; k < 6; k++) begin
        os_event[k] <= word & (os_code == 3'(k + 1));
      end
    end
  end

  // BREAK
  // The break bit comes with a word or alone. A reset of the elastic buffer
  // (a PHY reset or a stopped link) after the lane has delivered a word is
  // a break too, flagged in its first cycle. The reset flushes the buffer,
  // so no word written before it follows.
  logic delivered;
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!domain_rst_n) begin
      delivered <= 1'b0;
      reset_seen <= 1'b0;
      stream_break <= 1'b0;
    end else begin
      reset_seen <= ~rst_n;
      stream_break <= rst_n ? in_valid & in_tag[TAG_BREAK] : delivered & ~reset_seen;
      if (!rst_n) begin
        delivered <= delivered & reset_seen;
      end else if (word) begin
        delivered <= 1'b1;
      end
    end
  end

  assign lane_tag = {7'd0, stream_break, word_tag};

endmodule
