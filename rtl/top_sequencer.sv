// Trigger sequencer: a two-branch state machine whose entries sit in two single-port tables.
module top_sequencer
  import lta_pkg::*;
(
  input  logic                             clk,          // column 8 of the top gate
  input  logic                             rst_n,

  // FLAGS FROM THE TOP INPUT REGISTERS
  input  logic [NUM_LANES-1:0]             lane_valid,
  input  logic [NUM_LANES*NUM_FILTERS-1:0] lane_flags,

  // ARM CONTROL
  input  logic                             arm,
  input  logic                             disarm,
  input  logic [7:0]                       start_state,
  input  logic [3:0]                       trig_width,

  // TABLE ACCESS FROM APB
  input  logic                             table_request,
  input  logic                             table_write,
  input  logic                             table_select,
  input  logic [7:0]                       table_index,
  input  logic [30:0]                      table_wdata,
  output logic [30:0]                      table_rdata,

  // STATUS AND TRIGGER
  output logic                             armed,
  output logic [7:0]                       state,
  output logic                             trig_out,            // one cycle per trigger
  output logic                             stretched_trig_out,  // port register, trig_width + 1 cycles
  output logic [7:0]                       trigger_state,
  output logic [7:0]                       trigger_next_state,
  output logic [15:0]                      trigger_count
);

  // Entry fields
  localparam int LANE_MASK_LSB = 12;
  localparam int NEXT_STATE_LSB = 20;
  localparam int TRIGGER_BIT = 28;
  localparam int STOP_BIT = 29;
  localparam int VALID_BIT = 30;
  localparam int ENTRY_BITS = 31;

  // FLAG ROUTING REGISTER
  logic [NUM_LANES*NUM_FILTERS-1:0] flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        flags[lane*NUM_FILTERS +: NUM_FILTERS] <= lane_flags[lane*NUM_FILTERS +: NUM_FILTERS] & {NUM_FILTERS{lane_valid[lane]}};
      end
    end
  end

  // STATE TABLES
  // Both tables are read at the address chosen in the same cycle, so their outputs always hold
  // the two branches of the current state and the loop takes a transition in every cycle.
  logic        table_enable;
  logic [1:0]  table_write_enable;
  logic [7:0]  table_addr;
  logic [63:0] table_write_data;
  logic [63:0] table_read_data [2];
  logic [ENTRY_BITS-1:0] entry [2];

  assign table_write_data = {{(64 - ENTRY_BITS){1'b0}}, table_wdata};
  assign table_write_enable[0] = table_request & table_write & ~table_select;
  assign table_write_enable[1] = table_request & table_write & table_select;

  lta_ram_table u_table0 (
    .clk          (clk),
    .enable       (table_enable),
    .write_enable (table_write_enable[0]),
    .addr         (table_addr),
    .write_data   (table_write_data),
    .read_data    (table_read_data[0])
  );

  lta_ram_table u_table1 (
    .clk          (clk),
    .enable       (table_enable),
    .write_enable (table_write_enable[1]),
    .addr         (table_addr),
    .write_data   (table_write_data),
    .read_data    (table_read_data[1])
  );

  // Bits 63:31 are reserved, written 0 and never read.
  assign entry[0] = table_read_data[0][ENTRY_BITS-1:0];
  assign entry[1] = table_read_data[1][ENTRY_BITS-1:0];
  assign table_rdata = table_select ? entry[1] : entry[0];

  // BRANCH EVALUATION
  logic [NUM_LANES-1:0] lane_hit [2];
  logic [1:0] branch_match;
  logic       take_branch0;
  logic       take_branch1;
  logic       hold_state;
  logic       fire;
  logic       stop;
  logic       arm_load;
  logic [7:0] hold_addr;

  always_comb begin
    for (int branch = 0; branch < 2; branch++) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_hit[branch][lane] = entry[branch][LANE_MASK_LSB + lane] & (|(flags[lane*NUM_FILTERS +: NUM_FILTERS] & entry[branch][NUM_FILTERS-1:0]));
      end
      branch_match[branch] = armed & entry[branch][VALID_BIT] & (|lane_hit[branch]);
    end
  end

  assign take_branch0 = branch_match[0];
  assign take_branch1 = branch_match[1] & ~branch_match[0];
  assign hold_state = ~branch_match[0] & ~branch_match[1];

  assign fire = (take_branch0 & entry[0][TRIGGER_BIT]) | (take_branch1 & entry[1][TRIGGER_BIT]);
  assign stop = (take_branch0 & entry[0][STOP_BIT]) | (take_branch1 & entry[1][STOP_BIT]);

  // An arm request while armed is ignored, and a disarm in the same cycle wins.
  assign arm_load = arm & ~armed & ~disarm;

  // ADDRESS SELECT
  // Arming and APB are chosen on the hold leg, which settles long before the branch match, so
  // only the branch select lies between the match and the address pins. A mux behind the select
  // would put that choice back into the state loop.
  assign table_enable = armed | arm_load | table_request;

  always_comb begin
    if (armed) begin
      hold_addr = state;
    end else if (arm_load) begin
      hold_addr = start_state;
    end else begin
      hold_addr = table_index;
    end
  end

  assign table_addr = ({8{take_branch0}} & entry[0][NEXT_STATE_LSB +: 8]) | ({8{take_branch1}} & entry[1][NEXT_STATE_LSB +: 8]) | ({8{hold_state}} & hold_addr);

  // STATE AND ACTION REGISTER
  logic       fire_pending;
  logic [7:0] fire_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      state <= '0;
      fire_pending <= 1'b0;
      fire_state <= '0;
    end else begin
      if (disarm || stop) begin
        armed <= 1'b0;
      end else if (arm_load) begin
        armed <= 1'b1;
      end
      // The table address is the next state while armed and the start state on arming.
      if (armed || arm_load) begin
        state <= table_addr;
      end
      fire_pending <= fire;
      fire_state <= state;
    end
  end

  // TRIGGER OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_out <= 1'b0;
      trigger_state <= '0;
      trigger_next_state <= '0;
      trigger_count <= '0;
    end else begin
      trig_out <= fire_pending;
      if (fire_pending) begin
        trigger_state <= fire_state;
        trigger_next_state <= state;
        trigger_count <= trigger_count + 16'd1;
      end
    end
  end

  // PULSE STRETCH
  // stretched_trig_out is launched from fire_pending at the same edge as trig_out, so the width adds no
  // latency. Each trigger reloads the count from trig_width, and a disarm leaves it running.
  logic [3:0] stretch_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stretched_trig_out <= 1'b0;
      stretch_count <= '0;
    end else begin
      stretched_trig_out <= fire_pending | (stretch_count != 4'd0);
      if (fire_pending) begin
        stretch_count <= trig_width;
      end else if (stretch_count != 4'd0) begin
        stretch_count <= stretch_count - 4'd1;
      end
    end
  end

  // CHECKS
  // A behavioural model of the branch rule runs beside the loop. In every armed cycle the
  // evaluated flag vector must move the state at the next edge, and a trigger must leave on
  // trig_out two edges after its evaluation. The flags were at the lane output registers two
  // edges before the evaluation, so trig_out follows them by four edges against a bound of seven.
  localparam int TRIGGER_BOUND = 7;
  localparam int ARRIVAL_TO_EVALUATION = 2;
  localparam int EVALUATION_TO_TRIGGER = 2;

  function automatic logic model_branch(input logic [ENTRY_BITS-1:0] branch_entry, input logic [NUM_LANES*NUM_FILTERS-1:0] flag_vector);
    logic hit;
    hit = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int filter = 0; filter < NUM_FILTERS; filter++) begin
        if (branch_entry[LANE_MASK_LSB + lane] && branch_entry[filter] && flag_vector[lane*NUM_FILTERS + filter]) begin
          hit = 1'b1;
        end
      end
    end
    return branch_entry[VALID_BIT] && hit;
  endfunction

  logic       model_take0;
  logic       model_take1;
  logic       model_fire;
  logic [7:0] model_next;
  logic       check_transition;
  logic [7:0] check_state;
  logic [EVALUATION_TO_TRIGGER-1:0] check_fire;

  always_comb begin
    model_take0 = armed && model_branch(entry[0], flags);
    model_take1 = armed && !model_take0 && model_branch(entry[1], flags);
    if (model_take0) begin
      model_next = entry[0][NEXT_STATE_LSB +: 8];
    end else if (model_take1) begin
      model_next = entry[1][NEXT_STATE_LSB +: 8];
    end else begin
      model_next = state;
    end
    model_fire = (model_take0 && entry[0][TRIGGER_BIT]) || (model_take1 && entry[1][TRIGGER_BIT]);
  end

  // Checks start at the first reset, since the state before it is random.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      check_transition <= 1'b0;
      check_state <= '0;
      check_fire <= '0;
    end else begin
      check_transition <= armed && (model_take0 || model_take1);
      check_state <= model_next;
      check_fire <= {check_fire[EVALUATION_TO_TRIGGER-2:0], model_fire};
      if (checks_on) begin
        assert (ARRIVAL_TO_EVALUATION + EVALUATION_TO_TRIGGER <= TRIGGER_BOUND) else $error("trigger pipeline deeper than the bound");
        assert (!armed || (table_enable && table_addr == model_next)) else $error("sequencer skipped the table read of the next state");
        assert (!check_transition || state == check_state) else $error("flag vector lost its transition");
        assert (trig_out == check_fire[EVALUATION_TO_TRIGGER-1]) else $error("trig_out missed its trigger");
        assert (!trig_out || stretched_trig_out) else $error("stretched trig_out low in a trigger cycle");
        assert (!(armed && table_request)) else $error("table access while armed");
      end
    end
  end

endmodule
