package fmon_pkg;

  // beat
  localparam int DATA_WIDTH = 256;
  localparam int KEEP_WIDTH = 32;
  localparam int BEAT_WIDTH = DATA_WIDTH + KEEP_WIDTH;
  localparam int LATENCY = 10;

  // flow table
  localparam int SETS = 128;
  localparam int SET_WIDTH = 7;
  localparam int TAG_WIDTH = 23;
  localparam int AGE_WIDTH = 8;
  localparam int SEQ_WIDTH = 32;
  localparam int CREDIT_WIDTH = 6;

  // flow key
  localparam int KEY_BYTES = 37;
  localparam int KEY_WIDTH = 8 * KEY_BYTES;

  // event and counter indices
  localparam int EVENT_PACKET = 0;
  localparam int EVENT_IN_ORDER = 1;
  localparam int EVENT_SYN = 2;
  localparam int EVENT_EVICT = 3;
  localparam int EVENT_CLOSED = 4;
  localparam int EVENT_BEHIND = 5;
  localparam int EVENT_AHEAD = 6;
  localparam int EVENT_UNTRACKED = 7;
  localparam int EVENT_NOT_TCP = 8;
  localparam int EVENT_GAP = 9;
  localparam int EVENT_NO_CREDIT = 10;
  localparam int EVENT_BAD_CHECKSUM = 11;
  localparam int EVENT_EXPIRED = 12;
  localparam int EVENTS = 13;

endpackage
