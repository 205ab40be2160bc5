`timescale 1ns/1ps

module fmon_slice_fourstate;

  localparam real PERIOD = 1.111;
  localparam int RESET_CYCLES = 16;

  // rst_n is low from power-up: reset_q is loaded at edge 1 and every flop clears at edge 2,
  // so cycle 2 (from edge 2 to edge 3) is the first one in which no control output may be unknown
  localparam int KNOWN_CYCLE = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ingress_tvalid = 1'b0;
  logic [255:0] ingress_tdata = '0;
  logic [31:0]  ingress_tkeep = '0;
  logic         ingress_tlast = 1'b0;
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
  logic         client_credit = 1'b0;
  logic         cfg_enable = 1'b1;
  logic         cfg_client_enable = 1'b1;
  logic [6:0]   cfg_age_timeout = 7'd64;
  logic         sweep_valid = 1'b0;
  logic [6:0]   sweep_set = '0;
  logic [7:0]   timestamp_epoch = 8'd5;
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
  logic         scan_enable = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  fmon_slice u_slice (.*);

  always #(PERIOD / 2) clk = ~clk;

  // stimulus, one line a cycle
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

  // cycle c runs from rising edge c to edge c + 1; inputs change and outputs are read mid-cycle
  int cycle = 0;
  int unknown_count = 0;
  int last_unknown_cycle = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input string name, input logic [3:0] value, input string phase);
    if ($isunknown(value)) begin
      unknown_count++;
      last_unknown_cycle = cycle;
      if (unknown_count <= 40) begin
        $display("fourstate: unknown %s = %b in cycle %0d (%s)", name, value, cycle, phase);
      end
    end
  endtask

  task automatic check_outputs(input string phase);
    check("egress_tvalid", egress_tvalid, phase);
    check("egress_tlast", egress_tlast, phase);
    check("egress_tuser", egress_tuser, phase);
    check("client_tvalid", client_tvalid, phase);
    check("client_tlast", client_tlast, phase);
    check("client_tuser", client_tuser, phase);
    check("event_packet", event_packet, phase);
    check("event_in_order", event_in_order, phase);
    check("event_syn", event_syn, phase);
    check("event_evict", event_evict, phase);
    check("event_closed", event_closed, phase);
    check("event_behind", event_behind, phase);
    check("event_ahead", event_ahead, phase);
    check("event_untracked", event_untracked, phase);
    check("event_not_tcp", event_not_tcp, phase);
    check("event_gap", event_gap, phase);
    check("event_no_credit", event_no_credit, phase);
    check("event_bad_checksum", event_bad_checksum, phase);
    check("event_expired", event_expired, phase);
  endtask

  // the end of every cycle from KNOWN_CYCLE on, before the edge changes anything
  always @(posedge clk) begin
    if (cycle >= KNOWN_CYCLE) begin
      check_outputs("end");
    end
  end

  // first cycle from which every control output stayed known
  int first_known = -1;

  always @(negedge clk) begin
    if (cycle >= KNOWN_CYCLE) begin
      check_outputs("middle");
    end
    if (first_known < 0 && !$isunknown({egress_tvalid, egress_tlast, egress_tuser, client_tvalid, client_tlast, client_tuser,
                                        event_packet, event_in_order, event_syn, event_evict, event_closed, event_behind,
                                        event_ahead, event_untracked, event_not_tcp, event_gap, event_no_credit,
                                        event_bad_checksum, event_expired})) begin
      first_known = cycle;
    end
  end

  // event and beat counts, and the beats against the ingress ten cycles earlier
  int count_packet = 0;
  int count_in_order = 0;
  int count_syn = 0;
  int count_untracked = 0;
  int count_not_tcp = 0;
  int count_no_credit = 0;
  int count_bad_checksum = 0;
  int count_egress = 0;
  int count_client = 0;
  int count_tuser = 0;
  int data_errors = 0;

  always @(negedge clk) begin
    if (cycle >= KNOWN_CYCLE && cycle < cycles + 16) begin
      count_packet += event_packet === 1'b1;
      count_in_order += event_in_order === 1'b1;
      count_syn += event_syn === 1'b1;
      count_untracked += event_untracked === 1'b1;
      count_not_tcp += event_not_tcp === 1'b1;
      count_no_credit += event_no_credit === 1'b1;
      count_bad_checksum += event_bad_checksum === 1'b1;
      count_tuser += egress_tuser === 1'b1;
      if (egress_tvalid === 1'b1) begin
        count_egress++;
        if (cycle < 10 || egress_tdata !== stim_data[cycle - 10] || egress_tkeep !== stim_keep[cycle - 10]
            || egress_tlast !== stim_last[cycle - 10]) begin
          data_errors++;
          $display("fourstate: egress beat in cycle %0d differs from the ingress beat of cycle %0d", cycle, cycle - 10);
        end
      end
      if (client_tvalid === 1'b1) begin
        count_client++;
        if (client_tdata !== egress_tdata || client_tkeep !== egress_tkeep) begin
          data_errors++;
          $display("fourstate: client beat in cycle %0d differs from egress", cycle);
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
      sweep_valid <= stim_sweep[cycle];
      sweep_set <= stim_sweep_set[cycle];
    end else begin
      ingress_tvalid <= 1'b0;
      ingress_tlast <= 1'b0;
      client_credit <= 1'b0;
      sweep_valid <= 1'b0;
    end
  end

  initial begin
    wait (cycles > 0);
    wait (cycle == cycles + 16);
    @(negedge clk);
    $display("fourstate: counts packet=%0d in_order=%0d syn=%0d untracked=%0d not_tcp=%0d no_credit=%0d bad_checksum=%0d egress=%0d client=%0d tuser=%0d",
             count_packet, count_in_order, count_syn, count_untracked, count_not_tcp, count_no_credit,
             count_bad_checksum, count_egress, count_client, count_tuser);
    $display("fourstate: checked cycles %0d to %0d, first known %0d, unknown %0d, last unknown %0d, data errors %0d",
             KNOWN_CYCLE, cycle, first_known, unknown_count, last_unknown_cycle, data_errors);
    $display("fourstate: done");
    $finish;
  end

endmodule
