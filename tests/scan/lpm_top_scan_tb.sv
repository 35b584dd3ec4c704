module lpm_top_scan_tb;
  localparam int CHAINS = 20;

  wire               clk;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_shift_driver #(.CHAINS(CHAINS)) u_driver (.*);

  wire  [3:0]        res_valid;
  wire  [63:0]       res_data [4];
  wire               ring_out_valid;
  wire               ring_out_first;
  wire  [31:0]       ring_out_data;

  // Both clocks take the shift clock, and every reset pin is held inactive.
  lpm_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .req0_valid(1'b0),
    .req0_data(288'd0),
    .res0_valid(res_valid[0]),
    .res0_data(res_data[0]),
    .req1_valid(1'b0),
    .req1_data(288'd0),
    .res1_valid(res_valid[1]),
    .res1_data(res_data[1]),
    .req2_valid(1'b0),
    .req2_data(288'd0),
    .res2_valid(res_valid[2]),
    .res2_data(res_data[2]),
    .req3_valid(1'b0),
    .req3_data(288'd0),
    .res3_valid(res_valid[3]),
    .res3_data(res_data[3]),
    .ring_clk(clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_first(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
