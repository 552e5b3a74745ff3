// Prefetch queue RAM, written on the core clock and read on the memory clock
module pfc_ram_prefetch (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [45:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  output logic [45:0] rd_data
);

  fakeregfile_32x46 u_ram (
    .wclk      (wr_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({46{1'b1}}),
    .rclk      (rd_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
