module fmon_flow_compare
  import fmon_pkg::*;
(
  input  logic [63:0]          entry,
  input  logic [TAG_WIDTH-1:0] tag,
  input  logic [SEQ_WIDTH-1:0] seq,
  input  logic [AGE_WIDTH-1:0] expire,
  output logic                 valid,
  output logic                 hit,
  output logic                 seq_equal,
  output logic                 seq_behind,
  output logic                 expired
);

  logic [TAG_WIDTH-1:0] entry_tag;
  logic [AGE_WIDTH-1:0] entry_age;
  logic [SEQ_WIDTH-1:0] entry_expected;
  logic [SEQ_WIDTH-1:0] seq_offset;
  logic [AGE_WIDTH-1:0] age_margin;

  assign valid = entry[63];
  assign entry_tag = entry[62:40];
  assign entry_age = entry[39:32];
  assign entry_expected = entry[31:0];

  assign hit = valid & (entry_tag == tag);

  // sign of seq - expected, serial arithmetic
  assign seq_equal = seq == entry_expected;
  assign seq_offset = seq - entry_expected;
  assign seq_behind = seq_offset[SEQ_WIDTH-1];

  // age at or before expire
  assign age_margin = expire - entry_age;
  assign expired = valid & ~age_margin[AGE_WIDTH-1];

endmodule
