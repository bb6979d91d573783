// Self-synchronizing descrambler for G(x) = 1 + x^39 + x^58 over the payload stream.
module lane_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_block_start,
  input  logic        in_data_block,
  input  logic        in_os_block,
  input  logic        in_eligible,
  input  logic        in_lock_start,
  input  logic        in_lock_end,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_block_start,
  output logic        out_data_block,
  output logic        out_os_block,
  output logic        out_eligible,
  output logic        out_lock_start,
  output logic        out_lock_end
);

  // Last 58 received payload bits, oldest in bit 0
  logic [57:0] history;
  logic [31:0] descrambled;

  // Bit i of the word is s(n) with s(n-39) in history bit i+19 and s(n-58) in bit i.
  assign descrambled = in_data ^ history[50:19] ^ history[31:0];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      history <= {in_data, history[57:32]};
    end
  end

  always_ff @(posedge clk) begin
    out_data <= descrambled;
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
      out_valid <= in_valid;
      out_block_start <= in_block_start;
      out_data_block <= in_data_block;
      out_os_block <= in_os_block;
      out_eligible <= in_eligible;
      out_lock_start <= in_lock_start;
      out_lock_end <= in_lock_end;
    end
  end

endmodule
