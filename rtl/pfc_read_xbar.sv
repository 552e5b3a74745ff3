// Read crossbar from the bank channels' T5 read data to the port response registers
module pfc_read_xbar
  import pfc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 t4_valid,
  input  logic                 t4_write,
  input  logic                 t4_zero,
  input  logic [2:0]           t4_port,
  input  logic [2:0]           t4_bank,

  input  logic [BANKS*64-1:0]  bank_rd_data,

  output logic [PORTS-1:0]     p_rsp_valid,
  output logic [PORTS*64-1:0]  p_rsp_rdata
);

  // read tags at T5
  // We take the bank data from the RAM output through the crossbar into the response registers in one
  // cycle, so hit data shows in cycle 7. This path crosses the strip after the RAM's clock-to-output.
  logic t5_valid;
  logic t5_zero;
  logic [2:0] t5_port;
  logic [2:0] t5_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t5_valid <= 1'b0;
    end else begin
      t5_valid <= t4_valid && !t4_write;
    end
  end

  always_ff @(posedge clk) begin
    t5_zero <= t4_zero;
    t5_port <= t4_port;
    t5_bank <= t4_bank;
  end

  // bank select
  logic [63:0] rsp_data;

  always_comb begin
    rsp_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (!t5_zero && (t5_bank == 3'(b))) begin
        rsp_data = rsp_data | bank_rd_data[b*64 +: 64];
      end
    end
  end

  // response registers
  for (genvar p = 0; p < PORTS; p++) begin : port
    logic deliver;
    logic rsp_clock;
    logic [63:0] rdata;

    assign deliver = t5_valid && (t5_port == 3'(p));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        p_rsp_valid[p] <= 1'b0;
      end else begin
        p_rsp_valid[p] <= deliver;
      end
    end

    // The gate opens during reset as well, so the data outputs leave reset at zero.
    pfc_clock_gate u_gate_rsp (
      .clk     (clk),
      .enable  (deliver || !rst_n),
      .scan_en (scan_en),
      .gclk    (rsp_clock)
    );

    always_ff @(posedge rsp_clock) begin
      rdata <= rst_n ? rsp_data : '0;
    end

    assign p_rsp_rdata[p*64 +: 64] = rdata;
  end

endmodule
