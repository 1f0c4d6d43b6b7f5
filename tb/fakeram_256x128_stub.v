// SRAM stand-in for the shift test, whose read data stays unknown.
module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);

  assign rd_out = {128{1'bx}};

endmodule
