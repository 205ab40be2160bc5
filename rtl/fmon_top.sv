module fmon_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         ingress0_tvalid,
  input  logic [255:0] ingress0_tdata,
  input  logic [31:0]  ingress0_tkeep,
  input  logic         ingress0_tlast,
  output logic         egress0_tvalid,
  output logic [255:0] egress0_tdata,
  output logic [31:0]  egress0_tkeep,
  output logic         egress0_tlast,
  output logic         egress0_tuser,
  output logic         client0_tvalid,
  output logic [255:0] client0_tdata,
  output logic [31:0]  client0_tkeep,
  output logic         client0_tlast,
  output logic         client0_tuser,
  input  logic         client0_credit,

  input  logic         ingress1_tvalid,
  input  logic [255:0] ingress1_tdata,
  input  logic [31:0]  ingress1_tkeep,
  input  logic         ingress1_tlast,
  output logic         egress1_tvalid,
  output logic [255:0] egress1_tdata,
  output logic [31:0]  egress1_tkeep,
  output logic         egress1_tlast,
  output logic         egress1_tuser,
  output logic         client1_tvalid,
  output logic [255:0] client1_tdata,
  output logic [31:0]  client1_tkeep,
  output logic         client1_tlast,
  output logic         client1_tuser,
  input  logic         client1_credit,

  input  logic         ingress2_tvalid,
  input  logic [255:0] ingress2_tdata,
  input  logic [31:0]  ingress2_tkeep,
  input  logic         ingress2_tlast,
  output logic         egress2_tvalid,
  output logic [255:0] egress2_tdata,
  output logic [31:0]  egress2_tkeep,
  output logic         egress2_tlast,
  output logic         egress2_tuser,
  output logic         client2_tvalid,
  output logic [255:0] client2_tdata,
  output logic [31:0]  client2_tkeep,
  output logic         client2_tlast,
  output logic         client2_tuser,
  input  logic         client2_credit,

  input  logic         ingress3_tvalid,
  input  logic [255:0] ingress3_tdata,
  input  logic [31:0]  ingress3_tkeep,
  input  logic         ingress3_tlast,
  output logic         egress3_tvalid,
  output logic [255:0] egress3_tdata,
  output logic [31:0]  egress3_tkeep,
  output logic         egress3_tlast,
  output logic         egress3_tuser,
  output logic         client3_tvalid,
  output logic [255:0] client3_tdata,
  output logic [31:0]  client3_tkeep,
  output logic         client3_tlast,
  output logic         client3_tuser,
  input  logic         client3_credit,

  input  logic         ingress4_tvalid,
  input  logic [255:0] ingress4_tdata,
  input  logic [31:0]  ingress4_tkeep,
  input  logic         ingress4_tlast,
  output logic         egress4_tvalid,
  output logic [255:0] egress4_tdata,
  output logic [31:0]  egress4_tkeep,
  output logic         egress4_tlast,
  output logic         egress4_tuser,
  output logic         client4_tvalid,
  output logic [255:0] client4_tdata,
  output logic [31:0]  client4_tkeep,
  output logic         client4_tlast,
  output logic         client4_tuser,
  input  logic         client4_credit,

  input  logic         ingress5_tvalid,
  input  logic [255:0] ingress5_tdata,
  input  logic [31:0]  ingress5_tkeep,
  input  logic         ingress5_tlast,
  output logic         egress5_tvalid,
  output logic [255:0] egress5_tdata,
  output logic [31:0]  egress5_tkeep,
  output logic         egress5_tlast,
  output logic         egress5_tuser,
  output logic         client5_tvalid,
  output logic [255:0] client5_tdata,
  output logic [31:0]  client5_tkeep,
  output logic         client5_tlast,
  output logic         client5_tuser,
  input  logic         client5_credit,

  input  logic         ingress6_tvalid,
  input  logic [255:0] ingress6_tdata,
  input  logic [31:0]  ingress6_tkeep,
  input  logic         ingress6_tlast,
  output logic         egress6_tvalid,
  output logic [255:0] egress6_tdata,
  output logic [31:0]  egress6_tkeep,
  output logic         egress6_tlast,
  output logic         egress6_tuser,
  output logic         client6_tvalid,
  output logic [255:0] client6_tdata,
  output logic [31:0]  client6_tkeep,
  output logic         client6_tlast,
  output logic         client6_tuser,
  input  logic         client6_credit,

  input  logic         ingress7_tvalid,
  input  logic [255:0] ingress7_tdata,
  input  logic [31:0]  ingress7_tkeep,
  input  logic         ingress7_tlast,
  output logic         egress7_tvalid,
  output logic [255:0] egress7_tdata,
  output logic [31:0]  egress7_tkeep,
  output logic         egress7_tlast,
  output logic         egress7_tuser,
  output logic         client7_tvalid,
  output logic [255:0] client7_tdata,
  output logic [31:0]  client7_tkeep,
  output logic         client7_tlast,
  output logic         client7_tuser,
  input  logic         client7_credit,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_enable,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out
);

  logic         core_run;
  logic         core_reset;
  logic         fabric_run;
  logic         fabric_reset;
  logic         core_status_run;
  logic         core_in_reset;
  logic [15:0]  control;
  logic [6:0]   age_timeout;
  logic [15:0]  sweep_interval;
  logic [5:0]   epoch_shift;
  logic         config_write;
  logic         config_busy;
  logic         snapshot_request;
  logic [7:0]   snapshot_index;
  logic         snapshot_idle;
  logic         snapshot_good;
  logic [63:0]  snapshot_data;
  logic [7:0]   cfg_enable;
  logic [7:0]   cfg_client_enable;
  logic [6:0]   cfg_age_timeout;
  logic [15:0]  cfg_sweep_interval;
  logic [5:0]   cfg_epoch_shift;
  logic [63:0]  timestamp;
  logic [7:0]   timestamp_epoch;
  logic         sweep_valid;
  logic [6:0]   sweep_set;
  logic [3:0]   read_select;
  logic [319:0] read_value;
  logic [63:0]  read_pending;
  logic [7:0]   slice_rst_n;
  logic [7:0]   slice_cfg_enable;
  logic [7:0]   slice_cfg_client_enable;
  logic [6:0]   slice_cfg_age_timeout [8];
  logic [7:0]   slice_sweep_valid;
  logic [6:0]   slice_sweep_set [8];
  logic [7:0]   slice_timestamp_epoch [8];
  logic [11:0]  slice_event_pulse [8];
  logic [3:0]   slice_event_expired [8];
  logic [11:0]  event_pulse [8];
  logic [3:0]   event_expired [8];
  logic [7:0]   scan_chain [9];

  // reset synchronizers
  fmon_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(clk),
    .reset(1'b0),
    .async_in(rst_n),
    .sync_out(core_run)
  );

  fmon_sync #(
    .WIDTH(1)
  ) u_fabric_reset_sync (
    .clk(hclk),
    .reset(1'b0),
    .async_in(hresetn),
    .sync_out(fabric_run)
  );

  assign core_reset = ~core_run;

  assign fabric_reset = ~fabric_run;

  // core reset as the fabric sees it
  fmon_sync #(
    .WIDTH(1)
  ) u_core_status_sync (
    .clk(hclk),
    .reset(1'b0),
    .async_in(core_run),
    .sync_out(core_status_run)
  );

  assign core_in_reset = ~core_status_run;

  // fabric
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
    .control(control),
    .age_timeout(age_timeout),
    .sweep_interval(sweep_interval),
    .epoch_shift(epoch_shift),
    .config_write(config_write),
    .config_busy(config_busy),
    .core_in_reset(core_in_reset),
    .snapshot_request(snapshot_request),
    .snapshot_index(snapshot_index),
    .snapshot_idle(snapshot_idle),
    .snapshot_good(snapshot_good),
    .snapshot_data(snapshot_data)
  );

  // crossings
  fmon_config_cdc u_config_cdc (
    .hclk(hclk),
    .fabric_reset(fabric_reset),
    .control(control),
    .age_timeout(age_timeout),
    .sweep_interval(sweep_interval),
    .epoch_shift(epoch_shift),
    .config_write(config_write),
    .core_in_reset(core_in_reset),
    .busy(config_busy),
    .clk(clk),
    .core_reset(core_reset),
    .cfg_enable(cfg_enable),
    .cfg_client_enable(cfg_client_enable),
    .cfg_age_timeout(cfg_age_timeout),
    .cfg_sweep_interval(cfg_sweep_interval),
    .cfg_epoch_shift(cfg_epoch_shift)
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
    .core_reset(core_reset),
    .read_select(read_select),
    .read_value(read_value),
    .read_pending(read_pending),
    .timestamp(timestamp)
  );

  // time and aging
  fmon_timestamp u_timestamp (
    .clk(clk),
    .reset(core_reset),
    .epoch_shift(cfg_epoch_shift),
    .timestamp(timestamp),
    .epoch(timestamp_epoch)
  );

  fmon_sweep u_sweep (
    .clk(clk),
    .reset(core_reset),
    .sweep_interval(cfg_sweep_interval),
    .sweep_valid(sweep_valid),
    .sweep_set(sweep_set)
  );

  // scan strings through the slices
  assign scan_chain[0] = scan_in[7:0];

  assign scan_out[7:0] = scan_chain[8];

  assign scan_out[10:8] = 3'd0;

  // slice 0
  fmon_slice_link u_link0 (
    .clk(clk),
    .core_reset(core_reset),
    .cfg_enable(cfg_enable[0]),
    .cfg_client_enable(cfg_client_enable[0]),
    .cfg_age_timeout(cfg_age_timeout),
    .sweep_valid(sweep_valid),
    .sweep_set(sweep_set),
    .timestamp_epoch(timestamp_epoch),
    .slice_rst_n(slice_rst_n[0]),
    .slice_cfg_enable(slice_cfg_enable[0]),
    .slice_cfg_client_enable(slice_cfg_client_enable[0]),
    .slice_cfg_age_timeout(slice_cfg_age_timeout[0]),
    .slice_sweep_valid(slice_sweep_valid[0]),
    .slice_sweep_set(slice_sweep_set[0]),
    .slice_timestamp_epoch(slice_timestamp_epoch[0]),
    .slice_event_pulse(slice_event_pulse[0]),
    .slice_event_expired(slice_event_expired[0]),
    .event_pulse(event_pulse[0]),
    .event_expired(event_expired[0])
  );

  fmon_counters u_counters0 (
    .clk(clk),
    .reset(core_reset),
    .event_pulse(event_pulse[0]),
    .event_expired(event_expired[0]),
    .read_select(read_select),
    .read_value(read_value[39:0]),
    .read_pending(read_pending[7:0])
  );

  fmon_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .ingress_tvalid(ingress0_tvalid),
    .ingress_tdata(ingress0_tdata),
    .ingress_tkeep(ingress0_tkeep),
    .ingress_tlast(ingress0_tlast),
    .egress_tvalid(egress0_tvalid),
    .egress_tdata(egress0_tdata),
    .egress_tkeep(egress0_tkeep),
    .egress_tlast(egress0_tlast),
    .egress_tuser(egress0_tuser),
    .client_tvalid(client0_tvalid),
    .client_tdata(client0_tdata),
    .client_tkeep(client0_tkeep),
    .client_tlast(client0_tlast),
    .client_tuser(client0_tuser),
    .client_credit(client0_credit),
    .cfg_enable(slice_cfg_enable[0]),
    .cfg_client_enable(slice_cfg_client_enable[0]),
    .cfg_age_timeout(slice_cfg_age_timeout[0]),
    .sweep_valid(slice_sweep_valid[0]),
    .sweep_set(slice_sweep_set[0]),
    .timestamp_epoch(slice_timestamp_epoch[0]),
    .event_packet(slice_event_pulse[0][0]),
    .event_in_order(slice_event_pulse[0][1]),
    .event_syn(slice_event_pulse[0][2]),
    .event_evict(slice_event_pulse[0][3]),
    .event_closed(slice_event_pulse[0][4]),
    .event_behind(slice_event_pulse[0][5]),
    .event_ahead(slice_event_pulse[0][6]),
    .event_untracked(slice_event_pulse[0][7]),
    .event_not_tcp(slice_event_pulse[0][8]),
    .event_gap(slice_event_pulse[0][9]),
    .event_no_credit(slice_event_pulse[0][10]),
    .event_bad_checksum(slice_event_pulse[0][11]),
    .event_expired(slice_event_expired[0]),
    .scan_enable(scan_enable),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1])
  );

  // slice 1
  fmon_slice_link u_link1 (
    .clk(clk),
    .core_reset(core_reset),
    .cfg_enable(cfg_enable[1]),
    .cfg_client_enable(cfg_client_enable[1]),
    .cfg_age_timeout(cfg_age_timeout),
    .sweep_valid(sweep_valid),
    .sweep_set(sweep_set),
    .timestamp_epoch(timestamp_epoch),
    .slice_rst_n(slice_rst_n[1]),
    .slice_cfg_enable(slice_cfg_enable[1]),
    .slice_cfg_client_enable(slice_cfg_client_enable[1]),
    .slice_cfg_age_timeout(slice_cfg_age_timeout[1]),
    .slice_sweep_valid(slice_sweep_valid[1]),
    .slice_sweep_set(slice_sweep_set[1]),
    .slice_timestamp_epoch(slice_timestamp_epoch[1]),
    .slice_event_pulse(slice_event_pulse[1]),
    .slice_event_expired(slice_event_expired[1]),
    .event_pulse(event_pulse[1]),
    .event_expired(event_expired[1])
  );

  fmon_counters u_counters1 (
    .clk(clk),
    .reset(core_reset),
    .event_pulse(event_pulse[1]),
    .event_expired(event_expired[1]),
    .read_select(read_select),
    .read_value(read_value[79:40]),
    .read_pending(read_pending[15:8])
  );

  fmon_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .ingress_tvalid(ingress1_tvalid),
    .ingress_tdata(ingress1_tdata),
    .ingress_tkeep(ingress1_tkeep),
    .ingress_tlast(ingress1_tlast),
    .egress_tvalid(egress1_tvalid),
    .egress_tdata(egress1_tdata),
    .egress_tkeep(egress1_tkeep),
    .egress_tlast(egress1_tlast),
    .egress_tuser(egress1_tuser),
    .client_tvalid(client1_tvalid),
    .client_tdata(client1_tdata),
    .client_tkeep(client1_tkeep),
    .client_tlast(client1_tlast),
    .client_tuser(client1_tuser),
    .client_credit(client1_credit),
    .cfg_enable(slice_cfg_enable[1]),
    .cfg_client_enable(slice_cfg_client_enable[1]),
    .cfg_age_timeout(slice_cfg_age_timeout[1]),
    .sweep_valid(slice_sweep_valid[1]),
    .sweep_set(slice_sweep_set[1]),
    .timestamp_epoch(slice_timestamp_epoch[1]),
    .event_packet(slice_event_pulse[1][0]),
    .event_in_order(slice_event_pulse[1][1]),
    .event_syn(slice_event_pulse[1][2]),
    .event_evict(slice_event_pulse[1][3]),
    .event_closed(slice_event_pulse[1][4]),
    .event_behind(slice_event_pulse[1][5]),
    .event_ahead(slice_event_pulse[1][6]),
    .event_untracked(slice_event_pulse[1][7]),
    .event_not_tcp(slice_event_pulse[1][8]),
    .event_gap(slice_event_pulse[1][9]),
    .event_no_credit(slice_event_pulse[1][10]),
    .event_bad_checksum(slice_event_pulse[1][11]),
    .event_expired(slice_event_expired[1]),
    .scan_enable(scan_enable),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2])
  );

  // slice 2
  fmon_slice_link u_link2 (
    .clk(clk),
    .core_reset(core_reset),
    .cfg_enable(cfg_enable[2]),
    .cfg_client_enable(cfg_client_enable[2]),
    .cfg_age_timeout(cfg_age_timeout),
    .sweep_valid(sweep_valid),
    .sweep_set(sweep_set),
    .timestamp_epoch(timestamp_epoch),
    .slice_rst_n(slice_rst_n[2]),
    .slice_cfg_enable(slice_cfg_enable[2]),
    .slice_cfg_client_enable(slice_cfg_client_enable[2]),
    .slice_cfg_age_timeout(slice_cfg_age_timeout[2]),
    .slice_sweep_valid(slice_sweep_valid[2]),
    .slice_sweep_set(slice_sweep_set[2]),
    .slice_timestamp_epoch(slice_timestamp_epoch[2]),
    .slice_event_pulse(slice_event_pulse[2]),
    .slice_event_expired(slice_event_expired[2]),
    .event_pulse(event_pulse[2]),
    .event_expired(event_expired[2])
  );

  fmon_counters u_counters2 (
    .clk(clk),
    .reset(core_reset),
    .event_pulse(event_pulse[2]),
    .event_expired(event_expired[2]),
    .read_select(read_select),
    .read_value(read_value[119:80]),
    .read_pending(read_pending[23:16])
  );

  fmon_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .ingress_tvalid(ingress2_tvalid),
    .ingress_tdata(ingress2_tdata),
    .ingress_tkeep(ingress2_tkeep),
    .ingress_tlast(ingress2_tlast),
    .egress_tvalid(egress2_tvalid),
    .egress_tdata(egress2_tdata),
    .egress_tkeep(egress2_tkeep),
    .egress_tlast(egress2_tlast),
    .egress_tuser(egress2_tuser),
    .client_tvalid(client2_tvalid),
    .client_tdata(client2_tdata),
    .client_tkeep(client2_tkeep),
    .client_tlast(client2_tlast),
    .client_tuser(client2_tuser),
    .client_credit(client2_credit),
    .cfg_enable(slice_cfg_enable[2]),
    .cfg_client_enable(slice_cfg_client_enable[2]),
    .cfg_age_timeout(slice_cfg_age_timeout[2]),
    .sweep_valid(slice_sweep_valid[2]),
    .sweep_set(slice_sweep_set[2]),
    .timestamp_epoch(slice_timestamp_epoch[2]),
    .event_packet(slice_event_pulse[2][0]),
    .event_in_order(slice_event_pulse[2][1]),
    .event_syn(slice_event_pulse[2][2]),
    .event_evict(slice_event_pulse[2][3]),
    .event_closed(slice_event_pulse[2][4]),
    .event_behind(slice_event_pulse[2][5]),
    .event_ahead(slice_event_pulse[2][6]),
    .event_untracked(slice_event_pulse[2][7]),
    .event_not_tcp(slice_event_pulse[2][8]),
    .event_gap(slice_event_pulse[2][9]),
    .event_no_credit(slice_event_pulse[2][10]),
    .event_bad_checksum(slice_event_pulse[2][11]),
    .event_expired(slice_event_expired[2]),
    .scan_enable(scan_enable),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3])
  );

  // slice 3
  fmon_slice_link u_link3 (
    .clk(clk),
    .core_reset(core_reset),
    .cfg_enable(cfg_enable[3]),
    .cfg_client_enable(cfg_client_enable[3]),
    .cfg_age_timeout(cfg_age_timeout),
    .sweep_valid(sweep_valid),
    .sweep_set(sweep_set),
    .timestamp_epoch(timestamp_epoch),
    .slice_rst_n(slice_rst_n[3]),
    .slice_cfg_enable(slice_cfg_enable[3]),
    .slice_cfg_client_enable(slice_cfg_client_enable[3]),
    .slice_cfg_age_timeout(slice_cfg_age_timeout[3]),
    .slice_sweep_valid(slice_sweep_valid[3]),
    .slice_sweep_set(slice_sweep_set[3]),
    .slice_timestamp_epoch(slice_timestamp_epoch[3]),
    .slice_event_pulse(slice_event_pulse[3]),
    .slice_event_expired(slice_event_expired[3]),
    .event_pulse(event_pulse[3]),
    .event_expired(event_expired[3])
  );

  fmon_counters u_counters3 (
    .clk(clk),
    .reset(core_reset),
    .event_pulse(event_pulse[3]),
    .event_expired(event_expired[3]),
    .read_select(read_select),
    .read_value(read_value[159:120]),
    .read_pending(read_pending[31:24])
  );

  fmon_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .ingress_tvalid(ingress3_tvalid),
    .ingress_tdata(ingress3_tdata),
    .ingress_tkeep(ingress3_tkeep),
    .ingress_tlast(ingress3_tlast),
    .egress_tvalid(egress3_tvalid),
    .egress_tdata(egress3_tdata),
    .egress_tkeep(egress3_tkeep),
    .egress_tlast(egress3_tlast),
    .egress_tuser(egress3_tuser),
    .client_tvalid(client3_tvalid),
    .client_tdata(client3_tdata),
    .client_tkeep(client3_tkeep),
    .client_tlast(client3_tlast),
    .client_tuser(client3_tuser),
    .client_credit(client3_credit),
    .cfg_enable(slice_cfg_enable[3]),
    .cfg_client_enable(slice_cfg_client_enable[3]),
    .cfg_age_timeout(slice_cfg_age_timeout[3]),
    .sweep_valid(slice_sweep_valid[3]),
    .sweep_set(slice_sweep_set[3]),
    .timestamp_epoch(slice_timestamp_epoch[3]),
    .event_packet(slice_event_pulse[3][0]),
    .event_in_order(slice_event_pulse[3][1]),
    .event_syn(slice_event_pulse[3][2]),
    .event_evict(slice_event_pulse[3][3]),
    .event_closed(slice_event_pulse[3][4]),
    .event_behind(slice_event_pulse[3][5]),
    .event_ahead(slice_event_pulse[3][6]),
    .event_untracked(slice_event_pulse[3][7]),
    .event_not_tcp(slice_event_pulse[3][8]),
    .event_gap(slice_event_pulse[3][9]),
    .event_no_credit(slice_event_pulse[3][10]),
    .event_bad_checksum(slice_event_pulse[3][11]),
    .event_expired(slice_event_expired[3]),
    .scan_enable(scan_enable),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4])
  );

  // slice 4
  fmon_slice_link u_link4 (
    .clk(clk),
    .core_reset(core_reset),
    .cfg_enable(cfg_enable[4]),
    .cfg_client_enable(cfg_client_enable[4]),
    .cfg_age_timeout(cfg_age_timeout),
    .sweep_valid(sweep_valid),
    .sweep_set(sweep_set),
    .timestamp_epoch(timestamp_epoch),
    .slice_rst_n(slice_rst_n[4]),
    .slice_cfg_enable(slice_cfg_enable[4]),
    .slice_cfg_client_enable(slice_cfg_client_enable[4]),
    .slice_cfg_age_timeout(slice_cfg_age_timeout[4]),
    .slice_sweep_valid(slice_sweep_valid[4]),
    .slice_sweep_set(slice_sweep_set[4]),
    .slice_timestamp_epoch(slice_timestamp_epoch[4]),
    .slice_event_pulse(slice_event_pulse[4]),
    .slice_event_expired(slice_event_expired[4]),
    .event_pulse(event_pulse[4]),
    .event_expired(event_expired[4])
  );

  fmon_counters u_counters4 (
    .clk(clk),
    .reset(core_reset),
    .event_pulse(event_pulse[4]),
    .event_expired(event_expired[4]),
    .read_select(read_select),
    .read_value(read_value[199:160]),
    .read_pending(read_pending[39:32])
  );

  fmon_slice u_slice4 (
    .clk(clk),
    .rst_n(slice_rst_n[4]),
    .ingress_tvalid(ingress4_tvalid),
    .ingress_tdata(ingress4_tdata),
    .ingress_tkeep(ingress4_tkeep),
    .ingress_tlast(ingress4_tlast),
    .egress_tvalid(egress4_tvalid),
    .egress_tdata(egress4_tdata),
    .egress_tkeep(egress4_tkeep),
    .egress_tlast(egress4_tlast),
    .egress_tuser(egress4_tuser),
    .client_tvalid(client4_tvalid),
    .client_tdata(client4_tdata),
    .client_tkeep(client4_tkeep),
    .client_tlast(client4_tlast),
    .client_tuser(client4_tuser),
    .client_credit(client4_credit),
    .cfg_enable(slice_cfg_enable[4]),
    .cfg_client_enable(slice_cfg_client_enable[4]),
    .cfg_age_timeout(slice_cfg_age_timeout[4]),
    .sweep_valid(slice_sweep_valid[4]),
    .sweep_set(slice_sweep_set[4]),
    .timestamp_epoch(slice_timestamp_epoch[4]),
    .event_packet(slice_event_pulse[4][0]),
    .event_in_order(slice_event_pulse[4][1]),
    .event_syn(slice_event_pulse[4][2]),
    .event_evict(slice_event_pulse[4][3]),
    .event_closed(slice_event_pulse[4][4]),
    .event_behind(slice_event_pulse[4][5]),
    .event_ahead(slice_event_pulse[4][6]),
    .event_untracked(slice_event_pulse[4][7]),
    .event_not_tcp(slice_event_pulse[4][8]),
    .event_gap(slice_event_pulse[4][9]),
    .event_no_credit(slice_event_pulse[4][10]),
    .event_bad_checksum(slice_event_pulse[4][11]),
    .event_expired(slice_event_expired[4]),
    .scan_enable(scan_enable),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5])
  );

  // slice 5
  fmon_slice_link u_link5 (
    .clk(clk),
    .core_reset(core_reset),
    .cfg_enable(cfg_enable[5]),
    .cfg_client_enable(cfg_client_enable[5]),
    .cfg_age_timeout(cfg_age_timeout),
    .sweep_valid(sweep_valid),
    .sweep_set(sweep_set),
    .timestamp_epoch(timestamp_epoch),
    .slice_rst_n(slice_rst_n[5]),
    .slice_cfg_enable(slice_cfg_enable[5]),
    .slice_cfg_client_enable(slice_cfg_client_enable[5]),
    .slice_cfg_age_timeout(slice_cfg_age_timeout[5]),
    .slice_sweep_valid(slice_sweep_valid[5]),
    .slice_sweep_set(slice_sweep_set[5]),
    .slice_timestamp_epoch(slice_timestamp_epoch[5]),
    .slice_event_pulse(slice_event_pulse[5]),
    .slice_event_expired(slice_event_expired[5]),
    .event_pulse(event_pulse[5]),
    .event_expired(event_expired[5])
  );

  fmon_counters u_counters5 (
    .clk(clk),
    .reset(core_reset),
    .event_pulse(event_pulse[5]),
    .event_expired(event_expired[5]),
    .read_select(read_select),
    .read_value(read_value[239:200]),
    .read_pending(read_pending[47:40])
  );

  fmon_slice u_slice5 (
    .clk(clk),
    .rst_n(slice_rst_n[5]),
    .ingress_tvalid(ingress5_tvalid),
    .ingress_tdata(ingress5_tdata),
    .ingress_tkeep(ingress5_tkeep),
    .ingress_tlast(ingress5_tlast),
    .egress_tvalid(egress5_tvalid),
    .egress_tdata(egress5_tdata),
    .egress_tkeep(egress5_tkeep),
    .egress_tlast(egress5_tlast),
    .egress_tuser(egress5_tuser),
    .client_tvalid(client5_tvalid),
    .client_tdata(client5_tdata),
    .client_tkeep(client5_tkeep),
    .client_tlast(client5_tlast),
    .client_tuser(client5_tuser),
    .client_credit(client5_credit),
    .cfg_enable(slice_cfg_enable[5]),
    .cfg_client_enable(slice_cfg_client_enable[5]),
    .cfg_age_timeout(slice_cfg_age_timeout[5]),
    .sweep_valid(slice_sweep_valid[5]),
    .sweep_set(slice_sweep_set[5]),
    .timestamp_epoch(slice_timestamp_epoch[5]),
    .event_packet(slice_event_pulse[5][0]),
    .event_in_order(slice_event_pulse[5][1]),
    .event_syn(slice_event_pulse[5][2]),
    .event_evict(slice_event_pulse[5][3]),
    .event_closed(slice_event_pulse[5][4]),
    .event_behind(slice_event_pulse[5][5]),
    .event_ahead(slice_event_pulse[5][6]),
    .event_untracked(slice_event_pulse[5][7]),
    .event_not_tcp(slice_event_pulse[5][8]),
    .event_gap(slice_event_pulse[5][9]),
    .event_no_credit(slice_event_pulse[5][10]),
    .event_bad_checksum(slice_event_pulse[5][11]),
    .event_expired(slice_event_expired[5]),
    .scan_enable(scan_enable),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6])
  );

  // slice 6
  fmon_slice_link u_link6 (
    .clk(clk),
    .core_reset(core_reset),
    .cfg_enable(cfg_enable[6]),
    .cfg_client_enable(cfg_client_enable[6]),
    .cfg_age_timeout(cfg_age_timeout),
    .sweep_valid(sweep_valid),
    .sweep_set(sweep_set),
    .timestamp_epoch(timestamp_epoch),
    .slice_rst_n(slice_rst_n[6]),
    .slice_cfg_enable(slice_cfg_enable[6]),
    .slice_cfg_client_enable(slice_cfg_client_enable[6]),
    .slice_cfg_age_timeout(slice_cfg_age_timeout[6]),
    .slice_sweep_valid(slice_sweep_valid[6]),
    .slice_sweep_set(slice_sweep_set[6]),
    .slice_timestamp_epoch(slice_timestamp_epoch[6]),
    .slice_event_pulse(slice_event_pulse[6]),
    .slice_event_expired(slice_event_expired[6]),
    .event_pulse(event_pulse[6]),
    .event_expired(event_expired[6])
  );

  fmon_counters u_counters6 (
    .clk(clk),
    .reset(core_reset),
    .event_pulse(event_pulse[6]),
    .event_expired(event_expired[6]),
    .read_select(read_select),
    .read_value(read_value[279:240]),
    .read_pending(read_pending[55:48])
  );

  fmon_slice u_slice6 (
    .clk(clk),
    .rst_n(slice_rst_n[6]),
    .ingress_tvalid(ingress6_tvalid),
    .ingress_tdata(ingress6_tdata),
    .ingress_tkeep(ingress6_tkeep),
    .ingress_tlast(ingress6_tlast),
    .egress_tvalid(egress6_tvalid),
    .egress_tdata(egress6_tdata),
    .egress_tkeep(egress6_tkeep),
    .egress_tlast(egress6_tlast),
    .egress_tuser(egress6_tuser),
    .client_tvalid(client6_tvalid),
    .client_tdata(client6_tdata),
    .client_tkeep(client6_tkeep),
    .client_tlast(client6_tlast),
    .client_tuser(client6_tuser),
    .client_credit(client6_credit),
    .cfg_enable(slice_cfg_enable[6]),
    .cfg_client_enable(slice_cfg_client_enable[6]),
    .cfg_age_timeout(slice_cfg_age_timeout[6]),
    .sweep_valid(slice_sweep_valid[6]),
    .sweep_set(slice_sweep_set[6]),
    .timestamp_epoch(slice_timestamp_epoch[6]),
    .event_packet(slice_event_pulse[6][0]),
    .event_in_order(slice_event_pulse[6][1]),
    .event_syn(slice_event_pulse[6][2]),
    .event_evict(slice_event_pulse[6][3]),
    .event_closed(slice_event_pulse[6][4]),
    .event_behind(slice_event_pulse[6][5]),
    .event_ahead(slice_event_pulse[6][6]),
    .event_untracked(slice_event_pulse[6][7]),
    .event_not_tcp(slice_event_pulse[6][8]),
    .event_gap(slice_event_pulse[6][9]),
    .event_no_credit(slice_event_pulse[6][10]),
    .event_bad_checksum(slice_event_pulse[6][11]),
    .event_expired(slice_event_expired[6]),
    .scan_enable(scan_enable),
    .scan_in(scan_chain[6]),
    .scan_out(scan_chain[7])
  );

  // slice 7
  fmon_slice_link u_link7 (
    .clk(clk),
    .core_reset(core_reset),
    .cfg_enable(cfg_enable[7]),
    .cfg_client_enable(cfg_client_enable[7]),
    .cfg_age_timeout(cfg_age_timeout),
    .sweep_valid(sweep_valid),
    .sweep_set(sweep_set),
    .timestamp_epoch(timestamp_epoch),
    .slice_rst_n(slice_rst_n[7]),
    .slice_cfg_enable(slice_cfg_enable[7]),
    .slice_cfg_client_enable(slice_cfg_client_enable[7]),
    .slice_cfg_age_timeout(slice_cfg_age_timeout[7]),
    .slice_sweep_valid(slice_sweep_valid[7]),
    .slice_sweep_set(slice_sweep_set[7]),
    .slice_timestamp_epoch(slice_timestamp_epoch[7]),
    .slice_event_pulse(slice_event_pulse[7]),
    .slice_event_expired(slice_event_expired[7]),
    .event_pulse(event_pulse[7]),
    .event_expired(event_expired[7])
  );

  fmon_counters u_counters7 (
    .clk(clk),
    .reset(core_reset),
    .event_pulse(event_pulse[7]),
    .event_expired(event_expired[7]),
    .read_select(read_select),
    .read_value(read_value[319:280]),
    .read_pending(read_pending[63:56])
  );

  fmon_slice u_slice7 (
    .clk(clk),
    .rst_n(slice_rst_n[7]),
    .ingress_tvalid(ingress7_tvalid),
    .ingress_tdata(ingress7_tdata),
    .ingress_tkeep(ingress7_tkeep),
    .ingress_tlast(ingress7_tlast),
    .egress_tvalid(egress7_tvalid),
    .egress_tdata(egress7_tdata),
    .egress_tkeep(egress7_tkeep),
    .egress_tlast(egress7_tlast),
    .egress_tuser(egress7_tuser),
    .client_tvalid(client7_tvalid),
    .client_tdata(client7_tdata),
    .client_tkeep(client7_tkeep),
    .client_tlast(client7_tlast),
    .client_tuser(client7_tuser),
    .client_credit(client7_credit),
    .cfg_enable(slice_cfg_enable[7]),
    .cfg_client_enable(slice_cfg_client_enable[7]),
    .cfg_age_timeout(slice_cfg_age_timeout[7]),
    .sweep_valid(slice_sweep_valid[7]),
    .sweep_set(slice_sweep_set[7]),
    .timestamp_epoch(slice_timestamp_epoch[7]),
    .event_packet(slice_event_pulse[7][0]),
    .event_in_order(slice_event_pulse[7][1]),
    .event_syn(slice_event_pulse[7][2]),
    .event_evict(slice_event_pulse[7][3]),
    .event_closed(slice_event_pulse[7][4]),
    .event_behind(slice_event_pulse[7][5]),
    .event_ahead(slice_event_pulse[7][6]),
    .event_untracked(slice_event_pulse[7][7]),
    .event_not_tcp(slice_event_pulse[7][8]),
    .event_gap(slice_event_pulse[7][9]),
    .event_no_credit(slice_event_pulse[7][10]),
    .event_bad_checksum(slice_event_pulse[7][11]),
    .event_expired(slice_event_expired[7]),
    .scan_enable(scan_enable),
    .scan_in(scan_chain[7]),
    .scan_out(scan_chain[8])
  );

endmodule
