// AXI4 address, write and response channels toward board memory.
// A read address is loaded into the AR register when it is empty, and a write is loaded into the AW and
// W registers together when both are empty and fewer than eight writes await their B. Every output is a
// flop, the three valids ANDed with the synchronized reset. Two counters number the writes issued and
// the B responses seen, and the fill fence compares against the second.
module pfc_axi_master
  import pfc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          ar_load,
  input  logic [39:0]   ar_addr,
  input  logic [4:0]    ar_id,
  input  logic [1:0]    ar_burst,
  output logic          ar_free,

  input  logic          aw_load,
  input  logic [39:3]   aw_addr,
  input  logic [63:0]   aw_data,
  input  logic [7:0]    aw_strb,
  output logic          aw_free,

  input  logic          count_clear,
  output logic [WSEQ_BITS-1:0] write_count,
  output logic [WSEQ_BITS-1:0] b_count,
  output logic          write_idle,

  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [39:0]   axi_araddr,
  output logic [4:0]    axi_arid,
  output logic [1:0]    axi_arburst,
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [39:0]   axi_awaddr,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [127:0]  axi_wdata,
  output logic [15:0]   axi_wstrb,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp
);

  localparam int MAX_WRITES = 8;

  // read address
  logic ar_clk;

  pfc_clock_gate u_ar_gate (
    .clk     (clk),
    .enable  (ar_load),
    .scan_en (scan_en),
    .gclk    (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    axi_araddr <= ar_addr;
    axi_arid <= ar_id;
    axi_arburst <= ar_burst;
  end

  // The valids are registers gated by the synchronized reset, which asserts at once, so they are
  // low from the assertion of rst_mem_n and not only from the next edge (AXI: a master drives
  // ARVALID, AWVALID and WVALID low during reset).
  logic ar_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_pending <= 1'b0;
    end else if (ar_load) begin
      ar_pending <= 1'b1;
    end else if (axi_arready) begin
      ar_pending <= 1'b0;
    end
  end

  assign axi_arvalid = ar_pending & rst_n;
  assign ar_free = !ar_pending;

  // write address and data
  logic aw_clk;
  logic [WSEQ_BITS-1:0] awaiting;

  pfc_clock_gate u_aw_gate (
    .clk     (clk),
    .enable  (aw_load),
    .scan_en (scan_en),
    .gclk    (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    axi_awaddr <= {aw_addr[39:4], 4'b0};
    axi_wdata <= aw_addr[3] ? {aw_data, 64'b0} : {64'b0, aw_data};
    axi_wstrb <= aw_addr[3] ? {aw_strb, 8'b0} : {8'b0, aw_strb};
  end

  logic aw_pending;
  logic w_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_pending <= 1'b0;
      w_pending <= 1'b0;
    end else begin
      if (aw_load) begin
        aw_pending <= 1'b1;
      end else if (axi_awready) begin
        aw_pending <= 1'b0;
      end
      if (aw_load) begin
        w_pending <= 1'b1;
      end else if (axi_wready) begin
        w_pending <= 1'b0;
      end
    end
  end

  assign axi_awvalid = aw_pending & rst_n;
  assign axi_wvalid = w_pending & rst_n;

  // A write counts as awaiting from its load until its B is counted, one cycle after the handshake.
  assign awaiting = write_count - b_count;
  assign aw_free = !aw_pending && !w_pending && awaiting < WSEQ_BITS'(MAX_WRITES);

  // write response
  logic b_seen;

  // An error response completes the write like OKAY does, so bresp is not looked at.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      b_seen <= 1'b0;
      write_count <= '0;
      b_count <= '0;
    end else begin
      axi_bready <= 1'b1;
      b_seen <= axi_bvalid && axi_bready;
      if (count_clear) begin
        write_count <= '0;
      end else if (aw_load) begin
        write_count <= write_count + 1'b1;
      end
      if (count_clear) begin
        b_count <= '0;
      end else if (b_seen) begin
        b_count <= b_count + 1'b1;
      end
    end
  end

  assign write_idle = awaiting == '0 && !aw_pending && !w_pending && !b_seen;

endmodule
