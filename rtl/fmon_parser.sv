module fmon_parser
  import fmon_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  beat_valid,
  input  logic                  beat_first,
  input  logic                  beat_last,
  input  logic [DATA_WIDTH-1:0] beat_data,
  input  logic [KEEP_WIDTH-1:0] beat_keep,

  input  logic                  effective_enable,
  input  logic                  effective_client_enable,

  // segment bounds for the checksum, with beat 0 at stage 3
  output logic                  bounds_first,
  output logic [5:0]            bounds_address_first,
  output logic [5:0]            bounds_address_last,
  output logic [6:0]            bounds_segment_first,
  output logic [16:0]           bounds_segment_last,
  output logic [15:0]           bounds_tcp_length,

  // flow key, registered at the end of cycle 3
  output logic [KEY_WIDTH-1:0]  key,

  // lookup, registered at the end of cycle 4
  output logic                  lookup_valid,
  output logic [SEQ_WIDTH-1:0]  lookup_seq,
  output logic [SEQ_WIDTH-1:0]  lookup_next,
  output logic                  lookup_syn,
  output logic                  lookup_fin,
  output logic                  lookup_rst,

  output logic                  packet_valid,
  output logic                  packet_tcp,
  output logic                  packet_gap,
  output logic                  packet_enable,
  output logic                  packet_client_enable
);

  localparam int OFFSETS = 13;

  function automatic logic [7:0] beat_byte(input logic [DATA_WIDTH-1:0] data, input int index);
    return data[8*index +: 8];
  endfunction

  // cycle 1, beat 0 decode per vlan count
  logic [2:0]          tag;
  logic [2:0]          ethertype_ipv4;
  logic [2:0]          ethertype_ipv6;
  logic [2:0]          header_ipv4_ok;
  logic [2:0]          header_ipv6_ok;
  logic [2:0][3:0]     ihl_candidate;
  logic [2:0][15:0]    total_length_candidate;
  logic [2:0][15:0]    payload_length_candidate;
  logic [2:0][OFFSETS-1:0] offset_candidate;

  for (genvar v = 0; v < 3; v++) begin : g_vlans
    logic [15:0] ethertype;
    logic [7:0]  version_ihl;
    logic [7:0]  fragment_high;
    logic [7:0]  fragment_low;
    logic [7:0]  protocol;
    logic [7:0]  next_header;

    assign ethertype = {beat_data[8*(12 + 4*v) +: 8], beat_data[8*(13 + 4*v) +: 8]};
    assign version_ihl = beat_data[8*(14 + 4*v) +: 8];
    assign fragment_high = beat_data[8*(20 + 4*v) +: 8];
    assign fragment_low = beat_data[8*(21 + 4*v) +: 8];
    assign protocol = beat_data[8*(23 + 4*v) +: 8];
    assign next_header = beat_data[8*(20 + 4*v) +: 8];

    assign tag[v] = (ethertype == 16'h8100) | (ethertype == 16'h88a8);
    assign ethertype_ipv4[v] = ethertype == 16'h0800;
    assign ethertype_ipv6[v] = ethertype == 16'h86dd;

    assign header_ipv4_ok[v] = ethertype_ipv4[v] & (version_ihl[7:4] == 4'd4) & (version_ihl[3:0] >= 4'd5) & ~fragment_high[5] & (fragment_high[4:0] == 5'd0) & (fragment_low == 8'd0) & (protocol == 8'd6);
    assign header_ipv6_ok[v] = ethertype_ipv6[v] & (version_ihl[7:4] == 4'd6) & (next_header == 8'd6);

    assign ihl_candidate[v] = version_ihl[3:0];
    assign total_length_candidate[v] = {beat_data[8*(16 + 4*v) +: 8], beat_data[8*(17 + 4*v) +: 8]};
    assign payload_length_candidate[v] = {beat_data[8*(18 + 4*v) +: 8], beat_data[8*(19 + 4*v) +: 8]};

    // tcp header at byte 34 + 4 * offset
    for (genvar k = 0; k < OFFSETS; k++) begin : g_offset
      if (k >= v && k <= v + 10) begin : g_candidate
        assign offset_candidate[v][k] = ethertype_ipv4[v] ? version_ihl[3:0] == 4'(k + 5 - v) : ethertype_ipv6[v] & (k == v + 5);
      end else begin : g_none
        assign offset_candidate[v][k] = 1'b0;
      end
    end
  end

  logic [2:0] vlans;

  assign vlans[0] = ~tag[0];
  assign vlans[1] = tag[0] & ~tag[1];
  assign vlans[2] = tag[0] & tag[1] & ~tag[2];

  logic                   decode_ipv4;
  logic                   decode_ipv6;
  logic                   decode_ipv4_ok;
  logic                   decode_ipv6_ok;
  logic [3:0]             decode_ihl;
  logic [15:0]            decode_total_length;
  logic [15:0]            decode_payload_length;
  logic [OFFSETS-1:0]     decode_offset;

  always_comb begin
    decode_ipv4 = 1'b0;
    decode_ipv6 = 1'b0;
    decode_ipv4_ok = 1'b0;
    decode_ipv6_ok = 1'b0;
    decode_ihl = '0;
    decode_total_length = '0;
    decode_payload_length = '0;
    decode_offset = '0;
    for (int v = 0; v < 3; v++) begin
      decode_ipv4 = decode_ipv4 | (vlans[v] & ethertype_ipv4[v]);
      decode_ipv6 = decode_ipv6 | (vlans[v] & ethertype_ipv6[v]);
      decode_ipv4_ok = decode_ipv4_ok | (vlans[v] & header_ipv4_ok[v]);
      decode_ipv6_ok = decode_ipv6_ok | (vlans[v] & header_ipv6_ok[v]);
      decode_ihl = decode_ihl | ({4{vlans[v]}} & ihl_candidate[v]);
      decode_total_length = decode_total_length | ({16{vlans[v]}} & total_length_candidate[v]);
      decode_payload_length = decode_payload_length | ({16{vlans[v]}} & payload_length_candidate[v]);
      decode_offset = decode_offset | ({OFFSETS{vlans[v]}} & offset_candidate[v]);
    end
  end

  logic                   s1_packet;
  logic                   s1_ended;
  logic [2:0]             s1_vlans;
  logic                   s1_ipv4;
  logic                   s1_ipv6;
  logic                   s1_ipv4_ok;
  logic                   s1_ipv6_ok;
  logic [3:0]             s1_ihl;
  logic [15:0]            s1_total_length;
  logic [15:0]            s1_payload_length;
  logic [OFFSETS-1:0]     s1_offset;
  logic [79:0]            s1_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_packet <= 1'b0;
    end else begin
      s1_packet <= beat_valid & beat_first;
    end
  end

  always_ff @(posedge clk) begin
    s1_ended <= beat_last;
    s1_vlans <= vlans;
    s1_ipv4 <= decode_ipv4;
    s1_ipv6 <= decode_ipv6;
    s1_ipv4_ok <= decode_ipv4_ok;
    s1_ipv6_ok <= decode_ipv6_ok;
    s1_ihl <= decode_ihl;
    s1_total_length <= decode_total_length;
    s1_payload_length <= decode_payload_length;
    s1_offset <= decode_offset;
    s1_head <= beat_data[255:176];
  end

  // cycle 2, beat 1 fields and lengths
  logic [335:0] window;

  assign window = {beat_data, s1_head};

  function automatic logic [7:0] window_byte(input logic [335:0] bytes, input int position);
    return bytes[8*(position - 22) +: 8];
  endfunction

  logic [255:0] address;

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      logic [7:0] value;
      value = '0;
      for (int v = 0; v < 3; v++) begin
        value = value | ({8{s1_ipv6 & s1_vlans[v]}} & window_byte(window, 22 + 4*v + n));
        if (n >= 12 && n < 16) begin
          value = value | ({8{s1_ipv4 & s1_vlans[v]}} & window_byte(window, 14 + 4*v + n));
        end
        if (n >= 28) begin
          value = value | ({8{s1_ipv4 & s1_vlans[v]}} & window_byte(window, 2 + 4*v + n));
        end
      end
      address[8*n +: 8] = value;
    end
  end

  // tcp header bytes in beat 1
  localparam int TCP_BYTES = 14;

  logic [TCP_BYTES-1:0][7:0] tcp_early;

  always_comb begin
    for (int b = 0; b < TCP_BYTES; b++) begin
      tcp_early[b] = '0;
      for (int k = 0; k < OFFSETS; k++) begin
        if (34 + 4*k + b < 64) begin
          tcp_early[b] = tcp_early[b] | ({8{s1_offset[k]}} & beat_byte(beat_data, 2 + 4*k + b));
        end
      end
    end
  end

  logic flags_kept_early;

  always_comb begin
    flags_kept_early = 1'b0;
    for (int k = 0; k < OFFSETS; k++) begin
      if (47 + 4*k < 64) begin
        flags_kept_early = flags_kept_early | (s1_offset[k] & beat_keep[15 + 4*k]);
      end
    end
  end

  logic [3:0] offset_index;

  always_comb begin
    offset_index = '0;
    for (int k = 0; k < OFFSETS; k++) begin
      offset_index = offset_index | ({4{s1_offset[k]}} & 4'(k));
    end
  end

  logic [5:0]  ip_header_length;
  logic [15:0] ipv4_payload;
  logic        ipv4_length_ok;
  logic        ipv6_length_ok;
  logic [5:0]  ip_last_base;
  logic [5:0]  address_first;
  logic [5:0]  address_last;

  assign ip_header_length = {s1_ihl, 2'b00};

  assign ipv4_payload = s1_total_length - 16'(ip_header_length);

  assign ipv4_length_ok = {1'b0, s1_total_length} >= 17'(ip_header_length) + 17'd20;

  assign ipv6_length_ok = s1_payload_length >= 16'd20;

  always_comb begin
    ip_last_base = '0;
    address_first = '0;
    address_last = '0;
    for (int v = 0; v < 3; v++) begin
      ip_last_base = ip_last_base | ({6{s1_ipv4 & s1_vlans[v]}} & 6'(13 + 4*v)) | ({6{s1_ipv6 & s1_vlans[v]}} & 6'(53 + 4*v));
      address_first = address_first | ({6{s1_ipv4 & s1_vlans[v]}} & 6'(26 + 4*v)) | ({6{s1_ipv6 & s1_vlans[v]}} & 6'(22 + 4*v));
      address_last = address_last | ({6{s1_ipv4 & s1_vlans[v]}} & 6'(33 + 4*v)) | ({6{s1_ipv6 & s1_vlans[v]}} & 6'(53 + 4*v));
    end
  end

  logic                   s2_packet;
  logic                   s2_ended;
  logic                   s2_gap;
  logic                   s2_truncated;
  logic                   s2_header_ok;
  logic                   s2_ipv6;
  logic                   s2_enable;
  logic                   s2_client_enable;
  logic [OFFSETS-1:0]     s2_offset;
  logic [255:0]           s2_address;
  logic [TCP_BYTES-1:0][7:0] s2_tcp;
  logic [15:0]            s2_ip_payload;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_packet <= 1'b0;
    end else begin
      s2_packet <= s1_packet;
    end
  end

  always_ff @(posedge clk) begin
    s2_ended <= s1_ended | (beat_valid & beat_last);
    s2_gap <= ~s1_ended & ~beat_valid;
    s2_truncated <= s1_ended | (beat_valid & beat_last & ~flags_kept_early);
    s2_header_ok <= (s1_ipv4_ok & ipv4_length_ok) | (s1_ipv6_ok & ipv6_length_ok);
    s2_ipv6 <= s1_ipv6;
    s2_enable <= effective_enable;
    s2_client_enable <= effective_client_enable;
    s2_offset <= s1_offset;
    s2_address <= address;
    s2_tcp <= tcp_early;
    s2_ip_payload <= s1_ipv4 ? ipv4_payload : s1_payload_length;
    bounds_address_first <= address_first;
    bounds_address_last <= address_last;
    bounds_segment_first <= {5'(offset_index) + 5'd8, 2'b10};
    bounds_segment_last <= {1'b0, s1_ipv4 ? s1_total_length : s1_payload_length} + 17'(ip_last_base);
  end

  assign bounds_first = s2_packet;

  assign bounds_tcp_length = s2_ip_payload;

  // cycle 3, beat 2 fields
  logic [TCP_BYTES-1:0][7:0] tcp;

  always_comb begin
    for (int b = 0; b < TCP_BYTES; b++) begin
      tcp[b] = s2_tcp[b];
      for (int k = 0; k < OFFSETS; k++) begin
        if (34 + 4*k + b >= 64) begin
          tcp[b] = tcp[b] | ({8{s2_offset[k]}} & beat_byte(beat_data, 4*k + b - 30));
        end
      end
    end
  end

  logic flags_kept_late;

  always_comb begin
    flags_kept_late = 1'b1;
    for (int k = 0; k < OFFSETS; k++) begin
      if (47 + 4*k >= 64) begin
        flags_kept_late = flags_kept_late & ~(s2_offset[k] & ~beat_keep[4*k - 17]);
      end
    end
  end

  logic [16:0] payload_length;
  logic        data_offset_ok;

  assign payload_length = {1'b0, s2_ip_payload} - {11'd0, tcp[12][7:4], 2'b00};

  assign data_offset_ok = (tcp[12][7:4] >= 4'd5) & ~payload_length[16];

  logic                   s3_packet;
  logic                   s3_header_ok;
  logic                   s3_data_offset_ok;
  logic                   s3_gap;
  logic                   s3_enable;
  logic                   s3_client_enable;
  logic [SEQ_WIDTH-1:0]   s3_seq;
  logic [15:0]            s3_payload_length;
  logic                   s3_fin;
  logic                   s3_syn;
  logic                   s3_rst;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_packet <= 1'b0;
    end else begin
      s3_packet <= s2_packet;
    end
  end

  always_ff @(posedge clk) begin
    s3_header_ok <= s2_header_ok & ~s2_gap & ~s2_truncated & ~(~s2_ended & beat_valid & beat_last & ~flags_kept_late) & ~(~s2_ended & ~beat_valid);
    s3_data_offset_ok <= data_offset_ok;
    s3_gap <= s2_gap | (~s2_ended & ~beat_valid);
    s3_enable <= s2_enable;
    s3_client_enable <= s2_client_enable;
    s3_seq <= {tcp[4], tcp[5], tcp[6], tcp[7]};
    s3_payload_length <= payload_length[15:0];
    s3_fin <= tcp[13][0];
    s3_syn <= tcp[13][1];
    s3_rst <= tcp[13][2];
    key <= {s2_ipv6 ? 8'd6 : 8'd4, tcp[3], tcp[2], tcp[1], tcp[0], s2_address};
  end

  // cycle 4, next expected number and lookup
  logic tcp_segment;

  assign tcp_segment = s3_header_ok & s3_data_offset_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      packet_valid <= 1'b0;
    end else begin
      lookup_valid <= s3_packet & tcp_segment & s3_enable;
      packet_valid <= s3_packet;
    end
  end

  always_ff @(posedge clk) begin
    lookup_seq <= s3_seq;
    lookup_next <= s3_seq + 32'(s3_payload_length) + 32'(s3_syn) + 32'(s3_fin);
    lookup_syn <= s3_syn;
    lookup_fin <= s3_fin;
    lookup_rst <= s3_rst;
    packet_tcp <= tcp_segment;
    packet_gap <= s3_gap;
    packet_enable <= s3_enable;
    packet_client_enable <= s3_client_enable;
  end

endmodule
