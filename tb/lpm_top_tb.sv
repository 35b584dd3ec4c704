module lpm_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lpm_ref_pkg::*;

  // SIZES
  localparam int FRAMES = 1024;                 // frame ids in flight
  localparam int FIFO = 1024;                   // ring words waiting
  localparam int INFLIGHT = 64;                 // requests waiting for their result
  localparam int POOL = 96;                     // request shapes for each slice
  localparam int STREAM = 512;                  // directed requests for each pipeline
  localparam int ROWS = 8;                      // key rows for each slice, spares included
  localparam int MAX_ERRORS = 8;
  localparam int TRIALS = BANKS + 5;            // test-mode writes for each slice, one for each table

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_FULL = 1;              // every cycle
  localparam int TRAFFIC_LIMIT = 2;             // one free cycle in 64
  localparam int TRAFFIC_RANDOM = 3;

  // reset domains
  localparam int CORE = 0;
  localparam int RING = 1;

  // PORTS
  `include "tb/lpm_top_dut.svh"

  // EDGES
  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge clk)
    core_edges <= core_edges + 1;

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  // BENCH
  class lpm_bench;

    lpm_model model;

    // RUN SETTINGS
    string test_name;
    int seed;
    real period_ns;
    real ring_ns;
    real watchdog_us;
    int errors;

    // PORT VALUES
    logic [3:0] result_valid;
    logic [63:0] result_data [4];
    logic out_valid;
    logic out_first;
    logic [31:0] out_data;
    logic [3:0] drive_valid;
    logic [287:0] drive_data [4];
    logic word_valid;
    logic word_first;
    logic [31:0] word_data;
    int core_edges;
    int ring_edges;
    logic reset_pin [2];                        // rst_n and ring_rst_n, driven by the module
    logic reset_request [2];
    bit reset_early [2];                        // changed a quarter period after the rising edge
    logic test_pin;                             // test_mode, driven by the module
    logic test_pin_request;

    // RESULTS AND COUNTS
    bit checking [2];
    int lookups_checked;
    int status_count [4];
    int detail_count [8];
    int effects_seen;
    int frames_sent;
    int frames_accepted;
    int frames_busy;
    int window_first;
    int window_last;
    int window_results;
    int vector_lines;

    function void fail(string message);
      errors++;
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
      if (errors >= MAX_ERRORS)
        finish_run();
    endfunction

    function void finish_run();
      $display("test %s: %0d cycles, %0d lookups checked, %0d frames sent, %0d accepted, %0d busy",
               test_name, core_edges, lookups_checked, frames_sent, frames_accepted, frames_busy);
      $display("status hit %0d, bucket miss %0d, below first key %0d, no locator %0d",
               status_count[0], status_count[1], status_count[2], status_count[3]);
      $display("hits with equal key %0d, first key %0d, last key %0d, no function %0d, long function %0d",
               detail_count[0], detail_count[1], detail_count[2], detail_count[3], detail_count[4]);
      $display("hits with behavior wrap %0d, function past bit 0 %0d; offset past bit 0 %0d; effects seen %0d",
               detail_count[5], detail_count[6], detail_count[7], effects_seen);
      $display("FIGURE cycles %0d", core_edges);
      if (errors > 0)
        $display("BENCH FAIL %0d errors", errors);
      else
        $display("BENCH PASS");
      $finish;
    endfunction

    function logic [63:0] random64();
      return {$urandom, $urandom};
    endfunction

    function logic [127:0] random128();
      return {random64(), random64()};
    endfunction

    function logic [287:0] random288();
      return {random128(), random128(), $urandom};
    endfunction

    // RESET WINDOWS
    // Edges are counted from the last edge before the pin changed, which is mid-cycle.
    int reset_fall [2];
    int reset_rise [2];
    realtime core_fall_time;

    function bit in_reset(int domain, int edge_number);
      return reset_fall[domain] >= 0 && edge_number >= reset_fall[domain] + 3
             && (reset_rise[domain] < reset_fall[domain] || edge_number <= reset_rise[domain] + 4);
    endfunction

    // Requests sampled at edges 1 and 2 after the pin falls are taken and then dropped.
    function bit core_takes(int edge_number);
      if (test_pin !== 1'b0 || in_reset(CORE, edge_number))
        return 1'b0;
      return !(reset_fall[CORE] >= 0 && reset_rise[CORE] < reset_fall[CORE] && edge_number <= reset_fall[CORE] + 2);
    endfunction

    // CORE SIDE STATE
    int traffic_mode [4];
    int traffic_percent [4];
    int traffic_phase [4];
    int focus_shape [4];
    int focus_percent [4];
    int run_length [4];
    logic [8:0] next_tag [4];

    int record_edge [4][INFLIGHT];
    realtime record_time [4][INFLIGHT];
    logic [287:0] record_request [4][INFLIGHT];
    logic [31:0] record_hash [4][INFLIGHT];
    int record_line [4][INFLIGHT];
    int record_head [4];
    int record_count [4];

    bit stream_valid [4][STREAM];
    logic [287:0] stream_request [4][STREAM];
    int stream_line [4][STREAM];
    int stream_head [4];
    int stream_count [4];
    bit streams_held;

    logic [63:0] vector_expected [1024];

    // request shapes, filled by the table plans
    logic [127:0] pool_destination [4][POOL];
    logic [2:0] pool_algorithm [4][POOL];
    int pool_count [4];

    function void stream_push(int pipe, bit valid, logic [287:0] request, int line);
      int slot;
      if (stream_count[pipe] == STREAM) begin
        fail("bench: directed request list full");
        return;
      end
      slot = (stream_head[pipe] + stream_count[pipe]) % STREAM;
      stream_valid[pipe][slot] = valid;
      stream_request[pipe][slot] = request;
      stream_line[pipe][slot] = line;
      stream_count[pipe]++;
    endfunction

    function void record_push(int pipe, int edge_number, realtime at, logic [287:0] request, int line);
      int slot;
      if (record_count[pipe] == INFLIGHT) begin
        fail("bench: too many requests in flight");
        return;
      end
      slot = (record_head[pipe] + record_count[pipe]) % INFLIGHT;
      record_edge[pipe][slot] = edge_number + 15;
      record_time[pipe][slot] = at;
      record_request[pipe][slot] = request;
      record_hash[pipe][slot] = model.flow_hash(request);
      record_line[pipe][slot] = line;
      record_count[pipe]++;
    endfunction

    function void record_pop(int pipe);
      record_head[pipe] = (record_head[pipe] + 1) % INFLIGHT;
      record_count[pipe]--;
    endfunction

    // The core entered reset: results due from edge 4 after the fall never come.
    function void record_purge(int fall);
      for (int pipe = 0; pipe < 4; pipe++)
        while (record_count[pipe] > 0
               && record_edge[pipe][(record_head[pipe] + record_count[pipe] - 1) % INFLIGHT] >= fall + 4)
          record_count[pipe]--;
    endfunction

    // Every state that a request can meet must be one that software has fully written.
    function bit defined_everywhere(int slice, logic [287:0] request);
      lookup_outcome outcome;
      for (int depth = 0; depth <= model.log_count[slice]; depth++)
        if (!model.lookup(MODEL, slice, request, 32'd0, depth, outcome))
          return 1'b0;
      return 1'b1;
    endfunction

    function logic [287:0] traffic_request(int pipe);
      logic [287:0] request;
      lookup_outcome outcome;
      int shape;
      for (int attempt = 0; attempt < 8; attempt++) begin
        if (focus_shape[pipe] >= 0 && int'($urandom % 100) < focus_percent[pipe])
          shape = focus_shape[pipe];
        else
          shape = int'($urandom % pool_count[pipe]);
        request = {pool_destination[pipe][shape], random128(), 20'($urandom), pool_algorithm[pipe][shape], 9'd0};
        if (defined_everywhere(pipe, request))
          return request;
      end
      for (int depth = 0; depth <= model.log_count[pipe]; depth++)
        if (!model.lookup(MODEL, pipe, request, 32'd0, depth, outcome))
          fail($sformatf("bench: pipeline %0d shape %0d reaches table %0d row %0d, not written at depth %0d", pipe,
                         shape, outcome.missing_select, outcome.missing_address, depth));
      return request;
    endfunction

    // CORE STEP
    // Runs at the falling edge: checks the result sampled at the coming edge and drives the next request.
    function void compare_result(int pipe, int slot, logic [63:0] observed);
      realtime at;
      logic [287:0] request;
      lookup_outcome expected;
      lookup_outcome newest;
      logic [31:0] hash;
      int count;
      int first;
      int matched;
      int line;
      at = record_time[pipe][slot];
      request = record_request[pipe][slot];
      line = record_line[pipe][slot];
      if (model.log_pending_status(pipe, at))
        fail($sformatf("bench: pipeline %0d checks a result before a trailer status came back", pipe));
      count = model.log_before(pipe, at);
      first = model.log_forced(pipe, at);
      if (first > count)
        first = count;
      hash = record_hash[pipe][slot];
      matched = -1;
      for (int depth = first; depth <= count && matched < 0; depth++)
        if (model.lookup(MODEL, pipe, request, hash, depth, expected) && expected.result === observed)
          matched = depth;
      if (line >= 0 && observed !== vector_expected[line])
        fail($sformatf("pipeline %0d vector line %0d: result %h, the vector expects %h", pipe, line, observed,
                       vector_expected[line]));
      if (matched < 0) begin
        if (!model.lookup(MODEL, pipe, request, hash, first, expected))
          fail($sformatf("pipeline %0d: request %h reads table %0d row %0d, which was never written", pipe, request,
                         expected.missing_select, expected.missing_address));
        else if (count > first) begin
          void'(model.lookup(MODEL, pipe, request, hash, count, newest));
          fail($sformatf("pipeline %0d tag %h: result %h, expected %h before or %h after %0d pending writes", pipe,
                         request[8:0], observed, expected.result, newest.result, count - first));
        end else
          fail($sformatf("pipeline %0d tag %h: result %h, expected %h (request %h)", pipe, request[8:0], observed,
                         expected.result, request));
        return;
      end
      if (matched > 0)
        effects_seen += matched;
      model.log_retire(pipe, matched);
      lookups_checked++;
      for (int index = 0; index < 4; index++)
        if (observed[51 + index])
          status_count[index]++;
      for (int index = 0; index < 8; index++)
        if ((expected.detail & (1 << index)) != 0 && (observed[54:51] == HIT || index == 7))
          detail_count[index]++;
    endfunction

    function void check_result(int pipe, int edge_number);
      int slot;
      if (result_valid[pipe] !== 1'b0 && result_valid[pipe] !== 1'b1) begin
        fail($sformatf("res%0d_valid is unknown", pipe));
        return;
      end
      if (result_valid[pipe]) begin
        if (edge_number >= window_first && edge_number <= window_last)
          window_results++;
        if (record_count[pipe] == 0) begin
          fail($sformatf("pipeline %0d: result %h at edge %0d with no request in flight", pipe, result_data[pipe],
                         edge_number));
          return;
        end
        slot = record_head[pipe];
        if (record_edge[pipe][slot] != edge_number)
          fail($sformatf("pipeline %0d: result at edge %0d, the oldest request is due at edge %0d", pipe, edge_number,
                         record_edge[pipe][slot]));
        else
          compare_result(pipe, slot, result_data[pipe]);
        record_pop(pipe);
      end else if (record_count[pipe] > 0 && record_edge[pipe][record_head[pipe]] <= edge_number) begin
        fail($sformatf("pipeline %0d: no result at edge %0d for tag %h", pipe, edge_number,
                       record_request[pipe][record_head[pipe]][8:0]));
        record_pop(pipe);
      end
    endfunction

    // Writes past their deadline for every request still to come are folded into the tables.
    function void retire_settled(int pipe, realtime now);
      realtime oldest;
      int count;
      oldest = (record_count[pipe] > 0) ? record_time[pipe][record_head[pipe]] : now;
      count = model.log_forced(pipe, oldest);
      count = model.log_leading_accepted(pipe, count);
      model.log_retire(pipe, count);
    endfunction

    function void drive_request(int pipe, int edge_number, realtime at);
      bit valid;
      bit directed;
      logic [287:0] request;
      int line;
      valid = 1'b0;
      directed = 1'b0;
      line = -1;
      request = random288();
      if (stream_count[pipe] > 0 && !streams_held) begin
        directed = 1'b1;
        valid = stream_valid[pipe][stream_head[pipe]];
      end else
        case (traffic_mode[pipe])
          TRAFFIC_FULL: valid = 1'b1;
          TRAFFIC_LIMIT: valid = ((edge_number + traffic_phase[pipe]) % 64) != 0;
          TRAFFIC_RANDOM: valid = int'($urandom % 100) < traffic_percent[pipe];
          default: valid = 1'b0;
        endcase
      if (!directed && pool_count[pipe] == 0)
        valid = 1'b0;

      // one free cycle in every 64 while writes may be waiting
      if (traffic_mode[pipe] != TRAFFIC_FULL && run_length[pipe] >= 63)
        valid = 1'b0;

      if (directed && (valid || !stream_valid[pipe][stream_head[pipe]])) begin
        request = stream_request[pipe][stream_head[pipe]];
        line = stream_line[pipe][stream_head[pipe]];
        stream_head[pipe] = (stream_head[pipe] + 1) % STREAM;
        stream_count[pipe]--;
        if (!valid)
          request = random288();
      end else if (valid) begin
        request = traffic_request(pipe);
        request[8:0] = next_tag[pipe];
        next_tag[pipe]++;
      end

      drive_valid[pipe] = valid;
      drive_data[pipe] = request;
      run_length[pipe] = valid ? run_length[pipe] + 1 : 0;
      if (valid && core_takes(edge_number))
        record_push(pipe, edge_number, at, request, line);
    endfunction

    // RING SIDE STATE
    bit tx_first [FIFO];
    logic [31:0] tx_data [FIFO];
    int tx_frame [FIFO];
    bit tx_last [FIFO];
    int tx_gap [FIFO];
    int tx_at [FIFO];
    int tx_head;
    int tx_count;
    int tx_words_sent;

    bit frame_done [FRAMES];
    bit frame_accepted [FRAMES];
    logic [31:0] frame_trailer [FRAMES];
    int next_frame;

    // node model
    bit node_active;
    int node_count;
    logic [31:0] node_header;
    logic [127:0] node_data;
    bit node_busy;
    int last_accept_edge;

    // word due on ring_out at the next edge
    bit expect_valid;
    bit expect_first;
    logic [31:0] expect_data;
    bit expect_trailer;
    bit expect_busy;
    bit expect_logged;
    int expect_slice;
    int expect_frame;
    bit expect_last;

    function void tx_push(bit first, logic [31:0] data, int frame, bit last, int gap, int at_edge);
      int slot;
      if (tx_count == FIFO) begin
        fail("bench: ring word list full");
        return;
      end
      slot = (tx_head + tx_count) % FIFO;
      tx_first[slot] = first;
      tx_data[slot] = data;
      tx_frame[slot] = frame;
      tx_last[slot] = last;
      tx_gap[slot] = gap;
      tx_at[slot] = at_edge;
      tx_count++;
    endfunction

    // A header for this block is certainly refused while the core has been in reset for a while, and
    // right after an accepted trailer, since the accepted write cannot complete within two ring cycles.
    function bit must_refuse(int edge_number, realtime at);
      return (reset_pin[CORE] === 1'b0 && at >= core_fall_time + 32.0) || edge_number <= last_accept_edge + 2;
    endfunction

    function void node_step(bit first, logic [31:0] data, int frame, bit last, int edge_number, realtime at);
      logic [3:0] select;
      int slice;
      expect_valid = 1'b1;
      expect_first = first;
      expect_data = data;
      expect_frame = frame;
      expect_last = last;
      // a claimed header passes as it is
      if (first) begin
        node_active = 1'b0;
        if (!data[31] && data[30:27] != 4'd0)
          expect_data[30:27] = data[30:27] - 4'd1;
        else if (!data[31]) begin
          expect_data[31] = 1'b1;
          node_active = 1'b1;
          node_count = 0;
          node_header = data;
          node_busy = must_refuse(edge_number, at);
        end
      end else if (node_active) begin
        node_count++;
        if (node_count <= 4)
          node_data[32 * (node_count - 1) +: 32] = data;
        else begin
          node_active = 1'b0;
          expect_trailer = 1'b1;
          expect_busy = node_busy;
          slice = int'(node_header[26:25]);
          select = node_header[24:21];
          expect_slice = slice;
          // A table write taken in test mode is left out of the log, because tests hold test_mode
          // until it has completed. The configuration register is written in either mode.
          if (stores(select) && (test_pin !== 1'b1 || select == SELECT_CONFIG)) begin
            if (model.log_push(slice, select, node_header[20:13], node_data, at,
                         (reset_pin[CORE] === 1'b0) ? HELD : at + 100.0 * period_ns))
              expect_logged = 1'b1;
            else
              fail("bench: write log full");
          end
        end
      end
    endfunction

    function void check_ring(int edge_number);
      logic [1:0] status;
      if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        fail("ring_out_valid is unknown");
        return;
      end
      if (!expect_valid) begin
        if (out_valid)
          fail($sformatf("ring_out word %h at ring edge %0d, none was taken a cycle before", out_data,
                         edge_number));
        return;
      end
      if (out_valid !== 1'b1) begin
        fail($sformatf("ring word %h taken at ring edge %0d did not come out", expect_data, edge_number - 1));
        if (expect_logged)
          model.log_resolve(expect_slice, 1'b0);
        return;
      end
      if (out_first !== expect_first)
        fail($sformatf("ring_out_first %b at ring edge %0d, expected %b", out_first, edge_number, expect_first));
      status = out_data[1:0];
      if (expect_trailer) begin
        if (out_data[31:2] !== expect_data[31:2])
          fail($sformatf("trailer %h came back as %h", expect_data, out_data));
        if (status != 2'b01 && status != 2'b10)
          fail($sformatf("trailer status %b at ring edge %0d", status, edge_number));
        else if (expect_busy && status == 2'b01)
          fail($sformatf("frame accepted at ring edge %0d while the node cannot be free", edge_number));
        if (expect_logged)
          model.log_resolve(expect_slice, status == 2'b01);
        if (status == 2'b01) begin
          last_accept_edge = edge_number - 1;
          frames_accepted++;
        end else
          frames_busy++;
      end else if (out_data !== expect_data)
        fail($sformatf("ring word %h came back as %h at ring edge %0d", expect_data, out_data, edge_number));
      if (expect_frame >= 0 && expect_last) begin
        frame_done[expect_frame] = 1'b1;
        frame_accepted[expect_frame] = expect_trailer && status == 2'b01;
        frame_trailer[expect_frame] = out_data;
      end
    endfunction

    function void drive_ring(int edge_number, realtime at);
      bit have;
      bit first;
      logic [31:0] data;
      int frame;
      bit last;
      have = 1'b0;
      if (tx_count > 0 && tx_at[tx_head] <= edge_number) begin
        if (tx_gap[tx_head] > 0)
          tx_gap[tx_head]--;
        else begin
          have = 1'b1;
          first = tx_first[tx_head];
          data = tx_data[tx_head];
          frame = tx_frame[tx_head];
          last = tx_last[tx_head];
          tx_head = (tx_head + 1) % FIFO;
          tx_count--;
          tx_words_sent++;
        end
      end
      word_valid = have;
      word_first = have ? first : 1'b0;
      word_data = have ? data : $urandom;

      expect_valid = 1'b0;
      expect_trailer = 1'b0;
      expect_busy = 1'b0;
      expect_logged = 1'b0;
      expect_frame = -1;
      expect_last = 1'b0;
      if (in_reset(RING, edge_number)) begin
        node_active = 1'b0;
        if (have && last && frame >= 0) begin
          frame_done[frame] = 1'b1;
          frame_accepted[frame] = 1'b0;
        end
      end else if (have)
        node_step(first, data, frame, last, edge_number, at);
    endfunction

    // SOFTWARE
    function logic [31:0] frame_header(bit claimed, logic [3:0] hops, int slice, logic [3:0] select,
                                       logic [7:0] address);
      return {claimed, hops, 2'(slice), select, address, 13'($urandom)};
    endfunction

    // Queues the first `words` words of a frame; the header waits for ring edge at_edge.
    task send_frame(input logic [31:0] header, input logic [127:0] data, input logic [31:0] trailer,
                    input int words, input int gap_percent, input int at_edge, output int frame);
      logic [31:0] word;
      int gap;
      frame = next_frame % FRAMES;
      next_frame++;
      frame_done[frame] = 1'b0;
      frame_accepted[frame] = 1'b0;
      for (int index = 0; index < words; index++) begin
        if (index == 0)
          word = header;
        else if (index == 5)
          word = trailer;
        else
          word = data[32 * (index - 1) +: 32];
        gap = (index > 0 && int'($urandom % 100) < gap_percent) ? 1 + int'($urandom % 2) : 0;
        tx_push(index == 0, word, frame, index == words - 1, gap, (index == 0) ? at_edge : 0);
      end
      frames_sent++;
    endtask

    task wait_frame(input int frame, output bit accepted);
      int waited;
      waited = 0;
      while (!frame_done[frame] && waited < 1000) begin
        @(negedge ring_clk);
        waited++;
      end
      if (!frame_done[frame])
        fail("a ring frame never came back");
      accepted = frame_accepted[frame];
    endtask

    // Sends a frame with a random payload and waits for it to come back.
    task round_trip(input bit claimed, input logic [3:0] hops, input int slice, input logic [3:0] select,
                    input logic [7:0] address, input logic [1:0] status, input int gap_percent);
      int frame;
      bit accepted;
      send_frame(frame_header(claimed, hops, slice, select, address), random128(), {30'($urandom), status}, 6,
                 gap_percent, 0, frame);
      wait_frame(frame, accepted);
    endtask

    // Sends one write and resends it until it comes back accepted.
    task ring_write(input int slice, input logic [3:0] select, input logic [7:0] address,
                    input logic [127:0] data, input int at_edge = 0);
      logic [31:0] header;
      logic [31:0] trailer;
      int frame;
      bit accepted;
      int attempts;
      header = frame_header(1'b0, 4'd0, slice, select, address);
      trailer = {30'($urandom), 2'b00};
      accepted = 1'b0;
      attempts = 0;
      while (!accepted && attempts < 100) begin
        send_frame(header, data, trailer, 6, 10, (attempts == 0) ? at_edge : 0, frame);
        wait_frame(frame, accepted);
        attempts++;
      end
      if (!accepted)
        fail($sformatf("slice %0d select %0d row %0d: no frame accepted in %0d attempts", slice, select, address,
                       attempts));
    endtask

    // RESETS
    task falling_edge(input int domain);
      if (domain == RING)
        @(negedge ring_clk);
      else
        @(negedge clk);
    endtask

    // Returns once the pin has changed.
    task drive_reset(input int domain, input logic level);
      reset_request[domain] = level;
      falling_edge(domain);
      #(((domain == RING) ? ring_ns : period_ns) * 0.8);
    endtask

    task pulse_reset(input int domain, input int cycles);
      drive_reset(domain, 1'b0);
      repeat (cycles - 1)
        falling_edge(domain);
      drive_reset(domain, 1'b1);
    endtask

    // TABLE PLANS
    bit plan_dirty [4][16][256];
    logic [7:0] key_row [4][ROWS];
    logic [4:0] row_bits [4][ROWS];
    logic [2:0] row_algorithm [4][ROWS];
    int key_rows [4];
    int spare_rows [4];
    logic [7:0] attribute_address [4][8];
    int attributes [4];
    logic [7:0] member_address [4][4];
    int members [4];

    function void plan_set(int slice, logic [3:0] select, logic [7:0] address, logic [127:0] data);
      model.store(PLAN, slice, select, address, data);
      plan_dirty[slice][select][row_of(select, address)] = 1'b1;
    endfunction

    function logic [127:0] plan_row(int slice, logic [3:0] select, logic [7:0] address);
      return model.rows[PLAN][slice][select][row_of(select, address)];
    endfunction

    function int plan_offset(int slice);
      return int'(model.rows[PLAN][slice][SELECT_CONFIG][0][6:0]);
    endfunction

    // New rows sit one address bit away from a row already planned, so that a stuck address bit
    // makes two live rows alias.
    function logic [7:0] free_address(int slice, logic [3:0] select);
      logic [7:0] address;
      for (int attempt = 0; attempt < 16; attempt++) begin
        address = 8'($urandom);
        for (int step = 0; step < 256 && !model.known[PLAN][slice][select][address]; step++)
          address++;
        if (!model.known[PLAN][slice][select][address])
          break;
        address[$urandom % 8] ^= 1'b1;
        if (!model.known[PLAN][slice][select][address])
          return address;
      end
      address = 8'($urandom);
      while (model.known[PLAN][slice][select][address])
        address++;
      return address;
    endfunction

    function void plan_clear(int slice);
      for (int select = 0; select < 16; select++)
        for (int row = 0; row < 256; row++) begin
          model.known[PLAN][slice][select][row] = 1'b0;
          plan_dirty[slice][select][row] = 1'b0;
        end
      pool_count[slice] = 0;
    endfunction

    function void plan_config(int slice, int offset);
      plan_set(slice, SELECT_CONFIG, 8'd0, {random128() >> 7, 7'(offset)});
    endfunction

    function void plan_members(int slice, int count);
      members[slice] = count;
      for (int index = 0; index < count; index++) begin
        member_address[slice][index] = free_address(slice, SELECT_MEMBER);
        plan_set(slice, SELECT_MEMBER, member_address[slice][index], random128());
      end
    endfunction

    // Attribute profiles cover short and long prefixes, clamped and empty functions, and a base near 255.
    // Prefix lengths vary in their low bits, which select the function window bit by bit.
    function logic [127:0] attribute_row(int profile);
      int prefix;
      int length;
      logic [7:0] base;
      logic [63:0] row;
      base = 8'($urandom);
      case (profile % 8)
        0: begin prefix = 40 + int'($urandom % 16); length = 4; end
        1: begin prefix = 64 + int'($urandom % 16); length = 8; end
        2: begin prefix = int'($urandom % 8); length = 12; end
        3: begin prefix = 121 + int'($urandom % 7); length = 8; end
        4: begin prefix = 96 + int'($urandom % 32); length = 0; end
        5: begin prefix = 24 + int'($urandom % 16); length = 3; base = 8'd252 + 8'($urandom % 4); end
        6: begin prefix = 112 + int'($urandom % 16); length = 1 + int'($urandom % 2); end
        default: begin prefix = 72 + int'($urandom % 16); length = 15; end
      endcase
      row = random64();
      row[6:0] = 7'(prefix);
      row[11:8] = 4'(length);
      row[23:16] = base;
      return {random64(), row};
    endfunction

    function void plan_attributes(int slice, int count, int first_profile);
      attributes[slice] = count;
      for (int index = 0; index < count; index++) begin
        attribute_address[slice][index] = free_address(slice, SELECT_ATTRIBUTE);
        plan_set(slice, SELECT_ATTRIBUTE, attribute_address[slice][index], attribute_row(first_profile + index));
      end
    endfunction

    // Keys carry the row's bucket bits where the offset puts them inside the locator.
    function logic [63:0] shaped_key(int slice, int row);
      logic [127:0] destination;
      destination = set_bucket_bits(slice, {random64(), 64'd0}, row_bits[slice][row], 1'b1);
      return destination[127:64];
    endfunction

    // Variant 0 sorted, 1 first key zero with a repeat, 2 last key all ones, 3 unsorted with a repeat.
    function void plan_key_row(int slice, int row, int variant, int invalid_field);
      logic [63:0] keys [KEYS];
      logic [63:0] swap;
      logic [127:0] interval;
      logic [15:0] field;
      for (int index = 0; index < KEYS; index++)
        keys[index] = shaped_key(slice, row);
      if (variant != 3)
        for (int pass = 0; pass < KEYS; pass++)
          for (int index = 0; index + 1 < KEYS; index++)
            if (keys[index] > keys[index + 1]) begin
              swap = keys[index];
              keys[index] = keys[index + 1];
              keys[index + 1] = swap;
            end
      case (variant)
        1: begin
          keys[0] = 64'd0;
          keys[4] = keys[3];
        end
        2: keys[KEYS - 1] = '1;
        3: keys[5] = keys[1];
        default: ;
      endcase
      for (int bank = 1; bank <= BANKS; bank++)
        plan_set(slice, 4'(bank), key_row[slice][row], {keys[2 * bank - 1], keys[2 * bank - 2]});

      interval = random128();
      for (int index = 0; index < KEYS; index++) begin
        field = 16'($urandom);
        field[7:0] = attribute_address[slice][(row * 3 + index) % attributes[slice]];
        field[8] = (index != invalid_field) && (int'($urandom % 100) < 85);
        interval[FIELD * index +: FIELD] = field[FIELD - 1:0];
      end
      plan_set(slice, SELECT_INTERVAL, key_row[slice][row], interval);
    endfunction

    function void plan_rows(int slice, int live, int spare, int invalid_field);
      key_rows[slice] = live;
      spare_rows[slice] = spare;
      for (int row = 0; row < live + spare; row++) begin
        key_row[slice][row] = free_address(slice, SELECT_INTERVAL);
        model.known[PLAN][slice][SELECT_INTERVAL][key_row[slice][row]] = 1'b1;
        row_bits[slice][row] = 5'($urandom);
        row_algorithm[slice][row] = 3'($urandom);
      end
      for (int row = live; row < live + spare; row++)
        model.known[PLAN][slice][SELECT_INTERVAL][key_row[slice][row]] = 1'b0;
      for (int row = 0; row < live; row++)
        plan_key_row(slice, row, row % 4, (row == 0) ? invalid_field : -1);
    endfunction

    function logic [63:0] plan_key(int slice, logic [7:0] row, int index);
      return model.rows[PLAN][slice][1 + index / 2][row][64 * (index % 2) +: 64];
    endfunction

    // Looks a destination up in the plan, with a zero flow hash.
    function bit plan_lookup(int slice, logic [127:0] destination, logic [2:0] algorithm,
                             output lookup_outcome outcome);
      return model.lookup(PLAN, slice, {destination, 128'd0, 20'd0, algorithm, 9'd0}, 32'd0, 0, outcome);
    endfunction

    function bit plan_hits(int slice, logic [127:0] destination, logic [2:0] algorithm);
      lookup_outcome outcome;
      return plan_lookup(slice, destination, algorithm, outcome) && outcome.result[54:51] == HIT;
    endfunction

    // Fills the bucket entry and behavior rows that a request reaches and that the plan lacks.
    function void complete_path(int slice, logic [2:0] algorithm, logic [127:0] destination,
                                logic [7:0] row, bit make_invalid);
      lookup_outcome outcome;
      logic [127:0] data;
      for (int attempt = 0; attempt < 4; attempt++) begin
        if (plan_lookup(slice, destination, algorithm, outcome))
          return;
        data = random128();
        case (outcome.missing_select)
          SELECT_BUCKET: begin
            data[8] = !make_invalid;
            if (!make_invalid)
              data[7:0] = row;
            plan_set(slice, SELECT_BUCKET, outcome.missing_address, data);
          end
          SELECT_BEHAVIOR: begin
            data[23:16] = member_address[slice][$urandom % members[slice]];
            plan_set(slice, SELECT_BEHAVIOR, outcome.missing_address, data);
          end
          default: begin
            fail($sformatf("bench: plan of slice %0d lacks table %0d row %0d", slice, outcome.missing_select,
                           outcome.missing_address));
            return;
          end
        endcase
      end
      if (!plan_lookup(slice, destination, algorithm, outcome))
        fail($sformatf("bench: slice %0d path still lacks table %0d row %0d", slice, outcome.missing_select,
                       outcome.missing_address));
    endfunction

    function logic [127:0] set_bucket_bits(int slice, logic [127:0] destination, logic [4:0] bucket_bits,
                                           bit inside_locator);
      int position;
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        position = 127 - plan_offset(slice) - bit_index;
        if (position >= 0 && (position < 64 || inside_locator))
          destination[position] = bucket_bits[4 - bit_index];
      end
      return destination;
    endfunction

    // Sets the function bits that lie below the locator, for the interval that L falls in.
    function logic [127:0] set_function_bits(int slice, logic [127:0] destination, logic [7:0] row,
                                             logic [7:0] value);
      logic [63:0] locator;
      logic [127:0] interval;
      logic [63:0] attribute;
      int j;
      int prefix;
      int length;
      int position;
      locator = destination[127:64];
      j = -1;
      for (int index = 0; index < KEYS; index++)
        if (plan_key(slice, row, index) <= locator)
          j = index;
      if (j < 0)
        return destination;
      interval = plan_row(slice, SELECT_INTERVAL, row);
      if (!interval[FIELD * j + 8] || !model.known[PLAN][slice][SELECT_ATTRIBUTE][interval[FIELD * j +: 8]])
        return destination;
      attribute = plan_row(slice, SELECT_ATTRIBUTE, interval[FIELD * j +: 8]);
      prefix = int'(attribute[6:0]);
      length = int'(attribute[11:8]);
      if (length > 8)
        length = 8;
      for (int bit_index = 0; bit_index < length; bit_index++) begin
        position = 127 - prefix - bit_index;
        if (position >= 0 && position < 64)
          destination[position] = value[length - 1 - bit_index];
      end
      return destination;
    endfunction

    function logic [63:0] choose_locator(int slice, logic [7:0] row, int mode);
      logic [63:0] keys [KEYS];
      logic [63:0] smallest;
      logic [63:0] next;
      int j;
      for (int index = 0; index < KEYS; index++)
        keys[index] = plan_key(slice, row, index);
      j = int'($urandom % KEYS);
      smallest = keys[0];
      for (int index = 1; index < KEYS; index++)
        if (keys[index] < smallest)
          smallest = keys[index];
      next = '1;
      for (int index = 0; index < KEYS; index++)
        if (keys[index] > keys[j] && keys[index] < next)
          next = keys[index];
      case (mode % 8)
        0: return keys[j];
        1: return keys[j] - 64'd1;
        2: return (next - keys[j] == '1) ? random64() : keys[j] + (random64() % (next - keys[j] + 64'd1));
        3: return (smallest == 64'd0) ? random64() : random64() % smallest;
        4: return '1;
        5: return 64'd0;
        6: return keys[j] + 64'd1;
        default: return random64();
      endcase
    endfunction

    function void add_shape(int slice, logic [2:0] algorithm, logic [127:0] destination);
      if (pool_count[slice] < POOL) begin
        pool_destination[slice][pool_count[slice]] = destination;
        pool_algorithm[slice][pool_count[slice]] = algorithm;
        pool_count[slice]++;
      end
    endfunction

    // Request shapes around the keys of each live row. Every ninth one meets an invalid bucket entry,
    // and every fifth one an entry next to the row's own, one algorithm or bucket bit away.
    function void plan_shapes(int slice, int count);
      int row;
      int flip;
      logic [4:0] bucket_bits;
      logic [2:0] algorithm;
      logic [127:0] destination;
      logic [7:0] value;
      bit make_invalid;
      lookup_outcome outcome;
      for (int shape = 0; shape < count; shape++) begin
        row = shape % key_rows[slice];
        make_invalid = (shape % 9) == 8;
        algorithm = (int'($urandom % 100) < 70 && !make_invalid) ? row_algorithm[slice][row] : 3'($urandom);
        bucket_bits = row_bits[slice][row];
        if (shape % 5 == 4) begin
          flip = int'($urandom % 8);
          if (flip < 3)
            algorithm[flip] = !algorithm[flip];
          else
            bucket_bits[flip - 3] = !bucket_bits[flip - 3];
        end
        destination = {choose_locator(slice, key_row[slice][row], shape), random64()};
        case ($urandom % 3)
          0: value = 8'd0;
          1: value = 8'hFF;
          default: value = 8'($urandom);
        endcase
        destination = set_function_bits(slice, destination, key_row[slice][row], value);
        destination = set_bucket_bits(slice, destination, bucket_bits, 1'b0);
        if (make_invalid)
          for (int attempt = 0; attempt < 8; attempt++) begin
            if (!plan_lookup(slice, destination, algorithm, outcome) && outcome.missing_select == SELECT_BUCKET)
              break;
            algorithm++;
          end
        complete_path(slice, algorithm, destination, key_row[slice][row], make_invalid);
        add_shape(slice, algorithm, destination);
      end
    endfunction

    // A shape on every key and one below it, for each live row.
    function void plan_boundaries(int slice);
      logic [127:0] destination;
      for (int row = 0; row < key_rows[slice]; row++)
        for (int index = 0; index < KEYS; index++)
          for (int below = 0; below < 2; below++) begin
            destination = {plan_key(slice, key_row[slice][row], index) - 64'(below), random64()};
            destination = set_function_bits(slice, destination, key_row[slice][row], 8'($urandom));
            destination = set_bucket_bits(slice, destination, row_bits[slice][row], 1'b0);
            complete_path(slice, row_algorithm[slice][row], destination, key_row[slice][row], 1'b0);
            add_shape(slice, row_algorithm[slice][row], destination);
          end
    endfunction

    function void complete_shapes(int slice, logic [7:0] row);
      for (int shape = 0; shape < pool_count[slice]; shape++)
        complete_path(slice, pool_algorithm[slice][shape], pool_destination[slice][shape], row, 1'b0);
    endfunction

    function void build_plan(int slice, int offset, int live, int spare, int attribute_count,
                             int member_count, int shapes, bit boundaries);
      plan_clear(slice);
      plan_config(slice, offset);
      plan_members(slice, member_count);
      plan_attributes(slice, attribute_count, int'($urandom % 8));
      plan_rows(slice, live, spare, 2);
      plan_shapes(slice, shapes);
      if (boundaries)
        plan_boundaries(slice);
    endfunction

    // Writes every changed row of the plan: the configuration first on a first load, and otherwise
    // the rows that become reachable before the entries and the configuration that reach them.
    task write_plan(input int slice, input bit config_first);
      int order [10];
      if (config_first)
        order = '{12, 11, 9, 7, 1, 2, 3, 4, 6, 0};
      else
        order = '{11, 9, 7, 1, 2, 3, 4, 6, 0, 12};
      for (int step = 0; step < 10; step++)
        if (stores(4'(order[step])))
          for (int row = 0; row < 256; row++)
            if (plan_dirty[slice][order[step]][row]) begin
              plan_dirty[slice][order[step]][row] = 1'b0;
              ring_write(slice, 4'(order[step]), (order[step] == SELECT_CONFIG) ? 8'($urandom) : 8'(row),
                         model.rows[PLAN][slice][order[step]][row]);
            end
    endtask

    task write_config(input int slice);
      if (plan_dirty[slice][SELECT_CONFIG][0]) begin
        plan_dirty[slice][SELECT_CONFIG][0] = 1'b0;
        ring_write(slice, SELECT_CONFIG, 8'($urandom), model.rows[PLAN][slice][SELECT_CONFIG][0]);
      end
    endtask

    task load_all();
      for (int slice = 0; slice < 4; slice++)
        write_config(slice);
      for (int slice = 0; slice < 4; slice++)
        write_plan(slice, 1'b1);
    endtask

    // Plans with random offsets in every slice, written and settled.
    task load_random_plans(input int live, input int spare, input int attribute_count, input int member_count,
                           input int shapes, input bit boundaries);
      for (int slice = 0; slice < 4; slice++)
        build_plan(slice, int'($urandom % 128), live, spare, attribute_count, member_count, shapes, boundaries);
      load_all();
      settle();
    endtask

    // Returns a shape whose lookup hits, or else the first shape.
    function int hit_shape(int slice);
      int start;
      start = int'($urandom % pool_count[slice]);
      for (int index = 0; index < pool_count[slice]; index++) begin
        int shape;
        shape = (start + index) % pool_count[slice];
        if (plan_hits(slice, pool_destination[slice][shape], pool_algorithm[slice][shape]))
          return shape;
      end
      return 0;
    endfunction

    // Path of a destination through the plan.
    function table_path path_of(int slice, logic [127:0] destination, logic [2:0] algorithm);
      table_path path;
      logic [127:0] data;
      int j;
      int length;
      path.bucket = bucket_index(destination, algorithm, plan_offset(slice));
      data = plan_row(slice, SELECT_BUCKET, path.bucket);
      path.row = data[7:0];
      j = 0;
      for (int index = 0; index < KEYS; index++)
        if (plan_key(slice, path.row, index) <= destination[127:64])
          j = index;
      data = plan_row(slice, SELECT_INTERVAL, path.row);
      path.locator_index = data[FIELD * j +: 8];
      data = plan_row(slice, SELECT_ATTRIBUTE, path.locator_index);
      length = (int'(data[11:8]) > 8) ? 8 : int'(data[11:8]);
      path.behavior = data[23:16] + function_bits(destination, int'(data[6:0]), length);
      data = plan_row(slice, SELECT_BEHAVIOR, path.behavior);
      path.group = data[23:16];
      return path;
    endfunction

    function table_path shape_path(int slice, int shape);
      return path_of(slice, pool_destination[slice][shape], pool_algorithm[slice][shape]);
    endfunction

    // TEST HELPERS
    task wait_cycles(input int cycles);
      repeat (cycles) @(negedge clk);
    endtask

    task settle();
      wait_cycles(110);
    endtask

    // Waits out the settling time of test_mode after the change.
    task drive_test_mode(input logic level);
      test_pin_request = level;
      wait_cycles(12);
    endtask

    function void set_traffic(int pipe, int mode, int percent);
      traffic_mode[pipe] = mode;
      traffic_percent[pipe] = percent;
      traffic_phase[pipe] = int'($urandom % 64);
    endfunction

    function void set_all_traffic(int mode, int percent);
      for (int pipe = 0; pipe < 4; pipe++)
        set_traffic(pipe, mode, percent);
    endfunction

    task drain();
      set_all_traffic(TRAFFIC_OFF, 0);
      wait_streams();
      wait_cycles(20);
      for (int pipe = 0; pipe < 4; pipe++)
        if (record_count[pipe] != 0 || stream_count[pipe] != 0)
          fail($sformatf("pipeline %0d: %0d results missing at the end", pipe, record_count[pipe]));
    endtask

    task wait_streams();
      int waited;
      waited = 0;
      while ((stream_count[0] + stream_count[1] + stream_count[2] + stream_count[3]) > 0 && waited < 20000) begin
        @(negedge clk);
        waited++;
      end
    endtask

    function void require_counts(bit details);
      for (int index = 0; index < 4; index++)
        if (status_count[index] == 0)
          fail($sformatf("bench: no result with status %b", 4'b0001 << index));
      if (details)
        for (int index = 0; index < 8; index++)
          if (detail_count[index] == 0)
            fail($sformatf("bench: no lookup with detail %0d", index));
    endfunction

    // Waits until the next edge is the given distance after a free cycle of a limited pipeline.
    task wait_after_free(input int pipe, input int distance);
      int waited;
      waited = 0;
      @(negedge clk);
      while (((core_edges + 1 + traffic_phase[pipe]) % 64) != distance % 64 && waited < 64) begin
        @(negedge clk);
        waited++;
      end
    endtask

    task start_run();
      reset_request[CORE] = 1'b0;
      reset_request[RING] = 1'b0;
      wait_cycles(16);
      drive_reset(CORE, 1'b1);
      drive_reset(RING, 1'b1);
      wait_cycles(12);
    endtask

    // WORKLOAD
    task test_workload();
      int offsets [4];
      int window;
      realtime full_start;
      realtime full_end;
      realtime idle_start;
      realtime idle_end;
      offsets = '{0, 37, 90, 125};
      for (int slice = 0; slice < 4; slice++)
        build_plan(slice, offsets[(slice + seed) % 4], 3, 1, 8, 3, 20, 1'b1);
      load_all();
      settle();

      // full load
      window = 2000;
      @(negedge clk);
      #(period_ns / 4.0);
      window_first = core_edges + 2 + 15;
      window_last = window_first + window - 1;
      set_all_traffic(TRAFFIC_FULL, 100);
      full_start = $realtime + 20.0 * period_ns;
      wait_cycles(window);
      #(period_ns / 4.0);
      full_end = $realtime;
      set_all_traffic(TRAFFIC_OFF, 0);

      // idle, ring quiet
      wait_cycles(60);
      idle_start = $realtime;
      wait_cycles(1000);
      idle_end = $realtime;
      drain();

      $display("FIGURE lookups_per_cycle %0.3f", real'(window_results) / real'(window));
      $display("FIGURE full_start_ns %0.1f", full_start);
      $display("FIGURE full_end_ns %0.1f", full_end);
      $display("FIGURE idle_start_ns %0.1f", idle_start);
      $display("FIGURE idle_end_ns %0.1f", idle_end);
      if (window_results != 4 * window)
        fail($sformatf("%0d results in a window of %0d cycles on four pipelines", window_results, window));
      require_counts(1'b1);
    endtask

    // BUCKET UPDATE
    // Writes a spare row and then moves the entries of one live row to it, which leaves that row spare.
    task update_bucket(input int slice);
      logic [7:0] entries [256];
      int entry_count;
      logic [7:0] entry;
      logic [127:0] data;
      bit used [ROWS];
      int spare;
      logic [7:0] row;
      table_path path;
      entry_count = 0;
      for (int index = 0; index < 256; index++)
        if (model.known[PLAN][slice][SELECT_BUCKET][index] && model.rows[PLAN][slice][SELECT_BUCKET][index][8]) begin
          entries[entry_count] = 8'(index);
          entry_count++;
        end
      if (entry_count == 0) begin
        fail("bench: no live bucket entry");
        return;
      end
      entry = entries[$urandom % entry_count];
      for (int index = 0; index < ROWS; index++)
        used[index] = 1'b0;
      for (int index = 0; index < entry_count; index++)
        for (int candidate = 0; candidate < key_rows[slice] + spare_rows[slice]; candidate++)
          if (model.rows[PLAN][slice][SELECT_BUCKET][entries[index]][7:0] == key_row[slice][candidate])
            used[candidate] = 1'b1;
      spare = -1;
      for (int candidate = 0; candidate < key_rows[slice] + spare_rows[slice]; candidate++)
        if (!used[candidate] && spare < 0)
          spare = candidate;
      if (spare < 0) begin
        fail("bench: no spare bucket row");
        return;
      end

      plan_key_row(slice, spare, int'($urandom % 4), int'($urandom % KEYS));
      data = plan_row(slice, SELECT_BUCKET, entry);
      row = data[7:0];
      for (int index = 0; index < entry_count; index++) begin
        data = plan_row(slice, SELECT_BUCKET, entries[index]);
        if (data[7:0] == row) begin
          data[7:0] = key_row[slice][spare];
          plan_set(slice, SELECT_BUCKET, entries[index], data);
        end
      end
      complete_shapes(slice, key_row[slice][spare]);

      focus_shape[slice] = -1;
      for (int shape = 0; shape < pool_count[slice]; shape++) begin
        path = shape_path(slice, shape);
        if (path.bucket == entry)
          focus_shape[slice] = shape;
      end
      focus_percent[slice] = 60;
      write_plan(slice, 1'b0);
    endtask

    task test_update();
      load_random_plans(2, 2, 4, 2, 12, 1'b0);
      set_all_traffic(TRAFFIC_LIMIT, 100);
      wait_cycles(64);
      for (int round = 0; round < 3; round++)
        for (int slice = 0; slice < 4; slice++)
          update_bucket(slice);
      wait_cycles(150);
      drain();
      if (effects_seen == 0)
        fail("bench: no update was seen to take effect");
      require_counts(1'b0);
    endtask

    // CORE RESET
    task change_member(input int slice, input int shape);
      table_path path;
      path = shape_path(slice, shape);
      plan_set(slice, SELECT_MEMBER, path.group, random128());
      write_plan(slice, 1'b0);
    endtask

    task change_behavior(input int slice, input int shape);
      table_path path;
      logic [127:0] data;
      path = shape_path(slice, shape);
      data = random128();
      data[23:16] = member_address[slice][$urandom % members[slice]];
      for (int index = 0; index < members[slice] && data[23:16] == path.group; index++)
        data[23:16] = member_address[slice][index];
      plan_set(slice, SELECT_BEHAVIOR, path.behavior, data);
      write_plan(slice, 1'b0);
    endtask

    function void focus(int slice, int shape, int mode, int percent);
      focus_shape[slice] = shape;
      focus_percent[slice] = percent;
      set_traffic(slice, mode, 100);
      if (mode == TRAFFIC_RANDOM)
        traffic_percent[slice] = 50;
    endfunction

    // Returns the shape, which then makes every request of the slice.
    function int focus_hit(int slice, int mode);
      int shape;
      shape = hit_shape(slice);
      focus(slice, shape, mode, 100);
      return shape;
    endfunction

    function void unfocus(int slice, int percent);
      set_traffic(slice, TRAFFIC_RANDOM, percent);
      focus_shape[slice] = -1;
    endfunction

    task test_core_reset();
      int delays [8];
      int slice;
      int shape;
      int busy_before;
      load_random_plans(2, 1, 4, 2, 12, 1'b0);

      // mid-traffic, with a request at every edge around the reset
      set_all_traffic(TRAFFIC_RANDOM, 90);
      wait_cycles(200);
      set_all_traffic(TRAFFIC_FULL, 100);
      wait_cycles(20);
      pulse_reset(CORE, 10);
      wait_cycles(30);
      set_all_traffic(TRAFFIC_RANDOM, 90);
      wait_cycles(100);

      // mid-handshake, reset at several distances after the accepted trailer
      delays = '{1, 3, 5, 8, 12, 16, 24, 40};
      for (int index = 0; index < 8; index++) begin
        slice = index % 4;
        shape = focus_hit(slice, (index % 2 == 0) ? TRAFFIC_LIMIT : TRAFFIC_RANDOM);
        wait_cycles(30);
        change_member(slice, shape);
        wait_cycles(delays[index]);
        pulse_reset(CORE, 8);
        wait_cycles(150);
        unfocus(slice, 90);
      end

      // frames during a long core reset are refused, and the resend after it is taken
      slice = 2;
      shape = focus_hit(slice, TRAFFIC_RANDOM);
      busy_before = frames_busy;
      drive_reset(CORE, 1'b0);
      wait_cycles(48);
      round_trip(1'b0, 4'd2, 1, SELECT_MEMBER, 8'd0, 2'b00, 0);
      fork
        change_member(slice, shape);
        begin
          wait_cycles(160);
          drive_reset(CORE, 1'b1);
        end
      join
      if (frames_busy == busy_before)
        fail("no frame came back busy during the core reset");
      wait_cycles(150);
      drain();
      if (effects_seen == 0)
        fail("bench: no write was seen to take effect");
    endtask

    // RING RESET
    task test_ring_reset();
      int shape;
      int sent;
      int start;
      int frame;
      bit accepted;
      logic [127:0] data;
      logic [31:0] header;
      logic [31:0] trailer;
      table_path path;
      load_random_plans(2, 1, 4, 2, 12, 1'b0);
      set_all_traffic(TRAFFIC_RANDOM, 80);
      wait_cycles(100);

      // reset in mid-frame, then the resend
      shape = focus_hit(0, TRAFFIC_RANDOM);
      sent = tx_words_sent;
      fork
        change_member(0, shape);
        begin
          wait (tx_words_sent >= sent + 3);
          pulse_reset(RING, 3);
        end
      join
      wait_cycles(150);

      // reset in mid-frame with the rest of the frame after it: never parsed
      shape = focus_hit(1, TRAFFIC_RANDOM);
      path = shape_path(1, shape);
      data = random128();
      header = frame_header(1'b0, 4'd0, 1, SELECT_MEMBER, path.group);
      trailer = {30'($urandom), 2'b00};
      @(negedge ring_clk);
      #(ring_ns / 4.0);
      start = ring_edges;
      frame = next_frame % FRAMES;
      next_frame++;
      frame_done[frame] = 1'b0;
      tx_push(1'b1, header, frame, 1'b0, 0, 0);
      tx_push(1'b0, data[31:0], frame, 1'b0, 0, 0);
      tx_push(1'b0, data[63:32], frame, 1'b0, 0, 0);
      tx_push(1'b0, data[95:64], frame, 1'b0, 0, start + 16);
      tx_push(1'b0, data[127:96], frame, 1'b0, 0, 0);
      tx_push(1'b0, trailer, frame, 1'b1, 0, 0);
      frames_sent++;
      while (ring_edges < start + 3)
        @(negedge ring_clk);
      pulse_reset(RING, 3);
      wait_frame(frame, accepted);
      if (accepted)
        fail("a frame cut by a ring reset came back accepted");
      plan_set(1, SELECT_MEMBER, path.group, {data[127:96], data[95:64], data[63:32], data[31:0]});
      write_plan(1, 1'b0);
      wait_cycles(150);

      // held write whose free cycle comes late, ring reset, and at once another frame for the block
      shape = focus_hit(1, TRAFFIC_LIMIT);
      wait_after_free(1, 50);
      change_member(1, shape);
      pulse_reset(RING, 2);
      path = shape_path(1, shape);
      data = random128();
      data[23:16] = path.group;
      plan_set(1, SELECT_BEHAVIOR, path.behavior, data);
      plan_dirty[1][SELECT_BEHAVIOR][path.behavior] = 1'b0;
      ring_write(1, SELECT_BEHAVIOR, path.behavior, data, reset_rise[RING] + 5);
      wait_cycles(150);
      set_traffic(1, TRAFFIC_RANDOM, 80);

      // header at the last ignored ring edge: the rest of the frame passes unparsed
      shape = focus_hit(2, TRAFFIC_RANDOM);
      pulse_reset(RING, 3);
      path = shape_path(2, shape);
      data = random128();
      send_frame(frame_header(1'b0, 4'd0, 2, SELECT_MEMBER, path.group), data, {30'($urandom), 2'b00}, 6, 0,
                 reset_rise[RING] + 4, frame);
      wait_frame(frame, accepted);
      if (accepted)
        fail("a frame whose header came during the ring reset was accepted");
      plan_set(2, SELECT_MEMBER, path.group, data);
      write_plan(2, 1'b0);
      wait_cycles(150);

      // frame at the first ring edge after the reset
      shape = focus_hit(3, TRAFFIC_RANDOM);
      pulse_reset(RING, 3);
      path = shape_path(3, shape);
      data = random128();
      plan_set(3, SELECT_MEMBER, path.group, data);
      plan_dirty[3][SELECT_MEMBER][path.group] = 1'b0;
      send_frame(frame_header(1'b0, 4'd0, 3, SELECT_MEMBER, path.group), data, {30'($urandom), 2'b00}, 6, 0,
                 reset_rise[RING] + 5, frame);
      wait_frame(frame, accepted);
      if (frame_trailer[frame][1:0] == 2'b00)
        fail("the frame at the first ring edge after the reset was not parsed");
      if (!accepted)
        ring_write(3, SELECT_MEMBER, path.group, data);
      wait_cycles(150);
      drain();
    endtask

    // MISSES AND KEY BOUNDARIES
    function void misses_case(int slice, int row, logic [2:0] algorithm, logic [63:0] locator,
                              logic [3:0] status, bit make_invalid);
      logic [127:0] destination;
      logic [287:0] request;
      lookup_outcome outcome;
      destination = {locator, random64()};
      destination = set_function_bits(slice, destination, key_row[slice][row], ($urandom % 2) ? 8'hFF : 8'h00);
      destination = set_bucket_bits(slice, destination, row_bits[slice][row], 1'b0);
      complete_path(slice, algorithm, destination, key_row[slice][row], make_invalid);
      if (!plan_lookup(slice, destination, algorithm, outcome))
        fail("bench: misses case not written");
      else if (status != 4'd0 && outcome.result[54:51] != status)
        fail($sformatf("bench: slice %0d case for status %b gives %b", slice, status, outcome.result[54:51]));
      for (int copy = 0; copy < 2; copy++) begin
        request = {destination, random128(), 20'($urandom), algorithm, 9'($urandom)};
        stream_push(slice, 1'b1, request, -1);
      end
      stream_push(slice, 1'b0, request, -1);
    endfunction

    function void misses_cases(int slice);
      logic [63:0] keys [KEYS];
      for (int index = 0; index < KEYS; index++)
        keys[index] = plan_key(slice, key_row[slice][0], index);

      // row 0: sorted, field 3 without a locator
      misses_case(slice, 0, 3'd4, keys[2], BUCKET_MISS, 1'b1);
      misses_case(slice, 0, 3'd4, keys[6], BUCKET_MISS, 1'b1);
      misses_case(slice, 0, 3'd1, keys[0] - 64'd1, BELOW_FIRST, 1'b0);
      misses_case(slice, 0, 3'd1, keys[0] >> 1, BELOW_FIRST, 1'b0);
      misses_case(slice, 0, 3'd1, 64'd0, BELOW_FIRST, 1'b0);
      misses_case(slice, 0, 3'd1, keys[3], NO_LOCATOR, 1'b0);
      misses_case(slice, 0, 3'd1, keys[3] + 64'd1, NO_LOCATOR, 1'b0);
      misses_case(slice, 0, 3'd1, keys[4] - 64'd1, NO_LOCATOR, 1'b0);
      for (int index = 0; index < KEYS; index++)
        if (index != 3) begin
          misses_case(slice, 0, 3'd1, keys[index], HIT, 1'b0);
          if (index != 0 && index != 4)
            misses_case(slice, 0, 3'd1, keys[index] - 64'd1, HIT, 1'b0);
        end
      misses_case(slice, 0, 3'd1, '1, HIT, 1'b0);

      // row 1: the complement of row 0 below the top bits
      for (int index = 0; index < KEYS; index++)
        keys[index] = plan_key(slice, key_row[slice][1], index);
      for (int index = 0; index < KEYS; index++) begin
        misses_case(slice, 1, 3'd2, keys[index], HIT, 1'b0);
        misses_case(slice, 1, 3'd2, keys[index] - 64'd1, (index == 0) ? BELOW_FIRST : HIT, 1'b0);
      end

      // row 2: first key zero, last key all ones
      misses_case(slice, 2, 3'd3, 64'd0, 4'd0, 1'b0);
      misses_case(slice, 2, 3'd3, '1, 4'd0, 1'b0);
      misses_case(slice, 2, 3'd3, plan_key(slice, key_row[slice][2], KEYS - 1) - 64'd1, 4'd0, 1'b0);

      // row 3: unsorted keys
      for (int index = 0; index < KEYS; index++) begin
        misses_case(slice, 3, 3'd5, plan_key(slice, key_row[slice][3], index), 4'd0, 1'b0);
        misses_case(slice, 3, 3'd5, plan_key(slice, key_row[slice][3], index) - 64'd1, 4'd0, 1'b0);
      end
    endfunction

    // Rows 0 and 1 keep the key index in the top bits and complement each other below them, so that
    // every locator bit of every comparator is set in one of them.
    function void misses_plan(int slice, int offset);
      logic [127:0] interval;
      logic [60:0] low;
      logic [63:0] keys [2][KEYS];
      plan_clear(slice);
      plan_config(slice, offset);
      plan_members(slice, 2);
      plan_attributes(slice, 8, 0);
      plan_rows(slice, 4, 0, 3);
      for (int index = 0; index < KEYS; index++) begin
        low = 61'(random64());
        if (low == 61'd0)
          low = 61'd1;
        keys[0][index] = {3'(index), low};
        keys[1][index] = {3'(index), ~low};
      end
      for (int row = 0; row < 2; row++) begin
        for (int bank = 1; bank <= BANKS; bank++)
          plan_set(slice, 4'(bank), key_row[slice][row], {keys[row][2 * bank - 1], keys[row][2 * bank - 2]});
        interval = plan_row(slice, SELECT_INTERVAL, key_row[slice][row]);
        for (int index = 0; index < KEYS; index++)
          interval[FIELD * index + 8] = (row != 0 || index != 3);
        plan_set(slice, SELECT_INTERVAL, key_row[slice][row], interval);
      end
      plan_set(slice, 4'd1, key_row[slice][2], {plan_key(slice, key_row[slice][2], 1), 64'd0});
    endfunction

    task test_misses();
      int first_offsets [4];
      int second_offsets [4];
      first_offsets = '{0, 123, 124, 127};
      second_offsets = '{127, 0, 125, 123};
      streams_held = 1'b1;
      for (int slice = 0; slice < 4; slice++) begin
        misses_plan(slice, first_offsets[slice]);
        misses_cases(slice);
      end
      load_all();
      settle();
      streams_held = 1'b0;
      wait_streams();
      drain();

      // other offsets on the same rows
      streams_held = 1'b1;
      for (int slice = 0; slice < 4; slice++) begin
        plan_config(slice, second_offsets[slice]);
        misses_cases(slice);
        write_plan(slice, 1'b0);
      end
      settle();
      streams_held = 1'b0;
      wait_streams();
      drain();
      require_counts(1'b1);
    endtask

    // SECOND REVIEW CASES
    task test_edge_cases();
      int shape;
      int sweep_shape [4];
      logic [7:0] sweep_row [4];
      logic [127:0] sweep_saved [4];
      logic [127:0] destination;
      int frame;
      int codes [6];
      logic [127:0] data;
      logic [31:0] header;
      table_path path;
      load_random_plans(3, 1, 4, 3, 12, 1'b0);
      set_all_traffic(TRAFFIC_RANDOM, 85);
      wait_cycles(50);

      // behavior row changed in place while its function streams
      shape = focus_hit(0, TRAFFIC_LIMIT);
      wait_cycles(20);
      change_behavior(0, shape);
      wait_cycles(150);
      unfocus(0, 85);

      // new offset, then a core reset: the offset is kept
      plan_config(1, (plan_offset(1) + 37 + int'($urandom % 50)) % 128);
      complete_shapes(1, key_row[1][0]);
      write_plan(1, 1'b0);
      wait_cycles(120);
      pulse_reset(CORE, 10);
      wait_cycles(200);

      // unused select codes complete and write nothing, aimed at rows in use in every slice
      codes = '{8, 10, 13, 14, 15, 5};
      for (int slice = 0; slice < 4; slice++) begin
        shape = focus_hit(slice, TRAFFIC_RANDOM);
        path = shape_path(slice, shape);
        for (int index = 0; index < 6; index++)
          case (codes[index])
            8: ring_write(slice, 4'd8, path.locator_index, random128());
            10: ring_write(slice, 4'd10, path.behavior, random128());
            13: ring_write(slice, 4'd13, path.bucket, random128());
            14: ring_write(slice, 4'd14, path.group, random128());
            15: ring_write(slice, 4'd15, path.locator_index, random128());
            default: ring_write(slice, 4'(codes[index]), path.row, random128());
          endcase
        wait_cycles(100);
        change_member(slice, shape);
      end
      wait_cycles(150);
      for (int slice = 0; slice < 4; slice++)
        unfocus(slice, 85);

      // frame cut after its header and left, then resent
      shape = focus_hit(3, TRAFFIC_RANDOM);
      path = shape_path(3, shape);
      data = random128();
      header = frame_header(1'b0, 4'd0, 3, SELECT_MEMBER, path.group);
      send_frame(header, data, 32'd0, 4, 0, 0, frame);
      wait_cycles(300);
      plan_set(3, SELECT_MEMBER, path.group, data);
      write_plan(3, 1'b0);
      wait_cycles(150);

      // frame cut before its trailer by the next frame's header
      send_frame(frame_header(1'b0, 4'd0, 3, SELECT_MEMBER, path.group), random128(), 32'd0, 5, 0, 0, frame);
      change_member(3, shape);
      wait_cycles(150);

      // claimed headers and hop counts pass through, as do words after a trailer
      shape = focus_hit(0, TRAFFIC_RANDOM);
      path = shape_path(0, shape);
      round_trip(1'b1, 4'd0, 0, SELECT_MEMBER, path.group, 2'b01, 0);
      round_trip(1'b1, 4'd5, 0, SELECT_MEMBER, path.group, 2'b10, 0);
      round_trip(1'b0, 4'd1, 0, SELECT_MEMBER, path.group, 2'b00, 0);
      round_trip(1'b0, 4'd15, 0, SELECT_BUCKET, path.bucket, 2'b00, 20);
      for (int index = 0; index < 4; index++)
        tx_push(1'b0, (index == 0) ? frame_header(1'b0, 4'd0, 0, SELECT_MEMBER, path.group) : $urandom, -1, 1'b0, 0, 0);
      change_member(0, shape);
      wait_cycles(150);

      // function window swept over the low bits of the prefix length, on a shape whose function bits
      // are all ones; other shapes of the slice are left out while their attribute row is borrowed
      for (int slice = 0; slice < 4; slice++) begin
        sweep_shape[slice] = -1;
        shape = hit_shape(slice);
        destination = pool_destination[slice][shape];
        destination[63:41] = '1;
        complete_path(slice, pool_algorithm[slice][shape], destination, key_row[slice][0], 1'b0);
        if (plan_hits(slice, destination, pool_algorithm[slice][shape])) begin
          add_shape(slice, pool_algorithm[slice][shape], destination);
          sweep_shape[slice] = pool_count[slice] - 1;
          write_plan(slice, 1'b0);
          path = shape_path(slice, sweep_shape[slice]);
          sweep_row[slice] = path.locator_index;
          sweep_saved[slice] = plan_row(slice, SELECT_ATTRIBUTE, path.locator_index);
        end
      end
      settle();
      for (int slice = 0; slice < 4; slice++)
        if (sweep_shape[slice] >= 0)
          focus(slice, sweep_shape[slice], TRAFFIC_RANDOM, 100);
      wait_cycles(20);
      for (int step = 0; step < 16; step++)
        for (int slice = 0; slice < 4; slice++)
          if (sweep_shape[slice] >= 0) begin
            data = sweep_saved[slice];
            data[6:0] = 7'(64 + step);
            data[11:8] = 4'd8;
            plan_set(slice, SELECT_ATTRIBUTE, sweep_row[slice], data);
            complete_path(slice, pool_algorithm[slice][sweep_shape[slice]],
                          pool_destination[slice][sweep_shape[slice]], key_row[slice][0], 1'b0);
            write_plan(slice, 1'b0);
          end
      for (int slice = 0; slice < 4; slice++)
        if (sweep_shape[slice] >= 0) begin
          plan_set(slice, SELECT_ATTRIBUTE, sweep_row[slice], sweep_saved[slice]);
          write_plan(slice, 1'b0);
        end
      wait_cycles(150);
      for (int slice = 0; slice < 4; slice++)
        unfocus(slice, 85);

      // no request is taken while test_mode is high
      set_all_traffic(TRAFFIC_OFF, 0);
      wait_cycles(20);
      drive_test_mode(1'b1);
      set_all_traffic(TRAFFIC_FULL, 100);
      wait_cycles(40);
      set_all_traffic(TRAFFIC_OFF, 0);
      wait_cycles(4);
      drive_test_mode(1'b0);
      set_all_traffic(TRAFFIC_RANDOM, 85);
      wait_cycles(40);

      // write and lookup to the same entry back to back, for every table
      for (int select_index = 0; select_index < 7; select_index++) begin
        int slice;
        slice = select_index % 4;
        shape = focus_hit(slice, TRAFFIC_LIMIT);
        wait_cycles(10);
        path = shape_path(slice, shape);
        case (select_index)
          0: begin
            data = plan_row(slice, SELECT_BUCKET, path.bucket);
            data[7:0] = key_row[slice][(select_index + 1) % key_rows[slice]];
            if (data[7:0] == path.row)
              data[7:0] = key_row[slice][(select_index + 2) % key_rows[slice]];
            plan_set(slice, SELECT_BUCKET, path.bucket, data);
          end
          1: begin
            data = plan_row(slice, 4'd1, path.row);
            data[63:0] = shaped_key(slice, 0) >> 3;
            plan_set(slice, 4'd1, path.row, data);
          end
          2: begin
            data = plan_row(slice, SELECT_INTERVAL, path.row);
            for (int index = 0; index < KEYS; index++)
              data[FIELD * index +: 8] = attribute_address[slice][$urandom % attributes[slice]];
            plan_set(slice, SELECT_INTERVAL, path.row, data);
          end
          3: begin
            data = plan_row(slice, SELECT_ATTRIBUTE, path.locator_index);
            data[23:16] = data[23:16] + 8'd1;
            data[11:8] = data[11:8] ^ 4'd1;
            plan_set(slice, SELECT_ATTRIBUTE, path.locator_index, data);
          end
          4: begin
            data = plan_row(slice, SELECT_BEHAVIOR, path.behavior);
            data[15:0] = ~data[15:0];
            plan_set(slice, SELECT_BEHAVIOR, path.behavior, data);
          end
          5: plan_set(slice, SELECT_MEMBER, path.group, random128());
          default: plan_config(slice, (plan_offset(slice) + 1) % 128);
        endcase
        complete_shapes(slice, key_row[slice][0]);
        write_plan(slice, 1'b0);
        wait_cycles(150);
        unfocus(slice, 85);
      end
      drain();
      if (effects_seen == 0)
        fail("bench: no write was seen to take effect");
    endtask

    // TEST MODE
    logic [3:0] trial_select [16];
    logic [7:0] trial_address [16];
    logic [127:0] trial_data [16];
    logic [287:0] trial_request [16];

    function logic [3:0] trial_code(int index);
      if (index == 0)
        return SELECT_BUCKET;
      if (index <= BANKS)
        return 4'(index);
      case (index - BANKS)
        1: return SELECT_INTERVAL;
        2: return SELECT_ATTRIBUTE;
        3: return SELECT_BEHAVIOR;
        default: return SELECT_MEMBER;
      endcase
    endfunction

    // Result of a request on the plan with trial writes first to last stored over it.
    function bit trial_lookup(int slice, logic [287:0] request, int first, int last, output logic [63:0] result);
      logic [127:0] saved_data [16];
      bit saved_known [16];
      lookup_outcome outcome;
      bit defined;
      for (int index = first; index <= last; index++) begin
        saved_data[index] = plan_row(slice, trial_select[index], trial_address[index]);
        saved_known[index] = model.known[PLAN][slice][trial_select[index]][row_of(trial_select[index],
                                                                                  trial_address[index])];
        model.store(PLAN, slice, trial_select[index], trial_address[index], trial_data[index]);
      end
      defined = model.lookup(PLAN, slice, request, model.flow_hash(request), 0, outcome);
      result = outcome.result;
      for (int index = last; index >= first; index--) begin
        model.rows[PLAN][slice][trial_select[index]][row_of(trial_select[index], trial_address[index])] =
          saved_data[index];
        model.known[PLAN][slice][trial_select[index]][row_of(trial_select[index], trial_address[index])] =
          saved_known[index];
      end
      return defined;
    endfunction

    function logic [127:0] trial_contents(int slice, logic [3:0] select, logic [127:0] old, logic [7:0] behavior,
                                          int attempt);
      logic [127:0] data;
      logic [7:0] target;
      data = old;
      case (select)
        SELECT_BUCKET: data[8] = !data[8];
        SELECT_INTERVAL:
          for (int field = 0; field < KEYS; field++)
            data[FIELD * field + 8] = !data[FIELD * field + 8];
        SELECT_ATTRIBUTE: begin
          // moves the base so that the function lands on another written behavior row
          target = 8'($urandom);
          for (int step = 0; step < 256; step++)
            if (!model.known[PLAN][slice][SELECT_BEHAVIOR][target] || target == behavior)
              target++;
          data[23:16] = old[23:16] + target - behavior;
        end
        SELECT_BEHAVIOR: data[15:0] = ~data[15:0];
        SELECT_MEMBER: data = ~data;
        default:
          case (attempt)
            0: data = '1;
            1: data = '0;
            2: data = {64'd0, 64'hFFFF_FFFF_FFFF_FFFF};
            3: data = {64'hFFFF_FFFF_FFFF_FFFF, 64'd0};
            default: data = random128();
          endcase
      endcase
      return data;
    endfunction

    // Finds a request and a write on its path whose new contents would change its result. For a key
    // bank, the request may also take the locator of one of that bank's keys.
    function bit trial_write(int slice, int index);
      logic [127:0] destination;
      logic [2:0] algorithm;
      logic [287:0] request;
      logic [63:0] original;
      logic [63:0] changed;
      logic [127:0] old;
      table_path path;
      int start;
      int shape;
      trial_select[index] = trial_code(index);
      start = int'($urandom % pool_count[slice]);
      for (int step = 0; step < pool_count[slice]; step++)
        for (int variant = 0; variant < 3; variant++) begin
          shape = (start + step) % pool_count[slice];
          destination = pool_destination[slice][shape];
          algorithm = pool_algorithm[slice][shape];
          if (variant > 0) begin
            if (index == 0 || index > BANKS)
              break;
            path = path_of(slice, destination, algorithm);
            destination[127:64] = plan_key(slice, path.row, 2 * index - 3 + variant);
          end
          request = {destination, random128(), 20'($urandom), algorithm, 9'($urandom)};
          if (!trial_lookup(slice, request, 0, -1, original))
            continue;
          path = path_of(slice, destination, algorithm);
          case (trial_select[index])
            SELECT_BUCKET: trial_address[index] = path.bucket;
            SELECT_ATTRIBUTE: trial_address[index] = path.locator_index;
            SELECT_BEHAVIOR: trial_address[index] = path.behavior;
            SELECT_MEMBER: trial_address[index] = path.group;
            default: trial_address[index] = path.row;
          endcase
          trial_request[index] = request;
          old = plan_row(slice, trial_select[index], trial_address[index]);
          for (int attempt = 0; attempt < 8; attempt++) begin
            trial_data[index] = trial_contents(slice, trial_select[index], old, path.behavior, attempt);
            if (trial_lookup(slice, request, index, index, changed) && changed !== original)
              return 1'b1;
          end
        end
      return 1'b0;
    endfunction

    // One write for each table of a slice. Each would change the result of its own request, and the
    // key bank writes together still change one of theirs, since a fault may let all of them through.
    function bit plan_trials(int slice);
      logic [63:0] original;
      logic [63:0] changed;
      bit found;
      for (int attempt = 0; attempt < 8; attempt++) begin
        found = 1'b1;
        for (int index = 0; index < TRIALS; index++)
          if (!trial_write(slice, index))
            found = 1'b0;
        if (!found)
          continue;
        for (int index = 1; index <= BANKS; index++) begin
          void'(trial_lookup(slice, trial_request[index], 0, -1, original));
          if (trial_lookup(slice, trial_request[index], 1, BANKS, changed) && changed !== original)
            return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // A request whose result under the old configuration differs from its result under the plan.
    function bit offset_request(int slice, logic [127:0] old_config, output logic [287:0] request);
      logic [63:0] original;
      logic [63:0] changed;
      trial_select[15] = SELECT_CONFIG;
      trial_address[15] = 8'd0;
      trial_data[15] = old_config;
      for (int shape = 0; shape < pool_count[slice]; shape++) begin
        request = {pool_destination[slice][shape], random128(), 20'($urandom), pool_algorithm[slice][shape],
                   9'($urandom)};
        if (trial_lookup(slice, request, 0, -1, changed) && trial_lookup(slice, request, 15, 15, original)
            && changed !== original)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Tables written in test mode keep their rows, and the configuration register takes the new offset.
    task test_test_mode();
      logic [127:0] old_config [4];
      logic [287:0] request;
      load_random_plans(3, 1, 4, 3, 12, 1'b1);
      set_all_traffic(TRAFFIC_RANDOM, 85);
      wait_cycles(100);

      // rows that the new offsets reach, written in functional mode ahead of the offsets
      for (int slice = 0; slice < 4; slice++) begin
        old_config[slice] = plan_row(slice, SELECT_CONFIG, 8'd0);
        plan_config(slice, (plan_offset(slice) + 1 + int'($urandom % 127)) % 128);
        complete_shapes(slice, key_row[slice][0]);
        plan_dirty[slice][SELECT_CONFIG][0] = 1'b0;
        write_plan(slice, 1'b0);
      end
      wait_cycles(150);
      set_all_traffic(TRAFFIC_OFF, 0);
      streams_held = 1'b1;
      wait_cycles(30);

      // Frames follow one another only once the write before has completed, and the configuration
      // goes last in each slice.
      drive_test_mode(1'b1);
      for (int slice = 0; slice < 4; slice++) begin
        if (!plan_trials(slice)) begin
          fail($sformatf("bench: slice %0d has no test-mode write that a hit would see", slice));
          continue;
        end
        if (!offset_request(slice, old_config[slice], request))
          fail($sformatf("bench: slice %0d has no hit that the new offset changes", slice));
        for (int index = 0; index < TRIALS; index++)
          ring_write(slice, trial_select[index], trial_address[index], trial_data[index]);
        plan_dirty[slice][SELECT_CONFIG][0] = 1'b1;
        write_config(slice);
        for (int index = 0; index < TRIALS; index++)
          stream_push(slice, 1'b1, trial_request[index], -1);
        stream_push(slice, 1'b1, request, -1);
      end
      wait_cycles(150);
      drive_test_mode(1'b0);

      // the held requests, then traffic
      streams_held = 1'b0;
      wait_streams();
      set_all_traffic(TRAFFIC_RANDOM, 85);
      wait_cycles(300);
      drain();
      require_counts(1'b0);
    endtask

    // VECTORS FROM THE REFERENCE MODEL
    logic [143:0] vector_writes [256];
    logic [287:0] vector_requests [1024];
    logic [63:0] vector_results [1024];

    task test_vectors();
      int count;
      for (int index = 0; index < 256; index++)
        vector_writes[index] = {16'h0BAD, 128'd0};
      for (int index = 0; index < 1024; index++) begin
        vector_requests[index] = '0;
        vector_results[index] = 64'h0BAD_0BAD_0BAD_0BAD;
      end
      $readmemh("tests/cases/vectors/writes.hex", vector_writes);
      $readmemh("tests/cases/vectors/requests.hex", vector_requests);
      $readmemh("tests/cases/vectors/expected.hex", vector_results);
      if (vector_writes[255][143:128] == 16'h0BAD || vector_results[1023] == 64'h0BAD_0BAD_0BAD_0BAD) begin
        fail("tests/cases/vectors: missing or short files");
        return;
      end

      // writes, in order
      count = 0;
      for (int index = 0; index < 256; index++) begin
        logic [3:0] slice;
        slice = vector_writes[index][143:140];
        if (slice == 4'hF)
          continue;
        if (slice > 4'd3) begin
          fail($sformatf("writes.hex line %0d names slice %0d", index + 1, slice));
          continue;
        end
        ring_write(int'(slice), vector_writes[index][139:136], vector_writes[index][135:128],
                   vector_writes[index][127:0]);
        count++;
      end
      settle();

      // requests, line i on pipeline i % 4
      for (int index = 0; index < 1024; index++) begin
        vector_expected[index] = vector_results[index];
        stream_push(index % 4, 1'b1, vector_requests[index], index);
      end
      for (int pipe = 0; pipe < 4; pipe++)
        traffic_mode[pipe] = TRAFFIC_FULL;
      wait_streams();
      drain();
      vector_lines = 1024;
      $display("vectors: %0d writes, %0d requests", count, vector_lines);
    endtask

    // EDGE STEPS
    // A pin change asked for takes place a quarter period after this falling edge, or after the
    // next rising edge, which is then the last edge before the change.
    function bit follow_reset(int domain, int edges);
      if (reset_request[domain] === reset_pin[domain])
        return 1'b0;
      reset_pin[domain] = reset_request[domain];
      reset_early[domain] = $urandom % 2;
      if (!reset_pin[domain])
        reset_fall[domain] = edges + reset_early[domain];
      else
        reset_rise[domain] = edges + reset_early[domain];
      return 1'b1;
    endfunction

    // Ports are checked from edge 4 after the first reset.
    function void start_checks(int domain, int edge_number);
      if (reset_fall[domain] >= 0 && edge_number >= reset_fall[domain] + 4)
        checking[domain] = 1'b1;
    endfunction

    // Outputs come in as arguments, sampled by the module.
    function void core_step(input int edges, input logic [3:0] valid, input logic [255:0] data,
                            output logic [3:0] next_valid, output logic [1151:0] next_data);
      int edge_number;
      realtime at;
      core_edges = edges;
      result_valid = valid;

      if (follow_reset(CORE, core_edges)) begin
        if (!reset_pin[CORE]) begin
          core_fall_time = $realtime + (reset_early[CORE] ? 0.75 : 0.25) * period_ns;
          record_purge(reset_fall[CORE]);
          model.log_hold();
        end else begin
          // A write held through a core reset is issued again, so its bound counts from the release.
          model.log_release($realtime + 106.0 * period_ns);
        end
      end
      test_pin = test_pin_request;

      for (int pipe = 0; pipe < 4; pipe++)
        result_data[pipe] = data[64 * pipe +: 64];
      edge_number = core_edges + 1;
      at = $realtime + period_ns / 2.0;
      start_checks(CORE, edge_number);
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (checking[CORE])
          check_result(pipe, edge_number);
        retire_settled(pipe, at);
        drive_request(pipe, edge_number, at);
        next_data[288 * pipe +: 288] = drive_data[pipe];
      end
      next_valid = drive_valid;
    endfunction

    function void ring_step(input int edges, input logic valid, input logic first, input logic [31:0] data,
                            output logic next_valid, output logic next_first, output logic [31:0] next_data);
      int edge_number;
      ring_edges = edges;
      out_valid = valid;
      void'(follow_reset(RING, ring_edges));

      out_first = first;
      out_data = data;
      edge_number = ring_edges + 1;
      start_checks(RING, edge_number);
      if (checking[RING])
        check_ring(edge_number);
      drive_ring(edge_number, $realtime + ring_ns / 2.0);
      next_valid = word_valid;
      next_first = word_first;
      next_data = word_data;
    endfunction

    // MAIN
    task run();
      errors = 0;
      streams_held = 1'b0;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 1.0;
      if (!$value$plusargs("ring_ns=%f", ring_ns))
        ring_ns = 4.0;
      if (!$value$plusargs("watchdog_us=%f", watchdog_us))
        watchdog_us = 100.0;
      void'($urandom(seed));
      model.clear();

      // initial values
      for (int domain = CORE; domain <= RING; domain++) begin
        reset_pin[domain] = 1'b1;
        reset_request[domain] = 1'b1;
        reset_early[domain] = 1'b0;
        checking[domain] = 1'b0;
        reset_fall[domain] = -100;
        reset_rise[domain] = -100;
      end
      test_pin = 1'b0;
      test_pin_request = 1'b0;
      core_edges = 0;
      ring_edges = 0;
      drive_valid = 4'd0;
      word_valid = 1'b0;
      word_first = 1'b0;
      word_data = 32'd0;
      core_fall_time = 0.0;
      lookups_checked = 0;
      effects_seen = 0;
      frames_sent = 0;
      frames_accepted = 0;
      frames_busy = 0;
      window_first = -1;
      window_last = -1;
      window_results = 0;
      vector_lines = 0;
      tx_head = 0;
      tx_count = 0;
      tx_words_sent = 0;
      next_frame = 0;
      node_active = 1'b0;
      node_count = 0;
      node_header = 32'd0;
      node_data = 128'd0;
      node_busy = 1'b0;
      last_accept_edge = -100;
      expect_valid = 1'b0;
      expect_first = 1'b0;
      expect_data = 32'd0;
      expect_trailer = 1'b0;
      expect_busy = 1'b0;
      expect_logged = 1'b0;
      expect_slice = 0;
      expect_frame = -1;
      expect_last = 1'b0;
      for (int index = 0; index < 4; index++) begin
        status_count[index] = 0;
        drive_data[index] = 288'd0;
        traffic_mode[index] = TRAFFIC_OFF;
        traffic_percent[index] = 0;
        traffic_phase[index] = 0;
        focus_shape[index] = -1;
        focus_percent[index] = 0;
        run_length[index] = 0;
        next_tag[index] = 9'd0;
        record_head[index] = 0;
        record_count[index] = 0;
        stream_head[index] = 0;
        stream_count[index] = 0;
        pool_count[index] = 0;
      end
      for (int index = 0; index < 8; index++)
        detail_count[index] = 0;
      for (int index = 0; index < FRAMES; index++) begin
        frame_done[index] = 1'b0;
        frame_accepted[index] = 1'b0;
        frame_trailer[index] = 32'd0;
      end

      // all-zero message hash, as specified
      if (model.flow_hash(288'd0) != 32'h931D_C106)
        fail("bench: flow hash of the all-zero message is wrong");

      // watchdog
      fork
        begin
          #(watchdog_us * 1000.0);
          fail("watchdog: the run did not finish");
          finish_run();
        end
      join_none

      #(period_ns * 0.3);
      start_run();
      case (test_name)
        "workload": test_workload();
        "update": test_update();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "misses": test_misses();
        "edge_cases": test_edge_cases();
        "vectors": test_vectors();
        "test_mode": test_test_mode();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

    function new();
      model = new;
    endfunction

  endclass

  lpm_bench bench;

  logic [255:0] results;
  logic [1151:0] next_requests;

  // Ports are read and driven here and never inside the class, because Verilator misreads nets and
  // misorders gated clocks that class code touches.
  always @(negedge clk)
    if (bench != null) begin
      results = {res_data[3], res_data[2], res_data[1], res_data[0]};
      bench.core_step(core_edges, res_valid, results, req_valid, next_requests);
      req_data[0] = next_requests[287:0];
      req_data[1] = next_requests[575:288];
      req_data[2] = next_requests[863:576];
      req_data[3] = next_requests[1151:864];
    end

  always @(negedge ring_clk)
    if (bench != null)
      bench.ring_step(ring_edges, ring_out_valid, ring_out_first, ring_out_data, ring_in_valid, ring_in_first,
                      ring_in_data);

  // CLOCKS
  real clock_ns = 1.0;
  real ring_clock_ns = 4.0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clock_ns))
      clock_ns = 1.0;
    forever #(clock_ns / 2.0) clk = ~clk;
  end

  // the ring runs on its own phase
  initial begin
    ring_clk = 1'b0;
    if (!$value$plusargs("ring_ns=%f", ring_clock_ns))
      ring_clock_ns = 4.0;
    #(ring_clock_ns * 0.37);
    forever #(ring_clock_ns / 2.0) ring_clk = ~ring_clk;
  end

  // TEST CONTROL SETTLING
  // The flow gives paths from scan_en and test_mode ten core cycles, so no request may be sampled and
  // no ring frame may arrive in the ten core cycles after either pin changes.
  localparam int SETTLE_EDGES = 10;
  logic [1:0] controls_sampled = 2'b00;
  int controls_edge = -SETTLE_EDGES;
  realtime controls_time = -1.0e6;

  always @(posedge clk) begin
    if ({scan_en, test_mode} !== controls_sampled) begin
      controls_sampled = {scan_en, test_mode};
      controls_edge = core_edges;
      controls_time = $realtime;
    end
    if (bench != null && req_valid !== 4'd0 && core_edges < controls_edge + SETTLE_EDGES)
      bench.fail("request sampled within ten cycles of a change of scan_en or test_mode");
  end

  always @(posedge ring_clk)
    if (bench != null && ring_in_valid !== 1'b0 && $realtime < controls_time + SETTLE_EDGES * clock_ns)
      bench.fail("ring frame within ten core cycles of a change of scan_en or test_mode");

  // Reset pins follow the bench a quarter period after one of the two clock edges, clear of both.
  always @(negedge clk) begin
    #(clock_ns / 4.0);
    if (bench != null) begin
      test_mode = bench.test_pin;
      if (!bench.reset_early[CORE])
        rst_n = bench.reset_pin[CORE];
    end
  end

  always @(posedge clk) begin
    #(clock_ns / 4.0);
    if (bench != null && bench.reset_early[CORE])
      rst_n = bench.reset_pin[CORE];
  end

  always @(negedge ring_clk) begin
    #(ring_clock_ns / 4.0);
    if (bench != null && !bench.reset_early[RING])
      ring_rst_n = bench.reset_pin[RING];
  end

  always @(posedge ring_clk) begin
    #(ring_clock_ns / 4.0);
    if (bench != null && bench.reset_early[RING])
      ring_rst_n = bench.reset_pin[RING];
  end

  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    req_valid = 4'd0;
    for (int pipe = 0; pipe < 4; pipe++)
      req_data[pipe] = 288'd0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'd0;
    bench = new;
    bench.run();
  end

endmodule
