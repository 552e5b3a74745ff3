// Prefetch queue in the two-clock register file.
// Entries are written into pfc_ram_prefetch on clk_core and read on clk_mem, and the Gray pointers cross
// through pfc_sync as in pfc_async_fifo. The macro keeps its read data until the next read, so its
// output serves as the queue head and a read is issued whenever the head is empty or being popped.
// Both pointers return to zero while either side is in reset.
module pfc_prefetch_queue (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_flush,
  input  logic        wr_en,
  input  logic [45:0] wr_data,
  output logic [5:0]  wr_free,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_flush,
  input  logic        rd_pop,
  output logic        rd_valid,
  output logic [45:0] rd_data
);

  localparam int DEPTH = 32;

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] gray);
    logic [5:0] value;
    value[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  logic [5:0] wr_ptr;
  logic [5:0] wr_gray;
  logic [5:0] wr_gray_seen;
  logic [5:0] rd_ptr;
  logic [5:0] rd_gray;
  logic [5:0] rd_gray_seen;

  // write side
  logic wr_clear;
  logic wr_push;
  logic [5:0] wr_ptr_next;

  assign wr_clear = !wr_rst_n || wr_flush;
  assign wr_push = wr_en && !wr_clear;
  assign wr_ptr_next = wr_ptr + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= to_gray(wr_ptr_next);
    end
  end

  pfc_sync #(.WIDTH(6)) u_rd_ptr_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_seen)
  );

  assign wr_free = 6'(DEPTH) - (wr_ptr - from_gray(rd_gray_seen));

  // read side
  logic rd_clear;
  logic rd_fetch;
  logic [5:0] rd_ptr_next;

  pfc_sync #(.WIDTH(6)) u_wr_ptr_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_seen)
  );

  assign rd_clear = !rd_rst_n || rd_flush;
  assign rd_fetch = !rd_clear && from_gray(wr_gray_seen) != rd_ptr && (!rd_valid || rd_pop);
  assign rd_ptr_next = rd_ptr + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_ptr <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (rd_fetch) begin
        rd_ptr <= rd_ptr_next;
        rd_gray <= to_gray(rd_ptr_next);
      end
      if (rd_fetch) begin
        rd_valid <= 1'b1;
      end else if (rd_pop) begin
        rd_valid <= 1'b0;
      end
    end
  end

  // The writer may reuse a slot two core edges after its read, which is safe only because the macro
  // latches its read data at the read edge.
  pfc_ram_prefetch u_ram (
    .wr_clk  (wr_clk),
    .wr_en   (wr_push),
    .wr_addr (wr_ptr[4:0]),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (rd_fetch),
    .rd_addr (rd_ptr[4:0]),
    .rd_data (rd_data)
  );

endmodule
