// Behavioural model of the kit's fakeram_256x128, with the pin names of its LEF
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [127:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [127:0] mem [0:255];
  integer     word;

  // Random start
  initial begin
    for (word = 0; word < 256; word = word + 1)
      mem[word] = {$urandom, $urandom, $urandom, $urandom};
    rd_out = {$urandom, $urandom, $urandom, $urandom};
  end

  // One port
  // Every enabled access reads, so a write returns the old word, and the output holds while the
  // bank is idle. An unknown enable or address spoils what the access may have reached.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in === 1'b1 && ^addr_in !== 1'bx)
        rd_out <= mem[addr_in];
      else
        rd_out <= {128{1'bx}};

      if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
        mem[addr_in] <= wd_in;
      else if (we_in !== 1'b0 && ^addr_in !== 1'bx)
        mem[addr_in] <= {128{1'bx}};
      else if (we_in !== 1'b0)
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= {128{1'bx}};
    end
  end

endmodule
