package fmon_top_bench;

  localparam int WAYS = 8;
  localparam int SETS = 128;
  localparam int LATENCY = 10;
  localparam int EVENTS = 13;
  localparam int SLICES = 8;
  localparam longint NEVER = 64'h4000_0000_0000_0000;

  localparam int EV_PACKET = 0;
  localparam int EV_IN_ORDER = 1;
  localparam int EV_SYN = 2;
  localparam int EV_EVICT = 3;
  localparam int EV_CLOSED = 4;
  localparam int EV_BEHIND = 5;
  localparam int EV_AHEAD = 6;
  localparam int EV_UNTRACKED = 7;
  localparam int EV_NOT_TCP = 8;
  localparam int EV_GAP = 9;
  localparam int EV_NO_CREDIT = 10;
  localparam int EV_BAD_CHECKSUM = 11;
  localparam int EV_EXPIRED = 12;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_AGE_TIMEOUT = 12'h008;
  localparam bit [11:0] REG_SWEEP_INTERVAL = 12'h00C;
  localparam bit [11:0] REG_EPOCH_SHIFT = 12'h010;
  localparam bit [11:0] REG_STATUS = 12'h014;
  localparam bit [11:0] REG_TIMESTAMP_LO = 12'h018;
  localparam bit [11:0] REG_TIMESTAMP_HI = 12'h01C;
  localparam bit [31:0] ID_VALUE = 32'h464D4F4E;

  // every access completes within this many hclk cycles of its address phase
  localparam int ACCESS_BOUND = 16;

  function automatic bit [11:0] counter_address(int slice, int event_index, bit high);
    return 12'h100 + 12'(slice * 128) + 12'(event_index * 8) + (high ? 12'h004 : 12'h000);
  endfunction

  string event_names[EVENTS] = '{"packet", "in_order", "syn", "evict", "closed", "behind", "ahead",
                                 "untracked", "not_tcp", "gap", "no_credit", "bad_checksum", "expired"};

  int errors = 0;

  typedef class packet;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t: %s", $realtime, text);
  endfunction

  typedef byte unsigned bytes_t[$];

  function automatic bit [31:0] crc32(bytes_t data);
    bit [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc = crc ^ {24'h0, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // header facts of one frame, as the specification's parsing rules give them
  typedef struct {
    bit tcp;
    bit gap;
    bit ipv6;
    bit bad_checksum;
    bit [127:0] source;
    bit [127:0] destination;
    bit [15:0] source_port;
    bit [15:0] destination_port;
    bit [31:0] seq;
    bit syn;
    bit fin;
    bit rst;
    int payload;
    bit [31:0] next;
    bit [6:0] set;
    bit [22:0] tag;
  } header_t;

  function automatic int get16(bytes_t f, int at);
    return (int'(f[at]) << 8) | int'(f[at + 1]);
  endfunction

  function automatic header_t parse(bytes_t f, bit gap);
    header_t h;
    int n = f.size();
    int p = 12;
    int tags = 0;
    int ethertype;
    int ip;
    int tcp;
    int ip_payload;
    int ip_end;
    int offset;
    bit [31:0] sum;
    bytes_t key;
    bit [31:0] crc;
    h = '{default: 0};
    h.gap = gap;
    if (gap || n < 14)
      return h;
    ethertype = get16(f, 12);
    while (ethertype == 16'h8100 || ethertype == 16'h88A8) begin
      tags++;
      if (tags == 3 || n < p + 6)
        return h;
      p += 4;
      ethertype = get16(f, p);
    end
    ip = p + 2;
    if (ethertype == 16'h0800) begin
      int ihl;
      int total;
      int fragment;
      if (n < ip + 20)
        return h;
      if ((f[ip] >> 4) != 4)
        return h;
      ihl = f[ip] & 15;
      if (ihl < 5)
        return h;
      total = get16(f, ip + 2);
      fragment = get16(f, ip + 6);
      if ((fragment & 16'h3FFF) != 0)
        return h;
      if (f[ip + 9] != 6)
        return h;
      if (total < ihl * 4 + 20)
        return h;
      tcp = ip + ihl * 4;
      ip_payload = total - ihl * 4;
      ip_end = ip + total;
      h.source = {96'h0, f[ip + 12], f[ip + 13], f[ip + 14], f[ip + 15]};
      h.destination = {96'h0, f[ip + 16], f[ip + 17], f[ip + 18], f[ip + 19]};
    end else if (ethertype == 16'h86DD) begin
      if (n < ip + 40)
        return h;
      if ((f[ip] >> 4) != 6)
        return h;
      if (f[ip + 6] != 6)
        return h;
      ip_payload = get16(f, ip + 4);
      if (ip_payload < 20)
        return h;
      tcp = ip + 40;
      ip_end = tcp + ip_payload;
      h.ipv6 = 1;
      for (int i = 0; i < 16; i++) begin
        h.source[127 - 8 * i -: 8] = f[ip + 8 + i];
        h.destination[127 - 8 * i -: 8] = f[ip + 24 + i];
      end
    end else begin
      return h;
    end

    // truncated before the flags byte
    if (n <= tcp + 13)
      return h;
    offset = f[tcp + 12] >> 4;
    if (offset < 5 || offset * 4 > ip_payload)
      return h;
    h.tcp = 1;
    h.source_port = 16'(get16(f, tcp));
    h.destination_port = 16'(get16(f, tcp + 2));
    h.seq = {f[tcp + 4], f[tcp + 5], f[tcp + 6], f[tcp + 7]};
    h.fin = f[tcp + 13][0];
    h.syn = f[tcp + 13][1];
    h.rst = f[tcp + 13][2];
    h.payload = ip_payload - offset * 4;
    h.next = h.seq + 32'(h.payload) + 32'(h.syn) + 32'(h.fin);

    // checksum over pseudo-header and segment
    if (ip_end > n) begin
      h.bad_checksum = 1;
    end else begin
      sum = 0;
      if (h.ipv6) begin
        for (int i = 0; i < 8; i++) begin
          sum += 32'(h.source[127 - 16 * i -: 16]);
          sum += 32'(h.destination[127 - 16 * i -: 16]);
        end
        sum += 32'(ip_payload >> 16);
        sum += 32'(ip_payload & 16'hFFFF);
        sum += 6;
      end else begin
        sum += 32'(h.source[31:16]) + 32'(h.source[15:0]);
        sum += 32'(h.destination[31:16]) + 32'(h.destination[15:0]);
        sum += 6;
        sum += 32'(ip_payload);
      end
      for (int i = tcp; i < ip_end; i += 2)
        sum += (i + 1 < ip_end) ? 32'(get16(f, i)) : {16'h0, f[i], 8'h00};
      while (sum >> 16)
        sum = (sum & 32'hFFFF) + (sum >> 16);
      h.bad_checksum = (sum != 32'hFFFF);
    end

    // flow key
    for (int i = 0; i < 16; i++)
      key.push_back(h.source[127 - 8 * i -: 8]);
    for (int i = 0; i < 16; i++)
      key.push_back(h.destination[127 - 8 * i -: 8]);
    key.push_back(h.source_port[15:8]);
    key.push_back(h.source_port[7:0]);
    key.push_back(h.destination_port[15:8]);
    key.push_back(h.destination_port[7:0]);
    key.push_back(h.ipv6 ? 8'h06 : 8'h04);
    crc = crc32(key);
    h.set = crc[6:0];
    h.tag = crc[29:7];
    return h;
  endfunction

  // one TCP segment as the generator builds it
  typedef struct {
    bit ipv6;
    int vlans;
    bit [15:0] tpid0;
    bit [15:0] tpid1;
    bit [127:0] source;
    bit [127:0] destination;
    bit [15:0] source_port;
    bit [15:0] destination_port;
    bit [31:0] seq;
    bit [7:0] flags;
    int payload;
    int ihl;
    int offset;
    int padding;
    bit corrupt;
    int seed;
  } segment_t;

  function automatic segment_t flow_segment(bit [127:0] source, bit [127:0] destination, bit [15:0] source_port,
                                            bit [15:0] destination_port, bit [31:0] seq, bit [7:0] flags, int payload);
    segment_t s;
    s = '{default: 0};
    s.source = source;
    s.destination = destination;
    s.source_port = source_port;
    s.destination_port = destination_port;
    s.seq = seq;
    s.flags = flags;
    s.payload = payload;
    s.ihl = 5;
    s.offset = 5;
    s.tpid0 = 16'h8100;
    s.tpid1 = 16'h8100;
    s.seed = int'(seq) ^ int'(source_port);
    return s;
  endfunction

  function automatic void put16(ref bytes_t f, input int at, input int value);
    f[at] = 8'(value >> 8);
    f[at + 1] = 8'(value);
  endfunction

  function automatic bytes_t build(segment_t s);
    bytes_t f;
    int ip;
    int tcp;
    int ip_payload;
    int total;
    int end_of_ip;
    bit [31:0] sum;
    bit [31:0] noise;
    ip_payload = s.offset * 4 + s.payload;
    noise = 32'(s.seed) * 32'h9E37_79B9 + 32'h1234_5678;

    // ethernet and tags
    for (int i = 0; i < 6; i++)
      f.push_back(8'h02 + 8'(i));
    for (int i = 0; i < 6; i++)
      f.push_back(8'h0A + 8'(i));
    for (int t = 0; t < s.vlans; t++) begin
      f.push_back(8'((t == 0 ? s.tpid0 : s.tpid1) >> 8));
      f.push_back(8'(t == 0 ? s.tpid0 : s.tpid1));
      f.push_back(8'h00);
      f.push_back(8'(t + 5));
    end
    f.push_back(s.ipv6 ? 8'h86 : 8'h08);
    f.push_back(s.ipv6 ? 8'hDD : 8'h00);
    ip = f.size();

    // ip header
    if (s.ipv6) begin
      f.push_back(8'h60);
      f.push_back(8'h00);
      f.push_back(8'h00);
      f.push_back(8'h00);
      f.push_back(8'(ip_payload >> 8));
      f.push_back(8'(ip_payload));
      f.push_back(8'h06);
      f.push_back(8'h40);
      for (int i = 0; i < 16; i++)
        f.push_back(s.source[127 - 8 * i -: 8]);
      for (int i = 0; i < 16; i++)
        f.push_back(s.destination[127 - 8 * i -: 8]);
    end else begin
      total = s.ihl * 4 + ip_payload;
      f.push_back(8'h40 | 8'(s.ihl));
      f.push_back(8'h00);
      f.push_back(8'(total >> 8));
      f.push_back(8'(total));
      f.push_back(noise[15:8]);
      f.push_back(noise[7:0]);
      f.push_back(8'h40);
      f.push_back(8'h00);
      f.push_back(8'h40);
      f.push_back(8'h06);
      f.push_back(8'h00);
      f.push_back(8'h00);
      for (int i = 0; i < 4; i++)
        f.push_back(s.source[31 - 8 * i -: 8]);
      for (int i = 0; i < 4; i++)
        f.push_back(s.destination[31 - 8 * i -: 8]);
      for (int i = 20; i < s.ihl * 4; i++)
        f.push_back(8'h01);
    end
    tcp = f.size();

    // tcp header and payload
    f.push_back(s.source_port[15:8]);
    f.push_back(s.source_port[7:0]);
    f.push_back(s.destination_port[15:8]);
    f.push_back(s.destination_port[7:0]);
    for (int i = 0; i < 4; i++)
      f.push_back(s.seq[31 - 8 * i -: 8]);
    for (int i = 0; i < 4; i++)
      f.push_back(noise[31 - 8 * i -: 8]);
    f.push_back(8'(s.offset << 4));
    f.push_back(s.flags);
    f.push_back(8'hFF);
    f.push_back(8'hF0);
    f.push_back(8'h00);
    f.push_back(8'h00);
    f.push_back(8'h00);
    f.push_back(8'h00);
    for (int i = 20; i < s.offset * 4; i++)
      f.push_back(8'h01);
    for (int i = 0; i < s.payload; i++) begin
      noise = noise * 32'd1103515245 + 32'd12345;
      f.push_back(noise[23:16]);
    end
    end_of_ip = f.size();
    for (int i = 0; i < s.padding; i++)
      f.push_back(8'h00);

    // tcp checksum
    sum = 0;
    if (s.ipv6) begin
      for (int i = 0; i < 8; i++) begin
        sum += 32'(s.source[127 - 16 * i -: 16]);
        sum += 32'(s.destination[127 - 16 * i -: 16]);
      end
      sum += 32'(ip_payload >> 16) + 32'(ip_payload & 16'hFFFF) + 6;
    end else begin
      sum += 32'(s.source[31:16]) + 32'(s.source[15:0]) + 32'(s.destination[31:16]) + 32'(s.destination[15:0]);
      sum += 6 + 32'(ip_payload);
    end
    for (int i = tcp; i < end_of_ip; i += 2)
      sum += (i + 1 < end_of_ip) ? 32'(get16(f, i)) : {16'h0, f[i], 8'h00};
    while (sum >> 16)
      sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = ~sum & 32'hFFFF;
    if (s.corrupt)
      sum = sum ^ 32'h0001;
    put16(f, tcp + 16, int'(sum));
    return f;
  endfunction

  // frames that are not TCP segments
  function automatic bytes_t other_frame(int kind, int length, int seed);
    bytes_t f;
    bit [31:0] noise = 32'(seed) * 32'h9E37_79B9 + 32'h0BAD_F00D;
    for (int i = 0; i < length; i++) begin
      noise = noise * 32'd1103515245 + 32'd12345;
      f.push_back(noise[23:16]);
    end
    case (kind)
      0: put16(f, 12, 16'h0806);
      1: begin
        put16(f, 12, 16'h0800);
        f[14] = 8'h45;
        put16(f, 16, length - 14);
        put16(f, 20, 0);
        f[23] = 8'd17;
      end
      default: put16(f, 12, 16'h88B5);
    endcase
    return f;
  endfunction

  localparam bit [7:0] FIN = 8'h01;
  localparam bit [7:0] SYN = 8'h02;
  localparam bit [7:0] RST = 8'h04;
  localparam bit [7:0] ACK = 8'h10;

  typedef struct {
    bit ipv6;
    int vlans;
    bit [127:0] source;
    bit [127:0] destination;
    bit [15:0] source_port;
    bit [15:0] destination_port;
    bit [31:0] seq;
    bit [6:0] set;
  } flow_t;

  function automatic bit [31:0] flow_crc(flow_t f);
    bytes_t key;
    for (int i = 0; i < 16; i++)
      key.push_back(f.source[127 - 8 * i -: 8]);
    for (int i = 0; i < 16; i++)
      key.push_back(f.destination[127 - 8 * i -: 8]);
    key.push_back(f.source_port[15:8]);
    key.push_back(f.source_port[7:0]);
    key.push_back(f.destination_port[15:8]);
    key.push_back(f.destination_port[7:0]);
    key.push_back(f.ipv6 ? 8'h06 : 8'h04);
    return crc32(key);
  endfunction

  function automatic flow_t make_flow(int slice, int number, bit ipv6 = 0);
    flow_t f;
    bit [31:0] crc;
    f = '{default: 0};
    f.ipv6 = ipv6;
    if (ipv6) begin
      f.source = {32'h2001_0DB8, 32'(slice), 32'(number), 32'h0000_0001};
      f.destination = {32'h2001_0DB8, 32'hFFFF_0000, 32'(slice), 32'h0000_0002};
    end else begin
      f.source = {96'h0, 8'd10, 8'(slice), 8'(number >> 8), 8'(number)};
      f.destination = {96'h0, 8'd192, 8'd168, 8'(slice), 8'd1};
    end
    f.source_port = 16'(1024 + number * 7 + slice);
    f.destination_port = (number % 3 == 0) ? 16'd443 : 16'd80;
    f.seq = $urandom;
    crc = flow_crc(f);
    f.set = crc[6:0];
    return f;
  endfunction

  function automatic packet make_segment(inout flow_t f, input bit [7:0] flags, input int payload,
                                         input bit corrupt = 0, input int idle = 0);
    segment_t s;
    bytes_t frame;
    packet p;
    s = flow_segment(f.source, f.destination, f.source_port, f.destination_port, f.seq, flags | ACK, payload);
    s.ipv6 = f.ipv6;
    s.vlans = f.vlans;
    s.corrupt = corrupt;
    frame = build(s);
    p = new(frame, -1, 0, idle);
    f.seq += 32'(payload) + 32'(flags[1]) + 32'(flags[0]);
    return p;
  endfunction

  // AHB transfers as the bench's master issues them
  typedef enum int {
    EXPECT_ZERO,
    EXPECT_ERROR,
    EXPECT_WAIT,
    EXPECT_OKAY,
    EXPECT_ANY,
    EXPECT_ERROR_LATE
  } expect_t;

  typedef struct {
    bit other;
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [31:0] wdata;
    int other_waits;
    int idle_before;
    expect_t wanted;
    int id;
  } request_t;

  typedef struct {
    bit [31:0] rdata;
    bit error;
    bit abandoned;
    int cycles;
    longint address_clk;
    longint done_clk;
  } result_t;

  function automatic request_t transfer(bit write, bit [11:0] address, bit [31:0] wdata = 0,
                                        expect_t wanted = EXPECT_ZERO, bit [2:0] size = 3'd2);
    request_t r;
    r.other = 0;
    r.other_waits = 0;
    r.idle_before = 0;
    r.id = 0;
    r.write = write;
    r.address = address;
    r.wdata = wdata;
    r.wanted = wanted;
    r.size = size;
    return r;
  endfunction

  function automatic request_t elsewhere(bit write, bit [11:0] address, int waits);
    request_t r;
    r.idle_before = 0;
    r.id = 0;
    r.other = 1;
    r.write = write;
    r.address = address;
    r.wdata = $urandom;
    r.other_waits = waits;
    r.size = 3'd2;
    r.wanted = EXPECT_ANY;
    return r;
  endfunction

  class packet;
    bytes_t frame;
    int gap_after = 0;
    int gap_cycles = 0;
    int idle_before = 0;
    header_t header;
    int id = 0;
    int beats = 0;
    // set when sent and when decided
    longint start_cycle = 0;
    int generation = 0;
    bit absent_certain = 0;
    bit absent_possible = 0;
    bit two_configs = 0;
    int transition = 0;
    bit [1:0] config_old = 0;
    bit [1:0] config_new = 0;
    bit decided = 0;
    bit absent = 0;
    bit forward = 0;
    bit copy = 0;
    bit user = 0;

    function new(bytes_t frame, int gap_after = -1, int gap_cycles = 0, int idle_before = 0);
      this.frame = frame;
      this.gap_after = gap_after;
      this.gap_cycles = gap_cycles;
      this.idle_before = idle_before;
      this.beats = (frame.size() + 31) / 32;
      this.header = parse(frame, gap_after >= 0 && gap_after < 2 && gap_after < this.beats - 1 && gap_cycles > 0);
    endfunction

    function void beat(int index, output logic [255:0] data, output logic [31:0] keep, output logic last);
      data = '0;
      keep = '0;
      for (int j = 0; j < 32; j++) begin
        if (index * 32 + j < frame.size()) begin
          data[8 * j +: 8] = frame[index * 32 + j];
          keep[j] = 1'b1;
        end
      end
      last = (index == beats - 1);
    endfunction
  endclass

  function automatic packet make_packet(bytes_t frame, int gap_after = -1, int gap_cycles = 0, int idle_before = 0);
    packet p = new(frame, gap_after, gap_cycles, idle_before);
    return p;
  endfunction

  // one way of the reference flow table
  typedef struct {
    bit valid;
    bit [22:0] tag;
    longint age_low;
    longint age_high;
    bit [31:0] expected;
    longint expire_first;
    longint expire_last;
  } way_t;

  typedef struct {
    bit absent;
    bit forward;
    bit copy;
    bit user;
    int events[EVENTS];
    bit write;
    way_t ways[WAYS];
    bit credit_used;
    int expired;
  } outcome_t;

  // aging parameters as the core uses them
  class aging;
    int shift = 16;
    int timeout = 64;
    int interval = 64;
    longint origin = 0;

    function longint round_cycles();
      return 128 * longint'(interval < 4 ? 4 : interval);
    endfunction

    // bounds of the slice's epoch register in a cycle, unwrapped
    function longint epoch_low(longint cycle);
      longint stamp = cycle - origin - 11;
      return stamp < 0 ? 0 : stamp >> (shift > 56 ? 56 : shift);
    endfunction

    function longint epoch_high(longint cycle);
      longint stamp = cycle - origin - 2;
      return stamp < 0 ? 0 : stamp >> (shift > 56 ? 56 : shift);
    endfunction

    // first cycle whose epoch can reach the value (low = 1: first cycle where the low bound reaches it)
    function longint first_cycle(longint epoch, bit low);
      longint stamp = epoch << (shift > 56 ? 56 : shift);
      if (shift > 40)
        return NEVER;
      return origin + stamp + (low ? 11 : 2);
    endfunction
  endclass

  class slice_model;
    int index = 0;
    aging age_rules;
    packet queue[$];
    packet current;
    int beat_index = 0;
    int idle_left = 0;
    int packet_count = 0;

    // ingress history, 16 cycles
    logic ring_valid[16];
    logic [255:0] ring_data[16];
    logic [31:0] ring_keep[16];
    logic ring_last[16];
    packet ring_packet[16];
    int ring_beat[16];
    longint ring_cycle[16];

    // output state
    bit data_known = 0;
    logic [255:0] held_data = 0;
    logic [31:0] held_keep = 0;
    bit checking = 0;
    bit vanished = 0;
    longint latency_max = 0;
    longint forwarded_bytes = 0;
    longint window_first = 0;
    longint window_last = 0;
    longint window_bytes = 0;
    int copies_seen = 0;

    // resets
    int generation = 0;
    longint reset_fall = 0;
    longint reset_rise = 0;
    bit in_reset = 0;

    // configuration
    bit [1:0] config_now = 0;
    bit [1:0] config_next = 0;
    bit config_open = 0;
    longint clear_certain_until = 0;
    longint clear_possible_until = 0;
    bit garbage_idle = 0;
    bit idle_last = 0;
    int observed_set[$];
    bit observed_expired[$];
    longint observed_cycle[$];
    logic [255:0] driven_data = 0;
    logic [31:0] driven_keep = 0;
    int new_config_seen = -1;
    int new_config_packet = 0;
    int transition = 0;

    // flow table
    way_t table_ways[SETS][WAYS];

    // credits
    longint grants[$];
    longint credit_times[$];
    int copies_used = 0;
    int grant_next = 0;
    int credit_count = 0;
    longint credit_cycle = 0;
    longint copy_cycle = 0;
    int credit_queue = 0;
    longint credit_hold = 0;
    bit credit_auto = 0;
    int credit_delay = 0;
    longint credit_returns[$];

    // counters: increments with the cycles between which they happen
    typedef struct {
      int event_index = 0;
      int amount = 0;
      longint first = 0;
      longint last = 0;
    } tally_t;
    tally_t tallies[$];
    bit tallies_uncertain = 0;

    function new(int index, aging rules);
      this.index = index;
      this.age_rules = rules;
      foreach (ring_valid[i]) begin
        ring_valid[i] = 0;
        ring_packet[i] = null;
      end
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          table_ways[s][w] = '{default: 0};
      credit_delay = 3;
      credit_cycle = 0;
      copy_cycle = -1;
      garbage_idle = 1;
      reset_fall = -1000;
      reset_rise = -1000;
    endfunction

    // stimulus
    function void send(packet p);
      p.id = packet_count++;
      queue.push_back(p);
    endfunction

    function bit idle();
      return current == null && queue.size() == 0;
    endfunction

    function void grant(int count, longint not_before = 0);
      credit_queue += count;
      if (not_before > credit_hold)
        credit_hold = not_before;
    endfunction

    function void drive(longint cycle, bit rst_low, output logic valid, output logic [255:0] data,
                        output logic [31:0] keep, output logic last, output logic credit);
      int slot = int'(cycle & 15);
      valid = 0;
      last = 0;
      data = garbage_idle ? {8{$urandom}} : driven_data;
      keep = garbage_idle ? $urandom : driven_keep;
      if (garbage_idle && idle_last)
        last = $urandom_range(1);
      if (current == null && queue.size() > 0) begin
        current = queue.pop_front();
        beat_index = 0;
        idle_left = current.idle_before;
      end
      if (current != null) begin
        if (idle_left > 0) begin
          idle_left--;
        end else begin
          current.beat(beat_index, data, keep, last);
          valid = 1;
          if (beat_index == 0)
            start_packet(current, cycle);
          ring_packet[slot] = current;
          ring_beat[slot] = beat_index;
          if (beat_index == current.gap_after)
            idle_left = current.gap_cycles;
          beat_index++;
          if (beat_index == current.beats)
            current = null;
        end
      end
      if (!valid)
        ring_packet[slot] = null;
      else begin
        driven_data = data;
        driven_keep = keep;
      end
      ring_valid[slot] = valid;
      ring_data[slot] = data;
      ring_keep[slot] = keep;
      ring_last[slot] = last;
      ring_cycle[slot] = cycle;

      // credit pulses, one per cycle at most
      credit = 0;
      if (credit_auto)
        while (credit_returns.size() > 0 && credit_returns[0] <= cycle) begin
          void'(credit_returns.pop_front());
          credit_queue++;
        end
      while (credit_times.size() > 0 && credit_times[0] < cycle)
        void'(credit_times.pop_front());
      if (credit_times.size() > 0 && credit_times[0] == cycle && !rst_low) begin
        void'(credit_times.pop_front());
        credit = 1;
        grants.push_back(cycle);
      end else if (credit_queue > 0 && cycle >= credit_hold && !rst_low) begin
        credit = 1;
        credit_queue--;
        grants.push_back(cycle);
      end
    endfunction

    function void start_packet(packet p, longint cycle);
      p.start_cycle = cycle;
      p.generation = generation;
      if (in_reset || (cycle >= reset_fall && cycle <= reset_rise + 4)) begin
        p.absent_certain = 1;
      end else if (cycle <= reset_rise + 5) begin
        p.absent_possible = 1;
      end
      p.config_old = config_now;
      p.config_new = config_next;
      p.two_configs = config_open;
      p.transition = transition;
    endfunction

    // resets and configuration, told by the bench
    function void core_reset_fall(longint cycle);
      reset_fall = cycle;
      in_reset = 1;
      generation++;
      data_known = 0;
      vanished = 0;
    endfunction

    function void core_reset_rise(longint cycle, bit [1:0] programmed);
      reset_rise = cycle;
      in_reset = 0;
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          table_ways[s][w].valid = 0;
      grants.delete();
      grant_next = 0;
      credit_count = 0;
      credit_cycle = cycle;
      copy_cycle = -1;
      credit_returns.delete();
      credit_queue = 0;
      copies_used = 0;
      tallies.delete();
      tallies_uncertain = 0;
      config_now = 2'b00;
      config_next = programmed;
      config_open = 1;
      clear_certain_until = programmed[0] ? cycle + 10 + 128 : cycle + 4 + 128;
      clear_possible_until = programmed[0] ? NEVER : cycle + 5 + 129;
    endfunction

    function void config_begin(longint cycle, bit [1:0] value);
      if (config_open)
        config_now = config_next;
      config_next = value;
      config_open = 1;
      transition++;
      if (!config_now[0] && value[0]) begin
        expire_due(cycle);
        drop_table();
        clear_certain_until = cycle + 128;
        clear_possible_until = NEVER;
      end
    endfunction

    function void config_commit(longint cycle);
      if (!config_open)
        return;
      if (clear_possible_until == NEVER || (!config_now[0] && config_next[0]))
        clear_possible_until = cycle + 2 + 64 + 129;
      config_now = config_next;
      config_open = 0;
    endfunction

    // the credit count in a cycle: a pulse in cycle t is in the count from t + 2, a copy decided in cycle t
    // leaves it from t + 1, and a pulse that would raise it above 63 is lost
    function int credit_at(longint cycle);
      while (credit_cycle < cycle) begin
        int pulse = 0;
        while (grant_next < grants.size() && grants[grant_next] < credit_cycle - 1)
          grant_next++;
        if (grant_next < grants.size() && grants[grant_next] == credit_cycle - 1)
          pulse = 1;
        credit_count = credit_count + pulse - (copy_cycle == credit_cycle ? 1 : 0);
        if (credit_count > 63)
          credit_count = 63;
        credit_cycle++;
      end
      return credit_count;
    endfunction

    // the reference decision for one packet
    function void count(ref outcome_t o, input int event_index);
      o.events[event_index] += 1;
    endfunction

    function void decide_one(packet p, bit [1:0] configuration, bit clearing, int credit, bit expire_hit,
                             output outcome_t o);
      header_t h = p.header;
      longint lookup = p.start_cycle + 5;
      int hit = -1;
      int victim = -1;
      o = '{default: 0};
      o.forward = 1;
      o.user = h.tcp && h.bad_checksum;
      count(o, EV_PACKET);
      if (h.tcp && h.bad_checksum)
        count(o, EV_BAD_CHECKSUM);
      if (!h.tcp) begin
        count(o, EV_NOT_TCP);
        if (h.gap)
          count(o, EV_GAP);
        return;
      end
      if (!configuration[0] || clearing) begin
        count(o, EV_UNTRACKED);
        return;
      end
      for (int w = 0; w < WAYS; w++)
        o.ways[w] = table_ways[h.set][w];
      for (int w = 0; w < WAYS; w++)
        if (o.ways[w].valid && o.ways[w].tag == h.tag) begin
          hit = w;
          break;
        end
      if (hit >= 0 && expire_hit) begin
        o.ways[hit].valid = 0;
        o.expired = 1;
        o.write = 1;
        hit = -1;
      end
      if (h.syn) begin
        if (hit >= 0) begin
          victim = hit;
        end else begin
          for (int w = 0; w < WAYS; w++)
            if (!o.ways[w].valid) begin
              victim = w;
              break;
            end
          if (victim < 0) begin
            victim = oldest(o.ways);
            count(o, EV_EVICT);
          end
        end
        o.ways[victim] = renewed(o.ways[victim], h, lookup);
        o.write = 1;
        count(o, EV_SYN);
        copy_rule(o, configuration, credit);
        return;
      end
      if (hit < 0) begin
        count(o, EV_UNTRACKED);
        return;
      end
      if (h.seq == o.ways[hit].expected) begin
        count(o, EV_IN_ORDER);
        o.ways[hit] = renewed(o.ways[hit], h, lookup);
        if (h.fin || h.rst) begin
          o.ways[hit].valid = 0;
          count(o, EV_CLOSED);
        end
        o.write = 1;
        copy_rule(o, configuration, credit);
        return;
      end
      o.forward = 0;
      if ((h.seq - o.ways[hit].expected) >= 32'h8000_0000)
        count(o, EV_BEHIND);
      else
        count(o, EV_AHEAD);
    endfunction

    function void copy_rule(ref outcome_t o, input bit [1:0] configuration, input int credit);
      if (!configuration[1])
        return;
      if (credit > 0) begin
        o.copy = 1;
        o.credit_used = 1;
      end else begin
        count(o, EV_NO_CREDIT);
      end
    endfunction

    function way_t renewed(way_t old, header_t h, longint lookup);
      way_t w;
      longint reach;
      w.valid = 1;
      w.tag = h.tag;
      w.expected = h.next;
      w.age_low = age_rules.epoch_low(lookup);
      w.age_high = age_rules.epoch_high(lookup + 3);
      reach = age_rules.first_cycle(w.age_low + age_rules.timeout, 0);
      w.expire_first = reach < lookup + 1 ? lookup + 1 : reach;
      w.expire_last = age_rules.first_cycle(w.age_high + age_rules.timeout, 1) + age_rules.round_cycles() + 40;
      return w;
    endfunction

    function int oldest(way_t ways[WAYS]);
      for (int i = 0; i < WAYS; i++) begin
        bit found = 1;
        for (int j = 0; j < WAYS; j++) begin
          if (ways[j].age_high < ways[i].age_low)
            found = 0;
          else if (j != i && (ways[j].age_low != ways[j].age_high || ways[i].age_low != ways[i].age_high)
                   && ways[j].age_low < ways[i].age_high)
            fail($sformatf("slice %0d: bench cannot order the ages of a full set", index));
        end
        if (found)
          return i;
      end
      return 0;
    endfunction

    function bit expiry_window(flow_t flow, output longint first, output longint last);
      bit [31:0] crc = flow_crc(flow);
      for (int w = 0; w < WAYS; w++)
        if (table_ways[crc[6:0]][w].valid && table_ways[crc[6:0]][w].tag == crc[29:7]) begin
          first = table_ways[crc[6:0]][w].expire_first;
          last = table_ways[crc[6:0]][w].expire_last;
          return 1;
        end
      first = NEVER;
      last = NEVER;
      return 0;
    endfunction

    // a new epoch shift or timeout makes the stored ages meaningless for expiry
    function void aging_changed(longint cycle);
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          if (table_ways[s][w].valid) begin
            if (table_ways[s][w].expire_first > cycle)
              table_ways[s][w].expire_first = cycle;
            table_ways[s][w].expire_last = NEVER;
          end
    endfunction

    // a table clear removes every way, and a way that could have expired before it is a possible expiry
    function void drop_table();
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          if (table_ways[s][w].valid) begin
            if (table_ways[s][w].expire_first < NEVER)
              tallies.push_back('{EV_EXPIRED, 1, table_ways[s][w].expire_first, NEVER});
            table_ways[s][w].valid = 0;
          end
    endfunction

    // expiry of ways that no lookup has touched
    function void expire_due(longint cycle);
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          if (table_ways[s][w].valid && table_ways[s][w].expire_last <= cycle) begin
            table_ways[s][w].valid = 0;
            tallies.push_back('{EV_EXPIRED, 1, table_ways[s][w].expire_first, table_ways[s][w].expire_last});
          end
    endfunction

    function void expiry_pending(longint cycle, output int possible);
      possible = 0;
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          if (table_ways[s][w].valid && table_ways[s][w].expire_first <= cycle)
            possible++;
    endfunction

    // bounds of a counter read whose snapshot falls between two cycles
    function void counter_bounds(int event_index, longint first, longint last, output longint low, output longint high);
      int possible = 0;
      low = 0;
      high = 0;
      expire_due(first);
      foreach (tallies[i])
        if (tallies[i].event_index == event_index) begin
          if (tallies[i].last <= first)
            low += tallies[i].amount;
          if (tallies[i].first <= last)
            high += tallies[i].amount;
        end
      if (event_index == EV_EXPIRED) begin
        expiry_pending(last, possible);
        high += possible;
      end
    endfunction

    function bit same_way(way_t a, way_t b);
      if (a.valid != b.valid)
        return 0;
      if (!a.valid)
        return 1;
      return a.tag == b.tag && a.expected == b.expected && a.age_low == b.age_low && a.age_high == b.age_high;
    endfunction

    function bit same_table(outcome_t a, outcome_t b);
      if (a.write != b.write || a.expired != b.expired)
        return 0;
      if (a.write)
        for (int w = 0; w < WAYS; w++)
          if (!same_way(a.ways[w], b.ways[w]))
            return 0;
      return 1;
    endfunction

    function bit same_effect(outcome_t a, outcome_t b);
      if (!same_table(a, b) || a.credit_used != b.credit_used)
        return 0;
      for (int e = 0; e < EVENTS; e++)
        if (a.events[e] != b.events[e])
          return 0;
      return 1;
    endfunction

    function void decide(packet p, bit seen_egress, bit seen_client, longint cycle);
      outcome_t options[$];
      int option_config[$];
      outcome_t o;
      outcome_t chosen;
      int fits = 0;
      bit old_fits = 0;
      bit new_fits = 0;
      bit absent_fits = 0;
      bit [1:0] configurations[$];
      bit clear_options[$];
      int credit_options[$];
      bit expire_options[$];
      longint lookup = p.start_cycle + 5;
      header_t h = p.header;
      int certain_credits = 0;
      int hit = -1;
      longint hit_first = 0;

      if (p.absent_certain || p.generation != generation) begin
        p.decided = 1;
        p.absent = 1;
        if (seen_egress || seen_client)
          fail($sformatf("slice %0d: packet %0d appears although it met a reset", index, p.id));
        return;
      end

      configurations.push_back(p.config_old);
      if (p.two_configs && p.config_new != p.config_old)
        configurations.push_back(p.config_new);
      if (lookup < clear_certain_until)
        clear_options.push_back(1);
      else if (lookup < clear_possible_until) begin
        clear_options.push_back(0);
        clear_options.push_back(1);
      end else
        clear_options.push_back(0);
      certain_credits = credit_at(p.start_cycle + 7);
      credit_options.push_back(certain_credits);

      // expiry of the hit way, certain or possible
      expire_options.push_back(0);
      if (h.tcp) begin
        for (int w = 0; w < WAYS; w++)
          if (table_ways[h.set][w].valid && table_ways[h.set][w].tag == h.tag)
            hit = w;
        for (int w = 0; w < WAYS; w++)
          if (w != hit && table_ways[h.set][w].valid && table_ways[h.set][w].expire_last <= lookup) begin
            table_ways[h.set][w].valid = 0;
            tallies.push_back('{EV_EXPIRED, 1, table_ways[h.set][w].expire_first, table_ways[h.set][w].expire_last});
          end
        if (h.syn)
          for (int w = 0; w < WAYS; w++)
            if (w != hit && table_ways[h.set][w].valid && table_ways[h.set][w].expire_first <= lookup)
              fail($sformatf("slice %0d: bench cannot tell whether way %0d of set %0d has expired before packet %0d",
                             index, w, h.set, p.id));
        if (hit >= 0) begin
          hit_first = table_ways[h.set][hit].expire_first;
          if (table_ways[h.set][hit].expire_last <= lookup)
            expire_options[0] = 1;
          else if (table_ways[h.set][hit].expire_first <= lookup)
            expire_options.push_back(1);
        end
      end

      foreach (configurations[a])
        foreach (clear_options[b])
          foreach (credit_options[c])
            foreach (expire_options[d]) begin
              decide_one(p, configurations[a], clear_options[b], credit_options[c], expire_options[d], o);
              options.push_back(o);
              option_config.push_back(a);
            end
      if (p.absent_possible) begin
        o = '{default: 0};
        o.absent = 1;
        options.push_back(o);
        option_config.push_back(-1);
      end

      foreach (options[i]) begin
        bit shows_egress = !options[i].absent && options[i].forward;
        bit shows_client = !options[i].absent && options[i].copy;
        if (shows_egress == seen_egress && shows_client == seen_client) begin
          if (option_config[i] == 0)
            old_fits = 1;
          if (option_config[i] == 1)
            new_fits = 1;
          if (option_config[i] < 0)
            absent_fits = 1;
          if (fits == 0)
            chosen = options[i];
          else if (!same_effect(chosen, options[i])) begin
            tallies_uncertain = 1;
            if (!same_table(chosen, options[i]) || chosen.credit_used != options[i].credit_used)
              fail($sformatf("slice %0d: bench cannot tell the table effect of packet %0d", index, p.id));
          end
          fits++;
        end
      end
      // once a packet has used the new values, no later packet uses the old ones
      if (configurations.size() == 2 && fits > 0 && !absent_fits) begin
        if (new_fits && !old_fits && p.transition >= new_config_seen) begin
          new_config_seen = p.transition;
          new_config_packet = p.id;
        end
        if (old_fits && !new_fits && p.transition == new_config_seen)
          fail($sformatf("slice %0d: packet %0d (cycle %0d, %b or %b, egress %0d client %0d) uses the old configuration after packet %0d used the new one",
                         index, p.id, p.start_cycle, p.config_old, p.config_new, seen_egress, seen_client, new_config_packet));
      end
      if (fits == 0) begin
        fail($sformatf("slice %0d: packet %0d (tcp %0d syn %0d fin %0d rst %0d seq %h set %0d) egress %0d client %0d, expected %s",
                       index, p.id, h.tcp, h.syn, h.fin, h.rst, h.seq, h.set, seen_egress, seen_client, describe(options)));
        chosen = options[0];
      end

      // apply
      p.decided = 1;
      p.absent = chosen.absent;
      p.forward = chosen.forward && !chosen.absent;
      p.copy = chosen.copy && !chosen.absent;
      p.user = chosen.user;
      if (chosen.absent)
        return;
      if (chosen.write)
        for (int w = 0; w < WAYS; w++)
          table_ways[h.set][w] = chosen.ways[w];
      if (chosen.credit_used) begin
        copies_used++;
        copy_cycle = p.start_cycle + 7;
      end
      if (chosen.expired)
        tallies.push_back('{EV_EXPIRED, 1, hit_first, lookup});
      if (expire_options.size() == 2) begin
        observed_set.push_back(h.set);
        observed_expired.push_back(chosen.expired);
        observed_cycle.push_back(lookup);
      end
      for (int e = 0; e < EVENTS; e++)
        if (chosen.events[e] > 0) begin
          longint at = (e == EV_BAD_CHECKSUM) ? p.start_cycle + LATENCY + p.beats - 1 : p.start_cycle + 8;
          tallies.push_back('{e, chosen.events[e], at, at});
        end
    endfunction

    function string describe(outcome_t options[$]);
      string text = "";
      foreach (options[i])
        text = {text, $sformatf(" [absent %0d forward %0d copy %0d]", options[i].absent, options[i].forward, options[i].copy)};
      return text;
    endfunction

    // output check for one cycle of the slice's egress and client ports
    function void check(longint cycle, logic e_valid, logic [255:0] e_data, logic [31:0] e_keep, logic e_last, logic e_user,
                        logic c_valid, logic [255:0] c_data, logic [31:0] c_keep, logic c_last, logic c_user);
      int slot = int'((cycle - LATENCY) & 15);
      logic in_valid = ring_valid[slot] && ring_cycle[slot] == cycle - LATENCY;
      packet p = in_valid ? ring_packet[slot] : null;
      int beat = ring_beat[slot];
      bit want_egress = 0;
      bit want_client = 0;
      bit want_user = 0;
      bit may_vanish = 0;

      if (!checking)
        return;

      if (in_valid && p != null) begin
        if (beat == 0 && !p.decided) begin
          bit cut = p.generation != generation && cycle >= reset_fall;
          if (cut && cycle < reset_fall + 6 && !vanished && !p.absent_certain) begin
            // a packet caught by the reset: decide it as if no reset came, and let the reset cut it
            int keep_generation = p.generation;
            p.generation = generation;
            p.absent_possible = 1;
            decide(p, e_valid, c_valid, cycle);
            p.generation = keep_generation;
          end else begin
            decide(p, e_valid, c_valid, cycle);
          end
        end
        if (p.decided && !p.absent) begin
          want_egress = p.forward;
          want_client = p.copy;
          want_user = p.user && (beat == p.beats - 1);
        end
        if (p.generation != generation && cycle >= reset_fall) begin
          if (cycle < reset_fall + 6)
            may_vanish = 1;
          else begin
            want_egress = 0;
            want_client = 0;
          end
        end
        if (ring_cycle[slot] >= reset_rise + 6 && !in_reset)
          data_known = 1;
        held_data = ring_data[slot];
        held_keep = ring_keep[slot];
      end

      if (may_vanish) begin
        if (!e_valid && !c_valid && (want_egress || want_client))
          vanished = 1;
        if (vanished) begin
          want_egress = 0;
          want_client = 0;
        end
      end

      if (e_valid !== want_egress)
        fail($sformatf("slice %0d cycle %0d: egress_tvalid %b, expected %b (packet %0d beat %0d)", index, cycle,
                       e_valid, want_egress, p == null ? -1 : p.id, beat));
      if (c_valid !== want_client)
        fail($sformatf("slice %0d cycle %0d: client_tvalid %b, expected %b (packet %0d beat %0d)", index, cycle,
                       c_valid, want_client, p == null ? -1 : p.id, beat));
      if (e_valid && want_egress) begin
        if (e_data !== ring_data[slot] || e_keep !== ring_keep[slot] || e_last !== ring_last[slot])
          fail($sformatf("slice %0d cycle %0d: egress beat differs from the ingress beat 10 cycles before", index, cycle));
        if (e_user !== want_user)
          fail($sformatf("slice %0d cycle %0d: egress_tuser %b, expected %b", index, cycle, e_user, want_user));
        forwarded_bytes += $countones(e_keep);
        if (cycle >= window_first && cycle < window_last)
          window_bytes += $countones(e_keep);
        if (LATENCY > latency_max)
          latency_max = LATENCY;
      end
      if (c_valid && want_client) begin
        if (c_last !== ring_last[slot])
          fail($sformatf("slice %0d cycle %0d: client_tlast %b, expected %b", index, cycle, c_last, ring_last[slot]));
        if (c_user !== want_user)
          fail($sformatf("slice %0d cycle %0d: client_tuser %b, expected %b", index, cycle, c_user, want_user));
        if (c_last) begin
          copies_seen++;
          if (credit_auto)
            credit_returns.push_back(cycle + credit_delay);
        end
      end
      if (!e_valid && (e_last !== 1'b0 || e_user !== 1'b0))
        fail($sformatf("slice %0d cycle %0d: egress_tlast/tuser high while egress_tvalid is low", index, cycle));
      if (!c_valid && (c_last !== 1'b0 || c_user !== 1'b0))
        fail($sformatf("slice %0d cycle %0d: client_tlast/tuser high while client_tvalid is low", index, cycle));
      if (data_known) begin
        if (e_data !== held_data || e_keep !== held_keep)
          fail($sformatf("slice %0d cycle %0d: egress_tdata/tkeep do not hold the last beat", index, cycle));
        if (c_data !== e_data || c_keep !== e_keep)
          fail($sformatf("slice %0d cycle %0d: client_tdata/tkeep differ from egress", index, cycle));
      end
    endfunction

  endclass

endpackage
