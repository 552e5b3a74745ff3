// Per-port base page, window limit and prefetch depth, written by configuration packets
module pfc_config
  import pfc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_valid,
  input  logic [6:2]   cfg_addr,
  input  logic [31:0]  cfg_wdata,

  output logic [255:0] base_page,
  output logic [199:0] limit,
  output logic [23:0]  depth
);

  localparam logic [24:0] WHOLE_SPACE = 25'h100_0000;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic selected;

    assign selected = cfg_valid & (cfg_addr[6:4] == 3'(port));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        base_page[port*32 +: 32] <= '0;
        limit[port*25 +: 25] <= WHOLE_SPACE;
        depth[port*3 +: 3] <= '0;
      end else if (selected) begin
        if (cfg_addr[3:2] == CFG_BASE) begin
          base_page[port*32 +: 32] <= cfg_wdata[31:0];
        end
        if (cfg_addr[3:2] == CFG_LIMIT) begin
          limit[port*25 +: 25] <= cfg_wdata[24:0];
        end
        if (cfg_addr[3:2] == CFG_DEPTH) begin
          depth[port*3 +: 3] <= cfg_wdata[2:0];
        end
      end
    end
  end

endmodule
