module fmon_slice_link (
  input  logic        clk,

  input  logic        core_reset,
  input  logic        cfg_enable,
  input  logic        cfg_client_enable,
  input  logic [6:0]  cfg_age_timeout,
  input  logic        sweep_valid,
  input  logic [6:0]  sweep_set,
  input  logic [7:0]  timestamp_epoch,
  output logic        slice_rst_n,
  output logic        slice_cfg_enable,
  output logic        slice_cfg_client_enable,
  output logic [6:0]  slice_cfg_age_timeout,
  output logic        slice_sweep_valid,
  output logic [6:0]  slice_sweep_set,
  output logic [7:0]  slice_timestamp_epoch,

  input  logic [11:0] slice_event_pulse,
  input  logic [3:0]  slice_event_expired,
  output logic [11:0] event_pulse,
  output logic [3:0]  event_expired
);

  // towards the slice
  always_ff @(posedge clk) begin
    slice_rst_n <= ~core_reset;
    slice_cfg_enable <= cfg_enable;
    slice_cfg_client_enable <= cfg_client_enable;
    slice_cfg_age_timeout <= cfg_age_timeout;
    slice_sweep_valid <= sweep_valid;
    slice_sweep_set <= sweep_set;
    slice_timestamp_epoch <= timestamp_epoch;
  end

  // back from the slice
  always_ff @(posedge clk) begin
    event_pulse <= slice_event_pulse;
    event_expired <= slice_event_expired;
  end

endmodule
