module lpm_select_lag_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lpm_ref_pkg::*;

  // SIZES
  localparam int ROUNDS = 6;                    // configuration writes for each slice
  localparam int POINTERS = 4;                  // bucket rows for each slice
  localparam int WATCH_EDGES = 150;             // core edges that a write is watched after its frame returns
  localparam int POINT_EDGES = 100;             // latest point after the trailer
  localparam int LATENCY = 15;
  localparam int MAX_ERRORS = 12;
  localparam real RING_NS = 4.0;

  // round kinds
  localparam int CHANGE_BOTH = 0;
  localparam int CHANGE_SELECT = 1;
  localparam int CHANGE_OFFSET = 2;

  // PORTS
  `include "tb/lpm_top_dut.svh"

  lpm_model model;
  int errors = 0;
  real period_ns = 1.0;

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

  // CLOCKS
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_NS * 0.37);
    forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
  end

  int edges = 0;

  always @(posedge clk)
    edges <= edges + 1;

  // TABLE PLAN
  logic [127:0] config_row [4][ROUNDS + 1];
  int round_kind [ROUNDS];
  logic [287:0] round_request [4][ROUNDS];
  int bucket_pointer [4][256];                  // pointer row index of each bucket entry, or -1

  function automatic logic [7:0] pointer_address(int index);
    return 8'(16 + index);
  endfunction

  function automatic logic [7:0] locator_address(int slice, int index);
    return 8'(16 * slice + index + 1);
  endfunction

  function automatic logic [7:0] behavior_address(int slice, int index);
    return 8'(64 + 8 * slice + index);
  endfunction

  function automatic logic [7:0] group_address(int slice);
    return 8'(32 + slice);
  endfunction

  // Picks a pointer row other than the one given.
  function automatic int other_pointer(int taken);
    int index;
    index = int'($urandom % POINTERS);
    if (index == taken)
      index = (index + 1 + int'($urandom % (POINTERS - 1))) % POINTERS;
    return index;
  endfunction

  // A request whose bucket entry differs when O changes and whose member slot differs when S changes,
  // so that the old configuration, the new one and either mix of their fields give four results.
  function automatic bit plan_request(int slice, logic [127:0] old_config, logic [127:0] new_config,
                                      output logic [287:0] request);
    logic [127:0] destination;
    logic [2:0] algorithm;
    logic [31:0] hash;
    logic [7:0] old_bucket;
    logic [7:0] new_bucket;
    int old_pointer;
    int new_pointer;
    for (int attempt = 0; attempt < 500; attempt++) begin
      destination = random128();
      algorithm = 3'($urandom);
      request = {destination, random128(), 20'($urandom), algorithm, 9'd0};
      hash = model.flow_hash(request);
      old_bucket = bucket_index(destination, algorithm, int'(old_config[6:0]));
      new_bucket = bucket_index(destination, algorithm, int'(new_config[6:0]));
      old_pointer = bucket_pointer[slice][old_bucket];
      new_pointer = bucket_pointer[slice][new_bucket];
      if (old_config[8:7] != new_config[8:7]
          && member_slot(hash, old_config[8:7]) == member_slot(hash, new_config[8:7]))
        continue;
      if (old_config[6:0] != new_config[6:0]) begin
        if (old_bucket == new_bucket)
          continue;
        if (old_pointer >= 0 && new_pointer >= 0 && old_pointer == new_pointer)
          continue;
        if (old_pointer < 0)
          old_pointer = other_pointer(new_pointer);
        if (new_pointer < 0)
          new_pointer = other_pointer(old_pointer);
      end else if (old_pointer < 0) begin
        old_pointer = int'($urandom % POINTERS);
        new_pointer = old_pointer;
      end
      bucket_pointer[slice][old_bucket] = old_pointer;
      bucket_pointer[slice][new_bucket] = new_pointer;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void plan_all();
    int offset;
    int hash_select;
    for (int round = 0; round < ROUNDS; round++)
      round_kind[round] = (round == 2) ? CHANGE_SELECT : (round == 4) ? CHANGE_OFFSET : CHANGE_BOTH;
    for (int slice = 0; slice < 4; slice++) begin
      for (int bucket = 0; bucket < 256; bucket++)
        bucket_pointer[slice][bucket] = -1;
      offset = int'($urandom % 128);
      hash_select = slice;
      config_row[slice][0] = {random128() >> 9, 2'(hash_select), 7'(offset)};
      for (int round = 0; round < ROUNDS; round++) begin
        if (round_kind[round] != CHANGE_SELECT)
          offset = (offset + 5 + int'($urandom % 119)) % 128;
        if (round_kind[round] != CHANGE_OFFSET)
          hash_select = (hash_select + 1 + round % 3) % 4;
        config_row[slice][round + 1] = {random128() >> 9, 2'(hash_select), 7'(offset)};
        if (!plan_request(slice, config_row[slice][round], config_row[slice][round + 1],
                          round_request[slice][round]))
          fail($sformatf("bench: slice %0d round %0d has no request that tells the configurations apart", slice,
                         round));
      end
    end
  endfunction

  // RING
  logic [33:0] ring_queue [$];                  // {last, first, data}
  bit trailer_driven = 1'b0;
  int trailer_edge = -1;                        // core edges before the ring edge that sampled the trailer
  int returned_words = 0;
  int returned_frames = 0;
  logic [1:0] returned_status = 2'b00;

  always @(negedge ring_clk) begin
    logic [33:0] word;
    if (ring_queue.size() > 0) begin
      word = ring_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_in_first = word[32];
      ring_in_data = word[31:0];
      trailer_driven = word[33];
    end else begin
      ring_in_valid = 1'b0;
      ring_in_first = 1'b0;
      ring_in_data = $urandom;
      trailer_driven = 1'b0;
    end

    if (ring_out_valid === 1'b1) begin
      if (ring_out_first === 1'b1)
        returned_words = 1;
      else if (returned_words > 0) begin
        returned_words++;
        if (returned_words == 6) begin
          returned_status = ring_out_data[1:0];
          returned_frames++;
          returned_words = 0;
        end
      end
    end
  end

  always @(posedge ring_clk)
    if (trailer_driven)
      trailer_edge = edges;

  // Sends one write and sends it again until it returns accepted.
  task automatic ring_write(input int slice, input logic [3:0] select, input logic [7:0] address,
                            input logic [127:0] data);
    logic [31:0] header;
    int frames_before;
    int waited;
    header = {1'b0, 4'd0, 2'(slice), select, address, 13'($urandom)};
    for (int attempt = 0; attempt < 100; attempt++) begin
      frames_before = returned_frames;
      ring_queue.push_back({2'b01, header});
      for (int index = 0; index < 4; index++)
        ring_queue.push_back({2'b00, data[32 * index +: 32]});
      ring_queue.push_back({2'b10, 30'($urandom), 2'b00});
      waited = 0;
      while (returned_frames == frames_before && waited < 200) begin
        @(negedge ring_clk);
        waited++;
      end
      if (returned_frames == frames_before) begin
        fail($sformatf("slice %0d select %0d row %0d: the frame never came back", slice, select, address));
        return;
      end
      if (returned_status == 2'b01) begin
        model.store(MODEL, slice, select, address, data);
        return;
      end
      if (returned_status != 2'b10) begin
        fail($sformatf("slice %0d select %0d row %0d: frame returned with status %b", slice, select, address,
                       returned_status));
        return;
      end
    end
    fail($sformatf("slice %0d select %0d row %0d: no frame accepted in 100 attempts", slice, select, address));
  endtask

  // Every row that the planned requests reach, under every planned configuration.
  task automatic load_tables(input int slice);
    logic [127:0] data;
    for (int index = 0; index < POINTERS; index++) begin
      for (int bank = 1; bank <= BANKS; bank++)
        ring_write(slice, 4'(bank), pointer_address(index), 128'd0);
      data = 128'd0;
      data[FIELD * (KEYS - 1) +: 9] = {1'b1, locator_address(slice, index)};
      ring_write(slice, SELECT_INTERVAL, pointer_address(index), data);
      ring_write(slice, SELECT_ATTRIBUTE, locator_address(slice, index),
                 {104'd0, behavior_address(slice, index), 16'd0});
      ring_write(slice, SELECT_BEHAVIOR, behavior_address(slice, index),
                 {104'd0, group_address(slice), 4'hC, 4'(slice), 8'(index)});
    end
    for (int slot = 0; slot < 8; slot++)
      data[16 * slot +: 16] = {4'h5, 4'(slice), 4'(slot), 4'($urandom)};
    ring_write(slice, SELECT_MEMBER, group_address(slice), data);
    for (int bucket = 0; bucket < 256; bucket++)
      if (bucket_pointer[slice][bucket] >= 0)
        ring_write(slice, SELECT_BUCKET, 8'(bucket), {119'd0, 1'b1, pointer_address(bucket_pointer[slice][bucket])});
  endtask

  // EXPECTED RESULTS
  function automatic logic [63:0] expected_under(int slice, logic [287:0] request, logic [127:0] config_data);
    lookup_outcome outcome;
    model.rows[MODEL][slice][SELECT_CONFIG][0] = config_data;
    model.known[MODEL][slice][SELECT_CONFIG][0] = 1'b1;
    if (!model.lookup(MODEL, slice, request, model.flow_hash(request), 0, outcome))
      fail($sformatf("bench: slice %0d request %h reads table %0d row %0d, which was never written", slice, request,
                     outcome.missing_select, outcome.missing_address));
    return outcome.result;
  endfunction

  function automatic string fields(logic [63:0] result);
    return $sformatf("slot %0d member %h code %h", result[2:0], result[34:19], result[50:35]);
  endfunction

  // TRAFFIC
  typedef struct packed {
    int sample_edge;
    int watch;                                  // watched write, or -1
    logic [287:0] request;
    logic [127:0] old_config;
    logic [127:0] new_config;
  } lookup_record;

  lookup_record in_flight [4][$];
  bit traffic_on [4];
  int free_gap [4];                             // one request-free edge in this many
  int free_phase [4];
  logic [287:0] fixed_request [4];
  logic [8:0] next_tag [4];
  logic [127:0] config_now [4];
  logic [127:0] config_next [4];
  int watch_now [4];
  int lookups_checked = 0;
  int requests_sent = 0;

  // WATCHED WRITES
  int watch_slice [4 * ROUNDS];
  int watch_last_old [4 * ROUNDS];
  int watch_first_new [4 * ROUNDS];
  int watch_trailer [4 * ROUNDS];
  int watches = 0;
  int points_decided = 0;

  function automatic bit free_edge(int pipe, int edge_number);
    return (edge_number + free_phase[pipe]) % free_gap[pipe] == 0;
  endfunction

  function automatic void drive_request(int pipe);
    int edge_number;
    lookup_record record;
    edge_number = edges + 1;
    if (!traffic_on[pipe] || free_edge(pipe, edge_number)) begin
      req_valid[pipe] = 1'b0;
      req_data[pipe] = {random128(), random128(), 32'($urandom)};
      return;
    end
    record.sample_edge = edge_number;
    record.watch = watch_now[pipe];
    record.request = {fixed_request[pipe][287:9], next_tag[pipe]};
    record.old_config = config_now[pipe];
    record.new_config = (watch_now[pipe] >= 0) ? config_next[pipe] : config_now[pipe];
    in_flight[pipe].push_back(record);
    req_valid[pipe] = 1'b1;
    req_data[pipe] = record.request;
    next_tag[pipe] = next_tag[pipe] + 9'd1;
    requests_sent++;
  endfunction

  function automatic void note_result(int pipe, lookup_record record, logic [63:0] observed);
    logic [63:0] expected_old;
    logic [63:0] expected_new;
    logic [63:0] new_offset_old_select;
    logic [63:0] old_offset_new_select;
    string matched;
    int watch;
    expected_old = expected_under(pipe, record.request, record.old_config);
    expected_new = expected_under(pipe, record.request, record.new_config);
    watch = record.watch;
    lookups_checked++;

    if (watch < 0) begin
      if (observed !== expected_old)
        fail($sformatf("pipeline %0d tag %h at edge %0d: result %h (%s), expected %h (%s)", pipe, record.request[8:0],
                       record.sample_edge, observed, fields(observed), expected_old, fields(expected_old)));
      return;
    end

    if (observed === expected_old) begin
      if (watch_first_new[watch] >= 0)
        fail($sformatf("pipeline %0d: old O and S at edge %0d after the new ones at edge %0d", pipe,
                       record.sample_edge, watch_first_new[watch]));
      else
        watch_last_old[watch] = record.sample_edge;
      return;
    end
    if (observed === expected_new) begin
      if (watch_first_new[watch] < 0)
        watch_first_new[watch] = record.sample_edge;
      return;
    end

    new_offset_old_select = expected_under(pipe, record.request, {record.old_config[127:7], record.new_config[6:0]});
    old_offset_new_select = expected_under(pipe, record.request, {record.new_config[127:7], record.old_config[6:0]});
    if (observed === new_offset_old_select)
      matched = "new O with old S";
    else if (observed === old_offset_new_select)
      matched = "old O with new S";
    else
      matched = "neither configuration";
    fail($sformatf("pipeline %0d tag %h at edge %0d: %s, %s; expected %s (O %0d S %0d) or %s (O %0d S %0d)", pipe,
                   record.request[8:0], record.sample_edge, matched, fields(observed), fields(expected_old),
                   record.old_config[6:0], record.old_config[8:7], fields(expected_new), record.new_config[6:0],
                   record.new_config[8:7]));
  endfunction

  function automatic void check_result(int pipe);
    lookup_record record;
    if (res_valid[pipe] === 1'b0)
      return;
    if (res_valid[pipe] !== 1'b1) begin
      fail($sformatf("pipeline %0d: res_valid is %b", pipe, res_valid[pipe]));
      return;
    end
    if (in_flight[pipe].size() == 0) begin
      fail($sformatf("pipeline %0d: result %h with no request", pipe, res_data[pipe]));
      return;
    end
    record = in_flight[pipe].pop_front();
    if (edges != record.sample_edge + LATENCY - 1)
      fail($sformatf("pipeline %0d tag %h: result after edge %0d for the request at edge %0d", pipe,
                     record.request[8:0], edges, record.sample_edge));
    note_result(pipe, record, res_data[pipe]);
  endfunction

  always @(negedge clk)
    if (model != null)
      for (int pipe = 0; pipe < 4; pipe++) begin
        check_result(pipe);
        drive_request(pipe);
      end

  // WATCH
  task automatic wait_edges(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // A write lands in one request-free cycle, so the last request with the old O and S and the first
  // with the new ones stand on either side of that cycle, no more than 100 edges after the trailer.
  function automatic void decide(int watch);
    int pipe;
    int point;
    pipe = watch_slice[watch];
    point = watch_last_old[watch] + 1;
    if (watch_last_old[watch] < 0 || watch_first_new[watch] < 0) begin
      fail($sformatf("pipeline %0d: cannot decide the point, last old request at edge %0d, first new at edge %0d",
                     pipe, watch_last_old[watch], watch_first_new[watch]));
      return;
    end
    if (watch_first_new[watch] != point + 1 || !free_edge(pipe, point)) begin
      fail($sformatf("pipeline %0d: old O and S up to the request at edge %0d, new from edge %0d, %s", pipe,
                     watch_last_old[watch], watch_first_new[watch], "not one free cycle apart"));
      return;
    end
    if (point <= watch_trailer[watch] || point > watch_trailer[watch] + POINT_EDGES) begin
      fail($sformatf("pipeline %0d: point at edge %0d, trailer sampled after edge %0d", pipe, point,
                     watch_trailer[watch]));
      return;
    end
    points_decided++;
  endfunction

  task automatic watch_write(input int slice, input int round, input int gap);
    int watch;
    watch = watches;
    watches++;
    watch_slice[watch] = slice;
    watch_last_old[watch] = -1;
    watch_first_new[watch] = -1;

    fixed_request[slice] = round_request[slice][round];
    free_gap[slice] = gap;
    free_phase[slice] = int'($urandom % gap);
    wait_edges(2 * LATENCY);

    config_next[slice] = config_row[slice][round + 1];
    watch_now[slice] = watch;
    ring_write(slice, SELECT_CONFIG, 8'($urandom), config_next[slice]);
    watch_trailer[watch] = trailer_edge;
    wait_edges(WATCH_EDGES);
    config_now[slice] = config_next[slice];
    watch_now[slice] = -1;
    decide(watch);
    $display({"pipeline %0d write %0d: O %0d to %0d, S %0d to %0d, free cycle in %0d; ",
              "old up to edge %0d, new from edge %0d, trailer after edge %0d"}, slice, round,
             config_row[slice][round][6:0], config_row[slice][round + 1][6:0], config_row[slice][round][8:7],
             config_row[slice][round + 1][8:7], gap, watch_last_old[watch], watch_first_new[watch],
             watch_trailer[watch]);
  endtask

  // MAIN
  initial begin
    int gaps [ROUNDS];
    int seed;
    real watchdog_us;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    req_valid = 4'd0;
    for (int pipe = 0; pipe < 4; pipe++)
      req_data[pipe] = 288'd0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'd0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 200.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none

    for (int pipe = 0; pipe < 4; pipe++) begin
      traffic_on[pipe] = 1'b0;
      free_gap[pipe] = 64;
      free_phase[pipe] = 0;
      next_tag[pipe] = 9'($urandom);
      watch_now[pipe] = -1;
    end
    model = new;
    model.clear();
    if (model.flow_hash(288'd0) != 32'h931D_C106)
      fail("bench: flow hash of the all-zero message is wrong");
    plan_all();

    // resets, released clear of both clock edges
    wait_edges(8);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_edges(30);

    // tables and first configuration, no traffic
    for (int slice = 0; slice < 4; slice++) begin
      load_tables(slice);
      ring_write(slice, SELECT_CONFIG, 8'd0, config_row[slice][0]);
      config_now[slice] = config_row[slice][0];
      config_next[slice] = config_row[slice][0];
      fixed_request[slice] = round_request[slice][0];
    end
    wait_edges(40);

    // one configuration write at a time, every pipeline busy
    for (int pipe = 0; pipe < 4; pipe++) begin
      free_gap[pipe] = 2 + int'($urandom % 63);
      free_phase[pipe] = int'($urandom % free_gap[pipe]);
      traffic_on[pipe] = 1'b1;
    end
    gaps = '{64, 2, 3, 5, 64, 9};
    for (int round = 0; round < ROUNDS; round++)
      for (int slice = 0; slice < 4; slice++)
        watch_write(slice, round, gaps[round]);

    // drain
    for (int pipe = 0; pipe < 4; pipe++)
      traffic_on[pipe] = 1'b0;
    wait_edges(2 * LATENCY);
    for (int pipe = 0; pipe < 4; pipe++)
      if (in_flight[pipe].size() != 0)
        fail($sformatf("pipeline %0d: %0d requests gave no result", pipe, in_flight[pipe].size()));
    if (points_decided != 4 * ROUNDS)
      fail($sformatf("bench: %0d of %0d configuration writes decided", points_decided, 4 * ROUNDS));
    $display("requests %0d, results checked %0d, configuration writes decided %0d", requests_sent, lookups_checked,
             points_decided);
    finish_run();
  end

endmodule
