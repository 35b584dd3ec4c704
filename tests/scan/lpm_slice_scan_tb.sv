module lpm_slice_scan_tb;
  localparam int CHAINS = 4;

  wire               clk;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_shift_driver #(.CHAINS(CHAINS)) u_driver (.*);

  wire               res_valid;
  wire  [63:0]       res_data;
  wire               wr_done;

  lpm_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .req_valid(1'b0),
    .req_data(288'd0),
    .res_valid(res_valid),
    .res_data(res_data),
    .wr_valid(1'b0),
    .wr_select(4'd0),
    .wr_addr(8'd0),
    .wr_data(128'd0),
    .wr_done(wr_done),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
