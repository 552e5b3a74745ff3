// Register FIFO between two asynchronous clocks.
// The writer keeps the entries in flops on its own clock and hands its Gray write pointer to the reader
// through pfc_sync, so an entry is read only after the pointer that covers it has arrived and the data
// itself needs no synchronizer. The reader moves the oldest entry into an output register and returns
// its Gray read pointer the same way. Each side clears its pointer while either side is in reset (the
// flush inputs carry the other side's reset), so no stale pointer can expose an old entry afterwards.
module pfc_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                   wr_clk,
  input  logic                   wr_rst_n,
  input  logic                   wr_flush,
  input  logic                   scan_en,
  input  logic                   wr_en,
  input  logic [WIDTH-1:0]       wr_data,
  output logic [$clog2(DEPTH):0] wr_free,

  input  logic                   rd_clk,
  input  logic                   rd_rst_n,
  input  logic                   rd_flush,
  input  logic                   rd_pop,
  output logic                   rd_valid,
  output logic [WIDTH-1:0]       rd_data
);

  localparam int ADDR = $clog2(DEPTH);

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR:0] from_gray(input logic [ADDR:0] gray);
    logic [ADDR:0] value;
    value[ADDR] = gray[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  logic [ADDR:0] wr_ptr;
  logic [ADDR:0] wr_gray;
  logic [ADDR:0] wr_gray_seen;
  logic [ADDR:0] rd_ptr;
  logic [ADDR:0] rd_gray;
  logic [ADDR:0] rd_gray_seen;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // write side
  logic wr_clear;
  logic wr_push;
  logic [ADDR:0] wr_ptr_next;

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

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    pfc_clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (wr_push && wr_ptr[ADDR-1:0] == ADDR'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= wr_data;
    end

    assign entry[i] = value;
  end

  pfc_sync #(.WIDTH(ADDR + 1)) u_rd_ptr_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_seen)
  );

  // The reader's pointer lags, so the free count can only be low, never high.
  assign wr_free = (ADDR + 1)'(DEPTH) - (wr_ptr - from_gray(rd_gray_seen));

  // read side
  logic rd_clear;
  logic rd_load;
  logic [ADDR:0] rd_ptr_next;

  pfc_sync #(.WIDTH(ADDR + 1)) u_wr_ptr_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_seen)
  );

  assign rd_clear = !rd_rst_n || rd_flush;
  assign rd_load = !rd_clear && from_gray(wr_gray_seen) != rd_ptr && (!rd_valid || rd_pop);
  assign rd_ptr_next = rd_ptr + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_ptr <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (rd_load) begin
        rd_ptr <= rd_ptr_next;
        rd_gray <= to_gray(rd_ptr_next);
      end
      if (rd_load) begin
        rd_valid <= 1'b1;
      end else if (rd_pop) begin
        rd_valid <= 1'b0;
      end
    end
  end

  // output register
  logic out_clk;

  pfc_clock_gate u_out_gate (
    .clk     (rd_clk),
    .enable  (rd_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    rd_data <= entry[rd_ptr[ADDR-1:0]];
  end

endmodule
