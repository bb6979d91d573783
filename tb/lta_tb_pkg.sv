package lta_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_DEPTH = 1 << 18;
  localparam int MAX_SHIFTS = 4;

  // STIMULUS
  logic [35:0] stim [STIM_DEPTH];

  // LANE SETUP AND PROGRESS
  int unsigned lane_base [8] = '{default: 0};
  real         lane_period_ps [8] = '{default: 1551.5};
  real         lane_phase_ps [8] = '{default: 0.0};
  real         lane_start_ps [8] = '{default: 0.0};
  bit          lanes_go = 1'b0;
  bit          clocks_configured = 1'b0;
  bit          rx_clock_stopped [8] = '{default: 1'b0};
  int unsigned lane_cycle [8] = '{default: 0};
  int unsigned lane_counted_words [8] = '{default: 0};
  int unsigned lane_count_from [8] = '{default: 32'hFFFF_FFFF};
  bit          lane_finished [8] = '{default: 1'b0};
  int unsigned shift_count [8] = '{default: 0};
  int unsigned shift_cycle [8][MAX_SHIFTS] = '{default: '{default: 0}};
  real         shift_ps [8][MAX_SHIFTS] = '{default: '{default: 0.0}};

  // RECORDS
  typedef struct {
    logic [127:0] data;
    realtime      accept_time;
    int           epoch;        // core resets seen before acceptance
    int           fifo_epoch;   // core or trace resets seen before acceptance
    int           order;        // position in the port's output order within its fifo epoch
  } record_t;

  typedef struct {
    int          kind;
    int          source;
    int          epoch;        // core resets before the record is made
    logic [71:0] payload;
    int          option;       // 0 required, 1 may be absent, 2 may be dropped with a count, 3 any number
    int          note_lane;    // lane whose flags arrived in the record's timestamp cycle, 15 for none
    int          note_flags;
    int          tie;          // records of one word, whose timestamps must be equal
    bit          matched;
    int          record;       // index of the matching record
  } expect_t;

  typedef struct {
    longint unsigned arrival;  // timestamp of the flag's arrival, 0 when unknown
    int              fired;
    int              next;
  } trigger_t;

endpackage
