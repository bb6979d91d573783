// Lane configuration and status registers on the configuration bus.
module lane_regs
  import lta_pkg::*;
#(
  parameter int FILTERS = NUM_FILTERS
) (
  input  logic                    clk,              // ungated core_clk
  input  logic                    rst_n,
  input  logic                    test_mode,

  // CONFIGURATION BUS
  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [7:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic                    cfg_err,
  output logic [31:0]             cfg_rdata,

  // STATUS AND COUNTED EVENTS
  input  logic                    status_rx_reset,
  input  logic                    status_lock,
  input  logic                    status_idle,
  input  logic                    status_empty,
  input  logic                    word_valid,       // lane_valid
  input  logic [23:0]             word_tag,         // lane_tag, 0 between words

  // SETTINGS
  output logic                    lane_enable,
  output logic                    lane_encoding,
  output logic                    lane_strip_skp,
  output logic [FILTERS-1:0]      filter_enable,
  output logic [FILTERS-1:0][3:0] filter_align_mask,
  output logic [FILTERS-1:0]      filter_capture,
  output logic [FILTERS-1:0]      filter_data_only,
  output logic [FILTERS-1:0][63:0] filter_value,
  output logic [FILTERS-1:0][63:0] filter_mask,
  output logic                    config_written,
  output logic                    access_open,

  // FILTER_CTRL HANDSHAKES
  input  logic                    handshake_busy,   // a word is due or in flight, or a filter is in reset
  output logic                    handshake_clk     // bank root-gated core_clk
);

  // Lane registers by index, filter registers by offset from 0x10 + 8i
  localparam int LANE_CTRL = 0;
  localparam int LANE_STATUS = 1;
  localparam int ERRORED_COUNT = 2;
  localparam int DROP_COUNT = 3;
  localparam int WORD_COUNT = 4;
  localparam int FILTER_CTRL = 0;
  localparam int FILTER_VALUE_LO = 1;
  localparam int FILTER_VALUE_HI = 2;
  localparam int FILTER_MASK_LO = 3;
  localparam int FILTER_MASK_HI = 4;
  localparam int FILTER_HITS = 5;
  localparam logic [4:0] FILTER_FIRST_SLOT = 5'd2;   // index 0x10 in units of eight

  // REQUEST CAPTURE
  // Address and data are held from the request until the next request, which
  // comes at the earliest in the cycle after cfg_ack.
  logic        capture_clk;
  logic        request;
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;

  lta_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (cfg_req),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= cfg_write;
    access_addr <= cfg_addr;
    access_wdata <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      access <= 1'b0;
    end else begin
      request <= cfg_req;
      access <= request;
    end
  end

  assign access_open = request | access;

  // DECODE
  // Decoded in the cycle after capture and registered, so the access cycle
  // sees one-hot selects and a ready error flag.
  logic [4:0] filter_slot;
  logic [4:0] filter_offset;
  logic [2:0] filter_reg;
  logic       lane_hit;
  logic       filter_hit;
  logic       filter_value_reg;
  logic       encoding_refused;
  logic       value_refused;

  assign filter_slot = access_addr[7:3];
  assign filter_offset = filter_slot - FILTER_FIRST_SLOT;
  assign filter_reg = access_addr[2:0];
  assign lane_hit = (access_addr <= 8'(WORD_COUNT));
  assign filter_hit = (filter_slot >= FILTER_FIRST_SLOT) && (filter_offset < 5'(FILTERS)) && (filter_reg <= 3'(FILTER_HITS));
  assign filter_value_reg = (filter_reg >= 3'(FILTER_VALUE_LO)) && (filter_reg <= 3'(FILTER_MASK_HI));
  assign encoding_refused = (access_addr == 8'(LANE_CTRL)) && lane_enable && access_wdata[0] && (access_wdata[1] != lane_encoding);
  assign value_refused = filter_hit && filter_value_reg && filter_enable[filter_offset[$clog2(FILTERS)-1:0]];

  logic               decode_clk;
  logic [4:0]         lane_select;     // one-hot over indices 0x00 to 0x04
  logic [FILTERS-1:0] filter_select;
  logic [5:0]         field_select;    // one-hot over the six registers of a filter
  logic               error;

  lta_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (test_mode),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    for (int k = 0; k < 5; k++) begin
      lane_select[k] <= (access_addr == 8'(k));
    end
    for (int i = 0; i < FILTERS; i++) begin
      filter_select[i] <= filter_hit && (filter_offset == 5'(i));
    end
    for (int k = 0; k < 6; k++) begin
      field_select[k] <= (filter_reg == 3'(k));
    end
    error <= ~(lane_hit | filter_hit) | (access_write & (encoding_refused | value_refused));
  end

  logic write_ok;

  assign write_ok = access & access_write & ~error;
  assign config_written = write_ok & (lane_select[LANE_CTRL] | ((|filter_select) & ~field_select[FILTER_HITS]));

  // REGISTER ROOT GATES
  // Every bank and counter has its own gate, and those gates hang behind
  // two root gates, so that in idle the ungated tree ends at two gates
  // instead of every bank's. The filters' FILTER_CTRL handshake gates hang
  // behind the bank root gate, which also opens while a handshake is busy.
  // The tag is 0 between words.
  logic bank_clk;
  logic counter_clk;

  lta_clock_gate u_bank_root_gate (
    .clk         (clk),
    .enable      (access | handshake_busy | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (bank_clk)
  );

  assign handshake_clk = bank_clk;

  lta_clock_gate u_counter_root_gate (
    .clk         (clk),
    .enable      (access | word_valid | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (counter_clk)
  );

  // LANE CONTROL
  logic [2:0] lane_ctrl;

  lane_reg_bank #(.WIDTH(3), .RESET_VALUE(3'b100)) u_lane_ctrl (
    .clk        (bank_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .write      (write_ok & lane_select[LANE_CTRL]),
    .write_data (access_wdata[2:0]),
    .value      (lane_ctrl)
  );

  assign lane_enable = lane_ctrl[0];
  assign lane_encoding = lane_ctrl[1];
  assign lane_strip_skp = lane_ctrl[2];

  // LANE COUNTERS
  logic [31:0] errored_count;
  logic [31:0] drop_count;
  logic [31:0] word_count;

  lane_counter #(.SATURATE(1'b1)) u_errored_count (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .increment (word_tag[TAG_ERRORED]),
    .clear     (write_ok & lane_select[ERRORED_COUNT]),
    .value     (errored_count)
  );

  lane_counter #(.SATURATE(1'b1)) u_drop_count (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .increment (word_tag[TAG_DROP]),
    .clear     (write_ok & lane_select[DROP_COUNT]),
    .value     (drop_count)
  );

  lane_counter #(.SATURATE(1'b0)) u_word_count (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .increment (word_valid),
    .clear     (write_ok & lane_select[WORD_COUNT]),
    .value     (word_count)
  );

  // FILTER REGISTERS
  logic [FILTERS-1:0][31:0] filter_read;

  for (genvar i = 0; i < FILTERS; i++) begin : g_filter
    logic        selected;
    logic [6:0]  control;
    logic [31:0] hits;

    assign selected = write_ok & filter_select[i];

    lane_reg_bank #(.WIDTH(7)) u_control (
      .clk        (bank_clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .write      (selected & field_select[FILTER_CTRL]),
      .write_data (access_wdata[6:0]),
      .value      (control)
    );

    lane_reg_bank #(.WIDTH(32)) u_value_lo (
      .clk        (bank_clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .write      (selected & field_select[FILTER_VALUE_LO]),
      .write_data (access_wdata),
      .value      (filter_value[i][31:0])
    );

    lane_reg_bank #(.WIDTH(32)) u_value_hi (
      .clk        (bank_clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .write      (selected & field_select[FILTER_VALUE_HI]),
      .write_data (access_wdata),
      .value      (filter_value[i][63:32])
    );

    lane_reg_bank #(.WIDTH(32)) u_mask_lo (
      .clk        (bank_clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .write      (selected & field_select[FILTER_MASK_LO]),
      .write_data (access_wdata),
      .value      (filter_mask[i][31:0])
    );

    lane_reg_bank #(.WIDTH(32)) u_mask_hi (
      .clk        (bank_clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .write      (selected & field_select[FILTER_MASK_HI]),
      .write_data (access_wdata),
      .value      (filter_mask[i][63:32])
    );

    lane_counter #(.SATURATE(1'b1)) u_hits (
      .clk       (counter_clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .increment (word_tag[TAG_FLAGS_LSB + i]),
      .clear     (selected & field_select[FILTER_HITS]),
      .value     (hits)
    );

    assign filter_enable[i] = control[0];
    assign filter_align_mask[i] = control[4:1];
    assign filter_capture[i] = control[5];
    assign filter_data_only[i] = control[6];

    assign filter_read[i] = ({32{field_select[FILTER_CTRL]}} & {25'd0, control})
                          | ({32{field_select[FILTER_VALUE_LO]}} & filter_value[i][31:0])
                          | ({32{field_select[FILTER_VALUE_HI]}} & filter_value[i][63:32])
                          | ({32{field_select[FILTER_MASK_LO]}} & filter_mask[i][31:0])
                          | ({32{field_select[FILTER_MASK_HI]}} & filter_mask[i][63:32])
                          | ({32{field_select[FILTER_HITS]}} & hits);
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = ({32{lane_select[LANE_CTRL]}} & {29'd0, lane_ctrl})
               | ({32{lane_select[LANE_STATUS]}} & {28'd0, status_empty, status_idle, status_lock, status_rx_reset})
               | ({32{lane_select[ERRORED_COUNT]}} & errored_count)
               | ({32{lane_select[DROP_COUNT]}} & drop_count)
               | ({32{lane_select[WORD_COUNT]}} & word_count);
    for (int i = 0; i < FILTERS; i++) begin
      read_value = read_value | ({32{filter_select[i]}} & filter_read[i]);
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= access;
      cfg_err <= access & error;
      cfg_rdata <= (access & ~access_write & ~error) ? read_value : 32'd0;
    end
  end

endmodule
