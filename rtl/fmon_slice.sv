module fmon_slice
  import fmon_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  ingress_tvalid,
  input  logic [DATA_WIDTH-1:0] ingress_tdata,
  input  logic [KEEP_WIDTH-1:0] ingress_tkeep,
  input  logic                  ingress_tlast,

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
  input  logic                  client_credit,

  input  logic                  cfg_enable,
  input  logic                  cfg_client_enable,
  input  logic [6:0]            cfg_age_timeout,

  input  logic                  sweep_valid,
  input  logic [SET_WIDTH-1:0]  sweep_set,
  input  logic [7:0]            timestamp_epoch,

  output logic                  event_packet,
  output logic                  event_in_order,
  output logic                  event_syn,
  output logic                  event_evict,
  output logic                  event_closed,
  output logic                  event_behind,
  output logic                  event_ahead,
  output logic                  event_untracked,
  output logic                  event_not_tcp,
  output logic                  event_gap,
  output logic                  event_no_credit,
  output logic                  event_bad_checksum,
  output logic [3:0]            event_expired,

  input  logic                  scan_enable,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  assign scan_out = '0;

  // reset and north-side port registers
  logic                 reset_q;
  logic                 cfg_enable_q;
  logic                 cfg_client_enable_q;
  logic [6:0]           cfg_age_timeout_q;
  logic                 sweep_valid_q;
  logic [SET_WIDTH-1:0] sweep_set_q;
  logic [7:0]           epoch_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      cfg_enable_q <= 1'b0;
      cfg_client_enable_q <= 1'b0;
      sweep_valid_q <= 1'b0;
    end else begin
      cfg_enable_q <= cfg_enable;
      cfg_client_enable_q <= cfg_client_enable;
      sweep_valid_q <= sweep_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_age_timeout_q <= cfg_age_timeout;
    sweep_set_q <= sweep_set;
    epoch_q <= timestamp_epoch;
  end

  // stage 1
  logic                  s1_present;
  logic                  s1_valid;
  logic                  s1_first;
  logic                  s1_last;
  logic [DATA_WIDTH-1:0] s1_data;
  logic [KEEP_WIDTH-1:0] s1_keep;
  logic                  effective_enable;
  logic                  effective_client_enable;

  fmon_ingress u_ingress (
    .clk(clk),
    .reset(reset_q),
    .scan_enable(scan_enable),
    .ingress_tvalid(ingress_tvalid),
    .ingress_tdata(ingress_tdata),
    .ingress_tkeep(ingress_tkeep),
    .ingress_tlast(ingress_tlast),
    .cfg_enable(cfg_enable_q),
    .cfg_client_enable(cfg_client_enable_q),
    .beat_present(s1_present),
    .beat_valid(s1_valid),
    .beat_first(s1_first),
    .beat_last(s1_last),
    .beat_data(s1_data),
    .beat_keep(s1_keep),
    .effective_enable(effective_enable),
    .effective_client_enable(effective_client_enable)
  );

  // stages 2 to 8
  localparam int STAGES = 7;

  logic [STAGES-1:0]                 line_present;
  logic [STAGES-1:0]                 line_valid;
  logic [STAGES-1:0]                 line_last;
  logic [STAGES-1:0][BEAT_WIDTH-1:0] line_beat;

  fmon_delay_line #(.STAGES(STAGES)) u_delay_line (
    .clk(clk),
    .reset(reset_q),
    .scan_enable(scan_enable),
    .in_present(s1_present),
    .in_valid(s1_valid),
    .in_last(s1_last),
    .in_beat({s1_keep, s1_data}),
    .stage_present(line_present),
    .stage_valid(line_valid),
    .stage_last(line_last),
    .stage_beat(line_beat)
  );

  // parser, cycles 1 to 4
  logic                  bounds_first;
  logic [5:0]            bounds_address_first;
  logic [5:0]            bounds_address_last;
  logic [6:0]            bounds_segment_first;
  logic [16:0]           bounds_segment_last;
  logic [15:0]           bounds_tcp_length;
  logic [KEY_WIDTH-1:0]  key;
  logic                  lookup_valid;
  logic [SEQ_WIDTH-1:0]  lookup_seq;
  logic [SEQ_WIDTH-1:0]  lookup_next;
  logic                  lookup_syn;
  logic                  lookup_fin;
  logic                  lookup_rst;
  logic [SET_WIDTH-1:0]  lookup_set;
  logic [TAG_WIDTH-1:0]  lookup_tag;
  logic                  packet_valid;
  logic                  packet_tcp;
  logic                  packet_gap;
  logic                  packet_enable;
  logic                  packet_client_enable;

  fmon_parser u_parser (
    .clk(clk),
    .reset(reset_q),
    .beat_valid(s1_valid),
    .beat_first(s1_first),
    .beat_last(s1_last),
    .beat_data(s1_data),
    .beat_keep(s1_keep),
    .effective_enable(effective_enable),
    .effective_client_enable(effective_client_enable),
    .bounds_first(bounds_first),
    .bounds_address_first(bounds_address_first),
    .bounds_address_last(bounds_address_last),
    .bounds_segment_first(bounds_segment_first),
    .bounds_segment_last(bounds_segment_last),
    .bounds_tcp_length(bounds_tcp_length),
    .key(key),
    .lookup_valid(lookup_valid),
    .lookup_seq(lookup_seq),
    .lookup_next(lookup_next),
    .lookup_syn(lookup_syn),
    .lookup_fin(lookup_fin),
    .lookup_rst(lookup_rst),
    .packet_valid(packet_valid),
    .packet_tcp(packet_tcp),
    .packet_gap(packet_gap),
    .packet_enable(packet_enable),
    .packet_client_enable(packet_client_enable)
  );

  fmon_hash u_hash (
    .clk(clk),
    .key(key),
    .lookup_set(lookup_set),
    .lookup_tag(lookup_tag)
  );

  // checksum over stages 3 to 8
  logic checksum_bad;

  fmon_checksum u_checksum (
    .clk(clk),
    .reset(reset_q),
    .beat_valid(line_valid[1]),
    .beat_last(line_last[1]),
    .beat_keep(line_beat[1][BEAT_WIDTH-1:DATA_WIDTH]),
    .bounds_first(bounds_first),
    .bounds_address_first(bounds_address_first),
    .bounds_address_last(bounds_address_last),
    .bounds_segment_first(bounds_segment_first),
    .bounds_segment_last(bounds_segment_last),
    .bounds_tcp_length(bounds_tcp_length),
    .sum_data(line_beat[2][DATA_WIDTH-1:0]),
    .checksum_bad(checksum_bad)
  );

  // flow table, cycles 5 to 7
  logic       result_valid;
  logic       result_in_order;
  logic       result_syn;
  logic       result_evict;
  logic       result_closed;
  logic       result_behind;
  logic       result_ahead;
  logic       result_untracked;
  logic [3:0] expired_count;
  logic       clearing;

  fmon_flow_table #(.WAYS(WAYS)) u_flow_table (
    .clk(clk),
    .reset(reset_q),
    .table_enable(effective_enable),
    .lookup_valid(lookup_valid),
    .lookup_set(lookup_set),
    .lookup_tag(lookup_tag),
    .lookup_seq(lookup_seq),
    .lookup_next(lookup_next),
    .lookup_syn(lookup_syn),
    .lookup_fin(lookup_fin),
    .lookup_rst(lookup_rst),
    .sweep_valid(sweep_valid_q),
    .sweep_set(sweep_set_q),
    .epoch(epoch_q),
    .age_timeout(cfg_age_timeout_q),
    .result_valid(result_valid),
    .result_in_order(result_in_order),
    .result_syn(result_syn),
    .result_evict(result_evict),
    .result_closed(result_closed),
    .result_behind(result_behind),
    .result_ahead(result_ahead),
    .result_untracked(result_untracked),
    .expired_count(expired_count),
    .clearing(clearing)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      event_expired <= '0;
    end else begin
      event_expired <= expired_count;
    end
  end

  // decision and credit, cycle 7
  logic decision_forward;
  logic decision_copy;
  logic decision_tcp;

  fmon_decision u_decision (
    .clk(clk),
    .reset(reset_q),
    .packet_valid(packet_valid),
    .packet_tcp(packet_tcp),
    .packet_gap(packet_gap),
    .packet_enable(packet_enable),
    .packet_client_enable(packet_client_enable),
    .result_valid(result_valid),
    .result_in_order(result_in_order),
    .result_syn(result_syn),
    .result_evict(result_evict),
    .result_closed(result_closed),
    .result_behind(result_behind),
    .result_ahead(result_ahead),
    .result_untracked(result_untracked),
    .client_credit(client_credit),
    .decision_forward(decision_forward),
    .decision_copy(decision_copy),
    .decision_tcp(decision_tcp),
    .event_packet(event_packet),
    .event_in_order(event_in_order),
    .event_syn(event_syn),
    .event_evict(event_evict),
    .event_closed(event_closed),
    .event_behind(event_behind),
    .event_ahead(event_ahead),
    .event_untracked(event_untracked),
    .event_not_tcp(event_not_tcp),
    .event_gap(event_gap),
    .event_no_credit(event_no_credit)
  );

  // stages 9 and 10
  fmon_egress u_egress (
    .clk(clk),
    .reset(reset_q),
    .scan_enable(scan_enable),
    .beat_present(line_present[STAGES-1]),
    .beat_valid(line_valid[STAGES-1]),
    .beat_last(line_last[STAGES-1]),
    .beat(line_beat[STAGES-1]),
    .decision_forward(decision_forward),
    .decision_copy(decision_copy),
    .decision_tcp(decision_tcp),
    .checksum_bad(checksum_bad),
    .egress_tvalid(egress_tvalid),
    .egress_tdata(egress_tdata),
    .egress_tkeep(egress_tkeep),
    .egress_tlast(egress_tlast),
    .egress_tuser(egress_tuser),
    .client_tvalid(client_tvalid),
    .client_tdata(client_tdata),
    .client_tkeep(client_tkeep),
    .client_tlast(client_tlast),
    .client_tuser(client_tuser),
    .event_bad_checksum(event_bad_checksum)
  );

endmodule
