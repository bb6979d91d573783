// APB slave of the top level with its registers, the pclk to core_clk bridge and the lane configuration master.
module top_apb
  import lta_pkg::*;
(
  // APB, PCLK
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE CLOCK, UNGATED BRANCH
  input  logic        core_clk,
  input  logic        core_rst_n_raw,
  input  logic        core_rst_n,       // synchronized core_clk reset
  input  logic        test_mode,
  input  logic        gate_open,        // the column gates pass this cycle's edge
  output logic        gate_request,

  // TRIGGER SEQUENCER
  input  logic        arm_in,
  output logic        seq_arm,
  output logic        seq_disarm,
  output logic [7:0]  seq_start_state,
  output logic [3:0]  trig_width,
  output logic        table_request,
  output logic        table_write,
  output logic        table_select,
  output logic [7:0]  table_index,
  output logic [30:0] table_wdata,
  input  logic [30:0] table_rdata,
  input  logic        seq_armed,
  input  logic [7:0]  seq_state,
  input  logic [15:0] trigger_count,

  // FORMATTER, DESKEW AND LINK STATE
  output logic [3:0]  record_ctrl,
  output logic        drops_clear,
  input  logic [31:0] record_drops,
  output logic [3:0]  deskew_enable,
  input  logic [3:0]  deskew_aligned,
  input  logic [3:0]  deskew_error,
  input  logic [15:0] link_state,
  input  logic [47:0] timestamp,

  // LANE CONFIGURATION BUS
  output logic [7:0]  cfg_req,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic        cfg_err,
  input  logic [31:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4C544131;

  // The bridge leaves reset four pclk edges after the raw reset, later than core_clk does, so an
  // access waits up to START_LIMIT cycles for it before it is refused as one in core reset.
  localparam logic [3:0] START_LIMIT = 4'd4;

  // A stopped or very slow core_clk still ends the access with an error after this many
  // cycles, so every access ends within 16 pclk cycles.
  localparam logic [3:0] APB_TIMEOUT = 4'd13;

  // The lane answer is back at this count: request register, bus stage, three lane cycles,
  // return stage.
  localparam logic [2:0] LANE_ANSWER_COUNT = 3'd5;

  // Top register word offsets
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_SEQ_CTRL = 10'h001;
  localparam logic [9:0] REG_SEQ_STATUS = 10'h002;
  localparam logic [9:0] REG_RECORD_CTRL = 10'h003;
  localparam logic [9:0] REG_RECORD_DROPS = 10'h004;
  localparam logic [9:0] REG_DESKEW_CTRL = 10'h005;
  localparam logic [9:0] REG_DESKEW_STATUS = 10'h006;
  localparam logic [9:0] REG_LINK_STATE = 10'h007;
  localparam logic [9:0] REG_TIME_LO = 10'h008;
  localparam logic [9:0] REG_TIME_HI = 10'h009;
  localparam logic [9:0] REG_TRIG_CTRL = 10'h00A;

  // RESETS
  // The bridge holds state on both sides, so either raw reset clears both of its halves.
  logic apb_rst_n;
  logic apb_async_rst_n;
  logic bridge_raw_rst_n;
  logic bridge_pclk_rst_n;
  logic bridge_core_rst_n;

  assign bridge_raw_rst_n = presetn & core_rst_n_raw;

  lta_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .raw_rst_n   (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n),
    .async_rst_n (apb_async_rst_n)
  );

  lta_reset_sync u_bridge_pclk_reset_sync (
    .clk         (pclk),
    .raw_rst_n   (bridge_raw_rst_n),
    .test_mode   (test_mode),
    .rst_n       (bridge_pclk_rst_n),
    .async_rst_n ()
  );

  lta_reset_sync u_bridge_core_reset_sync (
    .clk         (core_clk),
    .raw_rst_n   (bridge_raw_rst_n),
    .test_mode   (test_mode),
    .rst_n       (bridge_core_rst_n),
    .async_rst_n ()
  );

  // PCLK SIDE
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_START,
    APB_WAIT
  } apb_state_t;

  apb_state_t  apb_state;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic        request_write;
  logic        request_toggle;
  logic        request_cancel;       // the access timed out before its answer
  logic        answer_toggle;        // core side
  logic        answer_toggle_sync;
  logic [31:0] answer_rdata;         // core side, 0 with an error
  logic        answer_error;         // core side
  logic [3:0]  wait_count;
  logic        transfer_ready;       // registered apb_pready
  logic [31:0] transfer_rdata;       // registered apb_prdata
  logic        setup_phase;
  logic        outstanding;
  logic        launch;
  logic        pclk_half_ready;      // the pclk half is out of reset, as the core half must see it
  logic [1:0]  unused_byte_offset;

  assign unused_byte_offset = apb_paddr[1:0];
  assign setup_phase = apb_psel & ~apb_penable;
  assign outstanding = request_toggle ^ answer_toggle_sync;
  assign pclk_half_ready = apb_rst_n & apb_async_rst_n;
  assign launch = (((apb_state == APB_IDLE) & setup_phase & ~outstanding) | (apb_state == APB_START)) & bridge_pclk_rst_n;

  // Request hold
  // The fields load in every idle cycle, so they hold the setup phase's values until core_clk
  // has answered.
  always_ff @(posedge pclk) begin
    if (apb_state == APB_IDLE && !outstanding) begin
      request_addr <= apb_paddr[15:2];
      request_wdata <= apb_pwdata;
      request_write <= apb_pwrite;
    end
  end

  // The pclk half takes only presetn. After core_rst_n alone the core half answers the open
  // request itself, so the toggles stay as they are.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= ~request_toggle;
    end
  end

  // A request that times out is cancelled until its answer returns, so a
  // core side that resumes after the error reports it and writes nothing.
  // The cancel crosses as a level, and a request already taken by a
  // running core_clk may still complete.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request_cancel <= 1'b0;
    end else if (launch) begin
      request_cancel <= 1'b0;
    end else if (apb_state == APB_WAIT && wait_count == APB_TIMEOUT && outstanding) begin
      request_cancel <= 1'b1;
    end
  end

  lta_sync u_answer_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (answer_toggle),
    .q     (answer_toggle_sync)
  );

  // Transfer control
  // apb_pready rests high, so an access behind a timed-out one ends at once with an error.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      transfer_ready <= 1'b1;
      apb_pslverr <= 1'b0;
      transfer_rdata <= '0;
      wait_count <= '0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (setup_phase) begin
            transfer_rdata <= '0;
            transfer_ready <= outstanding;
            apb_pslverr <= outstanding;
            wait_count <= '0;
            if (launch) begin
              apb_state <= APB_WAIT;
            end else if (!outstanding) begin
              apb_state <= APB_START;
            end
          end
        end
        APB_START: begin
          wait_count <= wait_count + 4'd1;
          if (launch) begin
            apb_state <= APB_WAIT;
          end else if (wait_count == START_LIMIT) begin
            apb_state <= APB_IDLE;
            transfer_ready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        default: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == APB_TIMEOUT) begin
            apb_state <= APB_IDLE;
            transfer_ready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (!outstanding) begin
            apb_state <= APB_IDLE;
            transfer_ready <= 1'b1;
            apb_pslverr <= answer_error;
            transfer_rdata <= answer_rdata;
          end
        end
      endcase
    end
  end

  // The synchronous reset acts only from the third pclk edge after presetn falls, and never with
  // pclk stopped, so the in-reset status holds the bus at its reset values while presetn is low.
  assign apb_pready = transfer_ready | ~apb_async_rst_n;
  assign apb_prdata = transfer_rdata & {32{apb_async_rst_n}};

  // CORE SIDE
  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_TABLE,
    CORE_TABLE_READ,
    CORE_LANE
  } core_state_t;

  core_state_t core_state;
  logic        request_toggle_sync;
  logic        pclk_half_seen;
  logic        core_hold;
  logic        new_request;
  logic        request_clk;
  logic [15:2] core_addr;
  logic [31:0] core_wdata;
  logic        core_write;
  logic [2:0]  lane_count;

  // The two halves leave reset at different times, and the pclk half not at all while pclk is
  // stopped. The core half therefore holds while either half is in reset and takes the request
  // toggle as its answer, with an error for a request still open, so it acts only on a toggle
  // that the pclk half launched after both resets. The toggle's synchronizer keeps its value
  // through a reset, since the answer must follow it.
  lta_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_toggle_sync)
  );

  lta_sync u_pclk_half_sync (
    .clk   (core_clk),
    .rst_n (bridge_core_rst_n),
    .d     (pclk_half_ready),
    .q     (pclk_half_seen)
  );

  assign core_hold = ~bridge_core_rst_n | ~pclk_half_seen;

  logic cancel_sync;

  lta_sync u_cancel_sync (
    .clk   (core_clk),
    .rst_n (bridge_core_rst_n),
    .d     (request_cancel),
    .q     (cancel_sync)
  );

  assign new_request = (core_state == CORE_IDLE) & (request_toggle_sync ^ answer_toggle) & ~core_hold;

  // Request bank
  lta_clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (new_request),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    core_addr <= request_addr;
    core_wdata <= request_wdata;
    core_write <= request_write;
  end

  // Address decode
  logic       is_top;
  logic       is_table;
  logic       is_lane;
  logic       top_known;
  logic [9:0] top_offset;
  logic [2:0] lane_number;
  logic       decode_cycle;
  logic       register_write;
  logic       register_read;
  logic       table_start;
  logic       lane_start;
  logic       hold_write;

  assign is_top = core_addr[15:12] == 4'h0;
  assign is_table = (core_addr[15:11] == 5'b00010) | (core_addr[15:11] == 5'b00100);
  assign is_lane = core_addr[15:13] == 3'b010;
  assign top_offset = core_addr[11:2];
  assign top_known = top_offset <= REG_TRIG_CTRL;
  assign lane_number = core_addr[12:10];

  assign decode_cycle = (core_state == CORE_DECODE) & ~core_hold & ~cancel_sync;
  assign register_write = decode_cycle & is_top & core_write;
  assign register_read = decode_cycle & is_top & ~core_write;
  assign hold_write = decode_cycle & is_table & ~seq_armed & core_write & ~core_addr[2];
  assign table_start = decode_cycle & is_table & ~seq_armed & (~core_write | core_addr[2]);
  assign lane_start = decode_cycle & is_lane;

  // Bridge sequence
  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      core_state <= CORE_IDLE;
      answer_toggle <= request_toggle_sync;
      lane_count <= '0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (new_request) begin
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          lane_count <= '0;
          if (table_start) begin
            core_state <= CORE_TABLE;
          end else if (lane_start) begin
            core_state <= CORE_LANE;
          end else begin
            core_state <= CORE_IDLE;
            answer_toggle <= ~answer_toggle;
          end
        end
        CORE_TABLE: begin
          if (table_write) begin
            core_state <= CORE_IDLE;
            answer_toggle <= ~answer_toggle;
          end else begin
            core_state <= CORE_TABLE_READ;
          end
        end
        CORE_TABLE_READ: begin
          core_state <= CORE_IDLE;
          answer_toggle <= ~answer_toggle;
        end
        default: begin
          lane_count <= lane_count + 3'd1;
          if (lane_count == LANE_ANSWER_COUNT) begin
            core_state <= CORE_IDLE;
            answer_toggle <= ~answer_toggle;
          end
        end
      endcase
    end
  end

  // Table and lane requests
  // Both are one-cycle pulses in a cycle whose column gate is open: the bridge was busy in the
  // cycle before, which holds the gate enable high.
  always_ff @(posedge core_clk) begin
    if (!bridge_core_rst_n) begin
      table_request <= 1'b0;
      table_write <= 1'b0;
      cfg_req <= '0;
    end else begin
      table_request <= table_start;
      table_write <= table_start & core_write;
      cfg_req <= lane_start ? (8'b1 << lane_number) : 8'b0;
    end
  end

  assign table_select = core_addr[13];
  assign table_index = core_addr[10:3];
  assign cfg_write = core_write;
  assign cfg_addr = core_addr[9:2];
  assign cfg_wdata = core_wdata;

  // Held low word
  logic        hold_clk;
  logic [30:0] held_low_word;

  lta_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (hold_write | ~core_rst_n),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!core_rst_n) begin
      held_low_word <= '0;
    end else begin
      held_low_word <= core_wdata[30:0];
    end
  end

  // The high word of an entry is reserved, so a high-word write stores the held low word.
  assign table_wdata = held_low_word;

  // CONTROL REGISTERS
  logic       arm_write;
  logic       disarm_write;
  logic [3:0] status_clear;
  logic [3:0] deskew_error_sticky;
  logic       gate_open_last;

  assign status_clear = (register_write && top_offset == REG_DESKEW_STATUS) ? core_wdata[7:4] : 4'h0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      seq_start_state <= '0;
      record_ctrl <= '0;
      deskew_enable <= '0;
      trig_width <= '0;
    end else if (register_write) begin
      case (top_offset)
        REG_SEQ_CTRL: seq_start_state <= core_wdata[15:8];
        REG_RECORD_CTRL: record_ctrl <= core_wdata[3:0];
        REG_DESKEW_CTRL: deskew_enable <= core_wdata[3:0];
        REG_TRIG_CTRL: trig_width <= core_wdata[3:0];
        default: ;
      endcase
    end
  end

  // A pulse from a gated column is new only after an edge that the gate passed, and a
  // write-1 clear in the same cycle wins.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      gate_open_last <= 1'b0;
      deskew_error_sticky <= '0;
      drops_clear <= 1'b0;
      arm_write <= 1'b0;
      disarm_write <= 1'b0;
    end else begin
      gate_open_last <= gate_open;
      deskew_error_sticky <= (deskew_error_sticky | (deskew_error & {4{gate_open_last}})) & ~status_clear;
      drops_clear <= register_write && top_offset == REG_RECORD_DROPS;
      arm_write <= register_write && top_offset == REG_SEQ_CTRL && core_wdata[0];
      disarm_write <= register_write && top_offset == REG_SEQ_CTRL && !core_wdata[0];
    end
  end

  // Time stamp high half
  logic        time_clk;
  logic [15:0] time_high_held;
  logic        time_low_read;

  assign time_low_read = register_read & (top_offset == REG_TIME_LO);

  lta_clock_gate u_time_gate (
    .clk         (core_clk),
    .enable      (time_low_read | ~core_rst_n),
    .test_enable (test_mode),
    .gated_clk   (time_clk)
  );

  always_ff @(posedge time_clk) begin
    if (!core_rst_n) begin
      time_high_held <= '0;
    end else begin
      time_high_held <= timestamp[47:32];
    end
  end

  // ARMING
  // arm_in is registered on the ungated branch and an arm request waits until the column gates
  // pass an edge and no table access holds the table port.
  logic arm_in_reg;
  logic arm_pending;
  logic disarm_pending;
  logic arm_any;
  logic disarm_any;
  logic arm_block;

  assign arm_any = arm_in_reg | arm_pending | arm_write;
  assign disarm_any = disarm_pending | disarm_write;
  assign arm_block = (core_state != CORE_IDLE) & is_table;
  assign seq_disarm = disarm_any & gate_open;
  assign seq_arm = arm_any & ~disarm_any & gate_open & ~arm_block;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      arm_in_reg <= 1'b0;
      arm_pending <= 1'b0;
      disarm_pending <= 1'b0;
    end else begin
      arm_in_reg <= arm_in;
      arm_pending <= arm_any & ~disarm_any & ~seq_arm;
      disarm_pending <= disarm_any & ~gate_open;
    end
  end

  assign gate_request = (core_state != CORE_IDLE) | arm_any | disarm_any;

  // ANSWER
  logic [31:0] top_read_value;
  logic [31:0] answer_rdata_next;
  logic        answer_error_next;
  logic        answer_load;
  logic        answer_clk;

  always_comb begin
    case (top_offset)
      REG_ID: top_read_value = ID_VALUE;
      REG_SEQ_CTRL: top_read_value = {16'h0, seq_start_state, 7'h0, seq_armed};
      REG_SEQ_STATUS: top_read_value = {trigger_count, 7'h0, seq_armed, seq_state};
      REG_RECORD_CTRL: top_read_value = {28'h0, record_ctrl};
      REG_RECORD_DROPS: top_read_value = record_drops;
      REG_DESKEW_CTRL: top_read_value = {28'h0, deskew_enable};
      REG_DESKEW_STATUS: top_read_value = {24'h0, deskew_error_sticky, deskew_aligned};
      REG_LINK_STATE: top_read_value = {16'h0, link_state};
      REG_TIME_LO: top_read_value = timestamp[31:0];
      REG_TIME_HI: top_read_value = {16'h0, time_high_held};
      REG_TRIG_CTRL: top_read_value = {28'h0, trig_width};
      default: top_read_value = '0;
    endcase
  end

  always_comb begin
    answer_load = 1'b0;
    answer_error_next = 1'b0;
    answer_rdata_next = '0;
    if (core_hold) begin
      answer_load = request_toggle_sync ^ answer_toggle;
      answer_error_next = 1'b1;
    end else begin
      case (core_state)
        CORE_DECODE: begin
          answer_load = ~table_start & ~lane_start;
          if (is_top) begin
            answer_error_next = ~top_known;
            if (register_read && top_known) begin
              answer_rdata_next = top_read_value;
            end
          end else if (is_table) begin
            answer_error_next = seq_armed;
          end else begin
            answer_error_next = 1'b1;
          end
        end
        CORE_TABLE: begin
          answer_load = table_write;
        end
        CORE_TABLE_READ: begin
          answer_load = 1'b1;
          if (!core_addr[2]) begin
            answer_rdata_next = {1'b0, table_rdata};
          end
        end
        CORE_LANE: begin
          answer_load = lane_count == LANE_ANSWER_COUNT;
          answer_error_next = ~cfg_ack | cfg_err;
          if (cfg_ack && !cfg_err) begin
            answer_rdata_next = cfg_rdata;
          end
        end
        default: begin
          answer_load = 1'b0;
        end
      endcase
    end
  end

  // Answer bank
  lta_clock_gate u_answer_gate (
    .clk         (core_clk),
    .enable      (answer_load),
    .test_enable (test_mode),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_rdata <= answer_rdata_next;
    answer_error <= answer_error_next;
  end

  // CHECKS
  // The lane answers exactly three cycles after its request, which the fixed answer count assumes.
  // Checks start at the first reset, since the state before it is random.
  logic checks_on = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!bridge_core_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (bridge_core_rst_n && checks_on && core_state == CORE_LANE && lane_count == LANE_ANSWER_COUNT) begin
      assert (cfg_ack) else $error("lane configuration answer not in its cycle");
    end
  end

endmodule
