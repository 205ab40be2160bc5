module fmon_slice_tb;

  localparam int DEPTH = 8192;
  localparam int STIM_BITS = 320;
  localparam int EXPECT_BITS = 52;
  localparam int EVENT_COUNT = 12;

  // pins
  logic         clk;
  logic         rst_n;
  logic         ingress_tvalid;
  logic [255:0] ingress_tdata;
  logic [31:0]  ingress_tkeep;
  logic         ingress_tlast;
  logic         egress_tvalid;
  logic [255:0] egress_tdata;
  logic [31:0]  egress_tkeep;
  logic         egress_tlast;
  logic         egress_tuser;
  logic         client_tvalid;
  logic [255:0] client_tdata;
  logic [31:0]  client_tkeep;
  logic         client_tlast;
  logic         client_tuser;
  logic         client_credit;
  logic         cfg_enable;
  logic         cfg_client_enable;
  logic [6:0]   cfg_age_timeout;
  logic         sweep_valid;
  logic [6:0]   sweep_set;
  logic [7:0]   timestamp_epoch;
  logic         event_packet;
  logic         event_in_order;
  logic         event_syn;
  logic         event_evict;
  logic         event_closed;
  logic         event_behind;
  logic         event_ahead;
  logic         event_untracked;
  logic         event_not_tcp;
  logic         event_gap;
  logic         event_no_credit;
  logic         event_bad_checksum;
  logic [3:0]   event_expired;
  logic         scan_enable;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  fmon_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_tvalid(ingress_tvalid),
    .ingress_tdata(ingress_tdata),
    .ingress_tkeep(ingress_tkeep),
    .ingress_tlast(ingress_tlast),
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
    .client_credit(client_credit),
    .cfg_enable(cfg_enable),
    .cfg_client_enable(cfg_client_enable),
    .cfg_age_timeout(cfg_age_timeout),
    .sweep_valid(sweep_valid),
    .sweep_set(sweep_set),
    .timestamp_epoch(timestamp_epoch),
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
    .event_no_credit(event_no_credit),
    .event_bad_checksum(event_bad_checksum),
    .event_expired(event_expired),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [STIM_BITS-1:0]   stim [DEPTH];
  logic [EXPECT_BITS-1:0] expect_word [DEPTH];

  string test_name;
  string stim_file;
  string expect_file;
  real   period_ns;
  int    cycles;
  int    errors;
  int    checked;
  int    report_limit;

  // event_expired per cycle: 0 quiet, 1 the given count, 2 any count
  logic [1:0] expired_rule [DEPTH];
  logic [3:0] expired_count [DEPTH];

  // figures
  longint window_bytes;
  int     window_cycles;
  int     latency_min;
  int     latency_max;
  int     egress_beats;
  int     client_beats;
  int     event_total [EVENT_COUNT];
  int     expired_total;

  function automatic string event_name(int index);
    case (index)
      0: return "packet";
      1: return "in_order";
      2: return "syn";
      3: return "evict";
      4: return "closed";
      5: return "behind";
      6: return "ahead";
      7: return "untracked";
      8: return "not_tcp";
      9: return "gap";
      10: return "no_credit";
      default: return "bad_checksum";
    endcase
  endfunction

  function automatic logic [EVENT_COUNT-1:0] event_vector();
    return {event_bad_checksum, event_no_credit, event_gap, event_not_tcp, event_untracked, event_ahead,
            event_behind, event_closed, event_evict, event_syn, event_in_order, event_packet};
  endfunction

  task automatic fail(int cycle, string text);
    errors++;
    if (errors <= report_limit) begin
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, text);
    end
  endtask

  task automatic drive(int cycle);
    logic [STIM_BITS-1:0] word;
    word = stim[cycle];
    ingress_tvalid = word[0];
    ingress_tlast = word[1];
    rst_n = word[2];
    client_credit = word[3];
    cfg_enable = word[4];
    cfg_client_enable = word[5];
    cfg_age_timeout = word[12:6];
    sweep_valid = word[13];
    sweep_set = word[20:14];
    timestamp_epoch = word[28:21];
    ingress_tkeep = word[63:32];
    ingress_tdata = word[319:64];
    scan_enable = 1'b0;
    scan_in = '0;
  endtask

  // A judged sweep has one cycle for its pulse. One whose slot a reset or the end cut off gets a window
  // in which any count passes.
  task automatic plan_expired();
    logic [EXPECT_BITS-1:0] word;
    int                     first;
    int                     last;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      word = expect_word[cycle];
      if (!word[19]) continue;
      first = cycle + int'(word[51:48]);
      last = cycle + int'(word[30:27]);
      if (word[24] && first != last) begin
        fail(cycle, "vectors give a judged sweep more than one cycle for its pulse");
      end
      for (int t = first; t <= last && t < DEPTH; t++) begin
        if (word[24]) begin
          if (expired_rule[t] != 2'd0) fail(t, "vectors give two sweeps the same pulse cycle");
          expired_rule[t] = 2'd1;
          expired_count[t] = word[23:20];
        end else if (expired_rule[t] == 2'd0) begin
          expired_rule[t] = 2'd2;
        end
      end
    end
  endtask

  task automatic check_expired(int cycle);
    case (expired_rule[cycle])
      2'd1: begin
        if (event_expired !== expired_count[cycle]) begin
          fail(cycle, $sformatf("event_expired %0d, expected %0d", event_expired, expired_count[cycle]));
        end
      end
      2'd2: begin
        if ($isunknown(event_expired)) fail(cycle, "event_expired unknown");
      end
      default: begin
        if (event_expired !== 4'd0) fail(cycle, $sformatf("event_expired %0d outside a sweep's pulse cycle", event_expired));
      end
    endcase
    if (!$isunknown(event_expired)) expired_total += event_expired;
  endtask

  task automatic check(int cycle);
    logic [EXPECT_BITS-1:0] word;
    logic [STIM_BITS-1:0]   source;
    logic [EVENT_COUNT-1:0] events_seen;
    logic [EVENT_COUNT-1:0] events_expected;
    int                     origin;
    word = expect_word[cycle];
    if (!word[0]) begin
      return;
    end
    checked++;

    // egress and client control
    if (egress_tvalid !== word[1]) fail(cycle, $sformatf("egress_tvalid %b, expected %b", egress_tvalid, word[1]));
    if (egress_tlast !== word[2]) fail(cycle, $sformatf("egress_tlast %b, expected %b", egress_tlast, word[2]));
    if (egress_tuser !== word[3]) fail(cycle, $sformatf("egress_tuser %b, expected %b", egress_tuser, word[3]));
    if (client_tvalid !== word[4]) fail(cycle, $sformatf("client_tvalid %b, expected %b", client_tvalid, word[4]));
    if (client_tlast !== word[5]) fail(cycle, $sformatf("client_tlast %b, expected %b", client_tlast, word[5]));
    if (client_tuser !== word[6]) fail(cycle, $sformatf("client_tuser %b, expected %b", client_tuser, word[6]));

    // data, also while tvalid is low
    if (word[25]) begin
      origin = int'(word[47:32]);
      source = stim[origin];
      if (egress_tdata !== source[319:64]) begin
        fail(cycle, $sformatf("egress_tdata %h, expected the beat of cycle %0d %h", egress_tdata, origin,
                              source[319:64]));
      end
      if (egress_tkeep !== source[63:32]) begin
        fail(cycle, $sformatf("egress_tkeep %h, expected the beat of cycle %0d %h", egress_tkeep, origin,
                              source[63:32]));
      end
      if (client_tdata !== egress_tdata) fail(cycle, "client_tdata differs from egress_tdata");
      if (client_tkeep !== egress_tkeep) fail(cycle, "client_tkeep differs from egress_tkeep");
      if (egress_tvalid && word[1] && egress_tdata === source[319:64]) begin
        if (cycle - origin < latency_min) latency_min = cycle - origin;
        if (cycle - origin > latency_max) latency_max = cycle - origin;
      end
    end

    // per-packet events
    events_seen = event_vector();
    events_expected = word[18:7];
    for (int index = 0; index < EVENT_COUNT; index++) begin
      if (events_seen[index] !== events_expected[index]) begin
        fail(cycle, $sformatf("event_%s %b, expected %b", event_name(index), events_seen[index],
                              events_expected[index]));
      end
      if (events_seen[index] === 1'b1) event_total[index]++;
    end
    check_expired(cycle);

    // figures
    if (egress_tvalid) egress_beats++;
    if (client_tvalid) client_beats++;
    if (word[26]) begin
      window_cycles++;
      if (egress_tvalid) window_bytes += longint'($countones(egress_tkeep));
    end
  endtask

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // watchdog
  initial begin
    repeat (DEPTH + 100) @(posedge clk);
    $display("BENCH FAIL watchdog: the run did not end within %0d cycles", DEPTH + 100);
    $finish;
  end

  // replay
  initial begin
    errors = 0;
    checked = 0;
    if (!$value$plusargs("report=%d", report_limit)) report_limit = 25;
    window_bytes = 0;
    window_cycles = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    egress_beats = 0;
    client_beats = 0;
    expired_total = 0;
    for (int index = 0; index < EVENT_COUNT; index++) event_total[index] = 0;
    for (int index = 0; index < DEPTH; index++) begin
      stim[index] = '0;
      expect_word[index] = '0;
      expired_rule[index] = 2'd0;
      expired_count[index] = 4'd0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    stim_file = {"tests/cases/slice/", test_name, ".stim.hex"};
    expect_file = {"tests/cases/slice/", test_name, ".expect.hex"};
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expect_word);
    cycles = 0;
    while (cycles < DEPTH && expect_word[cycles][31]) cycles++;
    if (cycles < 100) begin
      $display("BENCH FAIL %s: %0d cycles read from %s", test_name, cycles, expect_file);
      $finish;
    end
    plan_expired();
    drive(0);

    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clk);
      check(cycle);
      drive(cycle);
    end
    @(negedge clk);

    $display("%s: %0d cycles, %0d judged, %0d egress beats, %0d client beats, %0d ways expired", test_name,
             cycles, checked, egress_beats, client_beats, expired_total);
    for (int index = 0; index < EVENT_COUNT; index++) begin
      $display("  event_%s %0d", event_name(index), event_total[index]);
    end
    if (latency_max < 0) begin
      fail(cycles, "no forwarded beat to measure latency on");
    end else begin
      if (latency_min != latency_max) fail(cycles, $sformatf("latency varies from %0d to %0d", latency_min, latency_max));
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (window_cycles > 0) begin
      $display("FIGURE throughput_gbps %0.2f", real'(window_bytes) * 8.0 / (real'(window_cycles) * period_ns));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d mismatches", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
