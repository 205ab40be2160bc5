`timescale 1ns/1ps

`define SLICE_PORTS(k) \
  logic         ingress``k``_tvalid; \
  logic [255:0] ingress``k``_tdata; \
  logic [31:0]  ingress``k``_tkeep; \
  logic         ingress``k``_tlast; \
  logic         egress``k``_tvalid; \
  logic [255:0] egress``k``_tdata; \
  logic [31:0]  egress``k``_tkeep; \
  logic         egress``k``_tlast; \
  logic         egress``k``_tuser; \
  logic         client``k``_tvalid; \
  logic [255:0] client``k``_tdata; \
  logic [31:0]  client``k``_tkeep; \
  logic         client``k``_tlast; \
  logic         client``k``_tuser; \
  logic         client``k``_credit;

`define SLICE_BIND(k) \
  assign ingress``k``_tvalid = ingress_tvalid; \
  assign ingress``k``_tdata = ingress_tdata; \
  assign ingress``k``_tkeep = ingress_tkeep; \
  assign ingress``k``_tlast = ingress_tlast; \
  assign client``k``_credit = client_credit; \
  assign egress_tvalid[k] = egress``k``_tvalid; \
  assign egress_tdata[k] = egress``k``_tdata; \
  assign egress_tkeep[k] = egress``k``_tkeep; \
  assign egress_tlast[k] = egress``k``_tlast; \
  assign egress_tuser[k] = egress``k``_tuser; \
  assign client_tvalid[k] = client``k``_tvalid; \
  assign client_tdata[k] = client``k``_tdata; \
  assign client_tkeep[k] = client``k``_tkeep; \
  assign client_tlast[k] = client``k``_tlast; \
  assign client_tuser[k] = client``k``_tuser; \
  assign events[k] = {u_top.u_slice``k``.event_bad_checksum, u_top.u_slice``k``.event_no_credit, \
                      u_top.u_slice``k``.event_gap, u_top.u_slice``k``.event_not_tcp, \
                      u_top.u_slice``k``.event_untracked, u_top.u_slice``k``.event_ahead, \
                      u_top.u_slice``k``.event_behind, u_top.u_slice``k``.event_closed, \
                      u_top.u_slice``k``.event_evict, u_top.u_slice``k``.event_syn, \
                      u_top.u_slice``k``.event_in_order, u_top.u_slice``k``.event_packet}; \
  assign expired[k] = u_top.u_slice``k``.event_expired;

module fmon_top_fourstate;

  localparam real CLK_PERIOD = 1.111;
  localparam real HCLK_PERIOD = 2.5;
  localparam int RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;

  // Both resets are low from power-up. The core synchronizer puts the core reset up after clk edge 2,
  // the link register carries it to the slice pin at edge 3, reset_q follows at edge 4 and the slice
  // flops clear at edge 5. The fabric synchronizer puts the fabric reset up after hclk edge 2, and
  // the capture flop of the AHB-Lite slave is known at edge 3 while masters drive IDLE.
  localparam int KNOWN_CYCLE = 5;
  localparam int KNOWN_HCYCLE = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        scan_enable = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  `SLICE_PORTS(0)
  `SLICE_PORTS(1)
  `SLICE_PORTS(2)
  `SLICE_PORTS(3)
  `SLICE_PORTS(4)
  `SLICE_PORTS(5)
  `SLICE_PORTS(6)
  `SLICE_PORTS(7)

  fmon_top u_top (.*);

  assign hready = hreadyout;

  always #(CLK_PERIOD / 2) clk = ~clk;

  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // every slice gets the same stream
  logic         ingress_tvalid = 1'b0;
  logic [255:0] ingress_tdata = '0;
  logic [31:0]  ingress_tkeep = '0;
  logic         ingress_tlast = 1'b0;
  logic         client_credit = 1'b0;
  logic         egress_tvalid [8];
  logic [255:0] egress_tdata [8];
  logic [31:0]  egress_tkeep [8];
  logic         egress_tlast [8];
  logic         egress_tuser [8];
  logic         client_tvalid [8];
  logic [255:0] client_tdata [8];
  logic [31:0]  client_tkeep [8];
  logic         client_tlast [8];
  logic         client_tuser [8];
  logic [11:0]  events [8];
  logic [3:0]   expired [8];

  `SLICE_BIND(0)
  `SLICE_BIND(1)
  `SLICE_BIND(2)
  `SLICE_BIND(3)
  `SLICE_BIND(4)
  `SLICE_BIND(5)
  `SLICE_BIND(6)
  `SLICE_BIND(7)

  // stimulus, one line a clk cycle
  localparam int MAX_CYCLES = 4096;

  logic [255:0] stim_data [MAX_CYCLES];
  logic [31:0]  stim_keep [MAX_CYCLES];
  logic         stim_valid [MAX_CYCLES];
  logic         stim_last [MAX_CYCLES];
  logic         stim_credit [MAX_CYCLES];
  logic         stim_sweep [MAX_CYCLES];
  logic [6:0]   stim_sweep_set [MAX_CYCLES];
  int           cycles;

  initial begin
    string path;
    int    file;
    int    fields;
    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("fourstate: error no +stimulus file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("fourstate: error cannot open %s", path);
      $finish;
    end
    cycles = 0;
    while (!$feof(file) && cycles < MAX_CYCLES) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h\n", stim_valid[cycles], stim_last[cycles], stim_keep[cycles],
                       stim_data[cycles], stim_credit[cycles], stim_sweep[cycles], stim_sweep_set[cycles]);
      if (fields != 7) begin
        $display("fourstate: error line %0d of %s has %0d fields", cycles + 1, path, fields);
        $finish;
      end
      cycles++;
    end
    $fclose(file);
  end

  // cycle c of a clock runs from its rising edge c to edge c + 1
  int cycle = 0;
  int hcycle = 0;
  int unknown_count = 0;
  int last_unknown_cycle = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
  end

  task automatic check(input string name, input logic [3:0] value, input int when, input string phase);
    if ($isunknown(value)) begin
      unknown_count++;
      last_unknown_cycle = when;
      if (unknown_count <= 40) begin
        $display("fourstate: unknown %s = %b in cycle %0d (%s)", name, value, when, phase);
      end
    end
  endtask

  function automatic string event_name(input int e);
    case (e)
      0: return "event_packet";
      1: return "event_in_order";
      2: return "event_syn";
      3: return "event_evict";
      4: return "event_closed";
      5: return "event_behind";
      6: return "event_ahead";
      7: return "event_untracked";
      8: return "event_not_tcp";
      9: return "event_gap";
      10: return "event_no_credit";
      default: return "event_bad_checksum";
    endcase
  endfunction

  task automatic check_slice(input int k, input string phase);
    check($sformatf("egress%0d_tvalid", k), egress_tvalid[k], cycle, phase);
    check($sformatf("egress%0d_tlast", k), egress_tlast[k], cycle, phase);
    check($sformatf("egress%0d_tuser", k), egress_tuser[k], cycle, phase);
    check($sformatf("client%0d_tvalid", k), client_tvalid[k], cycle, phase);
    check($sformatf("client%0d_tlast", k), client_tlast[k], cycle, phase);
    check($sformatf("client%0d_tuser", k), client_tuser[k], cycle, phase);
    for (int e = 0; e < 12; e++) begin
      check($sformatf("u_slice%0d.%s", k, event_name(e)), events[k][e], cycle, phase);
    end
    check($sformatf("u_slice%0d.event_expired", k), expired[k], cycle, phase);
  endtask

  task automatic check_fabric(input string phase);
    check("hreadyout", hreadyout, hcycle, {"hclk ", phase});
    check("hresp", hresp, hcycle, {"hclk ", phase});
  endtask

  function automatic logic all_known();
    logic known = 1'b1;
    for (int k = 0; k < 8; k++) begin
      known &= !$isunknown({egress_tvalid[k], egress_tlast[k], egress_tuser[k], client_tvalid[k], client_tlast[k],
                            client_tuser[k], events[k], expired[k]});
    end
    return known;
  endfunction

  always @(posedge clk) begin
    if (cycle >= KNOWN_CYCLE) begin
      for (int k = 0; k < 8; k++) begin
        check_slice(k, "end");
      end
    end
  end

  int first_known = -1;

  always @(negedge clk) begin
    if (cycle >= KNOWN_CYCLE) begin
      for (int k = 0; k < 8; k++) begin
        check_slice(k, "middle");
      end
    end
    if (first_known < 0 && all_known()) begin
      first_known = cycle;
    end
  end

  int first_known_fabric = -1;

  always @(posedge hclk) begin
    if (hcycle >= KNOWN_HCYCLE) begin
      check_fabric("end");
    end
  end

  always @(negedge hclk) begin
    if (hcycle >= KNOWN_HCYCLE) begin
      check_fabric("middle");
    end
    if (first_known_fabric < 0 && !$isunknown({hreadyout, hresp})) begin
      first_known_fabric = hcycle;
    end
  end

  // event and beat counts per slice, and the beats against the ingress ten cycles earlier
  int count_packet [8];
  int count_in_order [8];
  int count_syn [8];
  int count_untracked [8];
  int count_not_tcp [8];
  int count_no_credit [8];
  int count_bad_checksum [8];
  int count_egress [8];
  int count_client [8];
  int count_tuser [8];
  int data_errors = 0;

  initial begin
    for (int k = 0; k < 8; k++) begin
      count_packet[k] = 0;
      count_in_order[k] = 0;
      count_syn[k] = 0;
      count_untracked[k] = 0;
      count_not_tcp[k] = 0;
      count_no_credit[k] = 0;
      count_bad_checksum[k] = 0;
      count_egress[k] = 0;
      count_client[k] = 0;
      count_tuser[k] = 0;
    end
  end

  always @(negedge clk) begin
    if (cycle >= KNOWN_CYCLE && cycle < cycles + 16) begin
      for (int k = 0; k < 8; k++) begin
        count_packet[k] += events[k][0] === 1'b1;
        count_in_order[k] += events[k][1] === 1'b1;
        count_syn[k] += events[k][2] === 1'b1;
        count_untracked[k] += events[k][7] === 1'b1;
        count_not_tcp[k] += events[k][8] === 1'b1;
        count_no_credit[k] += events[k][10] === 1'b1;
        count_bad_checksum[k] += events[k][11] === 1'b1;
        count_tuser[k] += egress_tuser[k] === 1'b1;
        if (egress_tvalid[k] === 1'b1) begin
          count_egress[k]++;
          if (cycle < 10 || egress_tdata[k] !== stim_data[cycle - 10] || egress_tkeep[k] !== stim_keep[cycle - 10]
              || egress_tlast[k] !== stim_last[cycle - 10]) begin
            data_errors++;
            $display("fourstate: egress beat of slice %0d in cycle %0d differs from the ingress beat of cycle %0d",
                     k, cycle, cycle - 10);
          end
        end
        if (client_tvalid[k] === 1'b1) begin
          count_client[k]++;
          if (client_tdata[k] !== egress_tdata[k] || client_tkeep[k] !== egress_tkeep[k]) begin
            data_errors++;
            $display("fourstate: client beat of slice %0d in cycle %0d differs from egress", k, cycle);
          end
        end
      end
    end
  end

  // drive
  always @(negedge clk) begin
    if (cycle == RESET_CYCLES) begin
      rst_n <= 1'b1;
    end
    if (cycle < cycles) begin
      ingress_tvalid <= stim_valid[cycle];
      ingress_tlast <= stim_last[cycle];
      ingress_tkeep <= stim_keep[cycle];
      ingress_tdata <= stim_data[cycle];
      client_credit <= stim_credit[cycle];
    end else begin
      ingress_tvalid <= 1'b0;
      ingress_tlast <= 1'b0;
      client_credit <= 1'b0;
    end
  end

  always @(negedge hclk) begin
    if (hcycle == FABRIC_RESET_CYCLES) begin
      hresetn <= 1'b1;
    end
  end

  // AHB-Lite master, one transfer at a time
  task automatic transfer(input logic [11:0] address, input logic write, input logic [31:0] write_data,
                          output logic [31:0] read_data, output logic response);
    @(negedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= write;
    hsize <= 3'd2;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    @(negedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= write_data;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    read_data = hrdata;
    response = hresp;
  endtask

  localparam logic [11:0] CONTROL = 12'h004;

  task automatic read_counter(input int k, input int e);
    logic [31:0] value;
    logic        response;
    logic [11:0] address;
    address = 12'h100 + 12'h80 * k + 12'h8 * e;
    transfer(address, 1'b0, 32'd0, value, response);
    $display("fourstate: read 0x%03h = %0d resp %b", address, value, response);
  endtask

  initial begin
    logic [31:0] value;
    logic        response;
    wait (hcycle == 30);
    transfer(CONTROL, 1'b1, 32'h0000_FFFF, value, response);
    $display("fourstate: write 0x%03h resp %b", CONTROL, response);
    wait (cycles > 0);
    wait (cycle == cycles + 16);
    read_counter(0, 2);
    read_counter(7, 1);
    read_counter(3, 7);
    repeat (4) @(negedge clk);
    for (int k = 0; k < 8; k++) begin
      $display("fourstate: counts slice %0d packet=%0d in_order=%0d syn=%0d untracked=%0d not_tcp=%0d no_credit=%0d bad_checksum=%0d egress=%0d client=%0d tuser=%0d",
               k, count_packet[k], count_in_order[k], count_syn[k], count_untracked[k], count_not_tcp[k],
               count_no_credit[k], count_bad_checksum[k], count_egress[k], count_client[k], count_tuser[k]);
    end
    $display("fourstate: checked cycles %0d to %0d and hclk cycles %0d to %0d, first known %0d and hclk %0d, unknown %0d, last unknown %0d, data errors %0d",
             KNOWN_CYCLE, cycle, KNOWN_HCYCLE, hcycle, first_known, first_known_fabric, unknown_count,
             last_unknown_cycle, data_errors);
    $display("fourstate: done");
    $finish;
  end

endmodule
