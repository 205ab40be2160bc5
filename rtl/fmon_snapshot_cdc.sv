module fmon_snapshot_cdc (
  input  logic         hclk,
  input  logic         fabric_reset,
  input  logic         request,
  input  logic [7:0]   request_index,
  output logic         idle,
  output logic         good,
  output logic [63:0]  data,

  input  logic         clk,
  input  logic         core_reset,
  output logic [3:0]   read_select,
  input  logic [319:0] read_value,
  input  logic [63:0]  read_pending,
  input  logic [63:0]  timestamp
);

  logic        request_q;
  logic [7:0]  index_hold_q;
  logic        acknowledge_sync;
  logic        request_sync;
  logic        seen_q;
  logic        acknowledge_q;
  logic [7:0]  index_q;
  logic [2:0]  stage_q;
  logic        good_q;
  logic [63:0] snapshot_q;
  logic [39:0] slice_value;
  logic [7:0]  slice_pending;

  // fabric side
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      request_q <= 1'b0;
    end else if (request) begin
      request_q <= ~request_q;
    end
  end

  // index is {timestamp, slice[2:0], counter[3:0]}
  always_ff @(posedge hclk) begin
    if (request && !fabric_reset) begin
      index_hold_q <= request_index;
    end
  end

  fmon_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(hclk),
    .reset(1'b0),
    .async_in(acknowledge_q),
    .sync_out(acknowledge_sync)
  );

  assign idle = request_q == acknowledge_sync;

  // held in the core domain from the acknowledge toggle until the next request
  assign good = good_q;
  assign data = snapshot_q;

  // core side
  fmon_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .reset(1'b0),
    .async_in(request_q),
    .sync_out(request_sync)
  );

  // In reset every request is acknowledged at once with good low, so the fabric sees an
  // abandoned snapshot as an error and the handshake is level again when the reset ends.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      seen_q <= request_sync;
      stage_q <= '0;
      if (acknowledge_q != request_sync) begin
        good_q <= 1'b0;
      end
      acknowledge_q <= request_sync;
    end else begin
      stage_q <= {stage_q[1:0], request_sync != seen_q};
      seen_q <= request_sync;
      if (stage_q[2]) begin
        good_q <= 1'b1;
        acknowledge_q <= seen_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset && request_sync != seen_q) begin
      index_q <= index_hold_q;
    end
  end

  assign read_select = index_q[3:0];

  // slice select and pending count, one cycle after the counters' capture
  always_comb begin
    slice_value = '0;
    slice_pending = '0;
    for (int k = 0; k < 8; k++) begin
      if (index_q[6:4] == 3'(k)) begin
        slice_value = read_value[40 * k +: 40];
        slice_pending = read_pending[8 * k +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset && stage_q[2]) begin
      if (index_q[7]) begin
        snapshot_q <= timestamp;
      end else begin
        snapshot_q <= {24'd0, slice_value + {32'd0, slice_pending}};
      end
    end
  end

endmodule
