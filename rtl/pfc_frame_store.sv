// The frame store holds the 128 frames in eight banks, each behind its own bank channel. Pipeline accesses reach the
// banks at T4, and their data comes back through the read crossbar at T6. Fill beats reach the banks through the fill
// writer and wait in the channels, while port writes are merged in the channels and wait there for write-back.
module pfc_frame_store
  import pfc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    mem_down,

  input  logic                    t4_valid,
  input  logic [2:0]              t4_port,
  input  logic                    t4_write,
  input  logic                    t4_zero,
  input  logic [2:0]              t4_bank,
  input  logic [7:0]              t4_row,
  input  logic                    t4_half,
  input  logic [63:0]             t4_wdata,
  input  logic [7:0]              t4_wstrb,

  output logic [BANKS-1:0]        bank_reserved,
  output logic [BANKS-1:0]        merge_busy,
  output logic [BANKS*8-1:0]      merge_row,
  output logic [4*FRAMES-1:0]     land_mask,
  output logic [FRAMES-1:0]       fill_done_mask,

  input  logic                    fd_valid,
  input  logic [TRACKER_BITS-1:0] fd_tracker,
  input  logic [6:0]              fd_frame,
  input  logic [3:0]              fd_word,
  input  logic                    fd_error,
  input  logic                    fd_first,
  input  logic [127:0]            fd_data,
  output logic                    fd_pop,

  output logic [PORTS-1:0]        p_rsp_valid,
  output logic [PORTS*64-1:0]     p_rsp_rdata
);

  // write bus at T5
  logic t4_merge;
  logic write_clock;
  logic [63:0] t5_wdata;
  logic [7:0] t5_wstrb;

  assign t4_merge = t4_valid && t4_write && !t4_zero;

  pfc_clock_gate u_gate_write (
    .clk     (clk),
    .enable  (t4_merge),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    t5_wdata <= t4_wdata;
    t5_wstrb <= t4_wstrb;
  end

  // fill bus
  logic fill_valid;
  logic [2:0] fill_bank;
  logic [7:0] fill_row;
  logic [127:0] fill_data;
  logic [BANKS-1:0] fill_full;
  logic [BANKS-1:0] fill_written;

  pfc_fill_writer u_fill_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .mem_down       (mem_down),
    .fd_valid       (fd_valid),
    .fd_tracker     (fd_tracker),
    .fd_frame       (fd_frame),
    .fd_word        (fd_word),
    .fd_error       (fd_error),
    .fd_first       (fd_first),
    .fd_data        (fd_data),
    .fd_pop         (fd_pop),
    .fill_full      (fill_full),
    .fill_written   (fill_written),
    .fill_valid     (fill_valid),
    .fill_bank      (fill_bank),
    .fill_row       (fill_row),
    .fill_data      (fill_data),
    .land_mask      (land_mask),
    .fill_done_mask (fill_done_mask)
  );

  // banks and their channels
  logic [BANKS-1:0] channel_merge_busy;
  logic [BANKS*8-1:0] channel_merge_row;
  logic [BANKS*64-1:0] bank_rd_data;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic ram_en;
    logic ram_we;
    logic [7:0] ram_addr;
    logic [127:0] ram_wdata;
    logic [127:0] ram_rdata;

    pfc_ram_bank u_ram (
      .clk   (clk),
      .en    (ram_en),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata)
    );

    pfc_bank_channel #(
      .BANK (b)
    ) u_channel (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .mem_down     (mem_down),
      .t4_valid     (t4_valid),
      .t4_write     (t4_write),
      .t4_zero      (t4_zero),
      .t4_bank      (t4_bank),
      .t4_row       (t4_row),
      .t4_half      (t4_half),
      .t5_wdata     (t5_wdata),
      .t5_wstrb     (t5_wstrb),
      .fill_valid   (fill_valid),
      .fill_bank    (fill_bank),
      .fill_row     (fill_row),
      .fill_data    (fill_data),
      .fill_full    (fill_full[b]),
      .fill_written (fill_written[b]),
      .ram_en       (ram_en),
      .ram_we       (ram_we),
      .ram_addr     (ram_addr),
      .ram_wdata    (ram_wdata),
      .ram_rdata    (ram_rdata),
      .reserved     (bank_reserved[b]),
      .merge_busy   (channel_merge_busy[b]),
      .merge_row    (channel_merge_row[b*8 +: 8]),
      .rd_data      (bank_rd_data[b*64 +: 64])
    );

    // The channel's registered copy sees a write one cycle after it reaches T4, so the write now at T4 is added here
    // from the pipeline's T4 register. T3 needs it to retry a write to another row of this bank right behind it.
    logic t4_merge_here;

    assign t4_merge_here = t4_merge && (t4_bank == 3'(b));
    assign merge_busy[b] = channel_merge_busy[b] || t4_merge_here;
    assign merge_row[b*8 +: 8] = t4_merge_here ? t4_row : channel_merge_row[b*8 +: 8];
  end

  // read crossbar
  pfc_read_xbar u_read_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .t4_valid     (t4_valid),
    .t4_write     (t4_write),
    .t4_zero      (t4_zero),
    .t4_port      (t4_port),
    .t4_bank      (t4_bank),
    .bank_rd_data (bank_rd_data),
    .p_rsp_valid  (p_rsp_valid),
    .p_rsp_rdata  (p_rsp_rdata)
  );

endmodule
