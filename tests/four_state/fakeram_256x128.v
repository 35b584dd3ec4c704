module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in,
                        output [127:0] rd_out);
  sram_model #(.WIDTH(128)) u_model (.*);
endmodule
