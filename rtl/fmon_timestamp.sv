module fmon_timestamp (
  input  logic        clk,
  input  logic        reset,
  input  logic [5:0]  epoch_shift,
  output logic [63:0] timestamp,
  output logic [7:0]  epoch
);

  logic        carry_q;
  logic [5:0]  shift;
  logic [38:0] shifted32;
  logic [22:0] shifted16;
  logic [14:0] shifted8;
  logic [10:0] shifted4;
  logic [8:0]  shifted2;
  logic [7:0]  shifted1;

  // The carry into the high word is registered one cycle ahead, from the low word's last value
  // before it wraps, so the count is exact in every cycle and no stage carries over 64 bits.
  always_ff @(posedge clk) begin
    if (reset) begin
      timestamp <= '0;
      carry_q <= 1'b0;
    end else begin
      timestamp[31:0] <= timestamp[31:0] + 32'd1;
      timestamp[63:32] <= timestamp[63:32] + {31'd0, carry_q};
      carry_q <= timestamp[31:0] == 32'hFFFF_FFFE;
    end
  end

  // shifts above 56 act as 56
  assign shift = (epoch_shift > 6'd56) ? 6'd56 : epoch_shift;

  // epoch select, keeping only the bits that later stages can reach
  assign shifted32 = shift[5] ? {7'd0, timestamp[63:32]} : timestamp[38:0];

  assign shifted16 = shift[4] ? shifted32[38:16] : shifted32[22:0];

  assign shifted8 = shift[3] ? shifted16[22:8] : shifted16[14:0];

  assign shifted4 = shift[2] ? shifted8[14:4] : shifted8[10:0];

  assign shifted2 = shift[1] ? shifted4[10:2] : shifted4[8:0];

  assign shifted1 = shift[0] ? shifted2[8:1] : shifted2[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= '0;
    end else begin
      epoch <= shifted1;
    end
  end

endmodule
