module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];
  integer     word;

  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (ce_in !== 1'b1 || ^we_in === 1'bx || (we_in && ^addr_in === 1'bx))) begin
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= 128'bx;
      rd_out <= 128'bx;
    end else if (ce_in) begin
      // A write replaces the word. The kit's model ORs it into the old word, which keeps a
      // word that starts at X unknown for ever.
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 128'bx;                 // as the kit's model: no data without a read
    end
  end

endmodule
