module sram_model #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [WIDTH-1:0] wd_in,
  output logic [WIDTH-1:0] rd_out
);

  logic [WIDTH-1:0] rows [256];

  // A write that may happen with an unknown enable, write enable or address could hit any row, so
  // every row becomes unknown. A read with the enable low returns X, as in the kit's own model.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0 && ^{ce_in, we_in, addr_in} === 1'bx) begin
      for (int row = 0; row < 256; row++) begin
        rows[row] <= 'x;
      end
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      rows[addr_in] <= wd_in;
    end

    if (ce_in === 1'b1) begin
      rd_out <= rows[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
