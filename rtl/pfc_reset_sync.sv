// Reset synchronizer: asserts at once, releases on the second clock edge
module pfc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_qn;
  logic stage2_qn;

  // The kit flop keeps its state on QN and loads D inverted. RESETN forces QN high and SETN
  // forces it low, so we preset stage 1 and clear stage 2. Stage 1 then loads 0 from its tied
  // D, and stage 2 turns it back into a 1 one edge later.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_async_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_async_n),
    .QN     (stage2_qn)
  );

  // In test mode the pin drives the reset directly, so that patterns control it
  assign rst_sync_n = test_mode ? rst_async_n : stage2_qn;

endmodule
