// Word and tag fields carried beside the filter compare, and the capture field.
module lane_tag
  import lta_pkg::*;
#(
  parameter int FILTERS = NUM_FILTERS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [31:0]        in_data,
  input  logic               in_write,
  input  logic               in_data_block,
  input  logic               in_block_start,
  input  logic               in_os_word,
  input  logic [2:0]         in_os_code,
  input  logic               in_lock_end,
  input  logic [FILTERS-1:0] hit,
  input  logic [FILTERS-1:0] capture_hit,
  output logic               compare_write,
  output logic               compare_data_block,
  output logic               out_write,
  output logic [31:0]        out_data,
  output logic [21:0]        out_tag,     // tag bits 21:0; errored, drop and break are added at the buffer
  output logic               out_lock_end
);

  // COMPARE STAGE
  logic [31:0] compare_data;
  logic        compare_block_start;
  logic        compare_os_word;
  logic [2:0]  compare_os_code;
  logic        compare_lock_end;

  always_ff @(posedge clk) begin
    compare_data <= in_data;
    out_data <= compare_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_write <= 1'b0;
      compare_data_block <= 1'b0;
      compare_block_start <= 1'b0;
      compare_os_word <= 1'b0;
      compare_os_code <= OS_NONE;
      compare_lock_end <= 1'b0;
    end else begin
      compare_write <= in_write;
      compare_data_block <= in_data_block;
      compare_block_start <= in_block_start;
      compare_os_word <= in_os_word;
      compare_os_code <= in_os_code;
      compare_lock_end <= in_lock_end;
    end
  end

  // MATCH STAGE
  logic       match_block_start;
  logic       match_os_word;
  logic [2:0] match_os_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write <= 1'b0;
      match_block_start <= 1'b0;
      match_os_word <= 1'b0;
      match_os_code <= OS_NONE;
      out_lock_end <= 1'b0;
    end else begin
      out_write <= compare_write;
      match_block_start <= compare_block_start;
      match_os_word <= compare_os_word;
      match_os_code <= compare_os_code;
      out_lock_end <= compare_lock_end;
    end
  end

  // CAPTURE FIELD
  logic [MAX_FILTERS-1:0] flags;
  logic [3:0]             capture_index;

  assign flags = MAX_FILTERS'(hit);

  always_comb begin
    capture_index = 4'd0;
    for (int i = FILTERS - 1; i >= 0; i--) begin
      if (capture_hit[i]) begin
        capture_index = 4'(i);
      end
    end
  end

  assign out_tag = {match_os_word, match_block_start, match_os_code, |capture_hit, capture_index, flags};

endmodule
