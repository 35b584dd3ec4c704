--- /dev/null
+++ b/tests/speed_1200/lpm_top_reset_equivalence_tb.sv
@@ -0,0 +1,280 @@
+module lpm_top_reset_equivalence_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam real CLOCK_NS = 0.833;
+  localparam real RING_NS = 4.0;
+  localparam int MAX_EDGES = 40000;
+  localparam int MAX_MESSAGES = 40;
+  localparam int CHECK_FROM = 4;        // the first reset reaches both registers by edge 3
+  localparam int IDLE = 40;             // edges that let every tap gate close
+
+  // PORTS
+  `include "tb/lpm_top_dut.svh"
+
+  logic [19:0] scan_pattern;
+
+  assign scan_in = scan_pattern;
+
+  // SLICE RESETS
+  // The spine's registered reset drives only the tap control now, and each slice holds its own copy.
+  wire [3:0] spine_reset_n = {dut.u_port3.slice_reset_n, dut.u_port2.slice_reset_n, dut.u_port1.slice_reset_n,
+                              dut.u_port0.slice_reset_n};
+  wire [3:0] slice_reset_q = {dut.u_slice3.reset_q, dut.u_slice2.reset_q, dut.u_slice1.reset_q,
+                              dut.u_slice0.reset_q};
+  wire [3:0] tap_enable = {dut.u_tap3.enable, dut.u_tap2.enable, dut.u_tap1.enable, dut.u_tap0.enable};
+  wire       core_reset_n = dut.core_reset_n;
+
+  // BOOKKEEPING
+  int       errors = 0;
+  int       core_falls [$];
+  int       core_rises [$];
+  bit [3:0] planned [MAX_EDGES];
+  int       compared = 0;
+  int       stopped [4];                // edges that the tap gate held back
+  int       stopped_falls [4];          // core_reset_n falls while the gate was closed
+  int       reset_edges [4];            // edges passed with the slice in reset
+  int       scan_events = 0;
+  logic     last_core_reset_n = 1'b1;
+  bit [3:0] gate_was_open;
+
+  function automatic void fail(input string message);
+    errors++;
+    if (errors <= MAX_MESSAGES) begin
+      $display("RESET EQUIVALENCE FAIL: %s", message);
+    end
+  endfunction
+
+  `include "tests/four_state/lpm_top_drivers.svh"
+
+  // COMPARISON
+  // Both registers settle after an edge, so the middle of the low phase sees what the next edge
+  // samples. The slice's copy must equal the spine's in every cycle, with its clock passed or not.
+  always @(negedge clk) begin
+    #(CLOCK_NS / 4.0);
+    if (core_edges >= CHECK_FROM) begin
+      compared++;
+      if (slice_reset_q !== spine_reset_n) begin
+        fail($sformatf("after edge %0d the slices hold reset %b where the spine holds %b (tap enables %b)",
+                       core_edges, slice_reset_q, spine_reset_n, tap_enable));
+      end
+      for (int pipe = 0; pipe < 4; pipe++) begin
+        if (tap_enable[pipe] !== 1'b1) begin
+          stopped[pipe]++;
+        end
+        if (spine_reset_n[pipe] === 1'b0 && tap_enable[pipe] === 1'b1) begin
+          reset_edges[pipe]++;
+        end
+        if (core_reset_n === 1'b0 && last_core_reset_n === 1'b1 && !gate_was_open[pipe]) begin
+          stopped_falls[pipe]++;
+        end
+      end
+    end
+    last_core_reset_n = core_reset_n;
+  end
+
+  // The gate's enable before core_reset_n falls tells whether the fall met a stopped slice clock.
+  always @(posedge clk) begin
+    gate_was_open = tap_enable;
+  end
+
+  // REQUESTS
+  always @(negedge clk) begin
+    int next;
+    next = core_edges + 1;
+    req_valid = next < MAX_EDGES ? planned[next] : 4'd0;
+    for (int pipe = 0; pipe < 4; pipe++) begin
+      req_data[pipe] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
+                        $urandom(), 20'($urandom()), 3'($urandom()), 9'(next)};
+    end
+  end
+
+  function automatic void plan_traffic(input int pipe, input int first, input int last, input int percent);
+    for (int edge_number = first; edge_number <= last && edge_number < MAX_EDGES; edge_number++) begin
+      if ($urandom_range(99) < percent) begin
+        planned[edge_number][pipe] = 1'b1;
+      end
+    end
+  endfunction
+
+  task automatic wait_until(input int edge_number);
+    while (core_edges < edge_number) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // The pin changes a quarter period after the falling edge before the given edge.
+  task automatic core_reset(input int fall, input int cycles);
+    wait_until(fall - 1);
+    core_pin(1'b0);
+    wait_until(fall + cycles - 1);
+    core_pin(1'b1);
+  endtask
+
+  // SCAN PINS
+  // In functional mode each chain is two registers from pin to pin in the RTL, scan_in_q and scan_out_q,
+  // with the slice chains tied low until they are stitched. Chain 19 is on ring_clk.
+  logic [19:0] scan_in_core [3];
+  logic [19:0] scan_in_ring [3];
+
+  always @(posedge clk) begin
+    scan_in_core[2] <= scan_in_core[1];
+    scan_in_core[1] <= scan_in_core[0];
+    scan_in_core[0] <= scan_in;
+  end
+
+  always @(posedge ring_clk) begin
+    scan_in_ring[2] <= scan_in_ring[1];
+    scan_in_ring[1] <= scan_in_ring[0];
+    scan_in_ring[0] <= scan_in;
+  end
+
+  always @(negedge clk) begin
+    if (core_edges >= CHECK_FROM) begin
+      if (scan_out[15:0] !== 16'd0) begin
+        fail($sformatf("slice scan outputs %h after edge %0d, tied low in the RTL", scan_out[15:0], core_edges));
+      end
+      if (scan_out[18:16] !== scan_in_core[1][18:16]) begin
+        fail($sformatf("scan_out[18:16] is %b after edge %0d where scan_in[18:16] two edges before was %b",
+                       scan_out[18:16], core_edges, scan_in_core[1][18:16]));
+      end
+      scan_events += scan_out[18:16] != 3'd0;
+    end
+  end
+
+  always @(negedge ring_clk) begin
+    if (ring_edges >= CHECK_FROM && scan_out[19] !== scan_in_ring[1][19]) begin
+      fail($sformatf("scan_out[19] is %b after ring edge %0d where scan_in[19] two ring edges before was %b",
+                     scan_out[19], ring_edges, scan_in_ring[1][19]));
+    end
+  end
+
+  // The pattern changes clear of both clocks' rising edges.
+  always @(negedge clk) begin
+    #(CLOCK_NS / 8.0);
+    scan_pattern[18:0] = 19'($urandom());
+  end
+
+  always @(negedge ring_clk) begin
+    #(RING_NS / 8.0);
+    scan_pattern[19] = 1'($urandom());
+  end
+
+  // SEQUENCE
+  int start;
+  int seed;
+
+  initial begin
+    if (!$value$plusargs("seed=%d", seed)) begin
+      seed = 1;
+    end
+    void'($urandom(seed));
+    scan_pattern = '0;
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    gate_was_open = 4'b1111;
+    for (int pipe = 0; pipe < 4; pipe++) begin
+      stopped[pipe] = 0;
+      stopped_falls[pipe] = 0;
+      reset_edges[pipe] = 0;
+    end
+    for (int edge_number = 0; edge_number < MAX_EDGES; edge_number++) begin
+      planned[edge_number] = 4'd0;
+    end
+
+    // power-up reset, then every gate closes
+    wait_until(16);
+    ring_pin(1'b1);
+    core_pin(1'b1);
+    wait_until(core_edges + IDLE);
+
+    // long reset while idle, requests from the first edge that takes them
+    core_reset(core_edges + 5, 30);
+    plan_traffic(0, core_edges + 4, core_edges + 60, 100);
+    plan_traffic(2, core_edges + 6, core_edges + 60, 40);
+    wait_until(core_edges + 60 + IDLE);
+
+    // reset in traffic on pipelines 0 and 1, pipeline 3 idle
+    start = core_edges + 5;
+    plan_traffic(0, start, start + 200, 100);
+    plan_traffic(1, start, start + 200, 50);
+    plan_traffic(2, start + 90, start + 200, 20);
+    core_reset(start + 60, 4);
+    core_reset(start + 120, 1);
+    wait_until(start + 200 + IDLE);
+
+    // one-cycle pulse at the edge where a slice's count runs out
+    for (int offset = 10; offset <= 16; offset++) begin
+      start = core_edges + 5;
+      planned[start][offset % 4] = 1'b1;
+      core_reset(start + offset, 1);
+      wait_until(core_edges + IDLE);
+    end
+
+    // writes through the ring, with a reset while one is held
+    write_frame(1, 4'd12, 8'd0, 128'd0);
+    write_frame(3, 4'd0, 8'd2, 128'd5);
+    fork
+      write_frame(2, 4'd0, 8'd1, 128'd7);
+      begin
+        wait_until(core_edges + 30);
+        core_reset(core_edges + 2, 3);
+      end
+    join
+    wait_until(core_edges + IDLE);
+
+    // test mode takes the pin through the bypass, and requests are not taken
+    test_mode = 1'b1;
+    wait_until(core_edges + IDLE);
+    core_reset(core_edges + 5, 6);
+    wait_until(core_edges + IDLE);
+    test_mode = 1'b0;
+    wait_until(core_edges + IDLE);
+
+    // scan_en opens every gate
+    scan_en = 1'b1;
+    wait_until(core_edges + 20);
+    core_reset(core_edges + 5, 3);
+    wait_until(core_edges + 20);
+    scan_en = 1'b0;
+    wait_until(core_edges + IDLE);
+
+    // random traffic and resets
+    for (int round = 0; round < 60; round++) begin
+      start = core_edges + 5;
+      for (int pipe = 0; pipe < 4; pipe++) begin
+        if ($urandom_range(2) != 0) begin
+          plan_traffic(pipe, start + $urandom_range(40), start + $urandom_range(60, 200), $urandom_range(1, 100));
+        end
+      end
+      core_reset(start + $urandom_range(10, 230), $urandom_range(1, 20));
+      wait_until(core_edges + $urandom_range(0, 2) * IDLE);
+    end
+    wait_until(core_edges + IDLE);
+
+    // VERDICT
+    $display("compared %0d cycles on four slices; scan outputs of chains 16 to 18 high in %0d cycles", compared,
+             scan_events);
+    for (int pipe = 0; pipe < 4; pipe++) begin
+      $display("slice %0d: %0d edges stopped, %0d edges passed in reset, %0d core reset falls with the clock stopped",
+               pipe, stopped[pipe], reset_edges[pipe], stopped_falls[pipe]);
+      if (stopped[pipe] == 0 || reset_edges[pipe] == 0 || stopped_falls[pipe] == 0) begin
+        fail($sformatf("slice %0d never met a reset with its clock stopped", pipe));
+      end
+    end
+    if (errors == 0) begin
+      $display("RESET EQUIVALENCE PASS");
+    end else begin
+      $display("RESET EQUIVALENCE FAIL: %0d mismatches", errors);
+    end
+    $finish(0);
+  end
+
+  // WATCHDOG
+  initial begin
+    #(CLOCK_NS * (MAX_EDGES - 100));
+    $display("RESET EQUIVALENCE FAIL: watchdog at edge %0d", core_edges);
+    $finish(0);
+  end
+
+endmodule
--- /dev/null
+++ b/tests/speed_1200/lpm_top_scan_pipeline_tb.sv
@@ -0,0 +1,155 @@
+module lpm_top_scan_pipeline_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam real RING_NS = 4.0;
+  localparam int CORE_EDGES = 600;
+  localparam int CHECK_FROM = 3;        // two edges fill the pipeline registers
+  localparam int MAX_ERRORS = 8;
+
+  // PORTS
+  `include "tb/lpm_top_dut.svh"
+
+  real period_ns = 0.833;
+  int  seed = 1;
+  int  errors = 0;
+  int  core_edges = 0;
+  int  ring_edges = 0;
+  int  toggles [20];
+
+  function automatic void fail(input string message);
+    errors++;
+    if (errors <= MAX_ERRORS) begin
+      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
+    end
+  endfunction
+
+  // CLOCKS
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    clk = 1'b0;
+    forever #(period_ns / 2.0) clk = ~clk;
+  end
+
+  initial begin
+    ring_clk = 1'b0;
+    #(RING_NS * 0.37);
+    forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
+  end
+
+  always @(posedge clk) core_edges++;
+
+  always @(posedge ring_clk) ring_edges++;
+
+  // QUIET PORTS
+  // Functional mode with no requests and no frames. The scan pipeline registers have neither reset
+  // nor enable, so they pass the pins in and out of reset alike.
+  initial begin
+    rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    req_valid = 4'd0;
+    for (int pipe = 0; pipe < 4; pipe++) begin
+      req_data[pipe] = '0;
+    end
+    ring_in_valid = 1'b0;
+    ring_in_first = 1'b0;
+    ring_in_data = '0;
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    scan_in = '0;
+    for (int chain = 0; chain < 20; chain++) begin
+      toggles[chain] = 0;
+    end
+  end
+
+  // SCAN INPUTS
+  // Each domain's bits change a quarter period after its falling edge, clear of both rising edges.
+  always @(negedge clk) begin
+    #(period_ns / 4.0);
+    scan_in[18:0] = 19'($urandom());
+  end
+
+  always @(negedge ring_clk) begin
+    #(RING_NS / 4.0);
+    scan_in[19] = 1'($urandom());
+  end
+
+  // EXPECTED OUTPUTS
+  // Chains 16 to 18 leave two clk edges after they enter and chain 19 two ring_clk edges after. The
+  // slice chains are tied low inside the slice until they are stitched.
+  logic [18:0] core_sampled [2];
+  logic        ring_sampled [2];
+
+  always @(posedge clk) begin
+    core_sampled[1] <= core_sampled[0];
+    core_sampled[0] <= scan_in[18:0];
+  end
+
+  always @(posedge ring_clk) begin
+    ring_sampled[1] <= ring_sampled[0];
+    ring_sampled[0] <= scan_in[19];
+  end
+
+  always @(negedge clk) begin
+    if (core_edges >= CHECK_FROM) begin
+      if (scan_out[15:0] !== 16'd0) begin
+        fail($sformatf("scan_out[15:0] is %h after edge %0d, where the slice chains give 0", scan_out[15:0],
+                       core_edges));
+      end
+      for (int chain = 16; chain < 19; chain++) begin
+        if (scan_out[chain] !== core_sampled[1][chain]) begin
+          fail($sformatf("scan_out[%0d] is %b after edge %0d, where scan_in[%0d] two edges before was %b", chain,
+                         scan_out[chain], core_edges, chain, core_sampled[1][chain]));
+        end
+        toggles[chain] += scan_out[chain] === 1'b1;
+      end
+    end
+  end
+
+  always @(negedge ring_clk) begin
+    if (ring_edges >= CHECK_FROM) begin
+      if (scan_out[19] !== ring_sampled[1]) begin
+        fail($sformatf("scan_out[19] is %b after ring edge %0d, where scan_in[19] two ring edges before was %b",
+                       scan_out[19], ring_edges, ring_sampled[1]));
+      end
+      toggles[19] += scan_out[19] === 1'b1;
+    end
+  end
+
+  // SEQUENCE
+  initial begin
+    repeat (20) @(negedge clk);
+    rst_n = 1'b1;
+    ring_rst_n = 1'b1;
+    repeat (CORE_EDGES / 2) @(negedge clk);
+    rst_n = 1'b0;
+    repeat (20) @(negedge clk);
+    rst_n = 1'b1;
+    while (core_edges < CORE_EDGES) begin
+      @(negedge clk);
+    end
+    for (int chain = 16; chain < 20; chain++) begin
+      if (toggles[chain] == 0) begin
+        fail($sformatf("scan_out[%0d] never high", chain));
+      end
+    end
+    $display("scan outputs high: chain 16 %0d, 17 %0d, 18 %0d, 19 %0d cycles", toggles[16], toggles[17],
+             toggles[18], toggles[19]);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL: %0d errors", errors);
+    end
+    $finish;
+  end
+
+  // WATCHDOG
+  initial begin
+    #(period_ns * CORE_EDGES * 4.0);
+    $display("BENCH FAIL: watchdog");
+    $finish;
+  end
+
+endmodule
--- /dev/null
+++ b/tests/speed_1200/reset_faults
@@ -0,0 +1,2 @@
+gate_closed_at_reset rtl/lpm_tap_control.sv s/count != 4'd0 || !core_reset_n || !slice_reset_n;/count != 4'd0 || !slice_reset_n;/ # the gate opens only once the spine's copy is low, one edge after core_reset_n
+slice_reset_from_spine rtl/lpm_top.sv 0,/\.rst_n(core_reset_n)/s//.rst_n(slice_reset_n[0])/ # slice 0 registers the spine's copy again, one edge late
