// Ordered-set decode, SKP stripping and the filter window of written words.
module lane_os_match
  import lta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        cfg_strip_skp,    // LANE_CTRL.strip_skp, core_clk register
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_block_start,
  input  logic        in_data_block,
  input  logic        in_os_block,
  input  logic        in_eligible,
  input  logic        in_lock_start,
  input  logic        in_lock_end,
  output logic [95:0] out_window,       // {word(n), word(n-1), word(n-2)}
  output logic        out_write,
  output logic        out_data_block,
  output logic        out_block_start,
  output logic        out_os_word,
  output logic [2:0]  out_os_code,
  output logic        out_lock_end
);

  // CONFIGURATION
  logic strip_skp;

  lta_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_strip_sync (
    .clk   (clk),
    .rst_n (cfg_rst_n),
    .d     (cfg_strip_skp),
    .q     (strip_skp)
  );

  // TYPE DECODE
  logic [7:0] type_byte;
  logic [2:0] os_code;
  logic       skp_type;

  assign type_byte = in_data[7:0];
  assign skp_type = (type_byte == OS_TYPE_SKP);

  always_comb begin
    case (type_byte)
      OS_TYPE_SLOS: os_code = OS_SLOS;
      OS_TYPE_TS1:  os_code = OS_TS1;
      OS_TYPE_TS2:  os_code = OS_TS2;
      OS_TYPE_TS3:  os_code = OS_TS3;
      OS_TYPE_TS4:  os_code = OS_TS4;
      default:      os_code = OS_OTHER;
    endcase
  end

  // SKP STRIPPING
  // The strip decision is taken at the block's first word and held for the rest.
  logic block_stripped;
  logic strip_now;
  logic write;

  assign strip_now = (in_valid & in_block_start) ? (in_os_block & skp_type & strip_skp) : block_stripped;
  assign write = in_valid & in_eligible & ~strip_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_stripped <= 1'b0;
    end else if (in_valid & in_block_start) begin
      block_stripped <= strip_now;
    end
  end

  // WINDOW
  // Cleared at lock: the first word written after a lock start sees zeros before it.
  logic clear_pending;
  logic clear_window;

  assign clear_window = write & (in_lock_start | clear_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= (clear_pending | (in_valid & in_lock_start)) & ~write;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_window) begin
      out_window <= {in_data, 64'd0};
    end else if (write) begin
      out_window <= {in_data, out_window[95:32]};
    end
  end

  // WORD FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write <= 1'b0;
      out_data_block <= 1'b0;
      out_block_start <= 1'b0;
      out_os_word <= 1'b0;
      out_os_code <= OS_NONE;
      out_lock_end <= 1'b0;
    end else begin
      out_write <= write;
      out_data_block <= in_data_block;
      out_block_start <= in_block_start;
      out_os_word <= in_os_block;
      out_os_code <= (in_block_start & in_os_block) ? os_code : OS_NONE;
      out_lock_end <= in_lock_end;
    end
  end

endmodule
