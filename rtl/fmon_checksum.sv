module fmon_checksum
  import fmon_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // beat at stage 3
  input  logic                  beat_valid,
  input  logic                  beat_last,
  input  logic [KEEP_WIDTH-1:0] beat_keep,

  input  logic                  bounds_first,
  input  logic [5:0]            bounds_address_first,
  input  logic [5:0]            bounds_address_last,
  input  logic [6:0]            bounds_segment_first,
  input  logic [16:0]           bounds_segment_last,
  input  logic [15:0]           bounds_tcp_length,

  // beat at stage 4
  input  logic [DATA_WIDTH-1:0] sum_data,

  // result with the beat at stage 8
  output logic                  checksum_bad
);

  localparam int INDEX_WIDTH = 12;

  // ones' complement carry-save adder, carries wrap around
  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[14:0], carry[15], sum};
  endfunction

  // byte mask for the beat at stage 3
  logic [5:0]             address_first_q;
  logic [5:0]             address_last_q;
  logic [6:0]             segment_first_q;
  logic [16:0]            segment_last_q;
  logic [INDEX_WIDTH-1:0] next_index_q;

  logic [5:0]             address_first;
  logic [5:0]             address_last;
  logic [6:0]             segment_first;
  logic [16:0]            segment_last;
  logic [INDEX_WIDTH-1:0] index;

  assign address_first = bounds_first ? bounds_address_first : address_first_q;
  assign address_last = bounds_first ? bounds_address_last : address_last_q;
  assign segment_first = bounds_first ? bounds_segment_first : segment_first_q;
  assign segment_last = bounds_first ? bounds_segment_last : segment_last_q;
  assign index = bounds_first ? '0 : next_index_q;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      address_first_q <= address_first;
      address_last_q <= address_last;
      segment_first_q <= segment_first;
      segment_last_q <= segment_last;
      next_index_q <= (&index) ? index : index + 1'b1;
    end
  end

  logic [KEEP_WIDTH-1:0] in_address;
  logic [KEEP_WIDTH-1:0] in_segment;
  logic                  reached_end;

  for (genvar j = 0; j < KEEP_WIDTH; j++) begin : g_byte
    logic address_after;
    logic address_before;
    logic segment_after;
    logic segment_before;

    assign address_after = (index > INDEX_WIDTH'(address_first[5])) | ((index == INDEX_WIDTH'(address_first[5])) & (5'(j) >= address_first[4:0]));
    assign address_before = (index < INDEX_WIDTH'(address_last[5])) | ((index == INDEX_WIDTH'(address_last[5])) & (5'(j) <= address_last[4:0]));
    assign segment_after = (index > INDEX_WIDTH'(segment_first[6:5])) | ((index == INDEX_WIDTH'(segment_first[6:5])) & (5'(j) >= segment_first[4:0]));
    assign segment_before = (index < segment_last[16:5]) | ((index == segment_last[16:5]) & (5'(j) <= segment_last[4:0]));
    assign in_address[j] = address_after & address_before;
    assign in_segment[j] = segment_after & segment_before;
  end

  assign reached_end = (index > segment_last[16:5]) | ((index == segment_last[16:5]) & beat_keep[segment_last[4:0]]);

  logic                  s4_valid;
  logic                  s4_first;
  logic                  s4_short;
  logic [KEEP_WIDTH-1:0] s4_mask;
  logic [15:0]           s4_tcp_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_first <= bounds_first;
    s4_short <= beat_last & ~reached_end;
    s4_mask <= (in_address | in_segment) & beat_keep;
    s4_tcp_length <= bounds_tcp_length;
  end

  // words of the beat at stage 4, pseudo-header constants on beat 0
  logic [17:0][15:0] word;

  for (genvar w = 0; w < 16; w++) begin : g_word
    assign word[w] = {sum_data[16*w +: 8] & {8{s4_mask[2*w]}}, sum_data[16*w + 8 +: 8] & {8{s4_mask[2*w + 1]}}};
  end

  assign word[16] = s4_first ? 16'd6 : 16'd0;
  assign word[17] = s4_first ? s4_tcp_length : 16'd0;

  // 18 to 12 to 8 to 6 to 4
  logic [11:0][15:0] level1;
  logic [7:0][15:0]  level2;
  logic [5:0][15:0]  level3;
  logic [3:0][15:0]  level4;

  for (genvar i = 0; i < 6; i++) begin : g_level1
    assign {level1[2*i + 1], level1[2*i]} = compress(word[3*i], word[3*i + 1], word[3*i + 2]);
  end

  for (genvar i = 0; i < 4; i++) begin : g_level2
    assign {level2[2*i + 1], level2[2*i]} = compress(level1[3*i], level1[3*i + 1], level1[3*i + 2]);
  end

  for (genvar i = 0; i < 2; i++) begin : g_level3
    assign {level3[2*i + 1], level3[2*i]} = compress(level2[3*i], level2[3*i + 1], level2[3*i + 2]);
  end

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar i = 0; i < 2; i++) begin : g_level4
    assign {level4[2*i + 1], level4[2*i]} = compress(level3[3*i], level3[3*i + 1], level3[3*i + 2]);
  end

  logic             s5_valid;
  logic             s5_first;
  logic             s5_short;
  logic [3:0][15:0] s5_partial;

  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_first <= s4_first;
    s5_short <= s4_short;
    s5_partial <= level4;
  end

  // accumulation in carry-save form
  logic [15:0]      accumulator_sum_q;
  logic [15:0]      accumulator_carry_q;
  logic [15:0]      held_sum;
  logic [15:0]      held_carry;
  logic [3:0][15:0] level5;
  logic [2:0][15:0] level6;
  logic [1:0][15:0] level7;

  assign held_sum = accumulator_sum_q & {16{~s5_first}};
  assign held_carry = accumulator_carry_q & {16{~s5_first}};

  assign {level5[1], level5[0]} = compress(s5_partial[0], s5_partial[1], s5_partial[2]);
  assign {level5[3], level5[2]} = compress(s5_partial[3], held_sum, held_carry);
  assign {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
  assign level6[2] = level5[3];
  assign {level7[1], level7[0]} = compress(level6[0], level6[1], level6[2]);

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      accumulator_sum_q <= level7[0];
      accumulator_carry_q <= level7[1];
    end
  end

  logic s6_short;

  always_ff @(posedge clk) begin
    s6_short <= s5_short;
  end

  // good when the total is zero modulo 0xffff
  logic [16:0] s7_total;
  logic        s7_short;

  always_ff @(posedge clk) begin
    s7_total <= {1'b0, accumulator_sum_q} + {1'b0, accumulator_carry_q};
    s7_short <= s6_short;
  end

  always_ff @(posedge clk) begin
    checksum_bad <= s7_short | ~((s7_total == 17'h00000) | (s7_total == 17'h0ffff) | (s7_total == 17'h1fffe));
  end

endmodule
