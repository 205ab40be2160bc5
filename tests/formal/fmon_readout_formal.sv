module fmon_readout_formal #(
  parameter bit START_IDLE = 1'b0
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic [2:0]   chosen_slice,
  input  logic [3:0]   chosen_counter,
  input  logic         core_reset_next,
  input  logic         hresetn,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,

  input  logic [319:0] read_value,
  input  logic [63:0]  read_pending,
  input  logic [63:0]  timestamp
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WAIT_CHANNEL = 3'd1;
  localparam logic [2:0] WAIT_ACKNOWLEDGE = 3'd2;
  localparam logic [2:0] RESULT = 3'd3;
  localparam logic [2:0] ERROR_END = 3'd4;

  logic [6:0]   chosen_index;
  logic [6:0]   chosen_index_q;
  logic         core_reset_q;
  logic         core_status_run;
  logic         core_in_reset;
  logic         fabric_run;
  logic         fabric_reset;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         snapshot_request;
  logic [7:0]   snapshot_index;
  logic         snapshot_idle;
  logic         snapshot_good;
  logic [63:0]  snapshot_data;

  // the counter under proof, any one but the same in every state
  assign chosen_index = {chosen_slice, chosen_counter};

  always_ff @(posedge clk) begin
    chosen_index_q <= chosen_index;
  end

  always_comb begin
    assume (chosen_index == chosen_index_q && chosen_counter <= 4'd12);
  end

  // resets wired as in the top, the core reset at any time and of any length
  always_ff @(posedge clk) begin
    core_reset_q <= core_reset_next;
  end

  fmon_sync #(
    .WIDTH(1)
  ) u_fabric_reset_sync (
    .clk(hclk),
    .reset(1'b0),
    .async_in(hresetn),
    .sync_out(fabric_run)
  );

  assign fabric_reset = ~fabric_run;

  fmon_sync #(
    .WIDTH(1)
  ) u_core_status_sync (
    .clk(hclk),
    .reset(1'b0),
    .async_in(~core_reset_q),
    .sync_out(core_status_run)
  );

  assign core_in_reset = ~core_status_run;

  // design
  fmon_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .fabric_reset(fabric_reset),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .control(),
    .age_timeout(),
    .sweep_interval(),
    .epoch_shift(),
    .config_write(),
    .config_busy(1'b0),
    .core_in_reset(core_in_reset),
    .snapshot_request(snapshot_request),
    .snapshot_index(snapshot_index),
    .snapshot_idle(snapshot_idle),
    .snapshot_good(snapshot_good),
    .snapshot_data(snapshot_data)
  );

  fmon_snapshot_cdc u_snapshot_cdc (
    .hclk(hclk),
    .fabric_reset(fabric_reset),
    .request(snapshot_request),
    .request_index(snapshot_index),
    .idle(snapshot_idle),
    .good(snapshot_good),
    .data(snapshot_data),
    .clk(clk),
    .core_reset(core_reset_q),
    .read_select(),
    .read_value(read_value),
    .read_pending(read_pending),
    .timestamp(timestamp)
  );

  // captures, counted and recorded at the snapshot register load
  logic [7:0] capture_index_q;
  logic [1:0] captures_q;

  always_ff @(posedge clk) begin
    if (!core_reset_q && u_snapshot_cdc.stage_q[2]) begin
      capture_index_q <= u_snapshot_cdc.index_q;
      captures_q <= captures_q + 2'd1;
    end
  end

  // data phase of this slave, requests and the last read of the chosen counter
  logic        address_phase;
  logic        bus_data_q;
  logic [11:0] bus_address_q;
  logic        bus_write_q;
  logic        bus_size_ok_q;
  logic [11:0] bus_offset;
  logic        bus_counter;
  logic        bus_timestamp;
  logic        bus_chosen;
  logic        bus_high;
  logic        read_ok;
  logic        requested_q;
  logic [1:0]  request_captures_q;
  logic        pair_valid_q;
  logic [39:0] pair_value_q;
  logic [1:0]  pair_captures_q;
  logic        pair_low_q;

  assign address_phase = hsel && htrans[1] && hready;

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      bus_data_q <= 1'b1;
      bus_address_q <= haddr;
      bus_write_q <= hwrite;
      bus_size_ok_q <= hsize == 3'd2;
    end else if (hready) begin
      bus_data_q <= 1'b0;
    end
  end

  always_comb begin
    if (bus_data_q) begin
      assume (hready == hreadyout);
    end
    assume (hresetn);
  end

  assign bus_offset = bus_address_q - 12'h100;

  assign bus_counter = bus_address_q >= 12'h100 && bus_address_q < 12'h500 && bus_offset[6:3] <= 4'd12;

  assign bus_timestamp = bus_address_q[11:3] == 9'h003;

  assign bus_chosen = bus_counter && bus_offset[11:7] == {2'd0, chosen_slice} && bus_offset[6:3] == chosen_counter;

  assign bus_high = bus_address_q[2];

  assign read_ok = bus_data_q && hready && !hresp && !bus_write_q && bus_size_ok_q;

  always_ff @(posedge hclk) begin
    if (snapshot_request) begin
      requested_q <= 1'b1;
      request_captures_q <= captures_q;
    end else if (address_phase) begin
      requested_q <= 1'b0;
    end
  end

  // a new snapshot or either reset ends the pair
  always_ff @(posedge hclk) begin
    if (fabric_reset || core_in_reset || snapshot_request) begin
      pair_valid_q <= 1'b0;
    end else if (read_ok && bus_chosen && requested_q) begin
      pair_valid_q <= 1'b1;
      pair_value_q <= snapshot_data[39:0];
      pair_captures_q <= captures_q;
      pair_low_q <= !bus_high;
    end
  end

  // properties
  always_comb begin
    if (snapshot_request) begin
      assert (snapshot_idle);
    end
    if (read_ok && bus_chosen && !(bus_high && pair_valid_q)) begin
      assert (requested_q);
      assert (captures_q == request_captures_q + 2'd1);
      assert (capture_index_q == {1'b0, chosen_index});
      if (bus_high) begin
        assert (hrdata == {24'd0, snapshot_data[39:32]});
      end else begin
        assert (hrdata == snapshot_data[31:0]);
      end
    end
    if (bus_data_q && bus_chosen && bus_high && pair_valid_q) begin
      assert (!snapshot_request);
    end
    if (read_ok && bus_chosen && bus_high && pair_valid_q) begin
      assert (!requested_q);
      assert (captures_q == pair_captures_q);
      assert (hrdata == {24'd0, pair_value_q[39:32]});
    end
  end

  // reachability: a low word read, then the high word served from its snapshot
  always_comb begin
    cover (read_ok && bus_chosen && !bus_high);
    cover (read_ok && bus_chosen && bus_high && pair_valid_q && pair_low_q);
  end

  // invariants, assumed in the first state and proved in every state
  localparam int INVARIANTS = 22;

  logic                  initial_core_q = 1'b1;
  logic                  initial_fabric_q = 1'b1;
  logic [6:0]            chain;
  logic [5:0]            chain_changes;
  logic                  level;
  logic [2:0]            stage;
  logic [2:0]            state;
  logic                  record_chosen;
  logic [INVARIANTS-1:0] invariant;

  always_ff @(posedge clk) begin
    initial_core_q <= 1'b0;
  end

  always_ff @(posedge hclk) begin
    initial_fabric_q <= 1'b0;
  end

  // request, synchronizers, seen, acknowledge and its synchronizers in ring order
  assign chain = {u_snapshot_cdc.request_q, u_snapshot_cdc.u_request_sync.stage1_q, u_snapshot_cdc.u_request_sync.stage2_q, u_snapshot_cdc.seen_q, u_snapshot_cdc.acknowledge_q, u_snapshot_cdc.u_acknowledge_sync.stage1_q, u_snapshot_cdc.u_acknowledge_sync.stage2_q};

  assign chain_changes = chain[6:1] ^ chain[5:0];

  assign level = chain[6] == chain[0];

  assign stage = u_snapshot_cdc.stage_q;

  assign state = 3'(u_ahb_slave.state_q);

  assign record_chosen = u_ahb_slave.counter_record_q && u_ahb_slave.counter_record_index_q == chosen_index;

  // one request in flight at a time, and what its capture holds
  assign invariant[0] = (chain_changes & (chain_changes - 6'd1)) == 6'd0;
  assign invariant[1] = (u_snapshot_cdc.seen_q != u_snapshot_cdc.acknowledge_q) == (stage != 3'd0);
  assign invariant[2] = (stage & (stage - 3'd1)) == 3'd0;
  assign invariant[3] = stage == 3'd0 || u_snapshot_cdc.index_q == u_snapshot_cdc.index_hold_q;
  assign invariant[4] = chain[6] == chain[2] || captures_q == request_captures_q;
  assign invariant[5] = chain[6] != chain[2] || captures_q == request_captures_q + {1'b0, u_snapshot_cdc.good_q};
  assign invariant[6] = chain[6] != chain[2] || !u_snapshot_cdc.good_q || capture_index_q == u_snapshot_cdc.index_hold_q;

  // bus and slave agree on the data phase
  assign invariant[7] = bus_data_q == u_ahb_slave.access_q;
  assign invariant[8] = !bus_data_q || (u_ahb_slave.address_q == bus_address_q[11:2] && u_ahb_slave.write_q == bus_write_q && u_ahb_slave.size_ok_q == bus_size_ok_q);
  assign invariant[9] = u_fabric_reset_sync.stage1_q && u_fabric_reset_sync.stage2_q;

  // slave states
  assign invariant[10] = state <= ERROR_END && (u_ahb_slave.access_q || state == IDLE);
  assign invariant[11] = !(state == IDLE || state == WAIT_CHANNEL) || !bus_data_q || !requested_q;
  assign invariant[12] = !(state == WAIT_CHANNEL || state == WAIT_ACKNOWLEDGE || state == RESULT) || (!bus_write_q && bus_size_ok_q && (bus_counter || bus_timestamp));
  assign invariant[13] = !(state == WAIT_ACKNOWLEDGE || state == RESULT) || (requested_q && u_snapshot_cdc.index_hold_q == snapshot_index);
  assign invariant[14] = state != RESULT || level;
  assign invariant[15] = !(state == RESULT && u_ahb_slave.result_good_q) || (captures_q == request_captures_q + 2'd1 && capture_index_q == snapshot_index);
  assign invariant[16] = !(state == RESULT && bus_counter) || u_ahb_slave.counter_record_index_q == snapshot_index[6:0];
  assign invariant[17] = !(state == RESULT && u_ahb_slave.result_good_q && bus_counter) || (u_ahb_slave.low_word_q == snapshot_data[31:0] && u_ahb_slave.counter_high_q == snapshot_data[39:32]);

  // the pair and the slave's record of the last snapshot
  assign invariant[18] = !pair_valid_q || (record_chosen && u_ahb_slave.counter_high_q == pair_value_q[39:32] && level && captures_q == pair_captures_q);
  assign invariant[19] = !pair_valid_q || ((state == IDLE || state == ERROR_END) && !(bus_data_q && requested_q));
  assign invariant[20] = pair_valid_q || !record_chosen || state == WAIT_ACKNOWLEDGE;
  assign invariant[21] = !(bus_data_q && bus_chosen && bus_high && pair_valid_q) || !requested_q;

  always_comb begin
    if (initial_core_q && initial_fabric_q) begin
      assume (&invariant);
      if (START_IDLE) begin
        assume (level && stage == 3'd0 && !bus_data_q && !pair_valid_q && !u_ahb_slave.counter_record_q);
      end
    end
    for (int i = 0; i < INVARIANTS; i++) begin
      assert (invariant[i]);
    end
  end

endmodule
