// Behavioural model of the kit's 64x28 SRAM macro, which ships only as a blackbox.
module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input      [5:0]  addr_in,
  input             we_in,
  input      [27:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [27:0] mem [0:63];

  integer row;

  // Reads return the old row on a write, and X whenever the macro is not enabled.
  always @(posedge clk) begin
    if (ce_in) begin
      // unknown write or address spoils every row
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (row = 0; row < 64; row = row + 1)
          mem[row] <= 28'bx;
      end
      else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= 28'bx;
    end
  end

endmodule
