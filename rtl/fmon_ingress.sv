module fmon_ingress
  import fmon_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_enable,

  input  logic                  ingress_tvalid,
  input  logic [DATA_WIDTH-1:0] ingress_tdata,
  input  logic [KEEP_WIDTH-1:0] ingress_tkeep,
  input  logic                  ingress_tlast,

  input  logic                  cfg_enable,
  input  logic                  cfg_client_enable,

  output logic                  beat_present,
  output logic                  beat_valid,
  output logic                  beat_first,
  output logic                  beat_last,
  output logic [DATA_WIDTH-1:0] beat_data,
  output logic [KEEP_WIDTH-1:0] beat_keep,

  output logic                  effective_enable,
  output logic                  effective_client_enable
);

  logic accept;
  logic live;
  logic discard_q;
  logic in_packet_q;

  // beats accepted at the pins
  assign accept = ingress_tvalid & ~reset;

  assign live = accept & ~discard_q;

  // after reset, drop beats up to the first tlast or idle cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      discard_q <= 1'b1;
    end else if (~ingress_tvalid | ingress_tlast) begin
      discard_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet_q <= 1'b0;
    end else if (live) begin
      in_packet_q <= ~ingress_tlast;
    end
  end

  // stage 1
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_present <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_present <= accept;
      beat_valid <= live;
      beat_first <= live & ~in_packet_q;
      beat_last <= accept & ingress_tlast;
    end
  end

  fmon_beat_register u_stage1 (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_enable),
    .d({ingress_tkeep, ingress_tdata}),
    .q({beat_keep, beat_data})
  );

  // effective configuration, changed only between packets
  always_ff @(posedge clk) begin
    if (reset) begin
      effective_enable <= 1'b0;
      effective_client_enable <= 1'b0;
    end else if (~beat_valid | beat_first) begin
      effective_enable <= cfg_enable;
      effective_client_enable <= cfg_client_enable;
    end
  end

endmodule
