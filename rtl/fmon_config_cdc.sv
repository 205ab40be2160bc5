module fmon_config_cdc (
  input  logic        hclk,
  input  logic        fabric_reset,
  input  logic [15:0] control,
  input  logic [6:0]  age_timeout,
  input  logic [15:0] sweep_interval,
  input  logic [5:0]  epoch_shift,
  input  logic        config_write,
  input  logic        core_in_reset,
  output logic        busy,

  input  logic        clk,
  input  logic        core_reset,
  output logic [7:0]  cfg_enable,
  output logic [7:0]  cfg_client_enable,
  output logic [6:0]  cfg_age_timeout,
  output logic [15:0] cfg_sweep_interval,
  output logic [5:0]  cfg_epoch_shift
);

  logic        pending_q;
  logic        request_q;
  logic        acknowledge_sync;
  logic        idle;
  logic        send;
  logic [44:0] hold_q;
  logic        request_sync;
  logic        seen_q;
  logic        acknowledge_q;

  // fabric side
  fmon_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(hclk),
    .reset(1'b0),
    .async_in(acknowledge_q),
    .sync_out(acknowledge_sync)
  );

  assign idle = request_q == acknowledge_sync;

  assign send = pending_q && idle && !core_in_reset;

  assign busy = pending_q || !idle || core_in_reset;

  // A core reset seen by the fabric marks the configuration pending, so the programmed values
  // are sent again once the core domain runs. The held copy is never reset, so it stays stable
  // while the reset of request_q can still start one last transfer of it.
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      pending_q <= 1'b1;
      request_q <= 1'b0;
    end else begin
      if (config_write || core_in_reset) begin
        pending_q <= 1'b1;
      end else if (send) begin
        pending_q <= 1'b0;
      end
      if (send) begin
        request_q <= ~request_q;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (send && !fabric_reset) begin
      hold_q <= {control, age_timeout, sweep_interval, epoch_shift};
    end
  end

  // core side
  fmon_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .reset(1'b0),
    .async_in(request_q),
    .sync_out(request_sync)
  );

  // every field of every slice loads in one cycle
  always_ff @(posedge clk) begin
    if (core_reset) begin
      seen_q <= request_sync;
      acknowledge_q <= request_sync;
      cfg_enable <= '0;
      cfg_client_enable <= '0;
      cfg_age_timeout <= 7'd64;
      cfg_sweep_interval <= 16'd64;
      cfg_epoch_shift <= 6'd16;
    end else begin
      seen_q <= request_sync;
      acknowledge_q <= seen_q;
      if (request_sync != seen_q) begin
        {cfg_client_enable, cfg_enable, cfg_age_timeout, cfg_sweep_interval, cfg_epoch_shift} <= hold_q;
      end
    end
  end

endmodule
