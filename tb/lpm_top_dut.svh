  logic clk;
  logic rst_n;
  logic [3:0] req_valid;
  logic [287:0] req_data [4];
  wire [3:0] res_valid;
  wire [63:0] res_data [4];
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic ring_in_first;
  logic [31:0] ring_in_data;
  wire ring_out_valid;
  wire ring_out_first;
  wire [31:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  wire [19:0] scan_out;

  lpm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req0_valid(req_valid[0]),
    .req0_data(req_data[0]),
    .res0_valid(res_valid[0]),
    .res0_data(res_data[0]),
    .req1_valid(req_valid[1]),
    .req1_data(req_data[1]),
    .res1_valid(res_valid[1]),
    .res1_data(res_data[1]),
    .req2_valid(req_valid[2]),
    .req2_data(req_data[2]),
    .res2_valid(res_valid[2]),
    .res2_data(res_data[2]),
    .req3_valid(req_valid[3]),
    .req3_data(req_data[3]),
    .res3_valid(res_valid[3]),
    .res3_data(res_data[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
