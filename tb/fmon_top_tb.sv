`timescale 1ns/1ps
module fmon_top_tb;
  import fmon_top_bench::*;

  // clocks and resets
  real period_ns = 1.111;
  real hclk_period_ns = 2.5;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  longint cycle = 0;
  string test = "smoke";
  int seed = 1;
  bit verbose = 0;

  function automatic void note(string text);
    if (verbose)
      $display("%0t cycle %0d: %s", $realtime, cycle, text);
  endfunction

  initial begin
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high = real'(int'(period_ns * 500.0)) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low);
      clk = 1;
      #(high);
      clk = 0;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = 1;
      #(hclk_period_ns / 2.0);
      hclk = 0;
    end
  end

  // ports of the slices
  logic ingress_tvalid[SLICES];
  logic [255:0] ingress_tdata[SLICES];
  logic [31:0] ingress_tkeep[SLICES];
  logic ingress_tlast[SLICES];
  logic egress_tvalid[SLICES];
  logic [255:0] egress_tdata[SLICES];
  logic [31:0] egress_tkeep[SLICES];
  logic egress_tlast[SLICES];
  logic egress_tuser[SLICES];
  logic client_tvalid[SLICES];
  logic [255:0] client_tdata[SLICES];
  logic [31:0] client_tkeep[SLICES];
  logic client_tlast[SLICES];
  logic client_tuser[SLICES];
  logic client_credit[SLICES];

  // fabric
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  bit ahb_checking = 0;
  logic [10:0] scan_out;

  initial begin
    for (int k = 0; k < SLICES; k++) begin
      ingress_tvalid[k] = 0;
      ingress_tdata[k] = 0;
      ingress_tkeep[k] = 0;
      ingress_tlast[k] = 0;
      client_credit[k] = 0;
    end
  end

  fmon_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ingress0_tvalid(ingress_tvalid[0]),
    .ingress0_tdata(ingress_tdata[0]),
    .ingress0_tkeep(ingress_tkeep[0]),
    .ingress0_tlast(ingress_tlast[0]),
    .egress0_tvalid(egress_tvalid[0]),
    .egress0_tdata(egress_tdata[0]),
    .egress0_tkeep(egress_tkeep[0]),
    .egress0_tlast(egress_tlast[0]),
    .egress0_tuser(egress_tuser[0]),
    .client0_tvalid(client_tvalid[0]),
    .client0_tdata(client_tdata[0]),
    .client0_tkeep(client_tkeep[0]),
    .client0_tlast(client_tlast[0]),
    .client0_tuser(client_tuser[0]),
    .client0_credit(client_credit[0]),
    .ingress1_tvalid(ingress_tvalid[1]),
    .ingress1_tdata(ingress_tdata[1]),
    .ingress1_tkeep(ingress_tkeep[1]),
    .ingress1_tlast(ingress_tlast[1]),
    .egress1_tvalid(egress_tvalid[1]),
    .egress1_tdata(egress_tdata[1]),
    .egress1_tkeep(egress_tkeep[1]),
    .egress1_tlast(egress_tlast[1]),
    .egress1_tuser(egress_tuser[1]),
    .client1_tvalid(client_tvalid[1]),
    .client1_tdata(client_tdata[1]),
    .client1_tkeep(client_tkeep[1]),
    .client1_tlast(client_tlast[1]),
    .client1_tuser(client_tuser[1]),
    .client1_credit(client_credit[1]),
    .ingress2_tvalid(ingress_tvalid[2]),
    .ingress2_tdata(ingress_tdata[2]),
    .ingress2_tkeep(ingress_tkeep[2]),
    .ingress2_tlast(ingress_tlast[2]),
    .egress2_tvalid(egress_tvalid[2]),
    .egress2_tdata(egress_tdata[2]),
    .egress2_tkeep(egress_tkeep[2]),
    .egress2_tlast(egress_tlast[2]),
    .egress2_tuser(egress_tuser[2]),
    .client2_tvalid(client_tvalid[2]),
    .client2_tdata(client_tdata[2]),
    .client2_tkeep(client_tkeep[2]),
    .client2_tlast(client_tlast[2]),
    .client2_tuser(client_tuser[2]),
    .client2_credit(client_credit[2]),
    .ingress3_tvalid(ingress_tvalid[3]),
    .ingress3_tdata(ingress_tdata[3]),
    .ingress3_tkeep(ingress_tkeep[3]),
    .ingress3_tlast(ingress_tlast[3]),
    .egress3_tvalid(egress_tvalid[3]),
    .egress3_tdata(egress_tdata[3]),
    .egress3_tkeep(egress_tkeep[3]),
    .egress3_tlast(egress_tlast[3]),
    .egress3_tuser(egress_tuser[3]),
    .client3_tvalid(client_tvalid[3]),
    .client3_tdata(client_tdata[3]),
    .client3_tkeep(client_tkeep[3]),
    .client3_tlast(client_tlast[3]),
    .client3_tuser(client_tuser[3]),
    .client3_credit(client_credit[3]),
    .ingress4_tvalid(ingress_tvalid[4]),
    .ingress4_tdata(ingress_tdata[4]),
    .ingress4_tkeep(ingress_tkeep[4]),
    .ingress4_tlast(ingress_tlast[4]),
    .egress4_tvalid(egress_tvalid[4]),
    .egress4_tdata(egress_tdata[4]),
    .egress4_tkeep(egress_tkeep[4]),
    .egress4_tlast(egress_tlast[4]),
    .egress4_tuser(egress_tuser[4]),
    .client4_tvalid(client_tvalid[4]),
    .client4_tdata(client_tdata[4]),
    .client4_tkeep(client_tkeep[4]),
    .client4_tlast(client_tlast[4]),
    .client4_tuser(client_tuser[4]),
    .client4_credit(client_credit[4]),
    .ingress5_tvalid(ingress_tvalid[5]),
    .ingress5_tdata(ingress_tdata[5]),
    .ingress5_tkeep(ingress_tkeep[5]),
    .ingress5_tlast(ingress_tlast[5]),
    .egress5_tvalid(egress_tvalid[5]),
    .egress5_tdata(egress_tdata[5]),
    .egress5_tkeep(egress_tkeep[5]),
    .egress5_tlast(egress_tlast[5]),
    .egress5_tuser(egress_tuser[5]),
    .client5_tvalid(client_tvalid[5]),
    .client5_tdata(client_tdata[5]),
    .client5_tkeep(client_tkeep[5]),
    .client5_tlast(client_tlast[5]),
    .client5_tuser(client_tuser[5]),
    .client5_credit(client_credit[5]),
    .ingress6_tvalid(ingress_tvalid[6]),
    .ingress6_tdata(ingress_tdata[6]),
    .ingress6_tkeep(ingress_tkeep[6]),
    .ingress6_tlast(ingress_tlast[6]),
    .egress6_tvalid(egress_tvalid[6]),
    .egress6_tdata(egress_tdata[6]),
    .egress6_tkeep(egress_tkeep[6]),
    .egress6_tlast(egress_tlast[6]),
    .egress6_tuser(egress_tuser[6]),
    .client6_tvalid(client_tvalid[6]),
    .client6_tdata(client_tdata[6]),
    .client6_tkeep(client_tkeep[6]),
    .client6_tlast(client_tlast[6]),
    .client6_tuser(client_tuser[6]),
    .client6_credit(client_credit[6]),
    .ingress7_tvalid(ingress_tvalid[7]),
    .ingress7_tdata(ingress_tdata[7]),
    .ingress7_tkeep(ingress_tkeep[7]),
    .ingress7_tlast(ingress_tlast[7]),
    .egress7_tvalid(egress_tvalid[7]),
    .egress7_tdata(egress_tdata[7]),
    .egress7_tkeep(egress_tkeep[7]),
    .egress7_tlast(egress_tlast[7]),
    .egress7_tuser(egress_tuser[7]),
    .client7_tvalid(client_tvalid[7]),
    .client7_tdata(client_tdata[7]),
    .client7_tkeep(client_tkeep[7]),
    .client7_tlast(client_tlast[7]),
    .client7_tuser(client_tuser[7]),
    .client7_credit(client_credit[7]),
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
    .scan_enable(1'b0),
    .scan_in(11'h000),
    .scan_out(scan_out)
  );

  fmon_top_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .clk_cycle(cycle),
    .checking(ahb_checking),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp)
  );

  // reference models and the cycle loop
  aging rules;
  slice_model models[SLICES];

  // traffic cases of the slice model: stimulus and expected stream pins per cycle, event totals per slice
  localparam int VECTOR_DEPTH = 1280;
  logic [295:0] vector_stimulus[SLICES * VECTOR_DEPTH];
  logic [6:0] vector_expect[SLICES * VECTOR_DEPTH];
  logic [39:0] vector_totals[SLICES * 12];
  longint vector_base = -1;

  function automatic void check_vector(int k, longint at);
    logic [6:0] want = vector_expect[k * VECTOR_DEPTH + int'(at)];
    logic [5:0] seen = {client_tuser[k], client_tlast[k], client_tvalid[k], egress_tuser[k], egress_tlast[k],
                        egress_tvalid[k]};
    if (want[0] && seen !== want[6:1])
      fail($sformatf("slice %0d vector cycle %0d: stream pins %b, the slice model expects %b", k, at, seen, want[6:1]));
  endfunction

  always @(posedge clk) begin
    logic valid;
    logic [255:0] data;
    logic [31:0] keep;
    logic last;
    logic credit;
    cycle++;
    if (models[0] != null) begin
      for (int k = 0; k < SLICES; k++) begin
        models[k].check(cycle - 1, egress_tvalid[k], egress_tdata[k], egress_tkeep[k], egress_tlast[k], egress_tuser[k],
                        client_tvalid[k], client_tdata[k], client_tkeep[k], client_tlast[k], client_tuser[k]);
        if (vector_base >= 0 && cycle - 1 >= vector_base && cycle - 1 < vector_base + VECTOR_DEPTH)
          check_vector(k, cycle - 1 - vector_base);
        models[k].drive(cycle, !rst_n, valid, data, keep, last, credit);
        ingress_tvalid[k] <= valid;
        ingress_tdata[k] <= data;
        ingress_tkeep[k] <= keep;
        ingress_tlast[k] <= last;
        client_credit[k] <= credit;
      end
      if (verbose && cycle % 2000 == 0)
        note($sformatf("slice 0: %0d queued, current %0d, beat %0d, idle %0d", models[0].queue.size(),
                       models[0].current != null, models[0].beat_index, models[0].idle_left));
    end
  end

  // programmed registers as the fabric holds them
  bit [15:0] control = 0;
  bit [6:0] age_timeout = 64;
  bit [15:0] sweep_interval = 64;
  bit [5:0] epoch_shift = 16;

  task automatic clocks(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic hclocks(int count);
    repeat (count) @(negedge hclk);
  endtask

  function automatic bit [1:0] slice_config(int k);
    return {control[8 + k], control[k]};
  endfunction

  // resets
  task automatic core_reset_begin();
    rst_n = 0;
    for (int k = 0; k < SLICES; k++)
      models[k].core_reset_fall(cycle);
  endtask

  task automatic core_reset_end();
    rst_n = 1;
    rules.origin = cycle;
    rules.shift = 16;
    rules.timeout = 64;
    rules.interval = 64;
    for (int k = 0; k < SLICES; k++)
      models[k].core_reset_rise(cycle, slice_config(k));
  endtask

  task automatic core_reset(real low_ns);
    core_reset_begin();
    #(low_ns);
    core_reset_end();
  endtask

  task automatic fabric_reset_begin();
    hresetn = 0;
    ahb_checking = 0;
    fork
      begin
        repeat (4) @(posedge hclk);
        #(0.1);
        ahb_checking = 1;
      end
    join_none
    control = 0;
    age_timeout = 64;
    sweep_interval = 64;
    epoch_shift = 16;
    for (int k = 0; k < SLICES; k++)
      models[k].config_begin(cycle, 2'b00);
  endtask

  task automatic fabric_reset(real low_ns);
    fabric_reset_begin();
    #(low_ns);
    hresetn = 1;
  endtask

  // registers
  task automatic write_register(bit [11:0] address, bit [31:0] value);
    result_t result;
    int id = u_ahb.issue(transfer(1, address, value));
    u_ahb.await(id, result);
    note_write(address, value, result.done_clk);
  endtask

  function automatic void note_write(bit [11:0] address, bit [31:0] value, longint at);
    case (address & 12'hFFC)
      REG_CONTROL: begin
        control = value[15:0];
        for (int k = 0; k < SLICES; k++)
          models[k].config_begin(at - 1, slice_config(k));
      end
      REG_AGE_TIMEOUT: age_timeout = value[6:0];
      REG_SWEEP_INTERVAL: sweep_interval = value[15:0];
      REG_EPOCH_SHIFT: epoch_shift = value[5:0];
      default: ;
    endcase
  endfunction

  task automatic read_expect(bit [11:0] address, bit [31:0] expected, input expect_t wanted = EXPECT_ZERO);
    bit [31:0] data;
    u_ahb.read(address, data, wanted);
    if (data !== expected)
      fail($sformatf("read 0x%03h returned 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic settle();
    bit [31:0] status;
    int polls = 0;
    int quiet = 0;
    while (quiet < 2 && polls < 400) begin
      u_ahb.read(REG_STATUS, status);
      polls++;
      quiet = (status[1:0] == 0) ? quiet + 1 : 0;
      if (status[31:2] != 0)
        fail($sformatf("STATUS reads 0x%08h", status));
    end
    if (quiet < 2)
      fail($sformatf("STATUS stays 0x%08h", status));
    note($sformatf("settled after %0d STATUS reads", polls));
    clocks(2);
    for (int k = 0; k < SLICES; k++)
      models[k].config_commit(cycle);
    if (rules.shift != epoch_shift || rules.timeout != age_timeout || rules.interval != sweep_interval)
      for (int k = 0; k < SLICES; k++)
        models[k].aging_changed(cycle);
    rules.shift = epoch_shift;
    rules.timeout = age_timeout;
    rules.interval = sweep_interval;
  endtask

  task automatic wait_tracking();
    longint ready_at = 0;
    for (int k = 0; k < SLICES; k++)
      if (models[k].clear_possible_until > ready_at && models[k].clear_possible_until < NEVER)
        ready_at = models[k].clear_possible_until;
    while (cycle < ready_at)
      clocks(1);
  endtask

  task automatic configure(bit [15:0] value);
    write_register(REG_CONTROL, {16'h0, value});
    settle();
    wait_tracking();
    note($sformatf("CONTROL 0x%04h in force", value));
  endtask

  task automatic wait_quiet();
    bit busy = 1;
    note($sformatf("waiting for the queues (%0d packets in slice 0)", models[0].queue.size()));
    while (busy) begin
      busy = 0;
      for (int k = 0; k < SLICES; k++)
        if (!models[k].idle())
          busy = 1;
      clocks(1);
    end
    clocks(LATENCY + 24);
  endtask

  // snapshots
  task automatic read_counter(int k, int e, output longint value, input bit exact = 0);
    result_t low_word;
    result_t high_word;
    u_ahb.read_full(counter_address(k, e, 0), low_word, EXPECT_WAIT);
    u_ahb.read_full(counter_address(k, e, 1), high_word, EXPECT_ZERO);
    judge_counter(k, e, low_word, high_word, value, exact);
  endtask

  task automatic judge_counter(int k, int e, result_t low_word, result_t high_word, output longint value,
                               input bit exact = 0);
    longint low;
    longint high;
    value = {24'h0, high_word.rdata[7:0], low_word.rdata};
    if (high_word.rdata[31:8] != 0)
      fail($sformatf("COUNTER_HI(%0d, %s) reads 0x%08h", k, event_names[e], high_word.rdata));
    clocks(14);
    models[k].counter_bounds(e, low_word.address_clk - 16, low_word.done_clk, low, high);
    if (exact && low != high)
      fail($sformatf("bench: counter %s of slice %0d is not known exactly (%0d..%0d)", event_names[e], k, low, high));
    if (value < low || value > high)
      fail($sformatf("counter %s of slice %0d reads %0d, expected %0d..%0d", event_names[e], k, value, low, high));
  endtask

  task automatic check_counters(int k);
    longint value;
    for (int e = 0; e < EVENTS; e++)
      read_counter(k, e, value);
  endtask

  task automatic read_timestamp(output longint value);
    result_t low_word;
    result_t high_word;
    u_ahb.read_full(REG_TIMESTAMP_LO, low_word, EXPECT_WAIT);
    u_ahb.read_full(REG_TIMESTAMP_HI, high_word, EXPECT_ZERO);
    judge_timestamp(low_word, high_word, value);
  endtask

  function automatic void judge_timestamp(result_t low_word, result_t high_word, output longint value);
    longint low;
    longint high;
    value = {high_word.rdata, low_word.rdata};
    low = low_word.address_clk - rules.origin - 8;
    high = low_word.done_clk - rules.origin;
    if (value < low || value > high)
      fail($sformatf("timestamp reads %0d, expected %0d..%0d", value, low, high));
  endfunction

  // traffic helpers
  flow_t flows[SLICES][$];

  function automatic void send(int k, packet p);
    models[k].send(p);
  endfunction

  function automatic void segment(int k, int f, bit [7:0] flags, int payload, bit corrupt = 0, int idle = 0);
    flow_t flow = flows[k][f];
    send(k, make_segment(flow, flags, payload, corrupt, idle));
    flows[k][f] = flow;
  endfunction

  function automatic void segment_at(int k, int f, bit [31:0] seq, bit [7:0] flags, int payload);
    flow_t flow = flows[k][f];
    flow.seq = seq;
    send(k, make_segment(flow, flags, payload));
  endfunction

  function automatic int add_flow(int k, bit ipv6 = 0);
    flows[k].push_back(make_flow(k, flows[k].size() + 100 * seed, ipv6));
    return flows[k].size() - 1;
  endfunction

  // a flow of slice k in the given set, or in a set that no listed flow of k uses (set < 0)
  function automatic int add_flow_in(int k, int set, bit ipv6 = 0);
    flow_t flow;
    bit used;
    for (int n = 0; n < 100000; n++) begin
      flow = make_flow(k, 5000 + n * 13 + flows[k].size() * 100003 + seed * 7919, ipv6);
      if (set >= 0 && flow.set != set)
        continue;
      used = 0;
      if (set < 0)
        foreach (flows[k][i])
          if (flows[k][i].set == flow.set)
            used = 1;
      if (!used) begin
        flows[k].push_back(flow);
        return flows[k].size() - 1;
      end
    end
    fail("bench: no flow found for the set");
    return 0;
  endfunction

  function automatic void other(int k, int kind, int length, int idle = 0);
    send(k, make_packet(other_frame(kind, length, $urandom), -1, 0, idle));
  endfunction

  // background traffic of open flows for the reset runs
  bit feed_on = 0;
  bit feed_safe = 0;
  int feed_flows = 8;
  bit feed_open[SLICES][16];

  always @(negedge clk) begin
    if (feed_on)
      for (int k = 0; k < SLICES; k++)
        if (models[k].queue.size() < 2) begin
          int f = $urandom_range(feed_flows - 1);
          int roll = $urandom_range(99);
          if (roll < 6) begin
            other(k, roll % 3, 64 + 32 * $urandom_range(3));
          end else if (!feed_open[k][f]) begin
            if (!feed_safe) begin
              segment(k, f, SYN, $urandom_range(40));
              feed_open[k][f] = 1;
            end else begin
              segment(k, f, 0, 10 + $urandom_range(100));
            end
          end else if (roll < 10 && !feed_safe) begin
            segment(k, f, FIN, $urandom_range(60));
            feed_open[k][f] = 0;
          end else begin
            segment(k, f, 0, 10 + $urandom_range(150));
          end
        end
  end

  task automatic feed_start(int count);
    feed_flows = count;
    for (int k = 0; k < SLICES; k++) begin
      while (flows[k].size() < count)
        void'(add_flow(k, flows[k].size() % 5 == 4));
      for (int f = 0; f < 16; f++)
        feed_open[k][f] = 0;
    end
    feed_on = 1;
  endtask

  task automatic feed_forget();
    for (int k = 0; k < SLICES; k++)
      for (int f = 0; f < 16; f++)
        feed_open[k][f] = 0;
  endtask

  task automatic credits_auto(int count, longint not_before = 0);
    for (int k = 0; k < SLICES; k++) begin
      models[k].credit_auto = 1;
      models[k].grant(count, not_before);
    end
  endtask

  // bring both domains out of reset
  task automatic start();
    core_reset_begin();
    hresetn = 0;
    clocks(10);
    for (int k = 0; k < SLICES; k++)
      models[k].checking = 1;
    hclocks(5);
    ahb_checking = 1;
    clocks(12);
    #(0.3);
    hresetn = 1;
    clocks(3);
    #(0.21);
    core_reset_end();
    note("out of reset");
    settle();
  endtask

  // frame edits for the parser cases
  function automatic packet patched(packet p, int at, int value, int mask = 8'hFF);
    bytes_t frame = p.frame;
    frame[at] = 8'((frame[at] & ~mask) | (value & mask));
    return make_packet(frame, p.gap_after, p.gap_cycles, p.idle_before);
  endfunction

  function automatic packet truncated(packet p, int length);
    bytes_t frame = p.frame[0:length - 1];
    return make_packet(frame, -1, 0, p.idle_before);
  endfunction

  function automatic packet with_gap(packet p, int after, int cycles);
    return make_packet(p.frame, after, cycles, p.idle_before);
  endfunction

  // the same segment without moving the flow's sequence number
  function automatic packet peek(int k, int f, bit [7:0] flags, int payload);
    flow_t flow = flows[k][f];
    return make_segment(flow, flags, payload);
  endfunction

  function automatic packet peek_at(int k, int f, bit [31:0] seq, bit [7:0] flags, int payload);
    flow_t flow = flows[k][f];
    flow.seq = seq;
    return make_segment(flow, flags, payload);
  endfunction

  // runs

  task automatic run_smoke();
    int f;
    int g;
    int h;
    int ip;
    packet p;
    longint value;
    start();
    read_expect(REG_ID, ID_VALUE);
    configure(16'hFFFF);
    for (int k = 0; k < SLICES; k++)
      models[k].grant(12);
    for (int k = 0; k < SLICES; k++) begin
      f = add_flow(k, k % 2);
      g = add_flow(k);
      h = add_flow(k);
      ip = 14;
      segment(k, f, SYN, 0);
      for (int i = 0; i < 3; i++)
        segment(k, f, 0, 10 + 40 * i, 0, i);
      // two beats, three idle cycles, then a segment ahead of the expected number
      segment(k, f, 0, 10);
      send(k, make_packet(peek_at(k, f, flows[k][f].seq + 1000, 0, 10).frame, -1, 0, 3));
      segment(k, f, 0, 10, 0, 2);
      segment(k, f, FIN, 5);
      other(k, 1, 64);
      // a fragment does not move the flow; a non-first fragment with SYN at the flags offset allocates nothing
      segment(k, g, SYN, 0);
      send(k, patched(peek(k, g, 0, 30), ip + 6, 8'h20, 8'h20));
      segment(k, g, 0, 30);
      p = peek(k, h, SYN, 20);
      p = patched(p, ip + 6, 8'h00, 8'h1F);
      send(k, patched(p, ip + 7, 8'hB9));
      p = patched(peek(k, h, SYN, 20), ip + 6, 8'h01, 8'h1F);
      send(k, patched(p, ip + 7, 8'h00));
      send(k, patched(peek(k, h, SYN, 20), ip + 6, 8'h10, 8'h1F));
      segment(k, h, 0, 20);
      other(k, 0, 60);
    end
    wait_quiet();
    for (int k = 0; k < SLICES; k++)
      check_counters(k);
    read_timestamp(value);
  endtask

  task automatic run_workload();
    int count = 1280;
    int flows_per_slice = 64;
    longint first;
    real lowest = 1.0e9;
    longint value;
    start();
    for (int k = 0; k < SLICES; k++)
      models[k].garbage_idle = 0;
    configure(16'hFFFF);
    credits_auto(32);
    clocks(40);
    for (int k = 0; k < SLICES; k++)
      for (int n = 0; n < flows_per_slice; n++)
        void'(add_flow(k));
    first = cycle + 1;
    for (int k = 0; k < SLICES; k++) begin
      models[k].window_first = first + LATENCY + 8;
      models[k].window_last = first + 2 * count + LATENCY - 8;
      for (int i = 0; i < count; i++)
        segment(k, i % flows_per_slice, i < flows_per_slice ? SYN : 8'h00, 10);
    end
    wait_quiet();
    for (int k = 0; k < SLICES; k++) begin
      real rate = real'(models[k].window_bytes) * 8.0 /
                  (real'(models[k].window_last - models[k].window_first) * period_ns);
      if (rate < lowest)
        lowest = rate;
    end
    for (int k = 0; k < SLICES; k++) begin
      read_counter(k, EV_PACKET, value, 1);
      read_counter(k, EV_IN_ORDER, value, 1);
      read_counter(k, EV_SYN, value, 1);
      read_counter(k, EV_NO_CREDIT, value, 1);
    end
    $display("FIGURE throughput_gbps %0.2f", lowest);
    if (lowest < 230.0)
      fail($sformatf("lowest slice forwards %0.2f Gb/s", lowest));
  endtask

  task automatic run_ahb();
    result_t result;
    result_t results[$];
    bit [31:0] data;
    int ids[$];
    int f;
    bit [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    bit [11:0] unmapped[15] = '{12'h020, 12'h024, 12'h040, 12'h080, 12'h0FC, 12'h168, 12'h16C, 12'h178, 12'h17C,
                               12'h1E8, 12'h4E8, 12'h4FC, 12'h500, 12'h800, 12'hFFC};
    bit [11:0] read_only[6] = '{REG_ID, REG_STATUS, REG_TIMESTAMP_LO, REG_TIMESTAMP_HI, 12'h100, 12'h22C};
    start();

    // no timestamp snapshot since reset: the high word takes a fresh one
    u_ahb.read_full(REG_TIMESTAMP_HI, result, EXPECT_WAIT);
    if (result.rdata != 0)
      fail($sformatf("TIMESTAMP_HI reads 0x%08h", result.rdata));

    // reset values
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_CONTROL, 0);
    read_expect(REG_AGE_TIMEOUT, 64);
    read_expect(REG_SWEEP_INTERVAL, 64);
    read_expect(REG_EPOCH_SHIFT, 16);
    read_expect(REG_STATUS, 0);

    // read and write of every register
    foreach (patterns[i]) begin
      write_register(REG_CONTROL, patterns[i]);
      write_register(REG_AGE_TIMEOUT, ~patterns[i]);
      write_register(REG_SWEEP_INTERVAL, patterns[i] ^ 32'h0F0F_0F0F);
      write_register(REG_EPOCH_SHIFT, patterns[i] ^ 32'h3333_3333);
      read_expect(REG_CONTROL, patterns[i] & 32'hFFFF);
      read_expect(REG_AGE_TIMEOUT, ~patterns[i] & 32'h7F);
      read_expect(REG_SWEEP_INTERVAL, (patterns[i] ^ 32'h0F0F_0F0F) & 32'hFFFF);
      read_expect(REG_EPOCH_SHIFT, (patterns[i] ^ 32'h3333_3333) & 32'h3F);
      read_expect(REG_ID, ID_VALUE);
    end
    for (int b = 0; b < 16; b++) begin
      write_register(REG_CONTROL, 32'h1 << b);
      read_expect(REG_CONTROL, 32'h1 << b);
    end
    // shifts above 56 and intervals below 4 read back as written
    write_register(REG_EPOCH_SHIFT, 63);
    read_expect(REG_EPOCH_SHIFT, 63);
    write_register(REG_EPOCH_SHIFT, 57);
    write_register(REG_SWEEP_INTERVAL, 3);
    read_expect(REG_EPOCH_SHIFT, 57);
    read_expect(REG_SWEEP_INTERVAL, 3);
    settle();
    write_register(REG_CONTROL, 0);
    write_register(REG_AGE_TIMEOUT, 64);
    write_register(REG_SWEEP_INTERVAL, 64);
    write_register(REG_EPOCH_SHIFT, 16);
    settle();

    // writes to read-only registers change nothing
    foreach (read_only[i])
      u_ahb.write(read_only[i], 32'hFFFF_FFFF, EXPECT_ZERO);
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_CONTROL, 0);

    // unmapped addresses
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 0, EXPECT_ZERO);
      u_ahb.write(unmapped[i], 32'hFFFF_FFFF, EXPECT_ZERO);
      ids.push_back(u_ahb.issue(transfer(0, unmapped[i], 0, EXPECT_ERROR, 3'(i % 2))));
    end
    foreach (ids[i])
      u_ahb.await(ids[i], result);
    ids.delete();
    read_expect(REG_CONTROL, 0);
    read_expect(REG_AGE_TIMEOUT, 64);
    read_expect(REG_SWEEP_INTERVAL, 64);
    read_expect(REG_EPOCH_SHIFT, 16);
    read_expect(REG_STATUS, 0);

    // transfers that are not words
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ids.push_back(u_ahb.issue(transfer(0, REG_ID, 0, EXPECT_ERROR, 3'(size))));
      ids.push_back(u_ahb.issue(transfer(1, REG_CONTROL, 32'hFFFF, EXPECT_ERROR, 3'(size))));
      ids.push_back(u_ahb.issue(transfer(0, counter_address(size, 1, 0), 0, EXPECT_ERROR, 3'(size))));
      ids.push_back(u_ahb.issue(transfer(1, REG_EPOCH_SHIFT, 32'h5, EXPECT_ERROR, 3'(size))));
    end
    foreach (ids[i])
      u_ahb.await(ids[i], result);
    ids.delete();
    read_expect(REG_CONTROL, 0);
    read_expect(REG_EPOCH_SHIFT, 16);

    // the two low address bits are ignored
    read_expect(12'h001, ID_VALUE);
    read_expect(12'h002, ID_VALUE);
    read_expect(12'h00B, 64);
    write_register(12'h00E, 32'h77);
    read_expect(REG_SWEEP_INTERVAL, 32'h77);

    // back-to-back transfers, each read right behind a write of the same register
    ids.push_back(u_ahb.issue(transfer(1, REG_AGE_TIMEOUT, 33)));
    ids.push_back(u_ahb.issue(transfer(0, REG_AGE_TIMEOUT)));
    ids.push_back(u_ahb.issue(transfer(1, REG_SWEEP_INTERVAL, 100)));
    ids.push_back(u_ahb.issue(transfer(0, REG_SWEEP_INTERVAL)));
    ids.push_back(u_ahb.issue(transfer(0, REG_ID)));
    ids.push_back(u_ahb.issue(transfer(1, REG_EPOCH_SHIFT, 20)));
    ids.push_back(u_ahb.issue(transfer(1, REG_EPOCH_SHIFT, 21)));
    ids.push_back(u_ahb.issue(transfer(0, REG_EPOCH_SHIFT)));
    ids.push_back(u_ahb.issue(transfer(0, REG_CONTROL)));
    foreach (ids[i]) begin
      u_ahb.await(ids[i], result);
      results.push_back(result);
    end
    note_write(REG_AGE_TIMEOUT, 33, results[0].done_clk);
    note_write(REG_SWEEP_INTERVAL, 100, results[2].done_clk);
    note_write(REG_EPOCH_SHIFT, 21, results[6].done_clk);
    if (results[1].rdata != 33 || results[3].rdata != 100 || results[4].rdata != ID_VALUE ||
        results[7].rdata != 21 || results[8].rdata != 0)
      fail($sformatf("back-to-back reads return %0d %0d 0x%08h %0d %0d", results[1].rdata, results[3].rdata,
                     results[4].rdata, results[7].rdata, results[8].rdata));
    ids.delete();
    results.delete();

    // hready held low by another slave
    ids.push_back(u_ahb.issue(elsewhere(1, REG_AGE_TIMEOUT, 3)));
    ids.push_back(u_ahb.issue(transfer(1, REG_AGE_TIMEOUT, 45)));
    ids.push_back(u_ahb.issue(elsewhere(0, REG_ID, 2)));
    ids.push_back(u_ahb.issue(transfer(0, REG_AGE_TIMEOUT)));
    ids.push_back(u_ahb.issue(elsewhere(1, REG_AGE_TIMEOUT, 0)));
    ids.push_back(u_ahb.issue(transfer(0, REG_AGE_TIMEOUT)));
    ids.push_back(u_ahb.issue(elsewhere(1, REG_SWEEP_INTERVAL, 5)));
    ids.push_back(u_ahb.issue(transfer(1, REG_SWEEP_INTERVAL, 64)));
    ids.push_back(u_ahb.issue(elsewhere(0, REG_SWEEP_INTERVAL, 1)));
    ids.push_back(u_ahb.issue(transfer(0, REG_SWEEP_INTERVAL)));
    foreach (ids[i]) begin
      u_ahb.await(ids[i], result);
      results.push_back(result);
    end
    note_write(REG_AGE_TIMEOUT, 45, results[1].done_clk);
    note_write(REG_SWEEP_INTERVAL, 64, results[7].done_clk);
    if (results[3].rdata != 45 || results[5].rdata != 45 || results[9].rdata != 64)
      fail($sformatf("reads behind another slave return %0d %0d %0d", results[3].rdata, results[5].rdata, results[9].rdata));
    ids.delete();
    results.delete();
    write_register(REG_AGE_TIMEOUT, 64);
    write_register(REG_EPOCH_SHIFT, 16);
    settle();

    // wait states of snapshots; the high word of the same counter needs none
    read_expect(counter_address(0, 0, 0), 0, EXPECT_WAIT);
    read_expect(counter_address(0, 0, 1), 0, EXPECT_ZERO);
    read_expect(counter_address(1, 0, 1), 0, EXPECT_WAIT);
    read_expect(counter_address(1, 0, 1), 0, EXPECT_ZERO);
    u_ahb.read_full(REG_TIMESTAMP_LO, result, EXPECT_WAIT);
    read_expect(REG_TIMESTAMP_HI, 0, EXPECT_ZERO);
    // the counter record and the timestamp record are kept apart
    read_expect(counter_address(1, 0, 1), 0, EXPECT_ZERO);
    read_expect(counter_address(7, 12, 0), 0, EXPECT_WAIT);
    read_expect(REG_TIMESTAMP_HI, 0, EXPECT_ZERO);
    read_expect(counter_address(7, 12, 1), 0, EXPECT_ZERO);
    ids.push_back(u_ahb.issue(transfer(0, counter_address(4, 2, 0), 0, EXPECT_WAIT)));
    ids.push_back(u_ahb.issue(transfer(0, counter_address(4, 2, 1), 0, EXPECT_ZERO)));
    ids.push_back(u_ahb.issue(transfer(0, counter_address(5, 3, 0), 0, EXPECT_WAIT)));
    ids.push_back(u_ahb.issue(transfer(0, counter_address(6, 4, 0), 0, EXPECT_WAIT)));
    ids.push_back(u_ahb.issue(transfer(0, counter_address(6, 4, 1), 0, EXPECT_ZERO)));
    ids.push_back(u_ahb.issue(transfer(0, REG_TIMESTAMP_LO, 0, EXPECT_WAIT)));
    ids.push_back(u_ahb.issue(transfer(0, REG_TIMESTAMP_HI, 0, EXPECT_ZERO)));
    ids.push_back(u_ahb.issue(transfer(0, REG_ID)));
    foreach (ids[i]) begin
      u_ahb.await(ids[i], result);
      results.push_back(result);
    end
    if (results[0].rdata != 0 || results[1].rdata != 0 || results[7].rdata != ID_VALUE || results[6].rdata != 0)
      fail("pipelined snapshot reads return wrong data");
    ids.delete();
    results.delete();

    // a write during a packet takes effect at the packet boundary
    configure(16'h0101);
    models[0].credit_auto = 1;
    models[0].grant(8);
    f = add_flow(0);
    segment(0, f, SYN, 0);
    for (int i = 0; i < 14; i++)
      segment(0, f, 0, 1400);
    clocks(100);
    write_register(REG_CONTROL, 32'h0001);
    settle();
    clocks(97);
    write_register(REG_CONTROL, 32'h0101);
    settle();
    clocks(131);
    write_register(REG_CONTROL, 32'h0000);
    settle();
    wait_quiet();
    check_counters(0);
  endtask

  task automatic run_counters();
    longint expired[SLICES];
    longint value;
    longint previous;
    int f;
    int set;
    int base;
    start();
    configure(16'hFFFF);
    for (int k = 0; k < SLICES; k++) begin
      int m = k + 1;
      models[k].grant(6 + 2 * k);

      // in order, closed by FIN and by RST
      f = add_flow(k);
      segment(k, f, SYN, 0);
      for (int i = 0; i < m; i++)
        segment(k, f, 0, 10 + 3 * i);
      segment(k, f, FIN, 0);
      f = add_flow(k, 1);
      segment(k, f, SYN, 4);
      segment(k, f, 0, 100);
      segment(k, f, RST, 0);

      // behind and ahead, and bad checksums
      f = add_flow(k);
      segment(k, f, SYN, 0, 1);
      segment(k, f, 0, 50);
      for (int i = 0; i < m; i++) begin
        segment_at(k, f, flows[k][f].seq - 32'd1000 - 32'(i), 0, 20);
        segment_at(k, f, flows[k][f].seq + 32'd5000 + 32'(i), 0, 20);
        segment(k, f, 0, 7 + i, i % 2);
      end

      // untracked and not TCP
      f = add_flow(k);
      for (int i = 0; i < m; i++) begin
        segment(k, f, 0, 30);
        other(k, i % 3, 64 + 32 * i);
      end

      // gaps within the first three beats
      f = add_flow(k);
      segment(k, f, SYN, 0);
      for (int i = 0; i < m; i++)
        send(k, with_gap(peek(k, f, 0, 100), i % 2, 1 + i % 3));
      segment(k, f, 0, 100);

      // back-to-back segments of one flow meet in the bypass
      f = add_flow(k);
      segment(k, f, SYN, 0);
      segment(k, f, 0, 10);
      segment_at(k, f, flows[k][f].seq - 32'd20, 0, 10);
      segment(k, f, 0, 10);
      segment_at(k, f, flows[k][f].seq + 32'd20, 0, 10);
      segment(k, f, 0, 10);
      segment(k, f, 0, 10);
      segment(k, f, SYN, 0);
      segment(k, f, 0, 10);
      segment(k, f, FIN, 0);
      segment(k, f, 0, 10);

      // a full set and evictions, then every flow of the set in order
      set = $urandom_range(127);
      base = flows[k].size();
      for (int i = 0; i < WAYS + m; i++) begin
        f = add_flow_in(k, set);
        segment(k, f, SYN, 0);
      end
      for (int i = 0; i < WAYS + m; i++)
        segment(k, base + i, 0, 10);

      // five flows in one set and four in each set one index bit away: a hash bit that is stuck merges two sets
      set = $urandom_range(127);
      base = flows[k].size();
      for (int b = -1; b < 7; b++)
        for (int i = 0; i < (b < 0 ? 5 : 4); i++) begin
          f = add_flow_in(k, b < 0 ? set : set ^ (1 << b));
          segment(k, f, SYN, 0);
        end
      for (int i = base; i < flows[k].size(); i++)
        segment(k, i, 0, 10);
    end
    wait_quiet();
    for (int k = 0; k < SLICES; k++)
      for (int e = 0; e < EVENTS; e++)
        read_counter(k, e, value, 1);

    // reads while the counter counts, then low and high words
    f = add_flow(2);
    segment(2, f, SYN, 0);
    for (int i = 0; i < 300; i++)
      segment(2, f, 0, 10 + (i % 5) * 32);
    clocks(50);
    previous = 0;
    for (int i = 0; i < 6; i++) begin
      read_counter(2, EV_PACKET, value);
      if (value < previous)
        fail("packet counter went backwards");
      previous = value;
      read_counter(2, EV_IN_ORDER, value);
    end
    read_timestamp(previous);
    read_timestamp(value);
    if (value <= previous)
      fail("timestamp did not advance");
    wait_quiet();
    read_counter(2, EV_PACKET, value, 1);

    // expiry; the new epoch shift frees stale ways while the slices are disabled, within 192 epochs
    configure(16'h0000);
    write_register(REG_EPOCH_SHIFT, 3);
    write_register(REG_SWEEP_INTERVAL, 4);
    write_register(REG_AGE_TIMEOUT, 10);
    settle();
    clocks(1700);
    for (int k = 0; k < SLICES; k++)
      read_counter(k, EV_EXPIRED, expired[k]);
    configure(16'hFFFF);
    for (int k = 0; k < SLICES; k++)
      for (int i = 0; i <= k; i++) begin
        f = add_flow_in(k, -1);
        segment(k, f, SYN, 0);
      end
    wait_quiet();
    clocks(1000);
    for (int k = 0; k < SLICES; k++) begin
      read_counter(k, EV_EXPIRED, value);
      if (value - expired[k] != k + 1)
        fail($sformatf("slice %0d freed %0d ways by expiry, expected %0d", k, value - expired[k], k + 1));
      read_counter(k, EV_SYN, value, 1);
    end
  endtask

  task automatic reset_credits(int count, bit automatic_return);
    for (int k = 0; k < SLICES; k++) begin
      models[k].credit_auto = automatic_return;
      models[k].grant(count, models[k].reset_rise + 6);
    end
  endtask

  task automatic run_core_reset();
    result_t result;
    bit [31:0] data;
    longint value;
    longint low;
    longint high;
    int id;
    start();
    configure(16'hFFFF);
    credits_auto(16);
    feed_start(8);
    clocks(300);

    // a long core reset in mid-traffic, with accesses during it
    #(0.13 + 0.009 * $urandom_range(100));
    feed_safe = 1;

    // STATUS read in every hclk cycle across the start of the reset, so one data phase is the first
    // cycle with STATUS[0] at 1, and the configuration must read as pending in it
    begin
      result_t status;
      int ids[$];
      for (int i = 0; i < 16; i++)
        ids.push_back(u_ahb.issue(transfer(0, REG_STATUS)));
      core_reset_begin();
      feed_forget();
      foreach (ids[i]) begin
        u_ahb.await(ids[i], status);
        if (status.rdata[0] && !status.rdata[1])
          fail($sformatf("STATUS reads 0x%08h at the start of a core reset", status.rdata));
      end
    end
    clocks(12);
    u_ahb.read(REG_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS reads 0x%08h during a core reset", data));
    u_ahb.read_full(counter_address(1, 0, 0), result, EXPECT_ERROR_LATE);
    u_ahb.read_full(REG_TIMESTAMP_LO, result, EXPECT_ERROR_LATE);
    u_ahb.read_full(counter_address(2, 1, 1), result, EXPECT_ERROR_LATE);
    read_expect(REG_CONTROL, 32'hFFFF);
    read_expect(REG_AGE_TIMEOUT, 64);
    clocks(300);

    // release, with a snapshot read in the first fabric cycle after it and one credit in the first permitted cycle
    core_reset_end();
    id = u_ahb.issue(transfer(0, counter_address(3, 0, 0), 0, EXPECT_ANY));
    reset_credits(1, 0);
    u_ahb.await(id, result);
    if (!result.error) begin
      clocks(14);
      models[3].counter_bounds(EV_PACKET, result.address_clk - 16, result.done_clk, low, high);
      if (result.rdata < low || result.rdata > high)
        fail($sformatf("counter read at the end of a core reset returns %0d, expected %0d..%0d", result.rdata, low, high));
    end
    settle();
    // the core reset dropped both snapshot records
    read_expect(REG_TIMESTAMP_HI, 0, EXPECT_WAIT);
    read_expect(counter_address(3, EV_PACKET, 1), 0, result.error ? EXPECT_WAIT : EXPECT_ZERO);
    wait_tracking();
    feed_safe = 0;
    clocks(300);
    for (int k = 0; k < SLICES; k++) begin
      read_counter(k, EV_NO_CREDIT, value);
      read_counter(k, EV_SYN, value);
    end
    credits_auto(16);
    clocks(200);

    // a reset while a snapshot is pending abandons it
    for (int i = 0; i < 4; i++) begin
      feed_safe = 1;
      id = u_ahb.issue(transfer(0, counter_address(4, i, 0), 0, EXPECT_ANY));
      @(posedge hclk);
      #(0.2 + 0.7 * i);
      core_reset_begin();
      feed_forget();
      u_ahb.await(id, result);
      clocks(40);
      core_reset_end();
      reset_credits(16, 1);
      settle();
      wait_tracking();
      feed_safe = 0;
      read_counter(4, EV_PACKET, value);
      read_counter(4, i, value);
      read_timestamp(value);
      clocks(100);
    end

    // a reset on an idle link: the first packet is forwarded, and the resent enable clears the table again,
    // so a SYN looked up just after the first clear is still untracked
    feed_on = 0;
    wait_quiet();
    for (int k = 0; k < SLICES; k++)
      models[k].idle_last = 0;
    #(0.07 + 0.01 * $urandom_range(90));
    core_reset_begin();
    #(40 * period_ns);
    core_reset_end();
    reset_credits(8, 1);

    // the resend starts only once the fabric sees the end of the reset, and reaches the slice pins four clk
    // edges after its request at the earliest, so the last STATUS read with bit 0 set bounds the second clear
    begin
      result_t status;
      int ids[$];
      longint seen = cycle;
      bit in_reset = 1;
      while (in_reset) begin
        for (int i = 0; i < 8; i++)
          ids.push_back(u_ahb.issue(transfer(0, REG_STATUS)));
        foreach (ids[i]) begin
          u_ahb.await(ids[i], status);
          if (status.rdata[0])
            seen = status.address_clk;
          in_reset = status.rdata[0];
        end
        ids.delete();
      end
      for (int k = 0; k < SLICES; k++)
        if (models[k].clear_certain_until < seen + 6 + 128)
          models[k].clear_certain_until = seen + 6 + 128;
      note($sformatf("the fabric saw the core reset until cycle %0d, %0d after rst_n rose", seen,
                     seen - models[0].reset_rise));
      while (cycle < seen + 6 + 117)
        clocks(1);
    end
    for (int k = 0; k < SLICES; k++) begin
      segment(k, 0, SYN, 0);
      segment(k, 1, SYN, 0);
      segment(k, 2, SYN, 0);
    end
    settle();
    wait_tracking();
    for (int k = 0; k < SLICES; k++) begin
      segment(k, 0, 0, 10);
      segment(k, 1, 0, 10);
      segment(k, 2, 0, 10);
      models[k].idle_last = 1;
    end
    wait_quiet();
    feed_forget();
    feed_on = 1;

    // the shortest core reset, from traffic
    feed_safe = 1;
    #(0.05 + 0.01 * $urandom_range(100));
    core_reset_begin();
    feed_forget();
    #(16 * period_ns);
    core_reset_end();
    reset_credits(16, 1);
    settle();
    wait_tracking();
    feed_safe = 0;
    clocks(400);
    feed_on = 0;
    wait_quiet();
    for (int k = 0; k < SLICES; k += 3)
      check_counters(k);
  endtask

  task automatic run_fabric_reset();
    result_t write_result;
    result_t read_result;
    longint value;
    longint earlier;
    int write_id;
    int read_id;
    start();
    configure(16'hFFFF);
    credits_auto(16);
    feed_start(8);
    clocks(300);
    read_counter(0, EV_PACKET, earlier);

    // the shortest fabric reset, in mid-traffic
    feed_safe = 1;
    u_ahb.drain();
    #(0.17 + 0.02 * $urandom_range(100));
    fabric_reset(4 * hclk_period_ns);
    settle();
    // the fabric reset drops both snapshot records
    read_expect(counter_address(0, EV_PACKET, 1), 0, EXPECT_WAIT);
    read_expect(REG_TIMESTAMP_HI, 0, EXPECT_WAIT);
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_CONTROL, 0);
    read_expect(REG_AGE_TIMEOUT, 64);
    read_expect(REG_SWEEP_INTERVAL, 64);
    read_expect(REG_EPOCH_SHIFT, 16);
    clocks(200);
    read_counter(0, EV_PACKET, value);
    if (value <= earlier)
      fail("a fabric reset cleared a counter");
    read_counter(5, EV_UNTRACKED, value);
    read_timestamp(value);

    // a write and a read in the first fabric cycle after hresetn rises
    u_ahb.drain();
    #(0.11 + 0.02 * $urandom_range(100));
    fabric_reset_begin();
    write_id = u_ahb.issue(transfer(1, REG_CONTROL, 32'hFFFF, EXPECT_OKAY));
    read_id = u_ahb.issue(transfer(0, REG_CONTROL, 0, EXPECT_OKAY));
    #(4 * hclk_period_ns);
    hresetn = 1;
    u_ahb.await(write_id, write_result);
    u_ahb.await(read_id, read_result);
    note_write(REG_CONTROL, 32'hFFFF, write_result.done_clk);
    if (read_result.rdata != 32'hFFFF)
      fail($sformatf("CONTROL read right after a fabric reset returns 0x%08h", read_result.rdata));
    settle();
    wait_tracking();
    feed_forget();
    feed_safe = 0;
    clocks(400);

    // a fabric reset during a snapshot read, then a read in its first cycle
    feed_safe = 1;
    write_id = u_ahb.issue(transfer(0, counter_address(6, 0, 0), 0, EXPECT_ANY));
    @(posedge hclk);
    @(posedge hclk);
    #(1.3);
    fabric_reset_begin();
    u_ahb.await(write_id, write_result);
    read_id = u_ahb.issue(transfer(0, counter_address(6, 0, 0), 0, EXPECT_OKAY));
    #(4 * hclk_period_ns);
    hresetn = 1;
    u_ahb.await(read_id, read_result);
    settle();
    clocks(100);
    feed_on = 0;
    wait_quiet();
    read_counter(6, EV_PACKET, value);
    read_counter(1, EV_IN_ORDER, value);
  endtask

  // a fabric reset in each cycle of a snapshot read, then the first counter and timestamp reads after it
  task automatic run_fabric_reset_snapshot();
    result_t result;
    result_t after[4];
    request_t first;
    bit [11:0] words[4];
    int ids[4];
    int id;
    int span = 0;
    int resets = 0;
    int hits = 0;
    int worst[2] = '{0, 0};
    string worst_at[2] = '{"none", "none"};
    string kinds[2] = '{"counter", "timestamp"};
    longint value;
    start();

    // fixed counts, a different one in every slice
    for (int k = 0; k < SLICES; k++) begin
      int f = add_flow(k);
      for (int i = 0; i < 3 + 2 * k; i++)
        if (i % 3 == 2)
          other(k, i % 2, 64 + 16 * i);
        else
          segment(k, f, 0, 20 + i);
    end
    wait_quiet();

    // undisturbed snapshot reads
    for (int i = 0; i < 8; i++) begin
      u_ahb.read_full(i % 2 ? REG_TIMESTAMP_LO : counter_address(i, EV_PACKET, 0), result, EXPECT_WAIT);
      if (result.cycles > span)
        span = result.cycles;
      hclocks(1 + i % 3);
    end
    $display("undisturbed snapshot reads take up to %0d data-phase cycles", span);

    // Step 0 interrupts a counter read and step 1 a timestamp read, and order picks the kind that is read
    // first afterwards. Each offset is tried at the four phases of hclk against clk and with the first read
    // 0 to 2 cycles after hresetn rises.
    for (int step = 0; step < 2; step++)
      for (int order = 0; order < 2; order++) begin
        bit last_inside = 1;
        for (int offset = 0; offset <= span || last_inside; offset++) begin
          last_inside = 0;
          if (offset > 24) begin
            fail($sformatf("bench: a %s read is still open %0d cycles after its address phase", kinds[step], offset));
            break;
          end
          for (int trial = 0; trial < 12; trial++) begin
            int phase = trial % 4;
            int delay = trial / 4;
            int k = (offset + trial + order + step) % SLICES;
            int j = (k + 3) % SLICES;
            bit [11:0] address = step ? REG_TIMESTAMP_LO : counter_address(k, EV_PACKET, 0);
            string where = $sformatf("offset %0d of a %s read, phase %0d, delay %0d", offset, kinds[step], phase, delay);
            string late = "";
            if (order == 0) begin
              words[0] = counter_address(j, EV_PACKET, 0);
              words[1] = counter_address(j, EV_PACKET, 1);
              words[2] = REG_TIMESTAMP_LO;
              words[3] = REG_TIMESTAMP_HI;
            end else begin
              words[0] = REG_TIMESTAMP_LO;
              words[1] = REG_TIMESTAMP_HI;
              words[2] = counter_address(j, EV_PACKET, 0);
              words[3] = counter_address(j, EV_PACKET, 1);
            end

            // hresetn falls inside cycle offset, counted from the address phase
            u_ahb.drain();
            hclocks(2);
            while ((u_ahb.hclk_cycle + 1) % 4 != phase)
              hclocks(1);
            id = u_ahb.issue(transfer(0, address, 0, EXPECT_ANY));
            @(negedge hclk);
            while (!(hsel && htrans[1] && haddr == address))
              @(negedge hclk);
            repeat (offset)
              @(negedge hclk);
            #(0.3);
            fabric_reset_begin();
            first = transfer(0, words[0], 0, EXPECT_OKAY);
            first.idle_before = delay;
            ids[0] = u_ahb.issue(first);
            for (int i = 1; i < 4; i++)
              ids[i] = u_ahb.issue(transfer(0, words[i], 0, i % 2 ? EXPECT_ZERO : EXPECT_OKAY));
            #(4 * hclk_period_ns);
            hresetn = 1;
            resets++;

            u_ahb.await(id, result);
            if (result.abandoned) begin
              hits++;
              last_inside = 1;
            end else if (result.cycles >= offset) begin
              fail($sformatf("bench: the reset at %s missed a read of %0d cycles", where, result.cycles));
            end else begin
              late = " (after the read)";
            end
            foreach (ids[i])
              u_ahb.await(ids[i], after[i]);

            // the first read of each kind after the reset
            for (int i = 0; i < 4; i += 2) begin
              int kind = (i / 2) ^ order;
              if (after[i].cycles > worst[kind]) begin
                worst[kind] = after[i].cycles;
                worst_at[kind] = where;
              end
              if (after[i].cycles > ACCESS_BOUND)
                fail($sformatf("first %s read after a fabric reset at %s: hreadyout low for %0d cycles, done %0d cycles after its address phase, bound %0d",
                               kinds[kind], where, after[i].cycles - 1, after[i].cycles, ACCESS_BOUND));
            end
            $display("reset at %s%s: first %s read %0d cycles, then %s read %0d cycles", where, late, kinds[order],
                     after[0].cycles, kinds[1 - order], after[2].cycles);
            if (order == 0) begin
              judge_counter(j, EV_PACKET, after[0], after[1], value, 1);
              judge_timestamp(after[2], after[3], value);
            end else begin
              judge_timestamp(after[0], after[1], value);
              judge_counter(j, EV_PACKET, after[2], after[3], value, 1);
            end
            settle();
          end
        end
      end
    if (hits == 0)
      fail("bench: no fabric reset fell inside a snapshot read");
    $display("%0d fabric resets, %0d inside a snapshot read; the first counter read after one took up to %0d data-phase cycles (%s), the first timestamp read up to %0d (%s); bound %0d",
             resets, hits, worst[0], worst_at[0], worst[1], worst_at[1], ACCESS_BOUND);
  endtask

  task automatic run_resets_together();
    result_t result;
    longint value;
    int id;
    start();
    configure(16'hFFFF);
    credits_auto(16);
    feed_start(6);
    clocks(200);
    for (int i = 0; i < 40; i++) begin
      bit snapshot = i >= 20;
      real offset = 1.2 * (i % 20);
      bit [15:0] value16 = (i % 2) ? 16'h00FF : 16'hFF0F;
      feed_safe = 1;
      u_ahb.drain();
      if (!snapshot) begin
        id = u_ahb.issue(transfer(1, REG_CONTROL, {16'h0, value16}, EXPECT_ANY));
        note_write(REG_CONTROL, {16'h0, value16}, cycle);
      end else begin
        id = u_ahb.issue(transfer(0, counter_address(i % 8, i % 13, 0), 0, EXPECT_ANY));
      end
      @(posedge hclk);
      @(posedge hclk);
      #(offset);
      core_reset_begin();
      feed_forget();
      fabric_reset_begin();
      fork
        begin
          #(4 * hclk_period_ns);
          hresetn = 1;
        end
      join_none
      #(16 * period_ns);
      core_reset_end();
      reset_credits(16, 1);
      u_ahb.await(id, result);
      settle();
      read_expect(REG_CONTROL, 0);
      read_counter(i % 8, EV_PACKET, value);
      if (i % 5 == 0)
        read_timestamp(value);
      configure(16'hFFFF);
      feed_safe = 0;
      clocks(100);
    end
    feed_on = 0;
    wait_quiet();
    check_counters(3);
  endtask

  // ages and expiry through the top's sweep and epoch
  task automatic sweep_phase(longint length, bit keep_alive);
    longint next[SLICES][32];
    int group[SLICES][32];
    int stage[SLICES][32];
    longint replan[SLICES][32];
    longint stop = cycle + length;
    longint first;
    longint last;
    int count = 24;
    for (int k = 0; k < SLICES; k++) begin
      flows[k].delete();
      for (int i = 0; i < count; i++) begin
        int f = add_flow_in(k, -1, i % 6 == 5);
        segment(k, f, SYN, 0);
        group[k][i] = keep_alive ? i % 3 : 1 + i % 2;
        stage[k][i] = 0;
        next[k][i] = NEVER;
        replan[k][i] = cycle + 60;
      end
    end
    while (cycle < stop) begin
      clocks(2);
      for (int k = 0; k < SLICES; k++)
        for (int i = 0; i < count; i++) begin
          if (cycle >= replan[k][i]) begin
            replan[k][i] = NEVER;
            if (!models[k].expiry_window(flows[k][i], first, last)) begin
              next[k][i] = cycle + 10;
              stage[k][i] = 3;
            end else if (group[k][i] == 0) begin
              next[k][i] = cycle + 150 + $urandom_range(60);
            end else if (group[k][i] == 2 && stage[k][i] == 0) begin
              next[k][i] = first - 24;
            end else begin
              next[k][i] = last + 2 + $urandom_range(20);
              stage[k][i] = 2;
            end
          end
          if (cycle >= next[k][i]) begin
            next[k][i] = NEVER;
            if (stage[k][i] == 3) begin
              segment(k, i, SYN, 0);
              stage[k][i] = 0;
            end else begin
              segment(k, i, 0, 10);
              if (group[k][i] == 2 && stage[k][i] == 0)
                stage[k][i] = 1;
            end
            replan[k][i] = cycle + 30;
          end
        end
    end
    wait_quiet();
  endtask

  // lets the next lookups, up to span cycles from now, see one known epoch
  task automatic wait_epoch_clear(int span);
    while (rules.epoch_low(cycle + 6) != rules.epoch_high(cycle + 9 + span))
      clocks(1);
  endtask

  // the oldest way is evicted, from ages a few epochs apart
  task automatic oldest_phase();
    int set;
    configure(16'h0000);
    write_register(REG_EPOCH_SHIFT, 5);
    write_register(REG_SWEEP_INTERVAL, 4);
    write_register(REG_AGE_TIMEOUT, 110);
    settle();
    configure(16'hFFFF);
    for (int k = 0; k < SLICES; k++) begin
      flows[k].delete();
      set = $urandom_range(127);
      for (int i = 0; i < WAYS + 8; i++)
        void'(add_flow_in(k, set));
    end
    for (int i = 0; i < WAYS; i++) begin
      wait_epoch_clear(4);
      for (int k = 0; k < SLICES; k++)
        segment(k, i, SYN, 0);
      clocks(40 + $urandom_range(60));
    end
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 2 + $urandom_range(4); i++) begin
        int f = $urandom_range(WAYS - 1 + round);
        wait_epoch_clear(4);
        for (int k = 0; k < SLICES; k++)
          segment(k, f, 0, 10);
        clocks(20 + $urandom_range(130));
      end
      wait_epoch_clear(4);
      for (int k = 0; k < SLICES; k++)
        segment(k, WAYS + round, SYN, 0);
      clocks(40);
      for (int i = 0; i <= WAYS + round; i++) begin
        int f = (i + 3 * round) % (WAYS + round + 1);
        wait_epoch_clear(4);
        for (int k = 0; k < SLICES; k++)
          segment(k, f, 0, 10);
        clocks(3 + $urandom_range(30));
      end
      wait_quiet();
    end
  endtask

  // oldest way of a full set, a few epochs before the others
  // way 3 is renewed in an epoch with bit 2 clear and every other way one to four epochs later, so the ages
  // differ only in their low bits and the SYN of a ninth flow must evict way 3.
  task automatic victim_phase();
    longint first;
    longint second;
    configure(16'h0000);
    write_register(REG_EPOCH_SHIFT, 5);
    write_register(REG_SWEEP_INTERVAL, 4);
    write_register(REG_AGE_TIMEOUT, 110);
    settle();
    configure(16'hFFFF);
    for (int k = 0; k < SLICES; k++) begin
      int set = $urandom_range(127);
      flows[k].delete();
      for (int i = 0; i <= WAYS; i++)
        void'(add_flow_in(k, set));
    end
    for (int i = 0; i < WAYS; i++)
      for (int k = 0; k < SLICES; k++)
        segment(k, i, SYN, 0);
    wait_quiet();

    do begin
      clocks(1);
      wait_epoch_clear(4);
    end while ((rules.epoch_low(cycle + 6) & 4) != 0);
    first = rules.epoch_low(cycle + 6);
    for (int k = 0; k < SLICES; k++)
      segment(k, 3, 0, 10);
    while (rules.epoch_low(cycle + 6) == first)
      clocks(1);
    wait_epoch_clear(16);
    second = rules.epoch_low(cycle + 6);
    if (second - first > 4)
      fail($sformatf("bench: the other ways are renewed in epoch %0d, %0d after way 3", second, second - first));
    for (int i = 0; i < WAYS; i++)
      for (int k = 0; k < SLICES; k++)
        if (i != 3)
          segment(k, i, 0, 10);
    wait_quiet();

    for (int k = 0; k < SLICES; k++)
      segment(k, WAYS, SYN, 0);
    wait_quiet();
    for (int i = 0; i <= WAYS; i++)
      for (int k = 0; k < SLICES; k++)
        segment(k, i, 0, 10);
    wait_quiet();
  endtask

  // every set is visited once per round, in order, one every SWEEP_INTERVAL cycles
  function automatic bit sweep_order_fits(int k, int interval, longint due_first, longint due_last);
    for (int first = 0; first < 128; first++)
      for (longint start = due_first - 8; start < due_last + interval + 8; start++) begin
        bit fits = 1;
        foreach (models[k].observed_set[i]) begin
          longint visit = start + longint'((models[k].observed_set[i] - first + 128) % 128) * interval;
          longint lookup = models[k].observed_cycle[i];
          if (visit > due_first - 12 && visit < due_last + 12)
            continue;
          if (visit > lookup - 4 && visit < lookup + 4)
            continue;
          if ((visit < lookup) != models[k].observed_expired[i]) begin
            fits = 0;
            break;
          end
        end
        if (fits)
          return 1;
      end
    return 0;
  endfunction

  task automatic order_phase();
    int owner[SLICES][128];
    longint age;
    longint due_first;
    longint due_last;
    int freed;
    configure(16'h0000);
    write_register(REG_EPOCH_SHIFT, 9);
    write_register(REG_SWEEP_INTERVAL, 16);
    write_register(REG_AGE_TIMEOUT, 1);
    settle();
    configure(16'hFFFF);

    // one flow in every set
    for (int k = 0; k < SLICES; k++) begin
      int missing = 128;
      flows[k].delete();
      for (int s = 0; s < 128; s++)
        owner[k][s] = -1;
      for (int n = 0; missing > 0; n++) begin
        flow_t flow = make_flow(k, 20000 + n, n % 7 == 6);
        if (owner[k][flow.set] < 0) begin
          owner[k][flow.set] = flows[k].size();
          flows[k].push_back(flow);
          missing--;
        end
      end
    end

    // every SYN in one epoch, so that all ways fall due at the next epoch
    wait_epoch_clear(270);
    age = rules.epoch_low(cycle + 6);
    for (int k = 0; k < SLICES; k++)
      for (int s = 0; s < 128; s++)
        segment(k, owner[k][s], SYN, 0);
    wait_quiet();
    due_first = rules.first_cycle(age + 1, 0);
    due_last = rules.first_cycle(age + 1, 1);
    while (cycle < due_last + 480)
      clocks(1);
    for (int k = 0; k < SLICES; k++) begin
      models[k].observed_set.delete();
      models[k].observed_expired.delete();
      models[k].observed_cycle.delete();
      for (int s = 0; s < 128; s++)
        segment(k, owner[k][s], 0, 10);
    end
    wait_quiet();
    for (int k = 0; k < SLICES; k++) begin
      freed = 0;
      foreach (models[k].observed_expired[i])
        freed += models[k].observed_expired[i];
      if (models[k].observed_set.size() != 128 || freed < 24 || freed > 64)
        fail($sformatf("slice %0d: %0d of %0d probed ways had expired half a round after they fell due", k, freed,
                       models[k].observed_set.size()));
      else if (!sweep_order_fits(k, 16, due_first, due_last))
        fail($sformatf("slice %0d: the expired ways do not follow one sweep every 16 cycles in set order", k));
      note($sformatf("slice %0d: %0d ways expired; the order fits a sweep every 12, 16, 20 cycles: %0d %0d %0d", k,
                     freed, sweep_order_fits(k, 12, due_first, due_last), sweep_order_fits(k, 16, due_first, due_last),
                     sweep_order_fits(k, 20, due_first, due_last)));
    end
  endtask

  task automatic run_sweep();
    longint value;
    start();
    write_register(REG_EPOCH_SHIFT, 3);
    write_register(REG_SWEEP_INTERVAL, 4);
    write_register(REG_AGE_TIMEOUT, 62);
    settle();
    configure(16'hFFFF);
    credits_auto(24);
    sweep_phase(2800, 1);
    for (int k = 0; k < SLICES; k++)
      read_counter(k, EV_EXPIRED, value);

    // a new epoch shift while disabled; the tables are cleared when enabled again
    configure(16'h0000);
    for (int k = 0; k < SLICES; k++)
      segment(k, 0, 0, 10);
    write_register(REG_EPOCH_SHIFT, 4);
    write_register(REG_SWEEP_INTERVAL, 2);
    write_register(REG_AGE_TIMEOUT, 90);
    settle();
    configure(16'hFFFF);
    for (int k = 0; k < SLICES; k++)
      segment(k, 0, 0, 10);
    wait_quiet();
    sweep_phase(2600, 0);
    clocks(200);
    for (int k = 0; k < SLICES; k++) begin
      read_counter(k, EV_EXPIRED, value);
      read_counter(k, EV_UNTRACKED, value);
    end
    oldest_phase();
    victim_phase();
    order_phase();
    for (int k = 0; k < SLICES; k++)
      read_counter(k, EV_EVICT, value, 1);
  endtask

  task automatic run_reenable();
    int f;
    int g;
    start();
    configure(16'hFFFF);
    credits_auto(16);
    for (int k = 0; k < SLICES; k++) begin
      f = add_flow(k);
      g = add_flow(k);
      segment(k, f, SYN, 0);
      segment(k, f, 0, 30);
      segment(k, f, 0, 30);
    end
    wait_quiet();

    // disabled: segments pass untracked and a SYN allocates nothing
    configure(16'hFF00);
    for (int k = 0; k < SLICES; k++) begin
      segment(k, 0, 0, 40);
      segment(k, 1, SYN, 0);
    end
    wait_quiet();

    // enabled again: the tables start empty
    configure(16'hFFFF);
    for (int k = 0; k < SLICES; k++) begin
      segment(k, 0, 0, 40);
      segment(k, 1, 0, 40);
      segment(k, 0, SYN, 0);
      segment(k, 0, 0, 40);
    end
    wait_quiet();

    // one slice at a time, while the others keep their flows
    for (int j = 0; j < SLICES; j++) begin
      configure(16'hFFFF & ~(16'h1 << j));
      for (int k = 0; k < SLICES; k++)
        segment(k, 0, 0, 20);
      wait_quiet();
      configure(16'hFFFF);
      for (int k = 0; k < SLICES; k++)
        segment(k, 0, 0, 20);
      segment(j, 0, SYN, 0);
      segment(j, 0, 0, 20);
      wait_quiet();
    end
    for (int k = 0; k < SLICES; k++)
      check_counters(k);
  endtask

  // random segments and frames of every parser case
  function automatic packet random_segment(int k, int f, bit [7:0] flags, int payload, bit corrupt);
    flow_t flow = flows[k][f];
    segment_t s;
    packet p;
    bytes_t frame;
    s = flow_segment(flow.source, flow.destination, flow.source_port, flow.destination_port, flow.seq, flags | ACK, payload);
    s.ipv6 = flow.ipv6;
    s.vlans = flow.vlans;
    s.tpid0 = $urandom_range(1) ? 16'h8100 : 16'h88A8;
    s.tpid1 = $urandom_range(1) ? 16'h8100 : 16'h88A8;
    s.ihl = ($urandom_range(3) == 0) ? 5 + $urandom_range(10) : 5;
    s.offset = ($urandom_range(3) == 0) ? 5 + $urandom_range(10) : 5;
    s.padding = ($urandom_range(3) == 0) ? $urandom_range(40) : 0;
    s.corrupt = corrupt;
    s.seed = $urandom;
    frame = build(s);
    p = make_packet(frame);
    flow.seq += 32'(payload) + 32'(flags[1]) + 32'(flags[0]);
    flows[k][f] = flow;
    return p;
  endfunction

  function automatic packet malformed(packet p, int vlans, bit ipv6, int kind);
    int ip = 14 + 4 * vlans;
    int ihl = p.frame[ip] & 15;
    int tcp = ipv6 ? ip + 40 : ip + 4 * ihl;
    if (ipv6)
      case (kind % 6)
        0: return patched(p, ip + 6, 17);
        1: return patched(patched(p, ip + 4, 0), ip + 5, 19);
        2: return patched(p, ip, 8'h40, 8'hF0);
        3: return truncated(p, tcp + 13);
        4: return truncated(p, tcp + 14 + $urandom_range(8));
        default: return patched(p, tcp + 12, 8'h30, 8'hF0);
      endcase
    case (kind % 12)
      0: return patched(p, ip, 8'h50, 8'hF0);
      1: return patched(p, ip, 8'h04, 8'h0F);
      2: return patched(p, ip + 9, 17);
      3: return patched(p, ip + 6, 8'h20, 8'h20);
      4: return $urandom_range(1) ? patched(p, ip + 7, 8'h01 + $urandom_range(200)) :
                patched(patched(p, ip + 6, 8'h01 + $urandom_range(30), 8'h1F), ip + 7, 8'h00);
      5: return patched(patched(p, ip + 2, 0), ip + 3, ihl * 4 + 19);
      6: return patched(p, tcp + 12, 8'h40, 8'hF0);
      7: return patched(p, tcp + 12, 8'hF0, 8'hF0);
      8: return truncated(p, tcp + 13);
      9: return truncated(p, tcp + 14 + $urandom_range(8));
      10: return patched(patched(p, ip - 2, 8'h81), ip - 1, 8'h00);
      default: return patched(p, ip - 2, 8'h88);
    endcase
  endfunction

  task automatic random_traffic(int count);
    for (int n = 0; n < count; n++)
      for (int k = 0; k < SLICES; k++) begin
        int roll = $urandom_range(99);
        int f = $urandom_range(flows[k].size() - 1);
        int payload = ($urandom_range(3) == 0) ? $urandom_range(600) : $urandom_range(80);
        bit corrupt = $urandom_range(7) == 0;
        packet p;
        if (roll < 10)
          p = random_segment(k, f, SYN, $urandom_range(20), corrupt);
        else if (roll < 52)
          p = random_segment(k, f, 0, payload, corrupt);
        else if (roll < 56) begin
          flow_t flow = flows[k][f];
          flow.seq += $urandom_range(1) ? -32'(1 + $urandom_range(3000)) : 32'(1 + $urandom_range(3000));
          p = make_segment(flow, 0, payload);
        end else if (roll < 60)
          p = random_segment(k, f, $urandom_range(1) ? FIN : RST, $urandom_range(30), corrupt);
        else if (roll < 64) begin
          flow_t flow = make_flow(k, 90000 + n, $urandom_range(1));
          p = make_segment(flow, 0, payload);
        end else if (roll < 86) begin
          flow_t flow = flows[k][f];
          p = malformed(random_segment(k, f, $urandom_range(4) == 0 ? SYN : 8'h00, payload, corrupt), flow.vlans,
                        flow.ipv6, $urandom_range(11));
          flows[k][f] = flow;
        end else if (roll < 93) begin
          flow_t flow = flows[k][f];
          p = with_gap(random_segment(k, f, 0, 80 + payload, corrupt), $urandom_range(1), 1 + $urandom_range(2));
          flows[k][f] = flow;
        end else begin
          p = make_packet(other_frame($urandom_range(2), 60 + $urandom_range(200), $urandom));
        end
        p.idle_before = ($urandom_range(2) == 0) ? $urandom_range(3) : 0;
        send(k, p);
      end
  endtask

  task automatic run_traffic();
    longint value;
    start();
    configure(16'hF7FD);
    // slices 4 to 7 get more than 63 pulses, so their counts stop at 63
    for (int k = 0; k < SLICES; k++) begin
      models[k].grant(60 + k);
      for (int i = 0; i < 12; i++) begin
        int f = add_flow(k, i % 4 == 3);
        flows[k][f].vlans = i % 3;
      end
    end
    clocks(70);
    // one jumbo segment per slice
    for (int k = 0; k < SLICES; k++) begin
      segment(k, 0, SYN, 0);
      segment(k, 0, 0, 4000);
    end
    random_traffic(90);
    clocks(300);
    for (int k = 0; k < SLICES; k++)
      models[k].grant(12);
    wait_quiet();
    for (int k = 0; k < SLICES; k++)
      for (int e = 0; e < EVENTS - 1; e++)
        read_counter(k, e, value, 1);
    configure(16'h5AFF);
    random_traffic(60);
    wait_quiet();
    for (int k = 0; k < SLICES; k++)
      for (int e = 0; e < EVENTS - 1; e++)
        read_counter(k, e, value, 1);
  endtask

  // the slice model's traffic cases, played on every slice at once
  task automatic run_vectors();
    longint value;
    longint base;
    bytes_t frame;
    int beats;
    int idle;
    int gap_after;
    int gap_cycles;
    int idle_before;
    start();
    $readmemh("tests/cases/top/vectors.stim.hex", vector_stimulus);
    $readmemh("tests/cases/top/vectors.expect.hex", vector_expect);
    $readmemh("tests/cases/top/vectors.totals.hex", vector_totals);
    configure(16'hFFFF);
    clocks(3);
    base = cycle + 1;
    for (int k = 0; k < SLICES; k++) begin
      frame.delete();
      idle = 0;
      beats = 0;
      gap_after = -1;
      gap_cycles = 0;
      idle_before = 0;
      for (int i = 0; i < VECTOR_DEPTH; i++) begin
        logic [295:0] word = vector_stimulus[k * VECTOR_DEPTH + i];
        if (word[2])
          models[k].credit_times.push_back(base + i);
        if (!word[0]) begin
          idle++;
          continue;
        end
        if (beats == 0) begin
          idle_before = idle;
        end else if (idle > 0) begin
          gap_after = beats - 1;
          gap_cycles = idle;
        end
        idle = 0;
        for (int j = 0; j < 32; j++)
          if (word[8 + j])
            frame.push_back(word[40 + 8 * j +: 8]);
        beats++;
        if (word[1]) begin
          send(k, make_packet(frame, gap_after, gap_cycles, idle_before));
          frame.delete();
          beats = 0;
          gap_after = -1;
          gap_cycles = 0;
        end
      end
    end
    vector_base = base;
    clocks(VECTOR_DEPTH + 4);
    wait_quiet();
    vector_base = -1;
    for (int k = 0; k < SLICES; k++) begin
      for (int e = 0; e < 12; e++) begin
        read_counter(k, e, value, 1);
        if (value != vector_totals[k * 12 + e])
          fail($sformatf("counter %s of slice %0d reads %0d, the slice model counts %0d", event_names[e], k, value,
                         vector_totals[k * 12 + e]));
      end
      read_counter(k, EV_EXPIRED, value, 1);
    end
  endtask

  // watchdog, run selection and verdict
  initial begin
    real limit_ns = 120000.0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rules = new();
    for (int k = 0; k < SLICES; k++) begin
      models[k] = new(k, rules);
      // idle cycles carry a random tlast, except where a run starts from an idle link with tlast low
      models[k].idle_last = !(test inside {"smoke", "counters", "reenable", "vectors"});
    end
    fork
      begin
        #(limit_ns);
        $display("BENCH FAIL watchdog: %s did not finish within %0.0f ns", test, limit_ns);
        $finish;
      end
    join_none
    case (test)
      "smoke": run_smoke();
      "workload": run_workload();
      "ahb": run_ahb();
      "counters": run_counters();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "fabric_reset_snapshot": run_fabric_reset_snapshot();
      "resets_together": run_resets_together();
      "sweep": run_sweep();
      "reenable": run_reenable();
      "traffic": run_traffic();
      "vectors": run_vectors();
      default: fail($sformatf("unknown test %s", test));
    endcase
    clocks(20);
    begin
      longint latency = 0;
      longint bytes = 0;
      for (int k = 0; k < SLICES; k++) begin
        if (models[k].latency_max > latency)
          latency = models[k].latency_max;
        bytes += models[k].forwarded_bytes;
      end
      if (bytes == 0)
        fail("no beat reached an egress port");
      $display("FIGURE latency_cycles %0d", latency);
      $display("run %s: %0d bytes forwarded, %0d AHB accesses, longest data phase %0d cycles, %0d errors",
               test, bytes, u_ahb.accesses, u_ahb.longest, errors);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
