module fakeram7_256x34 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [33:0] wd_in,
  output reg [33:0] rd_out
);

  reg [33:0] mem [0:255];

  // Every word powers up with the parity of its low lane wrong, so that a checked read of a word
  // never written since reset shows as an error.
  integer word;

  initial begin
    for (word = 0; word < 256; word = word + 1)
      mem[word] = 34'h0_0000_0001;
  end

  // a write replaces the word and returns the old one
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {34{1'bx}};
    end
  end

endmodule
