// Reed-Solomon RS(192,188) syndrome check over codewords of 48 payload words.
module lane_fec_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_eligible,
  input  logic        in_lock_start,
  output logic        out_errored   // three cycles after the codeword's last word
);

  // GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'd0;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < exponent; i++) begin
      value = gf_mul(value, 8'h02);
    end
    return value;
  endfunction

  // CODEWORD FRAMING
  // Words count from the first block after lock; a word outside lock ends framing.
  logic       framed;
  logic [5:0] word_index;
  logic       word_in_codeword;
  logic [5:0] word_position;
  logic       word_first;
  logic       word_last;

  assign word_in_codeword = in_valid & in_eligible & (in_lock_start | framed);
  assign word_position = in_lock_start ? 6'd0 : word_index;
  assign word_first = (word_position == 6'd0);
  assign word_last = (word_position == 6'd47);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framed <= 1'b0;
      word_index <= 6'd0;
    end else if (word_in_codeword) begin
      framed <= 1'b1;
      word_index <= word_last ? 6'd0 : word_position + 6'd1;
    end else if (in_valid) begin
      framed <= 1'b0;
    end
  end

  // WORD TERMS
  // Byte 0 is the highest-order coefficient of the four.
  logic [3:0][7:0] term;
  logic [3:0][7:0] term_q;
  logic            term_valid;
  logic            term_first;
  logic            term_last;

  for (genvar j = 0; j < 4; j++) begin : g_term
    localparam logic [7:0] A1 = gf_alpha_power(j);
    localparam logic [7:0] A2 = gf_alpha_power(2 * j);
    localparam logic [7:0] A3 = gf_alpha_power(3 * j);
    assign term[j] = gf_mul(in_data[7:0], A3) ^ gf_mul(in_data[15:8], A2) ^ gf_mul(in_data[23:16], A1) ^ in_data[31:24];
  end

  always_ff @(posedge clk) begin
    term_q <= term;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= word_in_codeword;
      term_first <= word_first;
      term_last <= word_last;
    end
  end

  // SYNDROME ACCUMULATION
  logic [3:0][7:0] syndrome;
  logic            syndrome_done;

  for (genvar j = 0; j < 4; j++) begin : g_syndrome
    localparam logic [7:0] A4 = gf_alpha_power(4 * j);
    always_ff @(posedge clk) begin
      if (term_valid) begin
        syndrome[j] <= (term_first ? 8'd0 : gf_mul(syndrome[j], A4)) ^ term_q[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_done <= 1'b0;
      out_errored <= 1'b0;
    end else begin
      syndrome_done <= term_valid & term_last;
      out_errored <= syndrome_done & (syndrome != 32'd0);
    end
  end

endmodule
