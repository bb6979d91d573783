// Training, bonding and CL state of one link direction, from its lane pair.
module top_link_state
  import lta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  event_a,
  input  logic [7:0]  event_b,
  input  logic        valid_a,
  input  logic [31:0] tag_a,
  input  logic        valid_b,
  input  logic [31:0] tag_b,
  output logic [3:0]  state,
  output logic        change_pulse,
  output logic [3:0]  old_state
);

  localparam logic [3:0] LINK_DOWN = 4'd0;
  localparam logic [3:0] LINK_SLOS = 4'd1;
  localparam logic [3:0] LINK_TRAINING = 4'd2;
  localparam logic [3:0] LINK_TS2 = 4'd3;
  localparam logic [3:0] LINK_BONDING = 4'd4;
  localparam logic [3:0] LINK_BONDED = 4'd5;
  localparam logic [3:0] LINK_ACTIVE = 4'd6;
  localparam logic [3:0] LINK_LOW_POWER = 4'd7;

  // A lock loss is judged this many cycles after it is seen, because lock
  // and electrical idle cross from rx_clk on separate synchronizers and a CL
  // entry drops lock while it raises idle.
  localparam int LOCK_SETTLE = 3;

  localparam int EVENT_LOCK = 6;
  localparam int EVENT_IDLE = 7;

  // WHAT EACH LANE SHOWS IN THIS CYCLE
  // bit 0 SLOS, bits 1 to 4 TS1 to TS4, bit 5 a data word
  logic [5:0] seen_a;
  logic [5:0] seen_b;
  logic [2:0] code_a;
  logic [2:0] code_b;

  assign code_a = valid_a ? tag_a[TAG_OS_CODE_LSB +: 3] : OS_NONE;
  assign code_b = valid_b ? tag_b[TAG_OS_CODE_LSB +: 3] : OS_NONE;

  always_comb begin
    seen_a[0] = event_a[0] | (code_a == OS_SLOS);
    seen_a[1] = event_a[1] | (code_a == OS_TS1);
    seen_a[2] = event_a[2] | (code_a == OS_TS2);
    seen_a[3] = event_a[3] | (code_a == OS_TS3);
    seen_a[4] = event_a[4] | (code_a == OS_TS4);
    seen_a[5] = valid_a & !tag_a[TAG_OS_WORD];
    seen_b[0] = event_b[0] | (code_b == OS_SLOS);
    seen_b[1] = event_b[1] | (code_b == OS_TS1);
    seen_b[2] = event_b[2] | (code_b == OS_TS2);
    seen_b[3] = event_b[3] | (code_b == OS_TS3);
    seen_b[4] = event_b[4] | (code_b == OS_TS4);
    seen_b[5] = valid_b & !tag_b[TAG_OS_WORD];
  end

  // SHOWN SINCE THE LAST CHANGE
  logic [5:0] shown_a;
  logic [5:0] shown_b;
  logic [5:0] any_a;
  logic [5:0] any_b;
  logic [5:1] both;

  logic [4:0] fresh;               // condition met in this cycle for the first time

  assign any_a = shown_a | seen_a;
  assign any_b = shown_b | seen_b;
  assign both = any_a[5:1] & any_b[5:1];
  assign fresh[0] = (any_a[0] | any_b[0]) & !(shown_a[0] | shown_b[0]);
  assign fresh[4:1] = both[4:1] & ~(shown_a[4:1] & shown_b[4:1]);

  // LOCK LOSS
  logic lock_a;
  logic lock_b;
  logic [LOCK_SETTLE-1:0] lock_fall_a;
  logic [LOCK_SETTLE-1:0] lock_fall_b;
  logic power_state;
  logic lost_a;
  logic lost_b;

  assign power_state = (state == LINK_ACTIVE) | (state == LINK_LOW_POWER);

  // In ACTIVE and LOW_POWER a lock loss that comes with electrical idle is the
  // CL entry itself, not a loss of the link.
  assign lost_a = lock_fall_a[LOCK_SETTLE-1] & !(power_state & event_a[EVENT_IDLE]);
  assign lost_b = lock_fall_b[LOCK_SETTLE-1] & !(power_state & event_b[EVENT_IDLE]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_a <= 1'b0;
      lock_b <= 1'b0;
      lock_fall_a <= '0;
      lock_fall_b <= '0;
    end else begin
      lock_a <= event_a[EVENT_LOCK];
      lock_b <= event_b[EVENT_LOCK];
      lock_fall_a <= {lock_fall_a[LOCK_SETTLE-2:0], lock_a & !event_a[EVENT_LOCK]};
      lock_fall_b <= {lock_fall_b[LOCK_SETTLE-2:0], lock_b & !event_b[EVENT_LOCK]};
    end
  end

  // NEXT STATE
  // An ordered-set condition acts once, in the cycle it is first met, so that
  // a lane that keeps sending the ordered sets of the present state does not
  // hold it there. Of conditions met together the furthest state wins.
  logic [3:0] next_state;

  always_comb begin
    if (lost_a || lost_b) begin
      next_state = LINK_DOWN;
    end else if (state == LINK_ACTIVE && event_a[EVENT_IDLE] && event_b[EVENT_IDLE]) begin
      next_state = LINK_LOW_POWER;
    end else if ((state == LINK_BONDED || state == LINK_LOW_POWER) && both[5]) begin
      next_state = LINK_ACTIVE;
    end else if (fresh[4]) begin
      next_state = LINK_BONDED;
    end else if (fresh[3]) begin
      next_state = LINK_BONDING;
    end else if (fresh[2]) begin
      next_state = LINK_TS2;
    end else if (fresh[1]) begin
      next_state = LINK_TRAINING;
    end else if (fresh[0]) begin
      next_state = LINK_SLOS;
    end else begin
      next_state = state;
    end
  end

  // STATE REGISTER
  logic change;

  assign change = next_state != state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LINK_DOWN;
      old_state <= LINK_DOWN;
      change_pulse <= 1'b0;
      shown_a <= '0;
      shown_b <= '0;
    end else begin
      change_pulse <= change;
      if (change) begin
        state <= next_state;
        old_state <= state;
        shown_a <= '0;
        shown_b <= '0;
      end else begin
        shown_a <= any_a;
        shown_b <= any_b;
      end
    end
  end

  // ASSERTIONS
  // Checks start at the first reset, since the state before it is random.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (state[3] == 1'b0) else $error("link state code out of range");
    end
  end

endmodule
