`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;
  localparam real PERIOD = 10.0;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];

  // every input but the clocks, scan_enable and scan_in is tied low
  `include "scan_dut.svh"

  always #(PERIOD / 2) clock = ~clock;

  int edges = 0;
  int file;

  always @(posedge clock) begin
    edges <= edges + 1;
  end

  initial begin
    string path;
    if (!$value$plusargs("pattern=%s", path)) begin
      $display("scan: error no +pattern file");
      $finish;
    end
    $readmemh(path, pattern);
    scan_in = pattern[0];
    if (!$value$plusargs("trace=%s", path)) begin
      $display("scan: error no +trace file");
      $finish;
    end
    file = $fopen(path, "w");
  end

  // scan_out after each edge, then the next bit in; line n holds the value after n edges
  always @(negedge clock) begin
    $fdisplay(file, "%0d %b", edges, scan_out);
    if (edges == CYCLES - 1) begin
      $fclose(file);
      $finish;
    end
    scan_in <= pattern[edges];
  end

endmodule
