package rrf_pkg;

  // sizing
  parameter int FIT_LANES = 1;
  parameter int ENGINES = 4;

  // event limits
  parameter int MAX_HITS = 128;
  parameter int MAX_BEATS = 64;
  parameter int REORDER_SLOTS = 32;
  parameter int SEED_SLOTS = 128;

  // scan
  parameter int ENGINE_SCAN_CHAINS = 4;
  parameter int TOP_SCAN_CHAINS = 4;
  parameter int SCAN_CHAINS = ENGINES * ENGINE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // result flags
  parameter int FLAG_HIT_OVERFLOW = 0;
  parameter int FLAG_SEED_LENGTH = 1;
  parameter int FLAG_EMPTY_EVENT = 2;
  parameter int FLAG_NO_RING = 3;

  // particle codes
  parameter logic [3:0] PID_NO_MATCH = 4'hE;
  parameter logic [3:0] PID_NO_RING = 4'hF;

  // engine configuration word addresses
  parameter logic [7:0] ENGINE_PATTERN_BASE = 8'h00;
  parameter logic [7:0] ENGINE_PATTERN_ROWS = 8'h40;
  parameter logic [7:0] ENGINE_BAND_CUT = 8'h41;
  parameter logic [7:0] ENGINE_DET_FLOOR = 8'h42;
  parameter logic [7:0] ENGINE_WEIGHTS = 8'h43;
  parameter logic [7:0] ENGINE_RADIUS_BASE = 8'h44;

  // fitted ring on the result link
  typedef struct packed {
    logic [2:0] reserved;
    logic [10:0] radius;
    logic signed [13:0] center_y;
    logic signed [13:0] center_x;
    logic [1:0] bin;
    logic [7:0] peak_count;
    logic [7:0] hits;
    logic [1:0] passes;
    logic skipped;
    logic valid;
  } ring_t;

  // peak handed to the refit
  typedef struct packed {
    logic [10:0] radius;
    logic signed [9:0] center_y;
    logic signed [9:0] center_x;
    logic [1:0] bin;
    logic [7:0] peak_count;
    logic valid;
  } candidate_t;

  // one pattern slot as stored
  typedef struct packed {
    logic enable;
    logic [1:0] bin;
    logic signed [4:0] dy_high;
    logic signed [4:0] dx_high;
  } pattern_slot_t;

endpackage
