module fmon_hash
  import fmon_pkg::*;
(
  input  logic                 clk,
  input  logic [KEY_WIDTH-1:0] key,
  output logic [SET_WIDTH-1:0] lookup_set,
  output logic [TAG_WIDTH-1:0] lookup_tag
);

  localparam logic [31:0] POLYNOMIAL = 32'hedb88320;

  function automatic logic [31:0] shift_zero(input logic [31:0] state);
    return (state >> 1) ^ (POLYNOMIAL & {32{state[0]}});
  endfunction

  // key bits that flip bit index of the crc
  function automatic logic [KEY_WIDTH-1:0] crc_row(input int index);
    logic [KEY_WIDTH-1:0] row;
    logic [31:0] column;
    column = POLYNOMIAL;
    for (int p = KEY_WIDTH - 1; p >= 0; p--) begin
      row[p] = column[index];
      column = shift_zero(column);
    end
    return row;
  endfunction

  // crc of an all-zero key, initial value and final inversion included
  function automatic logic [31:0] crc_offset();
    logic [31:0] state;
    state = 32'hffffffff;
    for (int p = 0; p < KEY_WIDTH; p++) begin
      state = shift_zero(state);
    end
    return ~state;
  endfunction

  localparam logic [31:0] OFFSET = crc_offset();

  logic [31:0] crc;

  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [KEY_WIDTH-1:0] ROW = crc_row(i);
    assign crc[i] = OFFSET[i] ^ (^(key & ROW));
  end

  always_ff @(posedge clk) begin
    lookup_set <= crc[SET_WIDTH-1:0];
    lookup_tag <= crc[SET_WIDTH +: TAG_WIDTH];
  end

endmodule
