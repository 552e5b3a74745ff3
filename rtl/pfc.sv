// Badenite-PFC prefetching page cache slice
module pfc
  import pfc_pkg::*;
(
  // clocks, resets and test
  input  logic         clk_core,
  input  logic         clk_mem,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_mem_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // memory port 0
  input  logic         p0_req_valid,
  output logic         p0_req_ready,
  input  logic [1:0]   p0_req_op,
  input  logic [31:0]  p0_req_addr,
  input  logic [63:0]  p0_req_wdata,
  input  logic [7:0]   p0_req_wstrb,
  output logic         p0_rsp_valid,
  output logic [63:0]  p0_rsp_rdata,
  output logic         p0_stall,

  // memory port 1
  input  logic         p1_req_valid,
  output logic         p1_req_ready,
  input  logic [1:0]   p1_req_op,
  input  logic [31:0]  p1_req_addr,
  input  logic [63:0]  p1_req_wdata,
  input  logic [7:0]   p1_req_wstrb,
  output logic         p1_rsp_valid,
  output logic [63:0]  p1_rsp_rdata,
  output logic         p1_stall,

  // memory port 2
  input  logic         p2_req_valid,
  output logic         p2_req_ready,
  input  logic [1:0]   p2_req_op,
  input  logic [31:0]  p2_req_addr,
  input  logic [63:0]  p2_req_wdata,
  input  logic [7:0]   p2_req_wstrb,
  output logic         p2_rsp_valid,
  output logic [63:0]  p2_rsp_rdata,
  output logic         p2_stall,

  // memory port 3
  input  logic         p3_req_valid,
  output logic         p3_req_ready,
  input  logic [1:0]   p3_req_op,
  input  logic [31:0]  p3_req_addr,
  input  logic [63:0]  p3_req_wdata,
  input  logic [7:0]   p3_req_wstrb,
  output logic         p3_rsp_valid,
  output logic [63:0]  p3_rsp_rdata,
  output logic         p3_stall,

  // memory port 4
  input  logic         p4_req_valid,
  output logic         p4_req_ready,
  input  logic [1:0]   p4_req_op,
  input  logic [31:0]  p4_req_addr,
  input  logic [63:0]  p4_req_wdata,
  input  logic [7:0]   p4_req_wstrb,
  output logic         p4_rsp_valid,
  output logic [63:0]  p4_rsp_rdata,
  output logic         p4_stall,

  // memory port 5
  input  logic         p5_req_valid,
  output logic         p5_req_ready,
  input  logic [1:0]   p5_req_op,
  input  logic [31:0]  p5_req_addr,
  input  logic [63:0]  p5_req_wdata,
  input  logic [7:0]   p5_req_wstrb,
  output logic         p5_rsp_valid,
  output logic [63:0]  p5_rsp_rdata,
  output logic         p5_stall,

  // memory port 6
  input  logic         p6_req_valid,
  output logic         p6_req_ready,
  input  logic [1:0]   p6_req_op,
  input  logic [31:0]  p6_req_addr,
  input  logic [63:0]  p6_req_wdata,
  input  logic [7:0]   p6_req_wstrb,
  output logic         p6_rsp_valid,
  output logic [63:0]  p6_rsp_rdata,
  output logic         p6_stall,

  // memory port 7
  input  logic         p7_req_valid,
  output logic         p7_req_ready,
  input  logic [1:0]   p7_req_op,
  input  logic [31:0]  p7_req_addr,
  input  logic [63:0]  p7_req_wdata,
  input  logic [7:0]   p7_req_wstrb,
  output logic         p7_rsp_valid,
  output logic [63:0]  p7_rsp_rdata,
  output logic         p7_stall,

  // AXI4 master
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [4:0]   axi_arid,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [4:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp
);

  // Clock controllers
  logic core_clk;
  logic mem_clk;
  logic core_count_out;
  logic mem_count_out;

  pfc_clock_ctrl u_clock_ctrl_core (
    .pll_clk        (clk_core),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .count_scan_in  (scan_in[0]),
    .count_scan_out (core_count_out),
    .clk_out        (core_clk)
  );

  pfc_clock_ctrl u_clock_ctrl_mem (
    .pll_clk        (clk_mem),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .count_scan_in  (scan_in[8]),
    .count_scan_out (mem_count_out),
    .clk_out        (mem_clk)
  );

  // Scan outputs
  // Only the two count registers stand in chains before stitching, so the other bits stay low
  // and the other scan_in bits are read only once the chains are stitched.
  assign scan_out = {7'd0, mem_count_out, 7'd0, core_count_out};

  // Reset synchronizers
  logic rst_core_sync_n;
  logic rst_mem_sync_n;

  pfc_reset_sync u_reset_sync_core (
    .clk         (core_clk),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_core_sync_n)
  );

  pfc_reset_sync u_reset_sync_mem (
    .clk         (mem_clk),
    .rst_async_n (rst_mem_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_mem_sync_n)
  );

  // Port buses, port 0 in the low bits
  logic [PORTS-1:0]    p_req_valid;
  logic [PORTS-1:0]    p_req_ready;
  logic [PORTS*2-1:0]  p_req_op;
  logic [PORTS*32-1:0] p_req_addr;
  logic [PORTS*64-1:0] p_req_wdata;
  logic [PORTS*8-1:0]  p_req_wstrb;
  logic [PORTS-1:0]    p_stall;
  logic [PORTS-1:0]    p_rsp_valid;
  logic [PORTS*64-1:0] p_rsp_rdata;

  assign p_req_valid = {p7_req_valid, p6_req_valid, p5_req_valid, p4_req_valid,
                        p3_req_valid, p2_req_valid, p1_req_valid, p0_req_valid};
  assign p_req_op = {p7_req_op, p6_req_op, p5_req_op, p4_req_op,
                     p3_req_op, p2_req_op, p1_req_op, p0_req_op};
  assign p_req_addr = {p7_req_addr, p6_req_addr, p5_req_addr, p4_req_addr,
                       p3_req_addr, p2_req_addr, p1_req_addr, p0_req_addr};
  assign p_req_wdata = {p7_req_wdata, p6_req_wdata, p5_req_wdata, p4_req_wdata,
                        p3_req_wdata, p2_req_wdata, p1_req_wdata, p0_req_wdata};
  assign p_req_wstrb = {p7_req_wstrb, p6_req_wstrb, p5_req_wstrb, p4_req_wstrb,
                        p3_req_wstrb, p2_req_wstrb, p1_req_wstrb, p0_req_wstrb};

  assign {p7_req_ready, p6_req_ready, p5_req_ready, p4_req_ready,
          p3_req_ready, p2_req_ready, p1_req_ready, p0_req_ready} = p_req_ready;
  assign {p7_stall, p6_stall, p5_stall, p4_stall,
          p3_stall, p2_stall, p1_stall, p0_stall} = p_stall;
  assign {p7_rsp_valid, p6_rsp_valid, p5_rsp_valid, p4_rsp_valid,
          p3_rsp_valid, p2_rsp_valid, p1_rsp_valid, p0_rsp_valid} = p_rsp_valid;
  assign {p7_rsp_rdata, p6_rsp_rdata, p5_rsp_rdata, p4_rsp_rdata,
          p3_rsp_rdata, p2_rsp_rdata, p1_rsp_rdata, p0_rsp_rdata} = p_rsp_rdata;

  // Pipeline to frame store at T4
  logic                    t4_valid;
  logic [2:0]              t4_port;
  logic                    t4_write;
  logic                    t4_zero;
  logic [2:0]              t4_bank;
  logic [7:0]              t4_row;
  logic                    t4_half;
  logic [63:0]             t4_wdata;
  logic [7:0]              t4_wstrb;

  // Frame store to pipeline
  logic [BANKS-1:0]        bank_reserved;
  logic [BANKS-1:0]        merge_busy;
  logic [BANKS*8-1:0]      merge_row;
  logic [4*FRAMES-1:0]     land_mask;
  logic [FRAMES-1:0]       fill_done_mask;

  // Pipeline to fill request at T3
  logic                    wq_push;
  logic [39:3]             wq_addr;
  logic [63:0]             wq_wdata;
  logic [7:0]              wq_wstrb;
  logic                    dq_push;
  logic [31:0]             dq_page;
  logic [6:0]              dq_frame;
  logic [1:0]              dq_quarter;
  logic                    pq_push;
  logic [31:0]             pq_page;
  logic [6:0]              pq_frame;
  logic                    wq_room;
  logic                    dq_room;
  logic                    pq_room;

  // Memory side status
  logic                    core_ready;
  logic                    mem_down;

  // Fill data into the frame store
  logic                    fd_valid;
  logic [TRACKER_BITS-1:0] fd_tracker;
  logic [6:0]              fd_frame;
  logic [3:0]              fd_word;
  logic                    fd_error;
  logic                    fd_first;
  logic [127:0]            fd_data;
  logic                    fd_pop;

  // Core pipeline
  pfc_pipeline u_pipeline (
    .clk            (core_clk),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .p_req_valid    (p_req_valid),
    .p_req_ready    (p_req_ready),
    .p_req_op       (p_req_op),
    .p_req_addr     (p_req_addr),
    .p_req_wdata    (p_req_wdata),
    .p_req_wstrb    (p_req_wstrb),
    .p_stall        (p_stall),
    .core_ready     (core_ready),
    .mem_down       (mem_down),
    .t4_valid       (t4_valid),
    .t4_port        (t4_port),
    .t4_write       (t4_write),
    .t4_zero        (t4_zero),
    .t4_bank        (t4_bank),
    .t4_row         (t4_row),
    .t4_half        (t4_half),
    .t4_wdata       (t4_wdata),
    .t4_wstrb       (t4_wstrb),
    .bank_reserved  (bank_reserved),
    .merge_busy     (merge_busy),
    .merge_row      (merge_row),
    .land_mask      (land_mask),
    .fill_done_mask (fill_done_mask),
    .wq_push        (wq_push),
    .wq_addr        (wq_addr),
    .wq_wdata       (wq_wdata),
    .wq_wstrb       (wq_wstrb),
    .dq_push        (dq_push),
    .dq_page        (dq_page),
    .dq_frame       (dq_frame),
    .dq_quarter     (dq_quarter),
    .pq_push        (pq_push),
    .pq_page        (pq_page),
    .pq_frame       (pq_frame),
    .wq_room        (wq_room),
    .dq_room        (dq_room),
    .pq_room        (pq_room)
  );

  // Frame store
  pfc_frame_store u_frame_store (
    .clk            (core_clk),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .mem_down       (mem_down),
    .t4_valid       (t4_valid),
    .t4_port        (t4_port),
    .t4_write       (t4_write),
    .t4_zero        (t4_zero),
    .t4_bank        (t4_bank),
    .t4_row         (t4_row),
    .t4_half        (t4_half),
    .t4_wdata       (t4_wdata),
    .t4_wstrb       (t4_wstrb),
    .bank_reserved  (bank_reserved),
    .merge_busy     (merge_busy),
    .merge_row      (merge_row),
    .land_mask      (land_mask),
    .fill_done_mask (fill_done_mask),
    .fd_valid       (fd_valid),
    .fd_tracker     (fd_tracker),
    .fd_frame       (fd_frame),
    .fd_word        (fd_word),
    .fd_error       (fd_error),
    .fd_first       (fd_first),
    .fd_data        (fd_data),
    .fd_pop         (fd_pop),
    .p_rsp_valid    (p_rsp_valid),
    .p_rsp_rdata    (p_rsp_rdata)
  );

  // Fill engine and crossings
  // The fill cluster takes the raw reset pins as well, for the synchronizers that tell each
  // side that the other one is in reset.
  pfc_fill u_fill (
    .clk_core        (core_clk),
    .rst_core_n      (rst_core_n),
    .rst_core_sync_n (rst_core_sync_n),
    .clk_mem         (mem_clk),
    .rst_mem_n       (rst_mem_n),
    .rst_mem_sync_n  (rst_mem_sync_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .wq_push         (wq_push),
    .wq_addr         (wq_addr),
    .wq_wdata        (wq_wdata),
    .wq_wstrb        (wq_wstrb),
    .dq_push         (dq_push),
    .dq_page         (dq_page),
    .dq_frame        (dq_frame),
    .dq_quarter      (dq_quarter),
    .pq_push         (pq_push),
    .pq_page         (pq_page),
    .pq_frame        (pq_frame),
    .wq_room         (wq_room),
    .dq_room         (dq_room),
    .pq_room         (pq_room),
    .core_ready      (core_ready),
    .mem_down        (mem_down),
    .fd_valid        (fd_valid),
    .fd_tracker      (fd_tracker),
    .fd_frame        (fd_frame),
    .fd_word         (fd_word),
    .fd_error        (fd_error),
    .fd_first        (fd_first),
    .fd_data         (fd_data),
    .fd_pop          (fd_pop),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arid        (axi_arid),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rid         (axi_rid),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp)
  );

endmodule
