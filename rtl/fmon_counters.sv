module fmon_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic [11:0] event_pulse,
  input  logic [3:0]  event_expired,
  input  logic [3:0]  read_select,
  output logic [39:0] read_value,
  output logic [7:0]  read_pending
);

  // The 13 counters rotate through a ring and share one adder at its head, and events between
  // two visits collect in a small pending count, so a counter's value is its ring entry plus its
  // pending count. A reset must last 13 cycles to clear the whole ring.
  localparam int COUNTERS = 13;

  logic [11:0] event_q;
  logic [3:0]  expired_q;
  logic [39:0] ring_q [COUNTERS];
  logic [3:0]  head_q;
  logic [3:0]  head_next;
  logic [12:0] head_select;
  logic [3:0]  pending_q [12];
  logic [7:0]  expired_pending_q;
  logic [7:0]  head_pending;
  logic [39:0] head_sum;
  logic [4:0]  offset;
  logic [3:0]  position;
  logic [12:0] position_q;
  logic [39:0] ring_read;

  // event registers
  always_ff @(posedge clk) begin
    event_q <= event_pulse;
    expired_q <= event_expired;
  end

  // head of the ring
  assign head_next = (reset || head_q == 4'd12) ? 4'd0 : head_q + 4'd1;

  always_ff @(posedge clk) begin
    head_q <= head_next;
  end

  always_comb begin
    for (int e = 0; e < COUNTERS; e++) begin
      head_select[e] = head_q == 4'(e);
    end
  end

  always_comb begin
    head_pending = expired_pending_q & {8{head_select[12]}};
    for (int e = 0; e < 12; e++) begin
      head_pending = head_pending | {4'd0, pending_q[e] & {4{head_select[e]}}};
    end
  end

  assign head_sum = ring_q[0] + {32'd0, head_pending};

  // ring shift
  always_ff @(posedge clk) begin
    for (int p = 0; p < COUNTERS - 1; p++) begin
      ring_q[p] <= ring_q[p + 1];
    end
    if (reset) begin
      ring_q[COUNTERS - 1] <= '0;
    end else begin
      ring_q[COUNTERS - 1] <= head_sum;
    end
  end

  // pending counts, at most 13 events or 13 expiry counts between visits
  always_ff @(posedge clk) begin
    for (int e = 0; e < 12; e++) begin
      if (reset) begin
        pending_q[e] <= '0;
      end else if (head_select[e]) begin
        pending_q[e] <= {3'd0, event_q[e]};
      end else begin
        pending_q[e] <= pending_q[e] + {3'd0, event_q[e]};
      end
    end
    if (reset) begin
      expired_pending_q <= '0;
    end else if (head_select[12]) begin
      expired_pending_q <= {4'd0, expired_q};
    end else begin
      expired_pending_q <= expired_pending_q + {4'd0, expired_q};
    end
  end

  // read position of the selected counter in the next cycle
  assign offset = {1'b0, read_select} - {1'b0, head_next};

  assign position = offset[4] ? offset[3:0] + 4'd13 : offset[3:0];

  always_ff @(posedge clk) begin
    for (int p = 0; p < COUNTERS; p++) begin
      position_q[p] <= position == 4'(p);
    end
  end

  always_comb begin
    ring_read = '0;
    for (int p = 0; p < COUNTERS; p++) begin
      ring_read = ring_read | (ring_q[p] & {40{position_q[p]}});
    end
  end

  // read capture
  always_ff @(posedge clk) begin
    read_value <= ring_read;
    if (read_select == 4'd12) begin
      read_pending <= expired_pending_q;
    end else if (read_select < 4'd12) begin
      read_pending <= {4'd0, pending_q[read_select]};
    end else begin
      read_pending <= '0;
    end
  end

endmodule
