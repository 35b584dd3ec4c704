module lpm_write_keep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int LATENCY = 15;
  localparam int POINT_EDGES = 100;             // latest point after a trailer, or after the core leaves reset
  localparam int FREE_GAP = 64;
  localparam int LATE_RESULTS = 4;              // results after a deadline before a write is settled
  localparam int SETTLE_EDGES = 2000;
  localparam int ATTEMPTS = 50;
  localparam int KINDS = 8;
  localparam int STAGES = 4;
  localparam int MAX_ERRORS = 12;
  localparam int NEVER = 1 << 30;
  localparam real RING_NS = 4.0;
  localparam real EDGE_MARGIN = 0.05;           // least distance of a planned ring edge from a clk edge
  localparam real HELD = 1.0e12;                // release time of a trailer not yet placed

  // table contents
  localparam logic [3:0] SELECT_BUCKET = 4'd0;
  localparam logic [3:0] SELECT_CONFIG = 4'd12;
  localparam int KEY_BANKS = 4;
  localparam logic [7:0] KEY_ROW = 8'd7;
  localparam logic [3:0] BUCKET_MISS = 4'b0010;
  localparam logic [3:0] BELOW_FIRST = 4'b0100;
  localparam logic [127:0] ZERO_ENTRY = {119'd0, 1'b1, KEY_ROW};
  localparam logic [2:0] ZERO_SLOT = 3'd6;      // H[2:0] of the all-zero message

  // reset orders, each with its own bucket
  localparam int RING_THEN_CORE = 0;
  localparam int STOPPED_RING = 1;
  localparam int CORE_THEN_RING = 2;
  localparam int RING_ALONE = 3;
  localparam int CORE_ALONE = 4;
  localparam int TWO_RINGS = 5;
  localparam int TWO_CORES = 6;
  localparam int OVERLAP = 7;
  localparam int ZERO_KIND = RING_THEN_CORE;    // the bucket that the all-zero request reads

  // directed cases
  localparam int RUNNING_RING_CORE = 0;
  localparam int STOPPED_RING_ONLY = 1;
  localparam int STOPPED_CORE_RING = 2;
  localparam int DIRECTED_CASES = 3;

  // where the write stands at the first reset
  localparam int CROSSING = 0;
  localparam int WAITING = 1;
  localparam int ISSUED = 2;
  localparam int DONE = 3;

  // reset pins
  localparam int NO_PIN = 0;
  localparam int RING_PIN = 1;
  localparam int CORE_PIN = 2;

  // PORTS
  `include "tb/lpm_top_dut.svh"

  int errors = 0;
  real period_ns = 1.0;
  bit clock_running = 1'b1;
  bit judging = 1'b0;
  int edges = 0;

  function automatic void finish_run();
    if (errors > 0)
      $display("BENCH FAIL %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic logic [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [31:0] flow_hash(logic [275:0] message);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int position = 275; position >= 0; position--)
      if (state[31] ^ message[position])
        state = {state[30:0], 1'b0} ^ 32'h04C1_1DB7;
      else
        state = {state[30:0], 1'b0};
    return state;
  endfunction

  function automatic logic [7:0] bucket_row(int kind);
    return 8'(16 * kind);
  endfunction

  function automatic string instance_name(int kind, int stage);
    string order;
    string point;
    case (kind)
      RING_THEN_CORE: order = "ring then core";
      STOPPED_RING: order = "ring with clk stopped";
      CORE_THEN_RING: order = "core then ring";
      RING_ALONE: order = "ring alone";
      CORE_ALONE: order = "core alone";
      TWO_RINGS: order = "two rings";
      TWO_CORES: order = "two cores";
      default: order = "overlapping";
    endcase
    if (kind == STOPPED_RING)
      case (stage)
        CROSSING: point = "clk back after the reset";
        WAITING: point = "clk back long after the reset";
        ISSUED: point = "clk back as the reset ends";
        default: point = "clk back during the reset";
      endcase
    else
      case (stage)
        CROSSING: point = "write crossing";
        WAITING: point = "write waiting";
        ISSUED: point = "write issued";
        default: point = "write done";
      endcase
    return {order, ", ", point};
  endfunction

  real last_clk_rise = 0.0;

  always @(posedge clk) begin
    edges <= edges + 1;
    last_clk_rise = $realtime;
  end

  // WATCHED BUCKETS
  // A bucket without an open write must show its settled status. With a write open, requests up to the
  // trailer see the old status, requests after the deadline the new one, and between core resets the
  // new status is never followed by the old one.
  logic [3:0] settled [KINDS];
  bit watch_open [KINDS];
  logic [3:0] watch_old [KINDS];
  logic [3:0] watch_new [KINDS];
  int old_until [KINDS];
  int deadline [KINDS];
  bit held [KINDS];                             // a core reset came before the deadline
  bit may_lose [KINDS];                         // overlapping resets may drop the write
  int newest_new [KINDS];                       // latest request with the new status since a core reset
  int first_new [KINDS];
  int late_results [KINDS];
  bit reported [KINDS];
  bit suspect [KINDS];                          // the last write to the bucket failed, so its entry is unknown
  logic [3:0] last_status [KINDS];
  string watch_name [KINDS];

  function automatic void watch_fail(int kind, string message);
    if (reported[kind])
      return;
    reported[kind] = 1'b1;
    fail({watch_name[kind], ": ", message});
  endfunction

  function automatic void open_watch(int kind, logic [3:0] new_status, string name, bit relaxed);
    watch_open[kind] = 1'b1;
    watch_old[kind] = settled[kind];
    watch_new[kind] = new_status;
    old_until[kind] = relaxed ? -1 : NEVER;
    deadline[kind] = NEVER;
    held[kind] = 1'b0;
    may_lose[kind] = 1'b0;
    newest_new[kind] = -1;
    first_new[kind] = -1;
    late_results[kind] = 0;
    reported[kind] = 1'b0;
    watch_name[kind] = name;
  endfunction

  // A core reset that came before the frame returned has already set the deadline, or holds it.
  function automatic void note_accepted(int kind, int trailer_at);
    if (old_until[kind] >= 0)
      old_until[kind] = trailer_at;
    if (held[kind])
      return;
    if (deadline[kind] == NEVER || deadline[kind] < trailer_at + POINT_EDGES)
      deadline[kind] = trailer_at + POINT_EDGES;
  endfunction

  function automatic void settle_watch(int kind);
    watch_open[kind] = 1'b0;
    settled[kind] = watch_new[kind];
    suspect[kind] = reported[kind];
  endfunction

  // CORE RESETS
  int core_falls [$];
  int core_rises [$];
  string reset_log = "";

  function automatic void note_core_fall();
    core_falls.push_back(edges);
    core_rises.push_back(NEVER);
    for (int kind = 0; kind < KINDS; kind++) begin
      newest_new[kind] = -1;
      if (watch_open[kind] && deadline[kind] >= edges) begin
        held[kind] = 1'b1;
        deadline[kind] = NEVER;
      end
    end
  endfunction

  function automatic void note_core_rise();
    core_rises[core_rises.size() - 1] = edges;
    for (int kind = 0; kind < KINDS; kind++)
      if (held[kind]) begin
        held[kind] = 1'b0;
        if (!may_lose[kind])
          deadline[kind] = edges + 4 + POINT_EDGES;
      end
  endfunction

  // 0: no result, 1: a result, 2: either. A result due in the cycle after edge 2 of a reset may be cut.
  function automatic int result_rule(int sample_edge);
    int rule;
    rule = 1;
    for (int index = 0; index < core_falls.size(); index++) begin
      if (sample_edge + LATENCY - 1 >= core_falls[index] + 3 && sample_edge <= core_rises[index] + 4)
        return 0;
      if (sample_edge + LATENCY - 1 == core_falls[index] + 2)
        rule = 2;
    end
    return rule;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count)
      @(negedge ring_clk);
  endtask

  // Both pins change a quarter period after a falling edge of their own clock, clear of every edge of
  // either clock because ring_clk runs at a phase of 0.6 to 0.9 of a core period.
  task automatic set_core_pin(input logic level);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = level;
    if (level) begin
      note_core_rise();
      reset_log = {reset_log, $sformatf(" core up %0d", edges)};
    end else begin
      note_core_fall();
      reset_log = {reset_log, $sformatf(" core down %0d", edges)};
    end
  endtask

  int ring_edges_up = 0;                        // ring_clk edges since ring_rst_n rose
  int pulled_pin = NO_PIN;                      // pin that the next trailer pulls low
  int pull_delay = 0;                           // clk cycles from the trailer to that pin

  always @(posedge ring_clk)
    if (ring_rst_n !== 1'b1)
      ring_edges_up = 0;
    else
      ring_edges_up++;

  task automatic set_ring_pin(input logic level);
    @(negedge ring_clk);
    #(RING_NS / 4.0);
    ring_rst_n = level;
    if (level)
      reset_log = {reset_log, $sformatf(" ring up %0d", edges)};
    else
      reset_log = {reset_log, $sformatf(" ring down %0d", edges)};
  endtask

  // With no delay the ring pin falls just before the edge that samples the trailer, which still returns
  // its status, and the core pin falls in the first core cycle after that edge.
  task automatic pull_at_trailer();
    int pin;
    int delay;
    pin = pulled_pin;
    delay = pull_delay;
    pulled_pin = NO_PIN;
    if (pin == RING_PIN && delay == 0) begin
      #(RING_NS / 4.0);
      ring_rst_n = 1'b0;
      reset_log = {reset_log, $sformatf(" ring down %0d", edges)};
      return;
    end

    @(posedge ring_clk);
    wait_cycles(delay);
    if (pin == RING_PIN)
      set_ring_pin(1'b0);
    else
      set_core_pin(1'b0);
  endtask

  // A pin that the trailer has pulled low is only released.
  task automatic core_reset(input int width);
    if (rst_n === 1'b1)
      set_core_pin(1'b0);
    wait_cycles(width - 1);
    set_core_pin(1'b1);
  endtask

  task automatic ring_reset(input int width);
    if (ring_rst_n === 1'b1)
      set_ring_pin(1'b0);
    wait_ring(width - 1);
    set_ring_pin(1'b1);
  endtask

  // TRAFFIC
  typedef struct packed {
    int sample_edge;
    int kind;
    logic [8:0] tag;
    logic [2:0] slot;
  } request_record;

  request_record in_flight [$];
  bit traffic_on = 1'b0;
  bit directed = 1'b0;                          // all-zero requests for the directed cases
  int active_kind = 0;
  int next_free = 0;
  int gap_after_free = FREE_GAP;
  logic [8:0] next_tag = 9'd0;
  int requests_sent = 0;
  int results_checked = 0;

  // Half of the requests go to the bucket under test, the rest to any bucket.
  function automatic void drive_request();
    int edge_number;
    int kind;
    logic [127:0] destination;
    logic [287:0] request;
    request_record record;
    if (directed) begin
      drive_directed();
      return;
    end

    edge_number = edges + 1;
    if (!traffic_on || edge_number >= next_free) begin
      if (traffic_on) begin
        next_free = edge_number + gap_after_free;
        gap_after_free = FREE_GAP;
      end
      req_valid[0] = 1'b0;
      req_data[0] = {random128(), random128(), 32'($urandom)};
      return;
    end

    kind = ($urandom % 2 == 0) ? active_kind : int'($urandom % KINDS);
    destination = random128();
    destination[0] = kind[0];
    if (&destination[127:64])
      destination[64] = 1'b0;
    request = {destination, random128(), 20'($urandom), 3'(kind >> 1), next_tag};
    record.sample_edge = edge_number;
    record.kind = kind;
    record.tag = next_tag;
    record.slot = 3'(flow_hash(request[287:12]));
    in_flight.push_back(record);
    req_valid[0] = 1'b1;
    req_data[0] = request;
    next_tag = next_tag + 9'd1;
    requests_sent++;
  endfunction

  function automatic void check_value(request_record record, logic [63:0] observed);
    int kind;
    int sample_edge;
    logic [3:0] status;
    kind = record.kind;
    sample_edge = record.sample_edge;
    status = observed[54:51];
    results_checked++;
    if (observed[63:55] !== record.tag || observed[2:0] !== record.slot || observed[50:3] !== 48'd0) begin
      fail($sformatf("request at edge %0d: result %h, expected tag %h, slot %0d and zero fields", sample_edge,
                     observed, record.tag, record.slot));
      return;
    end
    last_status[kind] = status;

    if (!watch_open[kind]) begin
      if (status !== settled[kind])
        watch_fail(kind, $sformatf("status %b at edge %0d, expected %b with no write open", status, sample_edge,
                                   settled[kind]));
      return;
    end
    if (status !== watch_old[kind] && status !== watch_new[kind]) begin
      watch_fail(kind, $sformatf("status %b at edge %0d, neither old %b nor new %b", status, sample_edge,
                                 watch_old[kind], watch_new[kind]));
      return;
    end

    if (sample_edge > deadline[kind])
      late_results[kind]++;
    if (status === watch_new[kind]) begin
      if (sample_edge <= old_until[kind])
        watch_fail(kind, $sformatf("new entry at edge %0d, before the trailer after edge %0d", sample_edge,
                                   old_until[kind]));
      if (first_new[kind] < 0)
        first_new[kind] = sample_edge;
      newest_new[kind] = sample_edge;
    end else if (sample_edge > deadline[kind])
      watch_fail(kind, $sformatf("old entry at edge %0d, new one due after edge %0d", sample_edge, deadline[kind]));
    else if (newest_new[kind] >= 0)
      watch_fail(kind, $sformatf("old entry at edge %0d after the new one at edge %0d", sample_edge,
                                 newest_new[kind]));
  endfunction

  function automatic void check_results();
    request_record record;
    bit due;
    for (int pipe = 1; pipe < 4; pipe++)
      if (res_valid[pipe] !== 1'b0)
        fail($sformatf("pipeline %0d: res_valid is %b with no request", pipe, res_valid[pipe]));

    due = in_flight.size() > 0 && in_flight[0].sample_edge + LATENCY - 1 <= edges;
    if (due)
      record = in_flight.pop_front();
    if (res_valid[0] === 1'b1) begin
      if (!due)
        fail($sformatf("pipeline 0: result %h after edge %0d with no request", res_data[0], edges));
      else if (result_rule(record.sample_edge) == 0)
        fail($sformatf("pipeline 0: result for the request at edge %0d, which a core reset drops",
                       record.sample_edge));
      else
        check_value(record, res_data[0]);
    end else if (res_valid[0] === 1'b0) begin
      if (due && result_rule(record.sample_edge) == 1)
        fail($sformatf("pipeline 0: no result for the request at edge %0d", record.sample_edge));
    end else
      fail($sformatf("pipeline 0: res_valid is %b after edge %0d", res_valid[0], edges));
  endfunction

  always @(negedge clk)
    if (judging) begin
      check_results();
      drive_request();
    end

  // RING
  logic [33:0] ring_queue [$];                  // {trailer, first, data}
  bit ring_gaps = 1'b0;                         // idle cycles between the words of a frame
  bit trailer_on_input = 1'b0;
  int trailer_edge = -1;
  int trailer_gap = FREE_GAP;                   // from the free edge at a trailer to the next one
  logic [31:0] returning [6];
  int returning_words = 0;
  logic [31:0] returned_frame [6];
  int frames_returned = 0;
  int frames_short = 0;
  int last_attempts = 0;
  real trailer_not_before = 0.0;                // a held trailer waits for its planned ring edge
  real last_ring_rise = 0.0;
  event trailer_taken;

  function automatic void watch_ring_output();
    if (!judging || ring_out_valid === 1'b0)
      return;
    if (ring_out_valid !== 1'b1 || ring_out_first === 1'bx || ring_out_first === 1'bz) begin
      fail($sformatf("ring_out_valid %b, ring_out_first %b", ring_out_valid, ring_out_first));
      return;
    end
    if (ring_out_first) begin
      if (returning_words > 0)
        frames_short++;
      returning[0] = ring_out_data;
      returning_words = 1;
    end else if (returning_words > 0) begin
      returning[returning_words] = ring_out_data;
      returning_words++;
      if (returning_words == 6) begin
        returned_frame = returning;
        frames_returned++;
        returning_words = 0;
      end
    end
  endfunction

  // A free edge is placed at each trailer, so that trailer_gap sets how long an accepted write waits.
  always @(negedge ring_clk) begin
    logic [33:0] word;
    watch_ring_output();
    if (ring_queue.size() > 0 && !(ring_queue[0][33] && $realtime < trailer_not_before - EDGE_MARGIN) &&
        !(ring_gaps && $urandom % 4 == 0)) begin
      word = ring_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_in_first = word[32];
      ring_in_data = word[31:0];
      trailer_on_input = word[33];
      if (word[33]) begin
        if (next_free > edges + 2)
          next_free = edges + 2;
        gap_after_free = trailer_gap;
        if (pulled_pin != NO_PIN)
          fork
            pull_at_trailer();
          join_none
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_first = 1'b0;
      ring_in_data = $urandom;
      trailer_on_input = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    last_ring_rise = $realtime;
    if (trailer_on_input) begin
      trailer_edge = edges;
      -> trailer_taken;
    end
  end

  // Sends one frame to slice 0 and sends it again while it returns busy.
  task automatic ring_write(input logic [3:0] select, input logic [7:0] row, input logic [127:0] data,
                            input int attempts, output bit accepted, output int trailer_at);
    logic [31:0] sent [6];
    int returned_before;
    int short_before;
    int waited;
    sent[0] = {1'b0, 4'd0, 2'd0, select, row, 13'($urandom)};
    for (int index = 0; index < 4; index++)
      sent[index + 1] = data[32 * index +: 32];
    sent[5] = {30'($urandom), 2'b00};
    accepted = 1'b0;
    trailer_at = -1;
    for (int attempt = 1; attempt <= attempts; attempt++) begin
      while (ring_edges_up < 4)
        @(negedge ring_clk);
      last_attempts = attempt;
      returned_before = frames_returned;
      short_before = frames_short;
      for (int index = 0; index < 6; index++)
        ring_queue.push_back({index == 5, index == 0, sent[index]});
      waited = 0;
      while (frames_returned == returned_before && frames_short == short_before && waited < 60) begin
        @(negedge ring_clk);
        waited++;
      end
      if (frames_short != short_before) begin
        fail($sformatf("select %0d row %0d: the frame came back short", select, row));
        return;
      end
      if (frames_returned == returned_before) begin
        fail($sformatf("select %0d row %0d: the frame never came back", select, row));
        return;
      end

      if (returned_frame[0] !== {1'b1, sent[0][30:0]})
        fail($sformatf("select %0d row %0d: header %h came back as %h", select, row, sent[0], returned_frame[0]));
      for (int index = 1; index < 5; index++)
        if (returned_frame[index] !== sent[index])
          fail($sformatf("select %0d row %0d: word %0d %h came back as %h", select, row, index, sent[index],
                         returned_frame[index]));
      if (returned_frame[5][31:2] !== sent[5][31:2])
        fail($sformatf("select %0d row %0d: trailer %h came back as %h", select, row, sent[5], returned_frame[5]));

      if (returned_frame[5][1:0] === 2'b01) begin
        accepted = 1'b1;
        trailer_at = trailer_edge;
        return;
      end
      if (returned_frame[5][1:0] !== 2'b10) begin
        fail($sformatf("select %0d row %0d: status %b", select, row, returned_frame[5][1:0]));
        return;
      end
    end
    fail($sformatf("select %0d row %0d: still busy after %0d frames", select, row, attempts));
  endtask

  // INSTANCES
  int instances = 0;
  int overlaps_kept = 0;
  int overlaps_lost = 0;

  task automatic wait_settled(input int kind);
    int waited;
    waited = 0;
    while (!(edges > deadline[kind] + LATENCY && late_results[kind] >= LATE_RESULTS) && waited < SETTLE_EDGES) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= SETTLE_EDGES)
      watch_fail(kind, $sformatf("deadline %s, %0d results after it by edge %0d",
                                 deadline[kind] >= NEVER ? "never set" : $sformatf("edge %0d", deadline[kind]),
                                 late_results[kind], edges));
  endtask

  function automatic int first_pin(int kind, bit core_first);
    case (kind)
      CORE_THEN_RING, CORE_ALONE, TWO_CORES: return CORE_PIN;
      OVERLAP: return core_first ? CORE_PIN : RING_PIN;
      default: return RING_PIN;
    endcase
  endfunction

  // clk cycles from the trailer to the first reset. A write issued at the free edge after trailer_gap
  // writes its row and is then acknowledged about ten cycles later.
  function automatic int first_delay(int kind, int stage);
    case (stage)
      CROSSING: return 0;
      WAITING: return (kind == RING_THEN_CORE) ? 6 + int'($urandom % 4) : 10 + int'($urandom % 30);
      ISSUED: return trailer_gap + 1 + int'($urandom % 7);
      default: return 110 + int'($urandom % 40);
    endcase
  endfunction

  // The trailer has started the first reset. The rest follow at gaps and with widths drawn from the seed.
  task automatic apply_resets(input int kind, input int stage, input bit core_first, input logic [127:0] data);
    bit accepted;
    int trailer_at;
    bit pending;
    pending = stage == CROSSING || stage == WAITING;
    wait (rst_n === 1'b0 || ring_rst_n === 1'b0);
    case (kind)
      RING_THEN_CORE: begin
        ring_reset(pending ? 1 + int'($urandom % 2) : 1 + int'($urandom % 8));
        wait_ring(pending ? 6 + int'($urandom % 2) : 6 + int'($urandom % 16));
        core_reset(1 + int'($urandom % 12));
      end
      CORE_THEN_RING: begin
        core_reset(1 + int'($urandom % 12));
        wait_ring(10 + int'($urandom % 10));
        ring_reset(1 + int'($urandom % 6));
      end
      RING_ALONE:
        ring_reset(pending ? 1 + int'($urandom % 6) : 1 + int'($urandom % 30));
      CORE_ALONE:
        core_reset(1 + int'($urandom % 20));
      TWO_RINGS: begin
        ring_reset(1 + int'($urandom % 4));
        wait_ring(6 + int'($urandom % 12));
        ring_reset(1 + int'($urandom % 6));
      end
      TWO_CORES: begin
        core_reset(1 + int'($urandom % 10));
        wait_cycles(3 + int'($urandom % 60));
        core_reset(1 + int'($urandom % 10));
      end
      OVERLAP: begin
        may_lose[kind] = 1'b1;
        if (core_first && rst_n === 1'b1)
          set_core_pin(1'b0);
        if (!core_first && ring_rst_n === 1'b1)
          set_ring_pin(1'b0);
        wait_ring(int'($urandom % 3));
        if (core_first)
          set_ring_pin(1'b0);
        else
          set_core_pin(1'b0);
        wait_ring(6 + int'($urandom % 6));
        if ($urandom % 2) begin
          set_core_pin(1'b1);
          wait_ring(int'($urandom % 4));
          set_ring_pin(1'b1);
        end else begin
          set_ring_pin(1'b1);
          wait_ring(int'($urandom % 4));
          set_core_pin(1'b1);
        end

        // either outcome, then the same frame again
        wait_cycles(150);
        if (last_status[kind] === watch_new[kind]) begin
          overlaps_kept++;
          reset_log = {reset_log, ", kept"};
        end else begin
          overlaps_lost++;
          reset_log = {reset_log, ", lost"};
        end
        ring_write(SELECT_BUCKET, bucket_row(kind), data, ATTEMPTS, accepted, trailer_at);
        if (!accepted)
          return;
        may_lose[kind] = 1'b0;
        deadline[kind] = trailer_at + POINT_EDGES;
        reset_log = {reset_log, $sformatf(", sent again, trailer after edge %0d", trailer_at)};
      end
      default: ;
    endcase
  endtask

  // A frame accepted while clk is stopped, a ring reset, then clk back at the point that the stage picks.
  task automatic stopped_clock_write(input int kind, input int stage, input logic [127:0] data,
                                     output int trailer_at);
    bit accepted;
    @(negedge clk);
    clock_running = 1'b0;
    wait_ring(2 + int'($urandom % 8));
    reset_log = {reset_log, $sformatf(" clk stopped %0d", edges)};

    ring_write(SELECT_BUCKET, bucket_row(kind), data, 1, accepted, trailer_at);
    if (!accepted) begin
      watch_fail(kind, "frame not accepted while clk was stopped with the core idle");
      if (ring_rst_n === 1'b0)
        ring_reset(1);
      clock_running = 1'b1;
      return;
    end
    note_accepted(kind, trailer_at);

    case (stage)
      CROSSING: begin
        ring_reset(1 + int'($urandom % 3));
        wait_ring(6 + int'($urandom % 6));
      end
      WAITING: begin
        wait_ring(4 + int'($urandom % 8));
        ring_reset(2 + int'($urandom % 5));
        wait_ring(6 + int'($urandom % 14));
      end
      ISSUED: begin
        wait_ring(int'($urandom % 4));
        ring_reset(1 + int'($urandom % 4));
        wait_ring(int'($urandom % 3));
      end
      default: begin
        wait_ring(int'($urandom % 4));
        set_ring_pin(1'b0);
        wait_ring(2 + int'($urandom % 4));
        clock_running = 1'b1;
        reset_log = {reset_log, " clk back"};
        wait_ring(4 + int'($urandom % 5));
        set_ring_pin(1'b1);
      end
    endcase
    if (!clock_running)
      reset_log = {reset_log, " clk back"};
    clock_running = 1'b1;
  endtask

  task automatic run_instance(input int kind, input int stage);
    logic [127:0] data;
    bit accepted;
    bit core_first;
    int trailer_at;
    string name;
    name = instance_name(kind, stage);
    active_kind = kind;
    reset_log = "";
    instances++;

    // write under test, with the node idle
    wait_cycles(60);
    data = random128();
    data[8:0] = {1'b1, KEY_ROW};
    open_watch(kind, BELOW_FIRST, name, suspect[kind]);
    trailer_gap = (stage == ISSUED) ? 6 + int'($urandom % 5) : (stage == DONE) ? 2 + int'($urandom % 40) : FREE_GAP;
    core_first = $urandom % 2;
    if (kind != STOPPED_RING || stage == CROSSING) begin
      pulled_pin = first_pin(kind, core_first);
      pull_delay = first_delay(kind, stage);
    end
    if (kind == STOPPED_RING)
      stopped_clock_write(kind, stage, data, trailer_at);
    else begin
      ring_write(SELECT_BUCKET, bucket_row(kind), data, ATTEMPTS, accepted, trailer_at);
      if (accepted) begin
        if (last_attempts > 1)
          $display("%s: frame accepted at attempt %0d", name, last_attempts);
        note_accepted(kind, trailer_at);
        apply_resets(kind, stage, core_first, data);
      end else begin
        if (rst_n === 1'b0)
          set_core_pin(1'b1);
        if (ring_rst_n === 1'b0)
          set_ring_pin(1'b1);
      end
    end
    pulled_pin = NO_PIN;
    trailer_gap = FREE_GAP;
    wait_settled(kind);
    $display("%s: trailer after edge %0d,%s; new entry from edge %0d, required after edge %0d", name, trailer_at,
             reset_log, first_new[kind], deadline[kind]);

    // old entry back, which also shows that the node is not left busy
    settle_watch(kind);
    data = random128();
    data[8] = 1'b0;
    open_watch(kind, BUCKET_MISS, {name, ", next frame"}, suspect[kind]);
    ring_write(SELECT_BUCKET, bucket_row(kind), data, ATTEMPTS, accepted, trailer_at);
    if (accepted) begin
      note_accepted(kind, trailer_at);
      if (last_attempts > 1)
        $display("%s: next frame accepted at attempt %0d", name, last_attempts);
    end
    wait_settled(kind);
    settle_watch(kind);
  endtask

  // DIRECTED CASES
  // The all-zero request reads bucket 0 and is sent at every edge but one in FREE_GAP. The frame under test
  // makes the entry point at the key row, and each case resets the block around that write.
  bit directed_idle = 1'b0;
  int free_phase = 0;                           // free edges are those equal to it modulo FREE_GAP
  bit planning = 1'b0;
  int plan_lead = 0;                            // edges from the edge being driven to the planned free edge
  int plan_offset = 0;                          // edges from the planned free edge to the trailer
  int planned_free_edge = -1;

  function automatic string directed_name(int number);
    case (number)
      RUNNING_RING_CORE: return "directed, clk running, ring reset then core reset";
      STOPPED_RING_ONLY: return "directed, ring reset while clk is stopped";
      default: return "directed, core pulse while clk is stopped, then ring reset";
    endcase
  endfunction

  // Takes the planned free edge if a ring edge falls in the clk cycle at the offset from it, clear of the clk
  // edges on either side, and no free edge of the present spacing comes first.
  function automatic void plan_trailer(int edge_number);
    real half;
    real cycle_start;
    real ring_edge;
    if ((free_phase - edge_number % FREE_GAP + FREE_GAP) % FREE_GAP < plan_lead)
      return;
    half = $realtime - last_clk_rise;
    cycle_start = $realtime + half + 2.0 * half * real'(plan_lead + plan_offset);
    ring_edge = last_ring_rise + RING_NS * $ceil((cycle_start + EDGE_MARGIN - last_ring_rise) / RING_NS);
    if (ring_edge > cycle_start + 2.0 * half - EDGE_MARGIN)
      return;
    planning = 1'b0;
    planned_free_edge = edge_number + plan_lead;
    free_phase = planned_free_edge % FREE_GAP;
    trailer_not_before = ring_edge - RING_NS / 2.0;
  endfunction

  function automatic void drive_directed();
    int edge_number;
    request_record record;
    edge_number = edges + 1;
    if (planning)
      plan_trailer(edge_number);
    if (directed_idle || edge_number % FREE_GAP == free_phase) begin
      req_valid[0] = 1'b0;
      req_data[0] = {random128(), random128(), 32'($urandom)};
      return;
    end

    record.sample_edge = edge_number;
    record.kind = ZERO_KIND;
    record.tag = 9'd0;
    record.slot = ZERO_SLOT;
    in_flight.push_back(record);
    req_valid[0] = 1'b1;
    req_data[0] = 288'd0;
    requests_sent++;
  endfunction

  // The trailer of the queued frame is held until the planner has placed it.
  task automatic place_trailer(input int lead, input int offset);
    while (ring_queue.size() != 1)
      @(negedge ring_clk);
    plan_lead = lead;
    plan_offset = offset;
    planning = 1'b1;
    @(trailer_taken);
    trailer_not_before = 0.0;
    if (trailer_edge != planned_free_edge + offset)
      fail($sformatf("bench: trailer after edge %0d, planned %0d edges from the free edge %0d", trailer_edge,
                     offset, planned_free_edge));
  endtask

  task automatic send_entry(output int trailer_at);
    bit accepted;
    ring_write(SELECT_BUCKET, bucket_row(ZERO_KIND), ZERO_ENTRY, 1, accepted, trailer_at);
    if (accepted)
      note_accepted(ZERO_KIND, trailer_at);
  endtask

  // With clk stopped, the edges that count the pulse come when clk runs again.
  task automatic pulse_core_pin(input real width);
    rst_n = 1'b0;
    note_core_fall();
    #(width);
    rst_n = 1'b1;
    note_core_rise();
    reset_log = {reset_log, $sformatf(" core pulse of %0.2f ns at %0d", width, edges)};
  endtask

  // Trailer five cycles after a free edge, half a ring cycle of ring reset in the next ring cycle, and four
  // cycles of core reset about 15 ns after the ring has left reset, all before the next free edge.
  task automatic running_ring_core(output int trailer_at);
    trailer_not_before = HELD;
    fork
      send_entry(trailer_at);
      begin
        place_trailer(0, 5);
        set_ring_pin(1'b0);
        #(RING_NS / 2.0);
        ring_rst_n = 1'b1;
        reset_log = {reset_log, $sformatf(" ring up %0d", edges)};

        repeat (4)
          @(posedge ring_clk);
        #(13.75 + real'($urandom % 1000) / 1000.0);
        core_reset(4);
        if (edges >= planned_free_edge + FREE_GAP)
          fail($sformatf("bench: rst_n rose after edge %0d, not before the free edge %0d", edges,
                         planned_free_edge + FREE_GAP));
      end
    join
  endtask

  // 140 idle cycles, clk stopped, the frame, two ring cycles of ring reset three ring cycles after it
  // returns, and clk back 12 ring cycles after that.
  task automatic stopped_ring_only(output int trailer_at);
    directed_idle = 1'b1;
    wait_cycles(140);
    clock_running = 1'b0;
    reset_log = {reset_log, $sformatf(" clk stopped %0d", edges)};

    send_entry(trailer_at);
    wait_ring(2);
    ring_reset(2);
    #(12.0 * RING_NS);
    clock_running = 1'b1;
    directed_idle = 1'b0;
    reset_log = {reset_log, " clk back"};
  endtask

  // Trailer one cycle before a free edge, clk stopped about five cycles later, a whole rst_n pulse, and a
  // ring reset of one to three ring cycles four ring cycles after it. The core reset counts from the second
  // clk edge after the fall, so clk runs again only three ring cycles after ring_rst_n rises, or the two
  // resets would overlap.
  task automatic stopped_core_ring(output int trailer_at);
    real ring_rise;
    trailer_not_before = HELD;
    fork
      send_entry(trailer_at);
      begin
        place_trailer(4, -1);
        wait_cycles(5);
        clock_running = 1'b0;
        reset_log = {reset_log, $sformatf(" clk stopped %0d", edges)};

        wait_ring(1);
        pulse_core_pin(0.1 + 5.9 * real'($urandom % 1000) / 999.0);
        wait_ring(3);
        ring_reset(1 + int'($urandom % 3));
        ring_rise = $realtime;
        #(3.0 * RING_NS + real'($urandom % 1000) / 1000.0);
        clock_running = 1'b1;
        reset_log = {reset_log, " clk back"};

        repeat (2)
          @(posedge clk);
        if ($realtime <= ring_rise + 3.0 * RING_NS)
          fail($sformatf("bench: second clk edge of the core pulse %0.3f ns after ring_rst_n rose",
                         $realtime - ring_rise));
      end
    join
  endtask

  task automatic run_directed(input int number);
    string name;
    bit accepted;
    int trailer_at;
    logic [127:0] data;
    name = directed_name(number);
    reset_log = "";
    instances++;

    // write under test, with the node idle
    wait_cycles(60);
    open_watch(ZERO_KIND, BELOW_FIRST, name, suspect[ZERO_KIND]);
    case (number)
      RUNNING_RING_CORE: running_ring_core(trailer_at);
      STOPPED_RING_ONLY: stopped_ring_only(trailer_at);
      STOPPED_CORE_RING: stopped_core_ring(trailer_at);
    endcase
    wait_settled(ZERO_KIND);
    $display("%s: trailer after edge %0d,%s; new entry from edge %0d, required after edge %0d", name, trailer_at,
             reset_log, first_new[ZERO_KIND], deadline[ZERO_KIND]);

    // entry back to a miss, accepted at the first attempt
    settle_watch(ZERO_KIND);
    data = random128();
    data[8] = 1'b0;
    open_watch(ZERO_KIND, BUCKET_MISS, {name, ", next frame"}, suspect[ZERO_KIND]);
    ring_write(SELECT_BUCKET, bucket_row(ZERO_KIND), data, 1, accepted, trailer_at);
    if (accepted)
      note_accepted(ZERO_KIND, trailer_at);
    wait_settled(ZERO_KIND);
    settle_watch(ZERO_KIND);
  endtask

  // MAIN
  initial begin
    int seed;
    int first_kind;
    int kind;
    bit accepted;
    int trailer_at;
    real watchdog_us;
    real ring_phase;
    logic [127:0] data;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk = 1'b0;
    ring_clk = 1'b0;
    req_valid = 4'd0;
    for (int pipe = 0; pipe < 4; pipe++)
      req_data[pipe] = 288'd0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'd0;
    for (int index = 0; index < KINDS; index++) begin
      settled[index] = BUCKET_MISS;
      watch_open[index] = 1'b0;
      held[index] = 1'b0;
      may_lose[index] = 1'b0;
      reported[index] = 1'b0;
      suspect[index] = 1'b0;
      last_status[index] = 4'd0;
      watch_name[index] = "";
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 60.0;
    void'($urandom(seed));
    ring_phase = period_ns * (0.6 + 0.3 * real'($urandom % 1000) / 1000.0);

    // clocks and watchdog
    // clk rises only on its own half-period grid, also after a stop, to stay clear of the ring edges.
    fork
      begin
        bit rising;
        rising = 1'b0;
        forever begin
          #(period_ns / 2.0);
          rising = !rising;
          clk = rising && clock_running;
        end
      end
      begin
        #(ring_phase);
        forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none

    // power-up, both resets together with both clocks running
    wait_ring(12);
    @(negedge ring_clk);
    #(RING_NS / 4.0);
    ring_rst_n = 1'b1;
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    wait_ring(12);
    judging = 1'b1;

    // tables: O 127 and S 0, every key of row 7 above any locator, each bucket invalid
    if (flow_hash(276'd0) !== 32'h931D_C106)
      fail("bench: flow hash of the all-zero message is wrong");
    data = random128();
    data[8:0] = {2'd0, 7'd127};
    ring_write(SELECT_CONFIG, 8'($urandom), data, ATTEMPTS, accepted, trailer_at);
    for (int bank = 1; bank <= KEY_BANKS; bank++)
      ring_write(4'(bank), KEY_ROW, '1, ATTEMPTS, accepted, trailer_at);
    for (int index = 0; index < KINDS; index++) begin
      data = random128();
      data[8] = 1'b0;
      ring_write(SELECT_BUCKET, bucket_row(index), data, ATTEMPTS, accepted, trailer_at);
    end
    wait_cycles(120);

    // directed cases
    free_phase = int'($urandom % FREE_GAP);
    directed = 1'b1;
    wait_cycles(2 * LATENCY);
    for (int number = 0; number < DIRECTED_CASES; number++)
      run_directed(number);
    directed = 1'b0;

    // traffic with one free edge in 64
    next_free = edges + 2 + int'($urandom % FREE_GAP);
    traffic_on = 1'b1;
    ring_gaps = 1'b1;
    wait_cycles(2 * LATENCY);

    // every reset order at every stage of the write
    first_kind = int'($urandom % KINDS);
    for (int round = 0; round < STAGES; round++)
      for (int index = 0; index < KINDS; index++) begin
        kind = (first_kind + index) % KINDS;
        run_instance(kind, (round + kind + seed) % STAGES);
      end

    // drain
    traffic_on = 1'b0;
    wait_cycles(2 * LATENCY);
    if (in_flight.size() != 0)
      fail($sformatf("pipeline 0: %0d requests gave no result", in_flight.size()));
    if (results_checked < instances * 20)
      fail($sformatf("bench: only %0d results checked", results_checked));
    $display("instances %0d, requests %0d, results checked %0d, overlapping resets kept %0d and lost %0d", instances,
             requests_sent, results_checked, overlaps_kept, overlaps_lost);
    finish_run();
  end

endmodule
