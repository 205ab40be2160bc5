module fmon_top_ahb
  import fmon_top_bench::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  longint      clk_cycle,
  input  bit          checking,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  request_t pending[$];
  result_t finished[int];
  int next_id = 0;
  longint hclk_cycle = 0;
  int accesses = 0;
  int longest = 0;

  // phases as the master sees them
  bit address_valid = 0;
  request_t address_request;
  bit data_valid = 0;
  request_t data_request;
  int data_cycles = 0;
  bit error_first = 0;
  longint data_address_clk = 0;
  int other_left = 0;
  int idle_left = 0;

  // bus multiplexer: hready follows the slave that owns the data phase
  bit route_ours = 0;
  bit route_value = 1;
  assign hready = route_ours ? hreadyout : route_value;

  bit trace = 0;

  initial begin
    trace = $test$plusargs("ahb_trace");
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = 0;
  end

  function automatic int issue(request_t r);
    r.id = next_id++;
    pending.push_back(r);
    return r.id;
  endfunction

  task automatic await(input int id, output result_t result);
    while (!finished.exists(id))
      @(posedge hclk);
    result = finished[id];
    finished.delete(id);
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data, input expect_t wanted = EXPECT_ZERO);
    result_t result;
    int id = issue(transfer(0, address, 0, wanted));
    await(id, result);
    data = result.rdata;
  endtask

  task automatic read_full(input bit [11:0] address, output result_t result, input expect_t wanted = EXPECT_ZERO);
    int id = issue(transfer(0, address, 0, wanted));
    await(id, result);
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] data, input expect_t wanted = EXPECT_ZERO);
    result_t result;
    int id = issue(transfer(1, address, data, wanted));
    await(id, result);
  endtask

  task automatic drain();
    while (pending.size() > 0 || address_valid || data_valid)
      @(posedge hclk);
  endtask

  function automatic string name(request_t r);
    return $sformatf("%s 0x%03h size %0d", r.write ? "write" : "read", r.address, r.size);
  endfunction

  function automatic void judge(request_t r, result_t result);
    bit good;
    case (r.wanted)
      EXPECT_ZERO: good = !result.error && result.cycles == 1;
      EXPECT_ERROR: good = result.error && result.cycles == 2;
      EXPECT_WAIT: good = !result.error && result.cycles >= 2;
      EXPECT_OKAY: good = !result.error;
      EXPECT_ERROR_LATE: good = result.error;
      default: good = 1;
    endcase
    if (!good)
      fail($sformatf("AHB %s: %s after %0d data-phase cycles, expected %s", name(r), result.error ? "ERROR" : "OKAY",
                     result.cycles, r.wanted.name()));
  endfunction

  function automatic void present(request_t r);
    hsel <= !r.other;
    haddr <= r.address;
    htrans <= 2'b10;
    hwrite <= r.write;
    hsize <= r.size;
  endfunction

  function automatic void present_idle();
    // an idle cycle carries random control lines that the slave must ignore
    hsel <= $urandom_range(1);
    haddr <= 12'($urandom);
    htrans <= 2'b00;
    hwrite <= $urandom_range(1);
    hsize <= 3'($urandom);
  endfunction

  always @(posedge hclk) begin
    bit ours;
    result_t result;
    hclk_cycle++;
    ours = data_valid && !data_request.other;

    // protocol of the cycle that ended
    if (ours) begin
      data_cycles++;
      if (checking) begin
        case ({hreadyout, hresp})
          2'b00: if (error_first) fail($sformatf("AHB %s: wait state inside an ERROR response", name(data_request)));
          2'b01: if (error_first) fail($sformatf("AHB %s: ERROR first cycle repeated", name(data_request)));
          2'b10: if (error_first) fail($sformatf("AHB %s: OKAY after an ERROR first cycle", name(data_request)));
          default: if (!error_first) fail($sformatf("AHB %s: ERROR without its first cycle", name(data_request)));
        endcase
        if (data_cycles >= ACCESS_BOUND && !hreadyout)
          fail($sformatf("AHB %s: no response within %0d cycles of the address phase", name(data_request),
                         ACCESS_BOUND));
      end
      if (!hreadyout && hresp)
        error_first = 1;
    end else if (checking && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail($sformatf("AHB: hreadyout %b hresp %b with no access in its data phase", hreadyout, hresp));
    end
    if (checking && !(ours && !data_request.write) && hrdata !== 32'h0)
      fail($sformatf("AHB: hrdata 0x%08h outside a read's data phase", hrdata));

    if (!hresetn) begin
      if (address_valid) begin
        result = '{default: 0};
        result.abandoned = 1;
        finished[address_request.id] = result;
      end
      if (data_valid) begin
        result = '{default: 0};
        result.abandoned = 1;
        finished[data_request.id] = result;
      end
      address_valid = 0;
      data_valid = 0;
      route_ours <= 0;
      route_value <= 1;
      hsel <= 0;
      htrans <= 2'b00;
    end else if (hready) begin
      // the data phase completes and the address phase moves on
      if (data_valid) begin
        result.rdata = hrdata;
        result.error = data_request.other ? 1'b0 : hresp;
        result.abandoned = 0;
        result.cycles = data_cycles;
        result.address_clk = data_address_clk;
        result.done_clk = clk_cycle;
        if (!data_request.other) begin
          if (trace)
            $display("%0t AHB %s: %s 0x%08h after %0d cycles", $realtime, name(data_request),
                     result.error ? "ERROR" : "OKAY", data_request.write ? data_request.wdata : result.rdata, data_cycles);
          judge(data_request, result);
          accesses++;
          if (data_cycles > longest)
            longest = data_cycles;
        end
        finished[data_request.id] = result;
      end
      data_valid = address_valid;
      data_request = address_request;
      data_cycles = 0;
      error_first = 0;
      data_address_clk = clk_cycle;
      other_left = address_valid && address_request.other ? address_request.other_waits : 0;
      hwdata <= address_valid && address_request.write ? address_request.wdata : $urandom;
      route_ours <= address_valid && !address_request.other;
      route_value <= !(address_valid && address_request.other && address_request.other_waits > 0);

      // next address phase
      address_valid = 0;
      if (idle_left > 0) begin
        idle_left--;
        present_idle();
      end else if (pending.size() > 0 && pending[0].idle_before > 0) begin
        idle_left = pending[0].idle_before - 1;
        pending[0].idle_before = 0;
        present_idle();
      end else if (pending.size() > 0) begin
        address_request = pending.pop_front();
        address_valid = 1;
        present(address_request);
      end else begin
        present_idle();
      end
    end else begin
      // a wait state of the data phase
      if (data_valid && data_request.other) begin
        other_left--;
        route_value <= (other_left <= 0);
      end
    end
  end

endmodule
