module fmon_capture_formal #(
  parameter bit START_IDLE = 1'b0
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic [2:0]   chosen_slice,
  input  logic [3:0]   chosen_counter,
  input  logic         core_reset_next,
  input  logic         request,
  input  logic [7:0]   request_index,
  input  logic [11:0]  event_pulse,
  input  logic [3:0]   event_expired,
  input  logic [319:0] other_value,
  input  logic [63:0]  other_pending,
  input  logic [63:0]  timestamp
);

  logic [6:0]   chosen_index;
  logic [6:0]   chosen_index_q;
  logic         core_reset_q;
  logic [3:0]   reset_edges_q;
  logic         idle;
  logic [63:0]  snapshot_data;
  logic [3:0]   read_select;
  logic [39:0]  counter_value;
  logic [7:0]   counter_pending;
  logic [319:0] read_value;
  logic [63:0]  read_pending;

  // the counter under proof, any one but the same in every state
  assign chosen_index = {chosen_slice, chosen_counter};

  always_ff @(posedge clk) begin
    chosen_index_q <= chosen_index;
  end

  always_comb begin
    assume (chosen_index == chosen_index_q);
  end

  // core reset as its synchronizer delivers it, at least 16 cycles long
  always_ff @(posedge clk) begin
    core_reset_q <= core_reset_next;
    if (!core_reset_q) begin
      reset_edges_q <= 4'd0;
    end else if (reset_edges_q != 4'd15) begin
      reset_edges_q <= reset_edges_q + 4'd1;
    end
  end

  always_comb begin
    if (core_reset_q && reset_edges_q != 4'd15) begin
      assume (core_reset_next);
    end
  end

  // the fabric requests only while the channel is idle, as the readout proof shows
  always_comb begin
    if (request) begin
      assume (idle);
    end
  end

  // design
  fmon_snapshot_cdc u_snapshot_cdc (
    .hclk(hclk),
    .fabric_reset(1'b0),
    .request(request),
    .request_index(request_index),
    .idle(idle),
    .good(),
    .data(snapshot_data),
    .clk(clk),
    .core_reset(core_reset_q),
    .read_select(read_select),
    .read_value(read_value),
    .read_pending(read_pending),
    .timestamp(timestamp)
  );

  fmon_counters u_counters (
    .clk(clk),
    .reset(core_reset_q),
    .event_pulse(event_pulse),
    .event_expired(event_expired),
    .read_select(read_select),
    .read_value(counter_value),
    .read_pending(counter_pending)
  );

  // one real counter block, in the lane of the chosen slice
  always_comb begin
    read_value = other_value;
    read_pending = other_pending;
    for (int k = 0; k < 8; k++) begin
      if (chosen_slice == 3'(k)) begin
        read_value[40 * k +: 40] = counter_value;
        read_pending[8 * k +: 8] = counter_pending;
      end
    end
  end

  // reference count of the chosen counter
  logic [3:0]  increment_q;
  logic [39:0] count_q;
  logic [39:0] count_last_q;
  logic [39:0] base_q;

  always_ff @(posedge clk) begin
    increment_q <= event_expired;
    for (int e = 0; e < 12; e++) begin
      if (chosen_counter == 4'(e)) begin
        increment_q <= {3'd0, event_pulse[e]};
      end
    end
    if (core_reset_q) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + {36'd0, increment_q};
    end
    count_last_q <= count_q;
  end

  // ring entry of the chosen counter, which the invariants tie to the ring
  always_ff @(posedge clk) begin
    if (core_reset_q) begin
      base_q <= '0;
    end else if (u_counters.head_q == chosen_counter) begin
      base_q <= u_counters.head_sum;
    end
  end

  // capture at the snapshot register load
  logic [39:0] capture_value_q;
  logic [7:0]  capture_index_q;

  always_ff @(posedge clk) begin
    if (!core_reset_q && u_snapshot_cdc.stage_q[2]) begin
      capture_value_q <= count_last_q;
      capture_index_q <= u_snapshot_cdc.index_q;
    end
  end

  // property
  always_comb begin
    if (capture_index_q == {1'b0, chosen_index}) begin
      assert (snapshot_data == {24'd0, capture_value_q});
    end
  end

  // reachability: a capture in the cycle the chosen counter carries into bit 32
  always_comb begin
    cover (!core_reset_q && u_snapshot_cdc.stage_q[2] && u_snapshot_cdc.index_q == {1'b0, chosen_index} && count_last_q[31:0] == 32'hFFFF_FFFF && count_q[32] != count_last_q[32]);
  end

  // invariants, assumed in the first state and proved in every state
  localparam int INVARIANTS = 12;

  logic                  initial_core_q = 1'b1;
  logic                  initial_fabric_q = 1'b1;
  logic [4:0]            distance;
  logic [3:0]            position;
  logic [39:0]           ring_entry;
  logic [7:0]            pending;
  logic [3:0]            registered_increment;
  logic [7:0]            pending_limit;
  logic [12:0]           ring_clear;
  logic [6:0]            chain;
  logic [5:0]            chain_changes;
  logic [2:0]            stage;
  logic                  stage_chosen;
  logic [INVARIANTS-1:0] invariant;

  always_ff @(posedge clk) begin
    initial_core_q <= 1'b0;
  end

  always_ff @(posedge hclk) begin
    initial_fabric_q <= 1'b0;
  end

  // ring position and pending count of the chosen counter
  assign distance = {1'b0, chosen_counter} - {1'b0, u_counters.head_q};

  assign position = distance[4] ? distance[3:0] + 4'd13 : distance[3:0];

  always_comb begin
    ring_entry = '0;
    for (int p = 0; p < 13; p++) begin
      if (position == 4'(p)) begin
        ring_entry = u_counters.ring_q[p];
      end
    end
    pending = u_counters.expired_pending_q;
    registered_increment = u_counters.expired_q;
    for (int e = 0; e < 12; e++) begin
      if (chosen_counter == 4'(e)) begin
        pending = {4'd0, u_counters.pending_q[e]};
        registered_increment = {3'd0, u_counters.event_q[e]};
      end
    end
  end

  // one event per cycle since the last visit of the head, or 15 expiries
  always_comb begin
    pending_limit = 8'd13 - {4'd0, position};
    if (chosen_counter == 4'd12) begin
      pending_limit = {pending_limit[3:0], 4'd0} - pending_limit;
    end
  end

  always_comb begin
    for (int p = 0; p < 13; p++) begin
      ring_clear[p] = reset_edges_q < 4'(13 - p) || u_counters.ring_q[p] == '0;
    end
  end

  // request, synchronizers, seen, acknowledge and its synchronizers in ring order
  assign chain = {u_snapshot_cdc.request_q, u_snapshot_cdc.u_request_sync.stage1_q, u_snapshot_cdc.u_request_sync.stage2_q, u_snapshot_cdc.seen_q, u_snapshot_cdc.acknowledge_q, u_snapshot_cdc.u_acknowledge_sync.stage1_q, u_snapshot_cdc.u_acknowledge_sync.stage2_q};

  assign chain_changes = chain[6:1] ^ chain[5:0];

  assign stage = u_snapshot_cdc.stage_q;

  assign stage_chosen = u_snapshot_cdc.index_q == {1'b0, chosen_index};

  // counter block
  assign invariant[0] = chosen_counter <= 4'd12 && u_counters.head_q <= 4'd12;
  assign invariant[1] = increment_q == registered_increment;
  assign invariant[2] = reset_edges_q != 4'd0 || (count_q == base_q + {32'd0, pending} && base_q == ring_entry && pending <= pending_limit);
  assign invariant[3] = reset_edges_q == 4'd0 || (u_counters.head_q == 4'd0 && pending == 8'd0 && count_q == '0 && base_q == '0 && &ring_clear);
  assign invariant[4] = core_reset_q || reset_edges_q == 4'd0 || reset_edges_q == 4'd15;

  // one request in flight at a time
  assign invariant[5] = (chain_changes & (chain_changes - 6'd1)) == 6'd0;
  assign invariant[6] = (u_snapshot_cdc.seen_q != u_snapshot_cdc.acknowledge_q) == (stage != 3'd0);
  assign invariant[7] = (stage & (stage - 3'd1)) == 3'd0;
  assign invariant[8] = stage == 3'd0 || reset_edges_q == 4'd0;

  // read pipeline of the chosen counter
  assign invariant[9] = !(stage[1] && stage_chosen) || (u_counters.position_q == 13'(13'd1 << position) && u_counters.ring_read == base_q);
  assign invariant[10] = !(stage[2] && stage_chosen) || counter_value + {32'd0, counter_pending} == count_last_q;
  assign invariant[11] = capture_index_q != {1'b0, chosen_index} || snapshot_data == {24'd0, capture_value_q};

  always_comb begin
    if (initial_core_q && initial_fabric_q) begin
      assume (&invariant);
      if (START_IDLE) begin
        assume (chain[6] == chain[0] && stage == 3'd0 && !core_reset_q);
      end
    end
    for (int i = 0; i < INVARIANTS; i++) begin
      assert (invariant[i]);
    end
  end

endmodule
