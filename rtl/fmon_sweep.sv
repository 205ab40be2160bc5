module fmon_sweep (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] sweep_interval,
  output logic        sweep_valid,
  output logic [6:0]  sweep_set
);

  logic [15:0] count_q;
  logic [15:0] last_count;
  logic        interval_end;

  // intervals below 4 act as 4
  assign last_count = (sweep_interval < 16'd4) ? 16'd3 : sweep_interval - 16'd1;

  assign interval_end = count_q >= last_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
      sweep_valid <= 1'b0;
      sweep_set <= '0;
    end else begin
      sweep_valid <= interval_end;
      if (interval_end) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 16'd1;
      end
      if (sweep_valid) begin
        sweep_set <= sweep_set + 7'd1;
      end
    end
  end

endmodule
