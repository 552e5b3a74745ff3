// Round robin of the eight port heads and the probe FIFO into the stage A register
module pfc_arbiter
  import pfc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   issue_valid,
  input  logic [15:0]  issue_op,
  input  logic [255:0] issue_page,
  input  logic [63:0]  issue_offset,
  input  logic [511:0] issue_wdata,
  input  logic [63:0]  issue_wstrb,
  input  logic [7:0]   issue_in_window,
  output logic [7:0]   issue_grant,

  input  logic         probe_valid,
  input  logic [31:0]  probe_page,
  input  logic [2:0]   probe_port,
  output logic         probe_grant,

  output logic         a_valid,
  output logic [2:0]   a_port,
  output logic         a_probe,
  output logic [1:0]   a_op,
  output logic [31:0]  a_page,
  output logic [7:3]   a_offset,
  output logic [63:0]  a_wdata,
  output logic [7:0]   a_wstrb,
  output logic         a_in_window
);

  localparam int REQUESTERS = PORTS + 1;

  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] eligible;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] grant_masked;
  logic [REQUESTERS-1:0] grant_plain;
  logic [REQUESTERS-1:0] grant;
  logic                  any_request;
  logic                  any_write;

  logic [2:0]            next_port;
  logic [1:0]            next_op;
  logic [31:0]           next_page;
  logic [7:3]            next_offset;
  logic [63:0]           next_wdata;
  logic [7:0]            next_wstrb;
  logic                  next_in_window;

  logic                  address_clk;
  logic                  data_clk;

  // rotating priority
  // Requesters above the last winner go first, so the probe FIFO (requester 8) gets a turn after port 7.
  assign request = {probe_valid, issue_valid};
  assign masked = request & eligible;
  assign grant_masked = masked & (~masked + 1'b1);
  assign grant_plain = request & (~request + 1'b1);
  assign grant = (masked != '0) ? grant_masked : grant_plain;
  assign any_request = request != '0;

  assign issue_grant = grant[PORTS-1:0];
  assign probe_grant = grant[PORTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '1;
    end else if (any_request) begin
      eligible <= ~((grant << 1) - 1'b1);
    end
  end

  // winner select
  always_comb begin
    next_port = probe_port;
    next_op = OP_READ;
    next_page = probe_page;
    next_offset = '0;
    next_wdata = '0;
    next_wstrb = '0;
    next_in_window = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      if (grant[port]) begin
        next_port = 3'(port);
        next_op = issue_op[port*2 +: 2];
        next_page = issue_page[port*32 +: 32];
        next_offset = issue_offset[port*8+3 +: 5];
        next_wdata = issue_wdata[port*64 +: 64];
        next_wstrb = issue_wstrb[port*8 +: 8];
        next_in_window = issue_in_window[port];
      end
    end
  end

  // stage A register
  always_comb begin
    any_write = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      any_write = any_write | (issue_valid[port] & (issue_op[port*2 +: 2] == OP_WRITE));
    end
  end

  pfc_clock_gate u_address_gate (
    .clk     (clk),
    .enable  (any_request),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  pfc_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (any_write),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= any_request;
    end
  end

  always_ff @(posedge address_clk) begin
    a_port <= next_port;
    a_probe <= grant[PORTS];
    a_op <= next_op;
    a_page <= next_page;
    a_offset <= next_offset;
    a_in_window <= next_in_window;
  end

  always_ff @(posedge data_clk) begin
    a_wdata <= next_wdata;
    a_wstrb <= next_wstrb;
  end

endmodule
