module fmon_decision
  import fmon_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // packet class, registered at the end of cycle 4
  input  logic packet_valid,
  input  logic packet_tcp,
  input  logic packet_gap,
  input  logic packet_enable,
  input  logic packet_client_enable,

  // flow table result in cycle 7
  input  logic result_valid,
  input  logic result_in_order,
  input  logic result_syn,
  input  logic result_evict,
  input  logic result_closed,
  input  logic result_behind,
  input  logic result_ahead,
  input  logic result_untracked,

  input  logic client_credit,

  // per-packet decision for the beats at stage 8
  output logic decision_forward,
  output logic decision_copy,
  output logic decision_tcp,

  output logic event_packet,
  output logic event_in_order,
  output logic event_syn,
  output logic event_evict,
  output logic event_closed,
  output logic event_behind,
  output logic event_ahead,
  output logic event_untracked,
  output logic event_not_tcp,
  output logic event_gap,
  output logic event_no_credit
);

  // packet class to cycle 7
  logic [1:0] valid_q;
  logic [1:0] tcp_q;
  logic [1:0] gap_q;
  logic [1:0] enable_q;
  logic [1:0] client_enable_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[0], packet_valid};
    end
  end

  always_ff @(posedge clk) begin
    tcp_q <= {tcp_q[0], packet_tcp};
    gap_q <= {gap_q[0], packet_gap};
    enable_q <= {enable_q[0], packet_enable};
    client_enable_q <= {client_enable_q[0], packet_client_enable};
  end

  logic packet;
  logic tcp;
  logic tracked;

  assign packet = valid_q[1];
  assign tcp = tcp_q[1];
  assign tracked = tcp & enable_q[1];

  // outcome
  logic in_order;
  logic syn;
  logic behind;
  logic ahead;
  logic untracked;
  logic wants_copy;
  logic credit_q;
  logic [CREDIT_WIDTH-1:0] count_q;
  logic has_credit;
  logic copy;

  assign in_order = tracked & result_in_order;
  assign syn = tracked & result_syn;
  assign behind = tracked & result_behind;
  assign ahead = tracked & result_ahead;
  assign untracked = (tcp & ~enable_q[1]) | (tracked & result_untracked);

  assign wants_copy = (in_order | syn) & client_enable_q[1];
  assign has_credit = count_q != '0;
  assign copy = packet & wants_copy & has_credit;

  // loaded in each packet's cycle 7 and held for its later beats
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_forward <= 1'b0;
      decision_copy <= 1'b0;
      decision_tcp <= 1'b0;
    end else if (packet) begin
      decision_forward <= ~behind & ~ahead;
      decision_copy <= copy;
      decision_tcp <= tcp;
    end
  end

  // client credit
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
      count_q <= '0;
    end else begin
      credit_q <= client_credit;
      if (credit_q & ~copy & ~(&count_q)) begin
        count_q <= count_q + 1'b1;
      end else if (copy & ~credit_q) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // per-packet events in cycle 8
  always_ff @(posedge clk) begin
    if (reset) begin
      event_packet <= 1'b0;
      event_in_order <= 1'b0;
      event_syn <= 1'b0;
      event_evict <= 1'b0;
      event_closed <= 1'b0;
      event_behind <= 1'b0;
      event_ahead <= 1'b0;
      event_untracked <= 1'b0;
      event_not_tcp <= 1'b0;
      event_gap <= 1'b0;
      event_no_credit <= 1'b0;
    end else begin
      event_packet <= packet;
      event_in_order <= packet & in_order;
      event_syn <= packet & syn;
      event_evict <= packet & syn & result_evict;
      event_closed <= packet & in_order & result_closed;
      event_behind <= packet & behind;
      event_ahead <= packet & ahead;
      event_untracked <= packet & untracked;
      event_not_tcp <= packet & ~tcp;
      event_gap <= packet & ~tcp & gap_q[1];
      event_no_credit <= packet & wants_copy & ~has_credit;
    end
  end

endmodule
