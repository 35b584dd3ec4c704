module lpm_top_clock_gating_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLOCK_NS = 1.0;
  localparam real RING_NS = 4.0;
  localparam int MAX_EDGES = 8000;
  localparam int MAX_MESSAGES = 40;
  localparam int CHECK_FROM = 3;        // edges 1 and 2 see the unknown power-up state
  localparam int DONE_FROM = 4;         // the slice reset follows the core reset one edge later
  localparam int IDLE_MARGIN = 24;

  // Windows, in edges
  localparam int REQUEST_LAST = 13;
  localparam int WRITE_FIRST = 1;       // before the edge that samples wr_valid
  localparam int WRITE_LAST = 23;
  localparam int WRITE_DONE = 9;
  localparam int RESET_LAST = 18;

  // Kinds of edge set
  localparam int PASSED = 0;
  localparam int DUE = 1;
  localparam int MISSING = 2;
  localparam int EXTRA = 3;

  // PORTS
  `include "tb/lpm_top_dut.svh"

  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = 20'd0;

  // SLICE PINS
  wire [3:0] slice_clock = {dut.u_slice3.clk, dut.u_slice2.clk, dut.u_slice1.clk, dut.u_slice0.clk};
  wire [3:0] slice_reset_n = {dut.u_slice3.rst_n, dut.u_slice2.rst_n, dut.u_slice1.rst_n, dut.u_slice0.rst_n};
  wire [3:0] slice_request = {dut.u_slice3.req_valid, dut.u_slice2.req_valid, dut.u_slice1.req_valid,
                              dut.u_slice0.req_valid};
  wire [3:0] slice_write = {dut.u_slice3.wr_valid, dut.u_slice2.wr_valid, dut.u_slice1.wr_valid,
                            dut.u_slice0.wr_valid};
  wire [3:0] slice_done = {dut.u_slice3.wr_done, dut.u_slice2.wr_done, dut.u_slice1.wr_done, dut.u_slice0.wr_done};

  // BOOKKEEPING
  int         errors = 0;
  bit [3:0]   planned [MAX_EDGES];
  bit [3:0]   requested [MAX_EDGES];    // request valid sampled at each edge
  bit [3:0]   write_sampled [MAX_EDGES];
  byte        passes [MAX_EDGES][4];    // rising edges seen at each slice pin
  int         core_falls [$];           // edge before each change of rst_n
  int         core_rises [$];
  int         ring_resets [$];
  int         held_write [4];
  int         writes_seen [4];
  int         last_write [4];
  string      case_name;
  int         case_first = CHECK_FROM;
  int         cases = 0;
  int         mismatched_cases = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_MESSAGES) begin
      $display("CLOCK GATING FAIL: %s", message);
    end
  endfunction

  `include "tests/four_state/lpm_top_drivers.svh"

  // EXPECTED WINDOWS
  function automatic bit request_taken(input int edge_number, input int pipe);
    return edge_number >= 1 && requested[edge_number][pipe] && !core_in_reset(edge_number);
  endfunction

  function automatic bit window_open(input int edge_number, input int pipe);
    for (int taken = edge_number - REQUEST_LAST; taken < edge_number; taken++) begin
      if (request_taken(taken, pipe)) begin
        return 1'b1;
      end
    end
    for (int sampled = edge_number - WRITE_LAST; sampled <= edge_number + WRITE_FIRST; sampled++) begin
      if (sampled >= 1 && sampled < MAX_EDGES && write_sampled[sampled][pipe]) begin
        return 1'b1;
      end
    end
    for (int index = 0; index < core_falls.size(); index++) begin
      if (edge_number >= core_falls[index] + RESET_FIRST
          && (index >= core_rises.size() || edge_number <= core_rises[index] + RESET_LAST)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit edge_in(input int kind, input int edge_number, input int pipe);
    bit observed;
    bit due;
    observed = passes[edge_number][pipe] != 0;
    due = window_open(edge_number, pipe);
    case (kind)
      PASSED: return observed;
      DUE: return due;
      MISSING: return due && !observed;
      default: return observed && !due;
    endcase
  endfunction

  function automatic string edge_ranges(input int kind, input int pipe, input int first, input int last);
    string text;
    string range;
    int    start;
    bit    member;
    text = "";
    start = -1;
    for (int edge_number = first; edge_number <= last + 1; edge_number++) begin
      member = edge_number <= last && edge_in(kind, edge_number, pipe);
      if (member && start < 0) begin
        start = edge_number;
      end
      if (!member && start >= 0) begin
        if (start == edge_number - 1) begin
          range = $sformatf("%0d", start);
        end else begin
          range = $sformatf("%0d-%0d", start, edge_number - 1);
        end
        if (text == "") begin
          text = range;
        end else begin
          text = {text, ",", range};
        end
        start = -1;
      end
    end
    if (text == "") begin
      text = "none";
    end
    return text;
  endfunction

  function automatic string case_events(input int first, input int last);
    string text;
    int    count;
    text = "requests";
    for (int pipe = 0; pipe < 4; pipe++) begin
      count = 0;
      for (int edge_number = first; edge_number <= last; edge_number++) begin
        count += request_taken(edge_number, pipe);
      end
      text = {text, $sformatf(" %0d", count)};
    end
    for (int edge_number = first; edge_number <= last; edge_number++) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (write_sampled[edge_number][pipe]) begin
          text = {text, $sformatf(", slice %0d write at %0d", pipe, edge_number)};
        end
      end
    end
    for (int index = 0; index < core_falls.size(); index++) begin
      if (core_falls[index] >= first - 1 && core_falls[index] <= last) begin
        text = {text, $sformatf(", rst_n falls after %0d", core_falls[index])};
      end
      if (index < core_rises.size() && core_rises[index] >= first - 1 && core_rises[index] <= last) begin
        text = {text, $sformatf(", rises after %0d", core_rises[index])};
      end
    end
    foreach (ring_resets[index]) begin
      if (ring_resets[index] >= first - 1 && ring_resets[index] <= last) begin
        text = {text, $sformatf(", ring reset after %0d", ring_resets[index])};
      end
    end
    return text;
  endfunction

  // SLICE CLOCK PINS
  // Each rising edge at a slice pin is given the number of the clk edge at the same instant, so an edge
  // between clk edges is a miss of its own.
  function automatic void pin_edge(input int pipe);
    real position;
    int  edge_number;
    position = $realtime / CLOCK_NS + 0.5;
    edge_number = $rtoi(position + 0.5);
    if (position - edge_number > 0.01 || edge_number - position > 0.01) begin
      fail($sformatf("slice %0d clock rises at %0.3f ns, off every clk edge", pipe, $realtime));
    end else if (edge_number < MAX_EDGES) begin
      passes[edge_number][pipe]++;
      if (passes[edge_number][pipe] > 1 && edge_number >= CHECK_FROM) begin
        fail($sformatf("slice %0d clock rises %0d times at edge %0d", pipe, passes[edge_number][pipe], edge_number));
      end
    end
  endfunction

  for (genvar pipe = 0; pipe < 4; pipe++) begin : g_pin
    always @(posedge slice_clock[pipe]) pin_edge(pipe);
  end

  // A passed edge holds its pin high for the high phase of clk, and a stopped clock stays low.
  always @(posedge clk) begin
    #(CLOCK_NS / 4.0);
    if (core_edges >= CHECK_FROM && $isunknown(slice_clock)) begin
      fail($sformatf("slice clocks are %b after edge %0d", slice_clock, core_edges));
    end
  end

  always @(negedge clk) begin
    #(CLOCK_NS / 4.0);
    if (core_edges >= CHECK_FROM && slice_clock !== 4'b0000) begin
      fail($sformatf("slice clocks are %b in the low phase after edge %0d", slice_clock, core_edges));
    end
  end

  // CORE SIDE
  // At each falling edge the slice ports show what the next edge samples. A write is sampled when
  // wr_valid is high, req_valid low and rst_n high, and none is held. The held write gives wr_done in
  // the cycle after edge w + 9, unless a slice reset drops it.
  always @(negedge clk) begin
    int  next;
    bit  done_due;
    next = core_edges + 1;
    for (int pipe = 0; pipe < 4; pipe++) begin
      done_due = held_write[pipe] > 0 && core_edges == held_write[pipe] + WRITE_DONE;
      if (core_edges >= DONE_FROM && slice_done[pipe] !== done_due) begin
        fail($sformatf("u_slice%0d wr_done is %b after edge %0d where %0b is due", pipe, slice_done[pipe], core_edges,
                       done_due));
      end
      if (held_write[pipe] > 0 && core_edges >= held_write[pipe] + WRITE_DONE) begin
        held_write[pipe] = 0;
      end
      if (slice_reset_n[pipe] !== 1'b1) begin
        held_write[pipe] = 0;
      end else if (held_write[pipe] == 0 && slice_write[pipe] === 1'b1 && slice_request[pipe] !== 1'b1
                   && next < MAX_EDGES) begin
        write_sampled[next][pipe] = 1'b1;
        held_write[pipe] = next;
        last_write[pipe] = next;
        writes_seen[pipe]++;
      end
    end

    if (next < MAX_EDGES) begin
      req_valid = planned[next];
      requested[next] = planned[next];
    end else begin
      req_valid = 4'd0;
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      req_data[pipe] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                        $urandom(), 20'($urandom()), 3'd0, 9'(next)};
    end
  end

  // SEQUENCE STEPS
  task automatic wait_until(input int edge_number);
    while (core_edges < edge_number) begin
      @(negedge clk);
    end
  endtask

  task automatic idle(input int edges);
    wait_until(core_edges + edges);
  endtask

  function automatic void request_at(input int pipe, input int edge_number);
    if (edge_number <= core_edges + 1 || edge_number >= MAX_EDGES) begin
      fail($sformatf("request for edge %0d planned after edge %0d", edge_number, core_edges));
    end else begin
      planned[edge_number][pipe] = 1'b1;
    end
  endfunction

  function automatic void plan_traffic(input int pipe, input int first, input int last, input int percent);
    for (int edge_number = first; edge_number <= last; edge_number++) begin
      if ($urandom_range(99) < percent) begin
        request_at(pipe, edge_number);
      end
    end
  endfunction

  task automatic core_pin_after(input int edge_number, input logic value);
    wait_until(edge_number - 1);
    core_pin(value);
    if (core_edges != edge_number) begin
      fail($sformatf("rst_n change planned after edge %0d comes after edge %0d", edge_number, core_edges));
    end
  endtask

  task automatic ring_reset(input int cycles);
    ring_resets.push_back(core_edges);
    ring_pin(1'b0);
    repeat (cycles) @(negedge ring_clk);
    ring_pin(1'b1);
  endtask

  task automatic wait_write(input int slice, input int seen);
    int limit;
    limit = core_edges + 300;
    while (writes_seen[slice] == seen && core_edges < limit) begin
      @(negedge clk);
    end
    if (writes_seen[slice] == seen) begin
      fail($sformatf("no write reached slice %0d by edge %0d", slice, core_edges));
    end
  endtask

  task automatic begin_case(input string name);
    case_name = name;
  endtask

  // The case covers every edge since the last one. Its last edge can be opened by a write sampled at the
  // edge after it, so the check waits for that edge.
  task automatic end_case();
    int    last;
    int    misses;
    string line;
    string missing;
    string extra;
    last = core_edges;
    @(negedge clk);
    misses = 0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      misses += edge_ranges(MISSING, pipe, case_first, last) != "none";
      misses += edge_ranges(EXTRA, pipe, case_first, last) != "none";
    end
    line = $sformatf("case %s, edges %0d-%0d, %s:", case_name, case_first, last, case_events(case_first, last));
    for (int pipe = 0; pipe < 4; pipe++) begin
      line = {line, $sformatf(" slice %0d %s", pipe, edge_ranges(PASSED, pipe, case_first, last))};
      if (pipe < 3) begin
        line = {line, ","};
      end
    end
    if (misses == 0) begin
      $display("%s ok", line);
    end else begin
      $display("%s MISMATCH", line);
      mismatched_cases++;
    end

    for (int pipe = 0; pipe < 4; pipe++) begin
      missing = edge_ranges(MISSING, pipe, case_first, last);
      extra = edge_ranges(EXTRA, pipe, case_first, last);
      if (missing != "none") begin
        fail($sformatf("%s: slice %0d stops edges %s inside its windows %s", case_name, pipe, missing,
                       edge_ranges(DUE, pipe, case_first, last)));
      end
      if (extra != "none") begin
        fail($sformatf("%s: slice %0d passes edges %s outside its windows %s", case_name, pipe, extra,
                       edge_ranges(DUE, pipe, case_first, last)));
      end
    end
    cases++;
    case_first = last + 1;
  endtask

  task automatic end_after_requests();
    wait_until(last_planned() + REQUEST_LAST + IDLE_MARGIN);
    end_case();
  endtask

  function automatic int last_planned();
    for (int edge_number = MAX_EDGES - 1; edge_number > 0; edge_number--) begin
      if (planned[edge_number] != 4'd0) begin
        return edge_number;
      end
    end
    return 0;
  endfunction

  // A write, with requests on one pipeline for the given share of edges around it
  task automatic write_case(input int slice, input logic [3:0] select, input logic [7:0] address, input int pipe,
                            input int percent);
    int seen;
    int first;
    if (percent == 0) begin
      begin_case($sformatf("write slice %0d select %0d row %0d", slice, select, address));
    end else begin
      begin_case($sformatf("write slice %0d select %0d row %0d in traffic of pipeline %0d", slice, select, address,
                           pipe));
      first = core_edges + 5;
      plan_traffic(pipe, first, first + 200, percent);
    end
    seen = writes_seen[slice];
    write_frame(slice, select, address, 128'd0);
    wait_write(slice, seen);
    wait_until(last_write[slice] + WRITE_LAST + IDLE_MARGIN);
    wait_until(last_planned() + REQUEST_LAST + IDLE_MARGIN);
    end_case();
  endtask

  // SEQUENCE
  int start;
  int fall;
  int rise;
  int seen;

  initial begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      held_write[pipe] = 0;
      writes_seen[pipe] = 0;
      last_write[pipe] = 0;
    end
    for (int edge_number = 0; edge_number < MAX_EDGES; edge_number++) begin
      planned[edge_number] = 4'd0;
      requested[edge_number] = 4'd0;
      write_sampled[edge_number] = 4'd0;
      for (int pipe = 0; pipe < 4; pipe++) begin
        passes[edge_number][pipe] = 0;
      end
    end

    // power-up reset, then idle
    begin_case("power-up reset from time 0");
    wait_until(16);
    ring_pin(1'b1);
    core_pin_after(24, 1'b1);
    wait_until(24 + RESET_LAST + IDLE_MARGIN);
    end_case();
    begin_case("idle after reset");
    idle(200);
    end_case();

    // configuration and bucket row 0 of every slice, each write alone
    for (int slice = 0; slice < 4; slice++) begin
      write_case(slice, 4'd12, 8'd0, 0, 0);
      write_case(slice, 4'd0, 8'd0, 0, 0);
    end
    write_case(1, 4'd8, 8'd3, 0, 0);

    // single requests
    for (int pipe = 0; pipe < 4; pipe++) begin
      begin_case($sformatf("single request pipeline %0d", pipe));
      request_at(pipe, core_edges + 5);
      end_after_requests();
    end
    begin_case("single request on every pipeline");
    start = core_edges + 5;
    for (int pipe = 0; pipe < 4; pipe++) begin
      request_at(pipe, start);
    end
    end_after_requests();

    // back-to-back requests
    begin_case("six back-to-back requests pipeline 2");
    start = core_edges + 5;
    for (int edge_number = start; edge_number < start + 6; edge_number++) begin
      request_at(2, edge_number);
    end
    end_after_requests();

    // gaps of 11 to 14 idle edges between two requests
    for (int gap = 11; gap <= 14; gap++) begin
      begin_case($sformatf("gap %0d pipeline %0d", gap, gap - 11));
      start = core_edges + 5;
      request_at(gap - 11, start);
      request_at(gap - 11, start + gap + 1);
      end_after_requests();
    end
    begin_case("gaps 12 and 13 alternating pipeline 3");
    start = core_edges + 5;
    for (int index = 0; index < 4; index++) begin
      request_at(3, start + 27 * index);
      request_at(3, start + 27 * index + 13);
    end
    end_after_requests();

    // traffic on some pipelines while the others idle
    begin_case("traffic pipelines 1 and 3");
    start = core_edges + 5;
    plan_traffic(1, start, start + 300, 30);
    plan_traffic(3, start, start + 300, 6);
    end_after_requests();
    begin_case("traffic every pipeline");
    start = core_edges + 5;
    plan_traffic(0, start, start + 300, 90);
    plan_traffic(1, start, start + 300, 10);
    plan_traffic(2, start, start + 300, 5);
    plan_traffic(3, start, start + 300, 50);
    end_after_requests();

    // writes in traffic
    write_case(2, 4'd0, 8'd1, 2, 50);
    write_case(1, 4'd0, 8'd1, 0, 40);

    // long core reset while idle, and requests at the first edges after it
    begin_case("long core reset, requests at edges 4 to 6 after the rise");
    fall = core_edges + 10;
    rise = fall + 40;
    request_at(0, rise + RESET_SAMPLED + 1);
    request_at(1, rise + RESET_SAMPLED + 2);
    request_at(2, rise + RESET_SAMPLED);
    core_pin_after(fall, 1'b0);
    core_pin_after(rise, 1'b1);
    wait_until(rise + RESET_LAST + IDLE_MARGIN);
    end_case();
    begin_case("idle after long core reset");
    idle(200);
    end_case();

    // one-cycle pulse in traffic, requests around the fall
    begin_case("one-cycle reset pulse in traffic");
    fall = core_edges + 30;
    rise = fall + 1;
    request_at(0, fall - 12);
    request_at(1, fall + 1);
    request_at(2, fall);
    request_at(2, fall + 2);
    request_at(3, rise + RESET_SAMPLED + 1);
    request_at(3, rise + RESET_SAMPLED + 6);
    core_pin_after(fall, 1'b0);
    core_pin_after(rise, 1'b1);
    wait_until(rise + RESET_SAMPLED + 6 + REQUEST_LAST + IDLE_MARGIN);
    end_case();

    // pulse inside one cycle while idle
    begin_case("reset pulse within one cycle");
    fall = core_edges + 10;
    wait_until(fall);
    #(CLOCK_NS * 0.1);
    core_falls.push_back(core_edges);
    rst_n = 1'b0;
    #(CLOCK_NS * 0.2);
    core_rises.push_back(core_edges);
    rst_n = 1'b1;
    wait_until(fall + RESET_LAST + IDLE_MARGIN);
    end_case();

    // long core reset mid-traffic, all four pipelines
    begin_case("long core reset in traffic");
    fall = core_edges + 40;
    rise = fall + 25;
    for (int pipe = 0; pipe < 4; pipe++) begin
      plan_traffic(pipe, fall - 35, rise + 20, 25 * pipe + 10);
    end
    core_pin_after(fall, 1'b0);
    core_pin_after(rise, 1'b1);
    wait_until(rise + 20 + REQUEST_LAST + IDLE_MARGIN);
    end_case();

    // write cut by a core reset and issued again
    begin_case("write to slice 3 cut by a core reset");
    seen = writes_seen[3];
    write_frame(3, 4'd0, 8'd2, 128'd0);
    wait_write(3, seen);
    fall = last_write[3] + 2;
    rise = fall + 30;
    core_pin_after(fall, 1'b0);
    core_pin_after(rise, 1'b1);
    wait_write(3, seen + 1);
    $display("write to slice 3 sampled at %0d, cut by the reset, sampled again at %0d", fall - 2, last_write[3]);
    wait_until(last_write[3] + WRITE_LAST + IDLE_MARGIN);
    end_case();

    // ring resets
    begin_case("ring reset while idle");
    idle(10);
    ring_reset(8);
    idle(100);
    end_case();
    begin_case("ring reset in traffic of pipeline 3");
    start = core_edges + 5;
    plan_traffic(3, start, start + 100, 20);
    idle(40);
    ring_reset(4);
    end_after_requests();
    write_case(0, 4'd0, 8'd3, 0, 0);

    // long idle
    begin_case("long idle");
    idle(400);
    end_case();

    // SUMMARY
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (writes_seen[pipe] < 2) begin
        fail($sformatf("slice %0d sampled %0d writes of at least 2", pipe, writes_seen[pipe]));
      end
    end
    $display("checked edges %0d-%0d of four slices in %0d cases, %0d cases mismatched, %0d misses", CHECK_FROM,
             case_first - 1, cases, mismatched_cases, errors);
    if (errors == 0) begin
      $display("CLOCK GATING PASS");
    end else begin
      $display("CLOCK GATING FAIL: %0d misses", errors);
    end
    $finish(0);
  end

  // WATCHDOG
  initial begin
    #(MAX_EDGES * CLOCK_NS);
    fail($sformatf("watchdog at edge %0d in case %s", core_edges, case_name));
    $display("CLOCK GATING FAIL: %0d misses", errors);
    $finish(0);
  end

endmodule
