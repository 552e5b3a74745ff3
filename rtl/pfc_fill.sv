// Fill cluster: fill queues, trackers, AXI master and reset status across both clocks
module pfc_fill
  import pfc_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    rst_core_sync_n,
  input  logic                    clk_mem,
  input  logic                    rst_mem_n,
  input  logic                    rst_mem_sync_n,
  input  logic                    test_mode,
  input  logic                    scan_en,

  input  logic                    wq_push,
  input  logic [39:3]             wq_addr,
  input  logic [63:0]             wq_wdata,
  input  logic [7:0]              wq_wstrb,
  input  logic                    dq_push,
  input  logic [31:0]             dq_page,
  input  logic [6:0]              dq_frame,
  input  logic [1:0]              dq_quarter,
  input  logic                    pq_push,
  input  logic [31:0]             pq_page,
  input  logic [6:0]              pq_frame,
  output logic                    wq_room,
  output logic                    dq_room,
  output logic                    pq_room,
  output logic                    core_ready,
  output logic                    mem_down,

  output logic                    fd_valid,
  output logic [TRACKER_BITS-1:0] fd_tracker,
  output logic [6:0]              fd_frame,
  output logic [3:0]              fd_word,
  output logic                    fd_error,
  output logic                    fd_first,
  output logic [127:0]            fd_data,
  input  logic                    fd_pop,

  output logic                    axi_arvalid,
  input  logic                    axi_arready,
  output logic [39:0]             axi_araddr,
  output logic [4:0]              axi_arid,
  output logic [1:0]              axi_arburst,
  input  logic                    axi_rvalid,
  output logic                    axi_rready,
  input  logic [127:0]            axi_rdata,
  input  logic [4:0]              axi_rid,
  input  logic [1:0]              axi_rresp,
  input  logic                    axi_rlast,
  output logic                    axi_awvalid,
  input  logic                    axi_awready,
  output logic [39:0]             axi_awaddr,
  output logic                    axi_wvalid,
  input  logic                    axi_wready,
  output logic [127:0]            axi_wdata,
  output logic [15:0]             axi_wstrb,
  input  logic                    axi_bvalid,
  output logic                    axi_bready,
  input  logic [1:0]              axi_bresp
);

  // reset status
  logic core_down;
  logic mem_drain;
  logic mem_idle;

  pfc_reset_handshake u_reset_handshake (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_core_sync_n (rst_core_sync_n),
    .clk_mem         (clk_mem),
    .rst_mem_n       (rst_mem_n),
    .rst_mem_sync_n  (rst_mem_sync_n),
    .test_mode       (test_mode),
    .mem_down        (mem_down),
    .core_ready      (core_ready),
    .mem_idle        (mem_idle),
    .core_down       (core_down),
    .mem_drain       (mem_drain)
  );

  // core side of the queues
  logic wq_wr_en;
  logic [WQ_ENTRY_BITS-1:0] wq_wr_data;
  logic [3:0] wq_free;
  logic dq_wr_en;
  logic [DQ_ENTRY_BITS-1:0] dq_wr_data;
  logic [2:0] dq_free;
  logic pq_wr_en;
  logic [PQ_ENTRY_BITS-1:0] pq_wr_data;
  logic [5:0] pq_free;

  pfc_fill_request u_fill_request (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .mem_down   (mem_down),
    .core_ready (core_ready),
    .wq_push    (wq_push),
    .wq_addr    (wq_addr),
    .wq_wdata   (wq_wdata),
    .wq_wstrb   (wq_wstrb),
    .dq_push    (dq_push),
    .dq_page    (dq_page),
    .dq_frame   (dq_frame),
    .dq_quarter (dq_quarter),
    .pq_push    (pq_push),
    .pq_page    (pq_page),
    .pq_frame   (pq_frame),
    .wq_room    (wq_room),
    .dq_room    (dq_room),
    .pq_room    (pq_room),
    .wq_wr_en   (wq_wr_en),
    .wq_wr_data (wq_wr_data),
    .wq_free    (wq_free),
    .dq_wr_en   (dq_wr_en),
    .dq_wr_data (dq_wr_data),
    .dq_free    (dq_free),
    .pq_wr_en   (pq_wr_en),
    .pq_wr_data (pq_wr_data),
    .pq_free    (pq_free)
  );

  // crossings
  logic dq_valid;
  logic [DQ_ENTRY_BITS-1:0] dq_data;
  logic dq_pop;
  logic pq_valid;
  logic [PQ_ENTRY_BITS-1:0] pq_data;
  logic pq_pop;
  logic wq_valid;
  logic [WQ_ENTRY_BITS-1:0] wq_data;
  logic wq_pop;
  logic fd_wr_en;
  logic [FD_ENTRY_BITS-1:0] fd_wr_data;
  logic [3:0] fd_free;

  pfc_async_fifo #(.WIDTH(DQ_ENTRY_BITS), .DEPTH(DQ_DEPTH)) u_demand_queue (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_core_sync_n),
    .wr_flush (mem_down),
    .scan_en  (scan_en),
    .wr_en    (dq_wr_en),
    .wr_data  (dq_wr_data),
    .wr_free  (dq_free),
    .rd_clk   (clk_mem),
    .rd_rst_n (rst_mem_sync_n),
    .rd_flush (core_down),
    .rd_pop   (dq_pop),
    .rd_valid (dq_valid),
    .rd_data  (dq_data)
  );

  pfc_prefetch_queue u_prefetch_queue (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_core_sync_n),
    .wr_flush (mem_down),
    .wr_en    (pq_wr_en),
    .wr_data  (pq_wr_data),
    .wr_free  (pq_free),
    .rd_clk   (clk_mem),
    .rd_rst_n (rst_mem_sync_n),
    .rd_flush (core_down),
    .rd_pop   (pq_pop),
    .rd_valid (pq_valid),
    .rd_data  (pq_data)
  );

  pfc_async_fifo #(.WIDTH(WQ_ENTRY_BITS), .DEPTH(WQ_DEPTH)) u_write_queue (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_core_sync_n),
    .wr_flush (mem_down),
    .scan_en  (scan_en),
    .wr_en    (wq_wr_en),
    .wr_data  (wq_wr_data),
    .wr_free  (wq_free),
    .rd_clk   (clk_mem),
    .rd_rst_n (rst_mem_sync_n),
    .rd_flush (core_down),
    .rd_pop   (wq_pop),
    .rd_valid (wq_valid),
    .rd_data  (wq_data)
  );

  pfc_async_fifo #(.WIDTH(FD_ENTRY_BITS), .DEPTH(FD_DEPTH)) u_fill_data_fifo (
    .wr_clk   (clk_mem),
    .wr_rst_n (rst_mem_sync_n),
    .wr_flush (core_down),
    .scan_en  (scan_en),
    .wr_en    (fd_wr_en),
    .wr_data  (fd_wr_data),
    .wr_free  (fd_free),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_sync_n),
    .rd_flush (mem_down),
    .rd_pop   (fd_pop),
    .rd_valid (fd_valid),
    .rd_data  ({fd_tracker, fd_frame, fd_word, fd_error, fd_first, fd_data})
  );

  // trackers
  logic [TRACKERS-1:0] tracker_busy;
  logic [TRACKERS-1:0] tracker_discard;
  logic [TRACKERS*7-1:0] tracker_frame;
  logic [TRACKERS*4-1:0] tracker_word;
  logic [TRACKERS-1:0] tracker_first;
  logic [TRACKERS-1:0] tracker_load;
  logic [6:0] load_frame;
  logic [1:0] load_quarter;
  logic [TRACKERS-1:0] tracker_beat;
  logic beat_last;
  logic discard_all;

  for (genvar t = 0; t < TRACKERS; t++) begin : g_tracker
    pfc_tracker u_tracker (
      .clk          (clk_mem),
      .rst_n        (rst_mem_sync_n),
      .scan_en      (scan_en),
      .load         (tracker_load[t]),
      .load_frame   (load_frame),
      .load_quarter (load_quarter),
      .beat         (tracker_beat[t]),
      .last         (beat_last),
      .discard_all  (discard_all),
      .busy         (tracker_busy[t]),
      .discard      (tracker_discard[t]),
      .frame        (tracker_frame[t*7 +: 7]),
      .word         (tracker_word[t*4 +: 4]),
      .first        (tracker_first[t])
    );
  end

  // memory side
  logic ar_load;
  logic [39:0] ar_addr;
  logic [TRACKER_BITS-1:0] ar_id;
  logic [1:0] ar_burst;
  logic ar_free;
  logic aw_load;
  logic [39:3] aw_addr;
  logic [63:0] aw_data;
  logic [7:0] aw_strb;
  logic aw_free;
  logic count_clear;
  logic [WSEQ_BITS-1:0] write_count;
  logic [WSEQ_BITS-1:0] b_count;
  logic write_idle;

  pfc_fill_engine u_fill_engine (
    .clk             (clk_mem),
    .rst_n           (rst_mem_sync_n),
    .scan_en         (scan_en),
    .core_down       (core_down),
    .mem_drain       (mem_drain),
    .mem_idle        (mem_idle),
    .dq_valid        (dq_valid),
    .dq_data         (dq_data),
    .dq_pop          (dq_pop),
    .pq_valid        (pq_valid),
    .pq_data         (pq_data),
    .pq_pop          (pq_pop),
    .wq_valid        (wq_valid),
    .wq_data         (wq_data),
    .wq_pop          (wq_pop),
    .tracker_busy    (tracker_busy),
    .tracker_discard (tracker_discard),
    .tracker_frame   (tracker_frame),
    .tracker_word    (tracker_word),
    .tracker_first   (tracker_first),
    .tracker_load    (tracker_load),
    .load_frame      (load_frame),
    .load_quarter    (load_quarter),
    .tracker_beat    (tracker_beat),
    .beat_last       (beat_last),
    .discard_all     (discard_all),
    .ar_load         (ar_load),
    .ar_addr         (ar_addr),
    .ar_id           (ar_id),
    .ar_burst        (ar_burst),
    .ar_free         (ar_free),
    .aw_load         (aw_load),
    .aw_addr         (aw_addr),
    .aw_data         (aw_data),
    .aw_strb         (aw_strb),
    .aw_free         (aw_free),
    .count_clear     (count_clear),
    .write_count     (write_count),
    .b_count         (b_count),
    .write_idle      (write_idle),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rid         (axi_rid),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .fd_wr_en        (fd_wr_en),
    .fd_wr_data      (fd_wr_data),
    .fd_free         (fd_free)
  );

  pfc_axi_master u_axi_master (
    .clk         (clk_mem),
    .rst_n       (rst_mem_sync_n),
    .scan_en     (scan_en),
    .ar_load     (ar_load),
    .ar_addr     (ar_addr),
    .ar_id       (ar_id),
    .ar_burst    (ar_burst),
    .ar_free     (ar_free),
    .aw_load     (aw_load),
    .aw_addr     (aw_addr),
    .aw_data     (aw_data),
    .aw_strb     (aw_strb),
    .aw_free     (aw_free),
    .count_clear (count_clear),
    .write_count (write_count),
    .b_count     (b_count),
    .write_idle  (write_idle),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arburst (axi_arburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp)
  );

endmodule
