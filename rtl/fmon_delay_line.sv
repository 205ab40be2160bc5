module fmon_delay_line
  import fmon_pkg::*;
#(
  parameter int STAGES = 7
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_enable,

  input  logic                               in_present,
  input  logic                               in_valid,
  input  logic                               in_last,
  input  logic [BEAT_WIDTH-1:0]              in_beat,

  output logic [STAGES-1:0]                  stage_present,
  output logic [STAGES-1:0]                  stage_valid,
  output logic [STAGES-1:0]                  stage_last,
  output logic [STAGES-1:0][BEAT_WIDTH-1:0]  stage_beat
);

  logic [STAGES-1:0]                 load;
  logic [STAGES-1:0][BEAT_WIDTH-1:0] source;

  assign load = {stage_present[STAGES-2:0], in_present};
  assign source = {stage_beat[STAGES-2:0], in_beat};

  // control bits every cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_present <= '0;
      stage_valid <= '0;
      stage_last <= '0;
    end else begin
      stage_present <= load;
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
      stage_last <= {stage_last[STAGES-2:0], in_last};
    end
  end

  // data and keep behind a present beat only
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    fmon_beat_register u_register (
      .clk(clk),
      .enable(load[s]),
      .test_enable(scan_enable),
      .d(source[s]),
      .q(stage_beat[s])
    );
  end

endmodule
