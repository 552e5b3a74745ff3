// Behavioural model of the kit's fakeregfile_64x64, with the pin names of its LEF
module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input       [5:0]  raddr_in,
  input              ren_in,
  input       [63:0] wdata_in,
  input       [5:0]  waddr_in,
  input              wen_in,
  input       [63:0] wmask_in,
  input              rclk,
  input              wclk
);

  reg [63:0] mem [0:63];
  integer    entry;

  // Random start
  initial begin
    for (entry = 0; entry < 64; entry = entry + 1)
      mem[entry] = {$urandom, $urandom};
    rdata_out = {$urandom, $urandom};
  end

  // Write port
  // A set mask bit replaces its data bit. An unknown enable or address spoils what the write may
  // have reached, so that a four-state run shows a write before reset.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0 && ^waddr_in !== 1'bx)
      mem[waddr_in] <= {64{1'bx}};
    else if (wen_in !== 1'b0)
      for (entry = 0; entry < 64; entry = entry + 1)
        mem[entry] <= {64{1'bx}};
  end

  // Read port
  // The output holds between reads. A read at the edge of a write to its address gets the old data.
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= mem[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= {64{1'bx}};
  end

endmodule
