// Memory side of the fill path: queue heads, fence, tracker allocation and read data routing.
// A fill request at the head of the demand or prefetch queue issues once every write queued before it
// has its B and both a tracker and the AR register are free; demand requests go first. Writes leave the
// write queue head into the AW and W registers. Each R beat is looked up by RID in its tracker for frame
// and word index as it is taken, registered, and pushed into the fill data FIFO unless the fill was
// discarded.
module pfc_fill_engine
  import pfc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        core_down,
  input  logic                        mem_drain,
  output logic                        mem_idle,

  input  logic                        dq_valid,
  input  logic [DQ_ENTRY_BITS-1:0]    dq_data,
  output logic                        dq_pop,
  input  logic                        pq_valid,
  input  logic [PQ_ENTRY_BITS-1:0]    pq_data,
  output logic                        pq_pop,
  input  logic                        wq_valid,
  input  logic [WQ_ENTRY_BITS-1:0]    wq_data,
  output logic                        wq_pop,

  input  logic [TRACKERS-1:0]         tracker_busy,
  input  logic [TRACKERS-1:0]         tracker_discard,
  input  logic [TRACKERS*7-1:0]       tracker_frame,
  input  logic [TRACKERS*4-1:0]       tracker_word,
  input  logic [TRACKERS-1:0]         tracker_first,
  output logic [TRACKERS-1:0]         tracker_load,
  output logic [6:0]                  load_frame,
  output logic [1:0]                  load_quarter,
  output logic [TRACKERS-1:0]         tracker_beat,
  output logic                        beat_last,
  output logic                        discard_all,

  output logic                        ar_load,
  output logic [39:0]                 ar_addr,
  output logic [TRACKER_BITS-1:0]     ar_id,
  output logic [1:0]                  ar_burst,
  input  logic                        ar_free,
  output logic                        aw_load,
  output logic [39:3]                 aw_addr,
  output logic [63:0]                 aw_data,
  output logic [7:0]                  aw_strb,
  input  logic                        aw_free,
  output logic                        count_clear,
  input  logic [WSEQ_BITS-1:0]        write_count,
  input  logic [WSEQ_BITS-1:0]        b_count,
  input  logic                        write_idle,

  input  logic                        axi_rvalid,
  output logic                        axi_rready,
  input  logic [127:0]                axi_rdata,
  input  logic [TRACKER_BITS-1:0]     axi_rid,
  input  logic [1:0]                  axi_rresp,
  input  logic                        axi_rlast,

  output logic                        fd_wr_en,
  output logic [FD_ENTRY_BITS-1:0]    fd_wr_data,
  input  logic [3:0]                  fd_free
);

  // head fields
  logic [31:0] dq_page;
  logic [6:0] dq_frame;
  logic [1:0] dq_quarter;
  logic [WSEQ_BITS-1:0] dq_wseq;
  logic [31:0] pq_page;
  logic [1:0] pq_way;
  logic [6:0] pq_frame;
  logic [WSEQ_BITS-1:0] pq_wseq;

  assign {dq_page, dq_frame, dq_quarter, dq_wseq} = dq_data;
  assign {pq_page, pq_way, pq_wseq} = pq_data;
  assign pq_frame = {pq_page[4:0], pq_way};

  // A request is fenced while its write count is 1 to 2047 ahead of the B count. Requests that wait long
  // at a head must not let the counts lap them, so writes pause while a head is 1536 or more writes old
  // and a prefetch head of 1024 or more goes before demand. At the rates the ports can reach neither
  // limit binds.
  localparam int AGE_HALF = 2 ** (WSEQ_BITS - 1);
  localparam logic [WSEQ_BITS-1:0] AGE_FIRST = WSEQ_BITS'(AGE_HALF / 2);
  localparam logic [WSEQ_BITS-1:0] AGE_PAUSE = WSEQ_BITS'(AGE_HALF * 3 / 4);
  localparam logic [WSEQ_BITS-1:0] AGE_LIMIT = WSEQ_BITS'(AGE_HALF);

  function automatic logic fence_open(input logic [WSEQ_BITS-1:0] wseq, input logic [WSEQ_BITS-1:0] b_seen);
    logic [WSEQ_BITS-1:0] ahead;
    ahead = wseq - b_seen;
    return ahead == '0 || ahead[WSEQ_BITS-1];
  endfunction

  logic [WSEQ_BITS-1:0] dq_age;
  logic [WSEQ_BITS-1:0] pq_age;
  logic dq_very_old;
  logic pq_old;
  logic pq_very_old;

  assign dq_age = write_count - dq_wseq;
  assign pq_age = write_count - pq_wseq;
  assign dq_very_old = dq_age >= AGE_PAUSE && dq_age < AGE_LIMIT;
  assign pq_old = pq_age >= AGE_FIRST && pq_age < AGE_LIMIT;
  assign pq_very_old = pq_age >= AGE_PAUSE && pq_age < AGE_LIMIT;

  // Fence state is registered a cycle late, which is safe because the B count only grows and a new
  // head starts out not ready.
  logic dq_ready;
  logic pq_ready;
  logic pq_first;
  logic write_pause;

  always_ff @(posedge clk) begin
    if (!rst_n || mem_drain) begin
      dq_ready <= 1'b0;
      pq_ready <= 1'b0;
      pq_first <= 1'b0;
      write_pause <= 1'b0;
    end else begin
      dq_ready <= dq_valid && !dq_pop && fence_open(dq_wseq, b_count);
      pq_ready <= pq_valid && !pq_pop && fence_open(pq_wseq, b_count);
      pq_first <= pq_valid && !pq_pop && pq_old;
      write_pause <= (dq_valid && dq_very_old) || (pq_valid && pq_very_old);
    end
  end

  // free tracker
  logic [TRACKERS-1:0] free_map;
  logic free_valid;
  logic [TRACKER_BITS-1:0] free_index;

  // The map is registered ahead of the encoder, so that a load decided late in the cycle by a last
  // beat only has to reach one flop per tracker.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '0;
    end else begin
      free_map <= ~tracker_busy & ~tracker_load;
    end
  end

  assign free_valid = |free_map;

  always_comb begin
    free_index = '0;
    for (int t = TRACKERS - 1; t >= 0; t--) begin
      if (free_map[t]) begin
        free_index = TRACKER_BITS'(t);
      end
    end
  end

  // tracker finishing now
  // When no tracker is free, the tracker whose last beat is being taken at this edge gets the next
  // fill at the same edge, so its AR can follow that beat by one cycle. An RID beyond the trackers
  // breaks the protocol and frees nothing.
  logic finishing;
  logic [TRACKER_BITS-1:0] load_id;

  assign finishing = axi_rvalid && axi_rready && axi_rlast && axi_rid < TRACKER_BITS'(TRACKERS);
  assign load_id = free_valid ? free_index : axi_rid;

  // fill issue
  // The drain flag, not core_down, stops issue: core_down is asserted asynchronously and would split
  // one issue between the flops that see it and those that do not.
  logic dq_pick;
  logic pq_pick;
  logic issue;

  assign dq_pick = dq_valid && dq_ready && !(pq_first && pq_ready);
  assign pq_pick = pq_valid && pq_ready && !dq_pick;
  assign issue = !mem_drain && ar_free && (free_valid || finishing) && (dq_pick || pq_pick);

  assign dq_pop = issue && dq_pick;
  assign pq_pop = issue && pq_pick;
  assign ar_load = issue;
  assign ar_id = load_id;
  assign ar_addr = dq_pick ? {dq_page, dq_quarter, 6'b0} : {pq_page, 8'b0};
  assign ar_burst = dq_pick ? AXI_BURST_WRAP : AXI_BURST_INCR;
  assign load_frame = dq_pick ? dq_frame : pq_frame;
  assign load_quarter = dq_pick ? dq_quarter : 2'd0;

  always_comb begin
    tracker_load = '0;
    for (int t = 0; t < TRACKERS; t++) begin
      tracker_load[t] = issue && load_id == TRACKER_BITS'(t);
    end
  end

  // write issue
  assign aw_load = !mem_drain && wq_valid && aw_free && !write_pause;
  assign wq_pop = aw_load;
  assign {aw_addr, aw_data, aw_strb} = wq_data;

  // beat lookup
  // The tracker is read and advanced as the beat is taken, ahead of the R register, since a tracker
  // that takes a new fill on its last beat no longer holds that beat's frame and word.
  logic arrival_busy;
  logic arrival_discard;
  logic [6:0] arrival_frame;
  logic [3:0] arrival_word;
  logic arrival_first;

  always_comb begin
    arrival_busy = 1'b0;
    arrival_discard = 1'b0;
    arrival_frame = '0;
    arrival_word = '0;
    arrival_first = 1'b0;
    tracker_beat = '0;
    for (int t = 0; t < TRACKERS; t++) begin
      if (axi_rid == TRACKER_BITS'(t)) begin
        arrival_busy = tracker_busy[t];
        arrival_discard = tracker_discard[t];
        arrival_frame = tracker_frame[t*7 +: 7];
        arrival_word = tracker_word[t*4 +: 4];
        arrival_first = tracker_first[t];
        tracker_beat[t] = axi_rvalid && axi_rready;
      end
    end
  end

  assign beat_last = axi_rlast;

  // R beat register
  logic r_clk;
  logic r_valid;
  logic [TRACKER_BITS-1:0] r_id;
  logic r_error;
  logic [127:0] r_data;
  logic r_busy;
  logic r_discard;
  logic [6:0] r_frame;
  logic [3:0] r_word;
  logic r_first;

  pfc_clock_gate u_r_gate (
    .clk     (clk),
    .enable  (axi_rvalid),
    .scan_en (scan_en),
    .gclk    (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_id <= axi_rid;
    r_error <= axi_rresp[1];
    r_data <= axi_rdata;
    r_busy <= arrival_busy;
    r_discard <= arrival_discard || discard_all;
    r_frame <= arrival_frame;
    r_word <= arrival_word;
    r_first <= arrival_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= axi_rvalid && axi_rready;
    end
  end

  // A beat for a tracker that is not busy breaks the protocol of the other end and is dropped.
  assign fd_wr_en = r_valid && r_busy && !r_discard && !core_down;
  assign fd_wr_data = {r_id, r_frame, r_word, r_error, r_first, r_data};

  // RREADY
  // The beat now in the register and the beat taken at this edge both still need a FIFO entry.
  logic [1:0] fd_claimed;

  assign fd_claimed = {1'b0, fd_wr_en} + {1'b0, axi_rvalid && axi_rready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= fd_free > 4'(fd_claimed);
    end
  end

  // drain
  assign discard_all = core_down;
  assign mem_idle = tracker_busy == '0 && write_idle;
  assign count_clear = mem_drain && mem_idle;

endmodule
