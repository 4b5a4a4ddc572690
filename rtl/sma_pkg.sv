// Caisson-SMA constants

package sma_pkg;

  // Unit shape
  localparam int LANE_COUNT = 8;
  localparam int PORT_COUNT = 8;
  localparam int LANE_FIFO_DEPTH = 16;
  localparam int INGRESS_DEPTH = 6;
  localparam int WAIT_LEVELS = 3;

  // Row fields
  localparam int KEY_BITS = 32;
  localparam int VALUE_BITS = 16;
  localparam int ROW_BITS = KEY_BITS + 2 * VALUE_BITS;
  localparam int LANE_BITS = 3;
  localparam int SET_BITS = 6;
  localparam int TAG_BITS = KEY_BITS - SET_BITS - LANE_BITS;
  localparam int LANE_ROW_BITS = TAG_BITS + SET_BITS + 2 * VALUE_BITS;

  // Group record
  localparam int COUNT_BITS = 20;
  localparam int SUM_BITS = 36;
  localparam int SQUARE_BITS = 51;
  localparam int RECORD_BITS = COUNT_BITS + 2 * SUM_BITS + 3 * SQUARE_BITS;
  localparam int LANE_GROUP_BITS = TAG_BITS + SET_BITS + RECORD_BITS;

  // Spine chains
  localparam int GATHER_BITS = 1 + LANE_BITS + LANE_GROUP_BITS;
  localparam int OVERFLOW_BITS = LANE_BITS + LANE_ROW_BITS;

  // Grand total
  localparam int TOTAL_COUNT_BITS = 31;
  localparam int TOTAL_SUM_BITS = 46;
  localparam int TOTAL_SQUARE_BITS = 61;

  // Result beat
  localparam int RESULT_BITS = 288;
  localparam int RESULT_FIRST = 279;
  localparam logic [1:0] KIND_GROUP = 2'b01;
  localparam logic [1:0] KIND_TOTAL_FIRST = 2'b10;
  localparam logic [1:0] KIND_TOTAL_LAST = 2'b11;

  // Register ring frame
  localparam int RING_BITS = 48;
  localparam int RING_VALID = 47;
  localparam int RING_WRITE = 46;
  localparam int RING_RESPONSE = 45;
  localparam int RING_ERROR = 44;
  localparam int RING_NODE_LSB = 40;
  localparam int RING_ADDRESS_LSB = 32;
  localparam int RING_LATENCY = 11;
  localparam int STATUS_LAG = 9;

  // Resets
  localparam int RESET_MIN_CLK = 3;
  localparam int RESET_MIN_RING = 5;
  localparam int RESET_RELEASE_CLK = 5;
  localparam int RESET_RELEASE_RING = 5;

  // MBIST
  localparam int MBIST_BUSY_CYCLES = 2000;

  // Scan chains
  localparam int LANE_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS = 36;
  localparam int SCAN_CHAINS = LANE_COUNT * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Key hash, invertible over GF(2)
  function automatic logic [KEY_BITS-1:0] key_hash(input logic [KEY_BITS-1:0] key);
    logic [KEY_BITS-1:0] first;
    logic [KEY_BITS-1:0] second;
    first = key ^ (key << 13);
    second = first ^ (first >> 17);
    return second ^ (second << 5);
  endfunction

  // Inverse of key_hash
  function automatic logic [KEY_BITS-1:0] key_unhash(input logic [KEY_BITS-1:0] hash);
    logic [KEY_BITS-1:0] second;
    logic [KEY_BITS-1:0] first;
    second = hash ^ (hash << 5) ^ (hash << 10) ^ (hash << 15) ^ (hash << 20) ^ (hash << 25)
           ^ (hash << 30);
    first = second ^ (second >> 17);
    return first ^ (first << 13) ^ (first << 26);
  endfunction

endpackage
