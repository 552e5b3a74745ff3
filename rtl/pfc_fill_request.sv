// Core side of the fill queues: push staging, write count and room flags.
// Every push from T3 is registered once here before it enters its queue, which keeps the T3 decision
// off the queue pointers. The room flags therefore count the staged entry and the push of the current
// cycle against the free entries that the queue reports. The write count numbers the pushed writes, and
// each fill request carries the count at its push so that the memory side can fence it.
module pfc_fill_request
  import pfc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     mem_down,
  input  logic                     core_ready,

  input  logic                     wq_push,
  input  logic [39:3]              wq_addr,
  input  logic [63:0]              wq_wdata,
  input  logic [7:0]               wq_wstrb,
  input  logic                     dq_push,
  input  logic [31:0]              dq_page,
  input  logic [6:0]               dq_frame,
  input  logic [1:0]               dq_quarter,
  input  logic                     pq_push,
  input  logic [31:0]              pq_page,
  input  logic [6:0]               pq_frame,
  output logic                     wq_room,
  output logic                     dq_room,
  output logic                     pq_room,

  output logic                     wq_wr_en,
  output logic [WQ_ENTRY_BITS-1:0] wq_wr_data,
  input  logic [3:0]               wq_free,
  output logic                     dq_wr_en,
  output logic [DQ_ENTRY_BITS-1:0] dq_wr_data,
  input  logic [2:0]               dq_free,
  output logic                     pq_wr_en,
  output logic [PQ_ENTRY_BITS-1:0] pq_wr_data,
  input  logic [5:0]               pq_free
);

  logic wq_accept;
  logic dq_accept;
  logic pq_accept;
  logic [WSEQ_BITS-1:0] wseq;

  assign wq_accept = wq_push && wq_room;
  assign dq_accept = dq_push && dq_room;
  assign pq_accept = pq_push && pq_room;

  // staged entries
  logic [39:3] wq_stage_addr;
  logic [63:0] wq_stage_wdata;
  logic [7:0] wq_stage_wstrb;
  logic [31:0] dq_stage_page;
  logic [6:0] dq_stage_frame;
  logic [1:0] dq_stage_quarter;
  logic [31:0] pq_stage_page;
  logic [1:0] pq_stage_way;
  logic [WSEQ_BITS-1:0] stage_wseq;

  always_ff @(posedge clk) begin
    wq_stage_addr <= wq_addr;
    wq_stage_wdata <= wq_wdata;
    wq_stage_wstrb <= wq_wstrb;
    dq_stage_page <= dq_page;
    dq_stage_frame <= dq_frame;
    dq_stage_quarter <= dq_quarter;
    pq_stage_page <= pq_page;
    pq_stage_way <= pq_frame[1:0];
    stage_wseq <= wseq;
  end

  // stage valids, write count, room
  logic [1:0] wq_claimed;
  logic [1:0] dq_claimed;
  logic [1:0] pq_claimed;

  assign wq_claimed = {1'b0, wq_wr_en} + {1'b0, wq_accept};
  assign dq_claimed = {1'b0, dq_wr_en} + {1'b0, dq_accept};
  assign pq_claimed = {1'b0, pq_wr_en} + {1'b0, pq_accept};

  always_ff @(posedge clk) begin
    if (!rst_n || mem_down) begin
      wq_wr_en <= 1'b0;
      dq_wr_en <= 1'b0;
      pq_wr_en <= 1'b0;
      wseq <= '0;
      wq_room <= 1'b0;
      dq_room <= 1'b0;
      pq_room <= 1'b0;
    end else begin
      wq_wr_en <= wq_accept;
      dq_wr_en <= dq_accept;
      pq_wr_en <= pq_accept;
      if (wq_accept) begin
        wseq <= wseq + 1'b1;
      end
      wq_room <= core_ready && wq_free > 4'(wq_claimed);
      dq_room <= core_ready && dq_free > 3'(dq_claimed);
      pq_room <= core_ready && pq_free > 6'(pq_claimed);
    end
  end

  // queue entries
  // A prefetch entry keeps only the way of its frame, since the set is page[4:0]. That leaves room for
  // the full write count in the 46-bit prefetch queue word.
  assign wq_wr_data = {wq_stage_addr, wq_stage_wdata, wq_stage_wstrb};
  assign dq_wr_data = {dq_stage_page, dq_stage_frame, dq_stage_quarter, stage_wseq};
  assign pq_wr_data = {pq_stage_page, pq_stage_way, stage_wseq};

  always_ff @(posedge clk) begin
    if (rst_n && pq_accept) begin
      assert (pq_frame[6:2] == pq_page[4:0]);
    end
  end

endmodule
