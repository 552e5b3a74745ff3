// Core pipeline cluster: port front ends, config, arbiter, stride detector, tag pipeline and scoreboard
module pfc_pipeline
  import pfc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   p_req_valid,
  output logic [7:0]   p_req_ready,
  input  logic [15:0]  p_req_op,
  input  logic [255:0] p_req_addr,
  input  logic [511:0] p_req_wdata,
  input  logic [63:0]  p_req_wstrb,
  output logic [7:0]   p_stall,

  input  logic         core_ready,
  input  logic         mem_down,

  output logic         t4_valid,
  output logic [2:0]   t4_port,
  output logic         t4_write,
  output logic         t4_zero,
  output logic [2:0]   t4_bank,
  output logic [7:0]   t4_row,
  output logic         t4_half,
  output logic [63:0]  t4_wdata,
  output logic [7:0]   t4_wstrb,

  input  logic [7:0]   bank_reserved,
  input  logic [7:0]   merge_busy,
  input  logic [63:0]  merge_row,
  input  logic [511:0] land_mask,
  input  logic [127:0] fill_done_mask,

  output logic         wq_push,
  output logic [39:3]  wq_addr,
  output logic [63:0]  wq_wdata,
  output logic [7:0]   wq_wstrb,
  output logic         dq_push,
  output logic [31:0]  dq_page,
  output logic [6:0]   dq_frame,
  output logic [1:0]   dq_quarter,
  output logic         pq_push,
  output logic [31:0]  pq_page,
  output logic [6:0]   pq_frame,
  input  logic         wq_room,
  input  logic         dq_room,
  input  logic         pq_room
);

  // configuration
  logic         cfg_valid;
  logic [6:2]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [255:0] base_page;
  logic [199:0] limit;
  logic [23:0]  depth;

  // port heads
  logic [7:0]   issue_valid;
  logic [15:0]  issue_op;
  logic [255:0] issue_page;
  logic [63:0]  issue_offset;
  logic [511:0] issue_wdata;
  logic [63:0]  issue_wstrb;
  logic [7:0]   issue_in_window;
  logic [7:0]   issue_grant;

  // stage A
  logic         a_valid;
  logic [2:0]   a_port;
  logic         a_probe;
  logic [1:0]   a_op;
  logic [31:0]  a_page;
  logic [7:3]   a_offset;
  logic [63:0]  a_wdata;
  logic [7:0]   a_wstrb;
  logic         a_in_window;

  // prefetch probes
  logic         probe_valid;
  logic [31:0]  probe_page;
  logic [2:0]   probe_port;
  logic         probe_grant;

  // decisions
  logic [7:0]   dec_valid;
  logic [1:0]   dec_code;
  logic [6:0]   dec_frame;
  logic [1:0]   dec_quarter;

  // scoreboard
  logic [4:0]   t3_set;
  logic [31:0]  t3_set_onehot;
  logic [3:0]   way_valid;
  logic [3:0]   way_busy;
  logic [3:0]   way_pinned;
  logic [15:0]  way_present;
  logic [2:0]   set_lru;
  logic         alloc_valid;
  logic [1:0]   alloc_way;
  logic         touch_valid;
  logic [1:0]   touch_way;
  logic [511:0] quarter_present;
  logic [127:0] busy;
  logic [7:0]   pin_valid;
  logic [55:0]  pin_frame;

  // ports
  // Only port 0 carries configuration packets; the other ports drive their cfg outputs low.
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic        port_cfg_valid;
    logic [6:2]  port_cfg_addr;
    logic [31:0] port_cfg_wdata;

    pfc_port #(
      .PORT (port)
    ) u_port (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .core_ready      (core_ready),
      .req_valid       (p_req_valid[port]),
      .req_ready       (p_req_ready[port]),
      .req_op          (p_req_op[port*2 +: 2]),
      .req_addr        (p_req_addr[port*32 +: 32]),
      .req_wdata       (p_req_wdata[port*64 +: 64]),
      .req_wstrb       (p_req_wstrb[port*8 +: 8]),
      .stall           (p_stall[port]),
      .base_page       (base_page[port*32 +: 32]),
      .limit           (limit[port*25 +: 25]),
      .cfg_valid       (port_cfg_valid),
      .cfg_addr        (port_cfg_addr),
      .cfg_wdata       (port_cfg_wdata),
      .issue_valid     (issue_valid[port]),
      .issue_op        (issue_op[port*2 +: 2]),
      .issue_page      (issue_page[port*32 +: 32]),
      .issue_offset    (issue_offset[port*8 +: 8]),
      .issue_wdata     (issue_wdata[port*64 +: 64]),
      .issue_wstrb     (issue_wstrb[port*8 +: 8]),
      .issue_in_window (issue_in_window[port]),
      .issue_grant     (issue_grant[port]),
      .dec_valid       (dec_valid[port]),
      .dec_code        (dec_code),
      .dec_frame       (dec_frame),
      .dec_quarter     (dec_quarter),
      .quarter_present (quarter_present),
      .busy            (busy),
      .pin_valid       (pin_valid[port]),
      .pin_frame       (pin_frame[port*7 +: 7])
    );

    if (port == 0) begin : g_config_source
      assign cfg_valid = port_cfg_valid;
      assign cfg_addr = port_cfg_addr;
      assign cfg_wdata = port_cfg_wdata;
    end
  end

  pfc_config u_config (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_valid (cfg_valid),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .base_page (base_page),
    .limit     (limit),
    .depth     (depth)
  );

  pfc_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_op        (issue_op),
    .issue_page      (issue_page),
    .issue_offset    (issue_offset),
    .issue_wdata     (issue_wdata),
    .issue_wstrb     (issue_wstrb),
    .issue_in_window (issue_in_window),
    .issue_grant     (issue_grant),
    .probe_valid     (probe_valid),
    .probe_page      (probe_page),
    .probe_port      (probe_port),
    .probe_grant     (probe_grant),
    .a_valid         (a_valid),
    .a_port          (a_port),
    .a_probe         (a_probe),
    .a_op            (a_op),
    .a_page          (a_page),
    .a_offset        (a_offset),
    .a_wdata         (a_wdata),
    .a_wstrb         (a_wstrb),
    .a_in_window     (a_in_window)
  );

  pfc_stride u_stride (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .a_valid     (a_valid),
    .a_port      (a_port),
    .a_probe     (a_probe),
    .a_op        (a_op),
    .a_page      (a_page),
    .a_in_window (a_in_window),
    .depth       (depth),
    .base_page   (base_page),
    .limit       (limit),
    .probe_valid (probe_valid),
    .probe_page  (probe_page),
    .probe_port  (probe_port),
    .probe_grant (probe_grant)
  );

  pfc_tag_pipe u_tag_pipe (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .mem_down       (mem_down),
    .a_valid        (a_valid),
    .a_port         (a_port),
    .a_probe        (a_probe),
    .a_op           (a_op),
    .a_page         (a_page),
    .a_offset       (a_offset),
    .a_wdata        (a_wdata),
    .a_wstrb        (a_wstrb),
    .a_in_window    (a_in_window),
    .t3_set         (t3_set),
    .t3_set_onehot  (t3_set_onehot),
    .way_valid      (way_valid),
    .way_busy       (way_busy),
    .way_pinned     (way_pinned),
    .way_present    (way_present),
    .set_lru        (set_lru),
    .alloc_valid    (alloc_valid),
    .alloc_way      (alloc_way),
    .touch_valid    (touch_valid),
    .touch_way      (touch_way),
    .bank_reserved  (bank_reserved),
    .merge_busy     (merge_busy),
    .merge_row      (merge_row),
    .t4_valid       (t4_valid),
    .t4_port        (t4_port),
    .t4_write       (t4_write),
    .t4_zero        (t4_zero),
    .t4_bank        (t4_bank),
    .t4_row         (t4_row),
    .t4_half        (t4_half),
    .t4_wdata       (t4_wdata),
    .t4_wstrb       (t4_wstrb),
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
    .pq_room        (pq_room),
    .dec_valid      (dec_valid),
    .dec_code       (dec_code),
    .dec_frame      (dec_frame),
    .dec_quarter    (dec_quarter)
  );

  pfc_scoreboard u_scoreboard (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .mem_down        (mem_down),
    .read_set        (t3_set),
    .read_set_onehot (t3_set_onehot),
    .way_valid       (way_valid),
    .way_busy        (way_busy),
    .way_pinned      (way_pinned),
    .way_present     (way_present),
    .set_lru         (set_lru),
    .alloc_valid     (alloc_valid),
    .alloc_way       (alloc_way),
    .touch_valid     (touch_valid),
    .touch_way       (touch_way),
    .land_mask       (land_mask),
    .fill_done_mask  (fill_done_mask),
    .pin_valid       (pin_valid),
    .pin_frame       (pin_frame),
    .quarter_present (quarter_present),
    .busy            (busy)
  );

endmodule
