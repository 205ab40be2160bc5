module fmon_egress
  import fmon_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_enable,

  // beat at stage 8
  input  logic                  beat_present,
  input  logic                  beat_valid,
  input  logic                  beat_last,
  input  logic [BEAT_WIDTH-1:0] beat,

  input  logic                  decision_forward,
  input  logic                  decision_copy,
  input  logic                  decision_tcp,
  input  logic                  checksum_bad,

  output logic                  egress_tvalid,
  output logic [DATA_WIDTH-1:0] egress_tdata,
  output logic [KEEP_WIDTH-1:0] egress_tkeep,
  output logic                  egress_tlast,
  output logic                  egress_tuser,

  output logic                  client_tvalid,
  output logic [DATA_WIDTH-1:0] client_tdata,
  output logic [KEEP_WIDTH-1:0] client_tkeep,
  output logic                  client_tlast,
  output logic                  client_tuser,

  output logic                  event_bad_checksum
);

  // stage 9 with the decision applied
  logic                  s9_present;
  logic                  s9_valid;
  logic                  s9_forward;
  logic                  s9_copy;
  logic                  s9_last;
  logic                  s9_bad;
  logic [BEAT_WIDTH-1:0] s9_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      s9_present <= 1'b0;
      s9_valid <= 1'b0;
      s9_forward <= 1'b0;
      s9_copy <= 1'b0;
      s9_last <= 1'b0;
      s9_bad <= 1'b0;
    end else begin
      s9_present <= beat_present;
      s9_valid <= beat_valid;
      s9_forward <= beat_valid & decision_forward;
      s9_copy <= beat_valid & decision_copy;
      s9_last <= beat_last;
      s9_bad <= beat_last & decision_tcp & checksum_bad;
    end
  end

  fmon_beat_register u_stage9 (
    .clk(clk),
    .enable(beat_present),
    .test_enable(scan_enable),
    .d(beat),
    .q(s9_beat)
  );

  // stage 10 port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      egress_tvalid <= 1'b0;
      egress_tlast <= 1'b0;
      egress_tuser <= 1'b0;
      client_tvalid <= 1'b0;
      client_tlast <= 1'b0;
      client_tuser <= 1'b0;
      event_bad_checksum <= 1'b0;
    end else begin
      egress_tvalid <= s9_forward;
      egress_tlast <= s9_forward & s9_last;
      egress_tuser <= s9_forward & s9_bad;
      client_tvalid <= s9_copy;
      client_tlast <= s9_copy & s9_last;
      client_tuser <= s9_copy & s9_bad;
      event_bad_checksum <= s9_valid & s9_bad;
    end
  end

  fmon_beat_register u_egress (
    .clk(clk),
    .enable(s9_present),
    .test_enable(scan_enable),
    .d(s9_beat),
    .q({egress_tkeep, egress_tdata})
  );

  fmon_beat_register u_client (
    .clk(clk),
    .enable(s9_present),
    .test_enable(scan_enable),
    .d(s9_beat),
    .q({client_tkeep, client_tdata})
  );

endmodule
