module fakeram7_256x32 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [31:0] wd_in,
                        output [31:0] rd_out);
  sram_model #(.WIDTH(32)) u_model (.*);
endmodule
