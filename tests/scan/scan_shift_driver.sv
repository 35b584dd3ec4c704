module scan_shift_driver #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 65536;
  localparam real PERIOD_NS = 10.0;

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  int                cycles;
  string             pattern_file;

  // SHIFT CLOCK
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // SHIFT AND RECORD
  // A cycle samples scan_out and then drives scan_in, between the rising edges, so sample k follows
  // k shift edges.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR missing +pattern or +cycles");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR %0d cycles exceed %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      observed[cycle] = scan_out;
      scan_in = pattern[cycle];
      @(negedge clk);
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("CHAIN %0d ", chain);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        $write("%b", observed[cycle][chain]);
      end
      $write("\n");
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
