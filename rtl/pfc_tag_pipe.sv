// Tag pipeline from stage A to T4. The set reads the four tag RAMs at T1, T2 registers only the
// per-way tag equality, and T3 selects the way, checks arrival, picks a victim and decides, with
// the scoreboard read from flops of the T3 set. A tag written at T3 is missing from the RAM data of
// the two accesses behind it, so T2 substitutes the allocation now at T4, and T3 that of the access
// one ahead.
module pfc_tag_pipe
  import pfc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 core_ready,
  input  logic                 mem_down,

  input  logic                 a_valid,
  input  logic [2:0]           a_port,
  input  logic                 a_probe,
  input  logic [1:0]           a_op,
  input  logic [31:0]          a_page,
  input  logic [7:3]           a_offset,
  input  logic [63:0]          a_wdata,
  input  logic [7:0]           a_wstrb,
  input  logic                 a_in_window,

  output logic [4:0]           t3_set,
  output logic [SETS-1:0]      t3_set_onehot,
  input  logic [WAYS-1:0]      way_valid,
  input  logic [WAYS-1:0]      way_busy,
  input  logic [WAYS-1:0]      way_pinned,
  input  logic [4*WAYS-1:0]    way_present,
  input  logic [2:0]           set_lru,
  output logic                 alloc_valid,
  output logic [1:0]           alloc_way,
  output logic                 touch_valid,
  output logic [1:0]           touch_way,

  input  logic [BANKS-1:0]     bank_reserved,
  input  logic [BANKS-1:0]     merge_busy,
  input  logic [BANKS*8-1:0]   merge_row,

  output logic                 t4_valid,
  output logic [2:0]           t4_port,
  output logic                 t4_write,
  output logic                 t4_zero,
  output logic [2:0]           t4_bank,
  output logic [7:0]           t4_row,
  output logic                 t4_half,
  output logic [63:0]          t4_wdata,
  output logic [7:0]           t4_wstrb,

  output logic                 wq_push,
  output logic [39:3]          wq_addr,
  output logic [63:0]          wq_wdata,
  output logic [7:0]           wq_wstrb,
  output logic                 dq_push,
  output logic [31:0]          dq_page,
  output logic [6:0]           dq_frame,
  output logic [1:0]           dq_quarter,
  output logic                 pq_push,
  output logic [31:0]          pq_page,
  output logic [6:0]           pq_frame,
  input  logic                 wq_room,
  input  logic                 dq_room,
  input  logic                 pq_room,

  output logic [PORTS-1:0]     dec_valid,
  output logic [1:0]           dec_code,
  output logic [6:0]           dec_frame,
  output logic [1:0]           dec_quarter
);

  logic        a_write;

  // T1
  logic        t1_valid;
  logic        t1_write;
  logic [2:0]  t1_port;
  logic        t1_probe;
  logic [1:0]  t1_op;
  logic [31:0] t1_page;
  logic [7:3]  t1_offset;
  logic [63:0] t1_wdata;
  logic [7:0]  t1_wstrb;
  logic        t1_in_window;
  logic        t1_clk;
  logic        t1_data_clk;

  // T2
  logic        t2_valid;
  logic        t2_write;
  logic [2:0]  t2_port;
  logic        t2_probe;
  logic [1:0]  t2_op;
  logic [31:0] t2_page;
  logic [7:3]  t2_offset;
  logic [63:0] t2_wdata;
  logic [7:0]  t2_wstrb;
  logic        t2_in_window;
  logic        t2_same_page_two_ahead;
  logic        t2_same_set_two_ahead;
  logic        t2_clk;
  logic        t2_data_clk;
  logic [45:0] ram_data [WAYS];
  logic [3:0]  ram_equal;
  logic [3:0]  two_ahead_here;
  logic [3:0]  tag_equal;

  // T3
  logic        t3_valid;
  logic        t3_write;
  logic [2:0]  t3_port;
  logic        t3_probe;
  logic [1:0]  t3_op;
  logic [31:0] t3_page;
  logic [7:3]  t3_offset;
  logic [63:0] t3_wdata;
  logic [7:0]  t3_wstrb;
  logic        t3_in_window;
  logic [3:0]  t3_tag_equal;
  logic        t3_same_page_ahead;
  logic        t3_same_set_ahead;
  logic [3:0]  t3_quarter_onehot;
  logic [7:0]  t3_bank_onehot;
  logic        t3_clk;
  logic        t3_data_clk;

  logic [3:0]  ahead_here;
  logic [3:0]  match;
  logic        hit;
  logic [1:0]  hit_way;
  logic [3:0]  present_way;
  logic        present;

  logic [3:0]  candidate;
  logic [3:0]  free;
  logic        victim_found;
  logic [1:0]  free_way;
  logic        go_right;
  logic [1:0]  lru_way;
  logic [1:0]  victim_way;

  logic        bank_blocked;
  logic        merge_selected_busy;
  logic [7:0]  merge_selected_row;
  logic [3:0]  merge_other;
  logic        merge_conflict;
  logic        fill_ok;

  logic        is_write;
  logic        demand;
  logic        windowed;
  logic        read_zero;
  logic        write_drop;
  logic        read_hit;
  logic        write_hit;
  logic        quarter_wait;
  logic        read_alloc;
  logic        write_around;
  logic        probe_alloc;
  logic [1:0]  decision;
  logic [1:0]  frame_way;

  // T4
  logic        t4_alloc_valid;
  logic [1:0]  t4_alloc_way;
  logic        t4_data_clk;

  // write data enables
  // The enables are named signals because Icarus misreads a package constant inside an instance's
  // port connection, and the four-state run uses Icarus.
  assign a_write = a_valid & (a_op == OP_WRITE);
  assign t1_write = t1_valid & (t1_op == OP_WRITE);
  assign t2_write = t2_valid & (t2_op == OP_WRITE);

  // stage A to T1
  pfc_clock_gate u_t1_gate (
    .clk     (clk),
    .enable  (a_valid),
    .scan_en (scan_en),
    .gclk    (t1_clk)
  );

  pfc_clock_gate u_t1_data_gate (
    .clk     (clk),
    .enable  (a_write),
    .scan_en (scan_en),
    .gclk    (t1_data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= a_valid;
    end
  end

  always_ff @(posedge t1_clk) begin
    t1_port <= a_port;
    t1_probe <= a_probe;
    t1_op <= a_op;
    t1_page <= a_page;
    t1_offset <= a_offset;
    t1_in_window <= a_in_window;
  end

  always_ff @(posedge t1_data_clk) begin
    t1_wdata <= a_wdata;
    t1_wstrb <= a_wstrb;
  end

  // tag RAMs
  // Only the 27 tag bits are used; valid and the rest of the frame state live in the scoreboard flops.
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    pfc_ram_tag u_ram (
      .clk     (clk),
      .rd_en   (t1_valid),
      .rd_addr (t1_page[4:0]),
      .rd_data (ram_data[way]),
      .wr_en   (alloc_valid & (victim_way == 2'(way))),
      .wr_addr (t3_set),
      .wr_data ({19'd0, t3_page[31:5]})
    );
  end

  // T1 to T2
  pfc_clock_gate u_t2_gate (
    .clk     (clk),
    .enable  (t1_valid),
    .scan_en (scan_en),
    .gclk    (t2_clk)
  );

  pfc_clock_gate u_t2_data_gate (
    .clk     (clk),
    .enable  (t1_write),
    .scan_en (scan_en),
    .gclk    (t2_data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  // The access now at T3 will be at T4 when we reach T2, and its tag write lands at the same edge
  // as our RAM read, so we compare pages with it here and keep the result for T2.
  always_ff @(posedge t2_clk) begin
    t2_port <= t1_port;
    t2_probe <= t1_probe;
    t2_op <= t1_op;
    t2_page <= t1_page;
    t2_offset <= t1_offset;
    t2_in_window <= t1_in_window;
    t2_same_page_two_ahead <= t1_page == t3_page;
    t2_same_set_two_ahead <= t1_page[4:0] == t3_page[4:0];
  end

  always_ff @(posedge t2_data_clk) begin
    t2_wdata <= t1_wdata;
    t2_wstrb <= t1_wstrb;
  end

  // tag compare
  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign ram_equal[way] = ram_data[way][26:0] == t2_page[31:5];
    assign two_ahead_here[way] = t4_alloc_valid & t2_same_set_two_ahead & (t4_alloc_way == 2'(way));
    assign tag_equal[way] = two_ahead_here[way] ? t2_same_page_two_ahead : ram_equal[way];
  end

  // T2 to T3
  pfc_clock_gate u_t3_gate (
    .clk     (clk),
    .enable  (t2_valid),
    .scan_en (scan_en),
    .gclk    (t3_clk)
  );

  pfc_clock_gate u_t3_data_gate (
    .clk     (clk),
    .enable  (t2_write),
    .scan_en (scan_en),
    .gclk    (t3_data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t3_valid <= 1'b0;
    end else begin
      t3_valid <= t2_valid;
    end
  end

  always_ff @(posedge t3_clk) begin
    t3_port <= t2_port;
    t3_probe <= t2_probe;
    t3_op <= t2_op;
    t3_page <= t2_page;
    t3_offset <= t2_offset;
    t3_in_window <= t2_in_window;
    t3_tag_equal <= tag_equal;
    t3_same_page_ahead <= t2_page == t3_page;
    t3_same_set_ahead <= t2_page[4:0] == t3_page[4:0];
    t3_set_onehot <= SETS'(1) << t2_page[4:0];
    t3_quarter_onehot <= 4'(1) << t2_offset[7:6];
    t3_bank_onehot <= 8'(1) << t2_offset[6:4];
  end

  always_ff @(posedge t3_data_clk) begin
    t3_wdata <= t2_wdata;
    t3_wstrb <= t2_wstrb;
  end

  assign t3_set = t3_page[4:0];

  // way select
  // The frame allocated one access ahead is valid in the scoreboard already, but its tag reached
  // the RAM after our read, so for that way the page comparison made at T2 stands in for the tag.
  for (genvar way = 0; way < WAYS; way++) begin : g_match
    assign ahead_here[way] = t4_alloc_valid & t3_same_set_ahead & (t4_alloc_way == 2'(way));
    assign match[way] = way_valid[way] & (ahead_here[way] ? t3_same_page_ahead : t3_tag_equal[way]);
    assign present_way[way] = (way_present[way*4 +: 4] & t3_quarter_onehot) != '0;
  end

  assign hit = match != '0;
  assign hit_way = {match[3] | match[2], match[3] | match[1]};
  assign present = (match & present_way) != '0;

  // victim choice
  // The frame allocated one access ahead is busy by now, so the busy mask keeps it out as well.
  assign candidate = ~way_busy & ~way_pinned;
  assign free = candidate & ~way_valid;
  assign victim_found = candidate != '0;

  always_comb begin
    free_way = 2'd3;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (free[way]) begin
        free_way = 2'(way);
      end
    end
  end

  assign go_right = set_lru[0] ? (candidate[2] | candidate[3]) : ~(candidate[0] | candidate[1]);
  assign lru_way[1] = go_right;
  assign lru_way[0] = go_right ? (set_lru[2] ? candidate[3] : ~candidate[2]) : (set_lru[1] ? candidate[1] : ~candidate[0]);
  assign victim_way = (free != '0) ? free_way : lru_way;

  // bank and merge slot
  always_comb begin
    merge_selected_row = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      merge_selected_row = merge_selected_row | (merge_row[bank*8 +: 8] & {8{t3_bank_onehot[bank]}});
    end
  end

  assign bank_blocked = (bank_reserved & t3_bank_onehot) != '0;
  assign merge_selected_busy = (merge_busy & t3_bank_onehot) != '0;

  for (genvar way = 0; way < WAYS; way++) begin : g_merge
    assign merge_other[way] = merge_selected_row != {t3_set, 2'(way), t3_offset[7]};
  end

  assign merge_conflict = merge_selected_busy & ((match & merge_other) != '0);

  // decision
  assign fill_ok = core_ready & ~mem_down;
  assign is_write = t3_op == OP_WRITE;
  assign t3_write = t3_valid & is_write;
  assign demand = t3_valid & ~t3_probe;
  assign windowed = demand & t3_in_window;

  assign read_zero = demand & ~t3_in_window & ~is_write;
  assign write_drop = demand & ~t3_in_window & is_write;
  assign read_hit = windowed & ~is_write & hit & present & ~bank_blocked;
  assign write_hit = windowed & is_write & hit & present & ~bank_blocked & ~merge_conflict & wq_room & fill_ok;
  assign quarter_wait = windowed & hit & ~present;
  assign read_alloc = windowed & ~is_write & ~hit & victim_found & dq_room & fill_ok;
  assign write_around = windowed & is_write & ~hit & wq_room & fill_ok;
  assign probe_alloc = t3_valid & t3_probe & ~hit & victim_found & pq_room & fill_ok;

  always_comb begin
    decision = DEC_RETRY;
    if (read_zero || read_hit) begin
      decision = DEC_HIT;
    end
    if (write_drop || write_hit || write_around) begin
      decision = DEC_DONE;
    end
    if (quarter_wait || read_alloc) begin
      decision = DEC_WAIT;
    end
  end

  // scoreboard and tag updates
  assign alloc_valid = read_alloc | probe_alloc;
  assign alloc_way = victim_way;
  assign touch_valid = read_hit | write_hit | quarter_wait | alloc_valid;
  assign touch_way = alloc_valid ? victim_way : hit_way;
  assign frame_way = alloc_valid ? victim_way : hit_way;

  // queue pushes
  assign wq_push = write_hit | write_around;
  assign wq_addr = {t3_page, t3_offset[7:3]};
  assign wq_wdata = t3_wdata;
  assign wq_wstrb = t3_wstrb;

  assign dq_push = read_alloc;
  assign dq_page = t3_page;
  assign dq_frame = {t3_set, victim_way};
  assign dq_quarter = t3_offset[7:6];

  assign pq_push = probe_alloc;
  assign pq_page = t3_page;
  assign pq_frame = {t3_set, victim_way};

  // T3 to T4
  pfc_clock_gate u_t4_data_gate (
    .clk     (clk),
    .enable  (t3_write),
    .scan_en (scan_en),
    .gclk    (t4_data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t4_alloc_valid <= 1'b0;
      dec_valid <= '0;
      t4_valid <= 1'b0;
    end else begin
      t4_alloc_valid <= alloc_valid;
      for (int port = 0; port < PORTS; port++) begin
        dec_valid[port] <= demand & (t3_port == 3'(port));
      end
      t4_valid <= read_zero | read_hit | write_hit;
    end
  end

  always_ff @(posedge clk) begin
    t4_alloc_way <= victim_way;
    dec_code <= decision;
    dec_frame <= {t3_set, frame_way};
    dec_quarter <= t3_offset[7:6];
    t4_port <= t3_port;
    t4_write <= is_write;
    t4_zero <= ~t3_in_window;
    t4_bank <= t3_offset[6:4];
    t4_row <= {t3_set, hit_way, t3_offset[7]};
    t4_half <= t3_offset[3];
  end

  always_ff @(posedge t4_data_clk) begin
    t4_wdata <= t3_wdata;
    t4_wstrb <= t3_wstrb;
  end

  // one page, one frame
  // Two valid ways of a set holding one page would both match here.
  always_ff @(posedge clk) begin
    if (rst_n && t3_valid) begin
      assert ((match & (match - 4'd1)) == 4'd0);
    end
    if (rst_n && alloc_valid) begin
      assert (candidate[victim_way]);
    end
  end

endmodule
