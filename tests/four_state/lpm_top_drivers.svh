  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLOCK_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_NS * 0.37);
    forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
  end

  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge clk) core_edges++;

  always @(posedge ring_clk) ring_edges++;

  // POWER-UP
  // Both resets are asserted from time 0 until the sequence releases them.
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_falls.push_back(0);
    req_valid = 4'd0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = 32'd0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      req_data[pipe] = '0;
    end
  end

  // RESET PINS
  localparam int RESET_FIRST = 3;
  localparam int RESET_SAMPLED = 4;

  // The core is in reset from edge 3 after the pin falls to edge 4 after it rises.
  function automatic bit core_in_reset(input int edge_number);
    for (int index = 0; index < core_falls.size(); index++) begin
      if (edge_number >= core_falls[index] + RESET_FIRST
          && (index >= core_rises.size() || edge_number <= core_rises[index] + RESET_SAMPLED)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Reset pins change a quarter period after a falling edge, clear of both clock edges.
  task automatic core_pin(input logic value);
    @(negedge clk);
    #(CLOCK_NS / 4.0);
    if (value) begin
      core_rises.push_back(core_edges);
    end else begin
      core_falls.push_back(core_edges);
    end
    rst_n = value;
  endtask

  task automatic ring_pin(input logic value);
    @(negedge ring_clk);
    #(RING_NS / 4.0);
    ring_rst_n = value;
  endtask

  // RETURNING FRAMES
  localparam logic [1:0] STATUS_ACCEPTED = 2'b01;

  int         words_back = 0;           // words of the returning frame so far
  int         frames_back = 0;
  logic [1:0] last_status;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_first === 1'b1) begin
      words_back = 1;
    end else if (ring_out_valid === 1'b1 && words_back > 0) begin
      words_back++;
    end
    if (words_back == 6) begin
      last_status = ring_out_data[1:0];
      frames_back++;
      words_back = 0;
    end
  end

  // One frame at a time, sent again until its trailer comes back accepted.
  task automatic write_frame(input int slice, input logic [3:0] select, input logic [7:0] address,
                             input logic [127:0] data);
    logic [31:0] words [6];
    int          tries;
    int          returned;
    int          waited;
    words[0] = {1'b0, 4'd0, 2'(slice), select, address, 13'h0A5};
    for (int word = 0; word < 4; word++) begin
      words[word + 1] = data[32 * word +: 32];
    end
    words[5] = 32'h0000_0000;
    for (tries = 0; tries < 20; tries++) begin
      returned = frames_back;
      for (int word = 0; word < 6; word++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_first = word == 0;
        ring_in_data = words[word];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_first = 1'b0;
      for (waited = 0; waited < 16 && frames_back == returned; waited++) begin
        @(negedge ring_clk);
      end
      if (frames_back == returned) begin
        fail($sformatf("a frame for slice %0d did not come back whole", slice));
        return;
      end
      if (last_status == STATUS_ACCEPTED) begin
        return;
      end
    end
    fail($sformatf("a frame for slice %0d was not accepted in %0d tries", slice, tries));
  endtask
