package wfu_pkg;

  // sizing
  localparam int NUM_ENGINES = 4;
  localparam int NUM_PATCHES = 2 * NUM_ENGINES;
  localparam int NUM_SYNDROME_BANKS = 8;
  localparam int NUM_BOUNDARY_BANKS = NUM_PATCHES / 2;
  localparam int WINDOW_DEFECTS = 32;
  localparam int SEGMENT_ROUNDS = 15;
  localparam int HISTORY_SEGMENTS = 16;
  // streams of one patch that the scheduler keeps behind the one it is cutting into windows
  localparam int QUEUED_STREAMS = 6;
  localparam int DETECTORS = 112;
  localparam int GRID_X = 14;
  localparam int GRID_Y = 8;

  // matching bank window slots of 33 rows
  localparam int RECORD_SLOT_ROWS = WINDOW_DEFECTS + 1;
  localparam int RECORD_SLOTS = 7;

  // window kinds
  localparam logic [1:0] KIND_SOURCE = 2'd0;
  localparam logic [1:0] KIND_SINK = 2'd1;
  localparam logic [1:0] KIND_CLOSING = 2'd2;

  // record types
  localparam logic [1:0] RECORD_EDGE = 2'd0;
  localparam logic [1:0] RECORD_BOUNDARY = 2'd1;
  localparam logic [1:0] RECORD_END = 2'd3;

  // one window handed to an engine
  typedef struct packed {
    logic [2:0]  patch;
    logic [1:0]  kind;
    logic [7:0]  window_index;
    logic [11:0] base_round;
    logic [3:0]  start_slot;
    logic [3:0]  start_offset;
    logic [5:0]  row_count;
    logic [5:0]  first_t;
    logic        left_open;
    logic        right_open;
    logic [5:0]  commit_low;
    logic [5:0]  commit_high;
    logic [11:0] first_commit_round;
    logic [11:0] last_commit_round;
    logic [4:0]  seed_first_count;
    logic        seed_first_parity;
    logic [4:0]  seed_last_count;
    logic        seed_last_parity;
    logic        export_parity;
    logic [2:0]  record_slot;
  } dispatch_t;

  // what an engine reports when its end record is written
  typedef struct packed {
    logic [2:0]  patch;
    logic [7:0]  window_index;
    logic [5:0]  record_count;
    logic        overflow;
    logic [4:0]  export_left_count;
    logic [4:0]  export_right_count;
  } window_done_t;

endpackage
