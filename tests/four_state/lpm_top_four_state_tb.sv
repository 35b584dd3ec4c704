module lpm_top_four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLOCK_NS = 1.0;
  localparam real RING_NS = 4.0;
  localparam int LATENCY = 15;
  localparam int MAX_EDGES = 4096;
  localparam int MAX_ERRORS = 10;

  // Result status codes
  localparam logic [3:0] STATUS_BUCKET_MISS = 4'b0010;

  // PORTS
  `include "tb/lpm_top_dut.svh"

  wire [3:0] wr_done;
  wire [3:0] tap_enable;

  // functional mode only
  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = 20'd0;

  assign wr_done = {dut.u_slice3.wr_done, dut.u_slice2.wr_done, dut.u_slice1.wr_done, dut.u_slice0.wr_done};
  assign tap_enable = {dut.u_gate3.enable, dut.u_gate2.enable, dut.u_gate1.enable, dut.u_gate0.enable};

  // BOOKKEEPING
  int          errors = 0;
  bit          traffic = 1'b0;
  bit          data_known = 1'b0;
  logic [3:0]  driven [MAX_EDGES];      // request valid sampled at each edge
  logic [8:0]  driven_tag [MAX_EDGES][4];
  int          core_falls [$];          // edge before each pin change
  int          core_rises [$];
  logic [8:0]  next_tag [4];
  int          results [4];
  int          expected [4];
  int          writes_done [4];

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("FOUR STATE FAIL %0.3f ns: %s", $realtime, message);
    end
  endfunction

  `include "tests/four_state/lpm_top_drivers.svh"

  // A request sampled at edge k shows after edge k + 14 unless the core is in reset at an edge in between.
  function automatic bit result_due(input int pipe, input int edge_number);
    int taken;
    taken = edge_number - (LATENCY - 1);
    if (taken < 1 || driven[taken][pipe] !== 1'b1 || core_in_reset(taken)) begin
      return 1'b0;
    end
    for (int later = taken + 1; later <= edge_number; later++) begin
      if (core_in_reset(later)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // CORE SIDE
  // Outputs are checked and the next requests driven at each falling edge. Valid outputs and the tap
  // enables must be known from edge 3 after power-up, and wr_done one edge later behind the registered
  // slice reset. A tap enable must be high in every core reset, because Icarus takes an unknown gated
  // clock for a clock and would otherwise hide a slice that sees no reset edge.
  always @(negedge clk) begin
    int edge_number;
    edge_number = core_edges;
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (edge_number >= 3 && $isunknown(res_valid[pipe])) begin
        fail($sformatf("res%0d_valid is %b after edge %0d", pipe, res_valid[pipe], edge_number));
      end
      if (edge_number >= 4 && $isunknown(wr_done[pipe])) begin
        fail($sformatf("u_slice%0d wr_done is %b after edge %0d", pipe, wr_done[pipe], edge_number));
      end
      if (edge_number >= 3 && core_in_reset(edge_number) && tap_enable[pipe] !== 1'b1) begin
        fail($sformatf("slice %0d clock gate enable is %b in reset after edge %0d", pipe, tap_enable[pipe],
                       edge_number));
      end
      if (edge_number >= 3 && $isunknown(tap_enable[pipe])) begin
        fail($sformatf("slice %0d clock gate enable is %b after edge %0d", pipe, tap_enable[pipe], edge_number));
      end
      if (edge_number >= 3 && res_valid[pipe] !== result_due(pipe, edge_number)) begin
        fail($sformatf("res%0d_valid is %b after edge %0d where %0b is due", pipe, res_valid[pipe], edge_number,
                       result_due(pipe, edge_number)));
      end
      if (res_valid[pipe] === 1'b1 && data_known) begin
        check_result(pipe, edge_number);
      end
      if (res_valid[pipe] === 1'b1) begin
        results[pipe]++;
      end
      if (wr_done[pipe] === 1'b1) begin
        writes_done[pipe]++;
      end
    end

    if (edge_number + 1 < MAX_EDGES) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        req_valid[pipe] = traffic && ($urandom_range(99) < 80);
        req_data[pipe] = {5'd0, 27'($urandom()), $urandom(), $urandom(), $urandom(),
                          $urandom(), $urandom(), $urandom(), $urandom(), 20'($urandom()), 3'd0, next_tag[pipe]};
        driven[edge_number + 1][pipe] = req_valid[pipe];
        driven_tag[edge_number + 1][pipe] = next_tag[pipe];
        if (req_valid[pipe]) begin
          next_tag[pipe]++;
        end
      end
    end else begin
      req_valid = 4'd0;
    end
  end

  // Every request goes to bucket row 0, which is written with its valid bit clear, so each result is a
  // bucket miss whose fields are known.
  task automatic check_result(input int pipe, input int edge_number);
    logic [8:0] tag;
    tag = driven_tag[edge_number - (LATENCY - 1)][pipe];
    if ($isunknown(res_data[pipe])) begin
      fail($sformatf("res%0d_data is %h after edge %0d", pipe, res_data[pipe], edge_number));
    end else if (res_data[pipe][63:55] !== tag || res_data[pipe][54:51] !== STATUS_BUCKET_MISS
                 || res_data[pipe][50:3] !== 48'd0) begin
      fail($sformatf("res%0d_data is %h after edge %0d, tag %0d due", pipe, res_data[pipe], edge_number, tag));
    end
  endtask

  // RING SIDE
  always @(negedge ring_clk) begin
    if (ring_edges >= 3 && $isunknown({ring_out_valid, ring_out_first})) begin
      fail($sformatf("ring_out_valid %b ring_out_first %b after ring edge %0d", ring_out_valid, ring_out_first,
                     ring_edges));
    end
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // SEQUENCE
  initial begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      next_tag[pipe] = 9'd0;
      results[pipe] = 0;
      expected[pipe] = 0;
      writes_done[pipe] = 0;
    end
    for (int edge_number = 0; edge_number < MAX_EDGES; edge_number++) begin
      driven[edge_number] = 4'd0;
    end

    // power-up reset
    wait_cycles(20);
    ring_pin(1'b1);
    core_pin(1'b1);
    wait_cycles(12);

    // tables
    for (int slice = 0; slice < 4; slice++) begin
      write_frame(slice, 4'd12, 8'd0, 128'd0);
      write_frame(slice, 4'd0, 8'd0, 128'd0);
    end
    wait_cycles(20);

    // traffic, then a short core reset in its midst with a write on its way
    data_known = 1'b1;
    traffic = 1'b1;
    wait_cycles(150);
    fork
      write_frame(2, 4'd0, 8'd0, 128'd0);
      begin
        wait_cycles(6);
        core_pin(1'b0);
        wait_cycles(8);
        core_pin(1'b1);
      end
    join
    wait_cycles(150);

    // traffic stops as a long core reset begins, so that only the reset can drain the slices
    traffic = 1'b0;
    core_pin(1'b0);
    wait_cycles(30);
    core_pin(1'b1);
    wait_cycles(20);
    traffic = 1'b1;
    wait_cycles(60);

    // drain
    traffic = 1'b0;
    wait_cycles(2 * LATENCY);
    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int edge_number = 1; edge_number <= core_edges; edge_number++) begin
        expected[pipe] += result_due(pipe, edge_number);
      end
      $display("pipeline %0d: %0d results, %0d due, %0d writes done", pipe, results[pipe], expected[pipe],
               writes_done[pipe]);
      if (results[pipe] != expected[pipe] || results[pipe] == 0) begin
        fail($sformatf("pipeline %0d gave %0d results for %0d due", pipe, results[pipe], expected[pipe]));
      end
      if (writes_done[pipe] < 2) begin
        fail($sformatf("slice %0d completed %0d writes of at least 2", pipe, writes_done[pipe]));
      end
    end
    $display("FIGURE edges %0d", core_edges);
    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(MAX_EDGES * CLOCK_NS);
    fail("watchdog");
    $display("FOUR STATE FAIL %0d errors", errors);
    $finish;
  end

endmodule
