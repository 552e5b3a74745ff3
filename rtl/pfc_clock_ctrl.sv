// Clock controller that selects the PLL clock, the scan clock or no clock, without glitches.
// Two kit clock gates, one for each source, feed a kit OR2, and we never open both at once.
// In functional mode the PLL leg is always open. In test mode scan_en opens the scan leg for
// shift, and when scan_en falls we synchronize that edge into the PLL domain and open the PLL
// leg for exactly the loaded count of pulses (0 to 3), which shift puts in a register at the head
// of a scan chain.
module pfc_clock_ctrl (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic count_scan_in,
  output logic count_scan_out,
  output logic clk_out
);

  logic [1:0] count;
  logic       scan_en_pll;
  logic       shift_seen;
  logic       capture_start;
  logic [1:0] pulses_left;
  logic [1:0] pulses_next;
  logic       pll_enable;
  logic       scan_enable;
  logic       pll_gclk;
  logic       scan_gclk;

  // Count register
  always_ff @(posedge scan_clk) begin
    if (scan_en) begin
      count <= {count_scan_in, count[1]};
    end
  end

  assign count_scan_out = count[0];

  // Falling scan_en into the PLL domain
  pfc_sync u_sync_scan_en (
    .clk (pll_clk),
    .d   (scan_en),
    .q   (scan_en_pll)
  );

  always_ff @(posedge pll_clk) begin
    shift_seen <= scan_en_pll;
  end

  assign capture_start = shift_seen && !scan_en_pll;

  // Capture pulse counter
  // We load the count only after scan_en has passed the synchronizer, so the register on
  // scan_clk has been still for at least two PLL cycles when we sample it.
  always_comb begin
    if (!test_mode || scan_en_pll) begin
      pulses_next = 2'd0;
    end else if (capture_start) begin
      pulses_next = count;
    end else if (pulses_left != 2'd0) begin
      pulses_next = pulses_left - 2'd1;
    end else begin
      pulses_next = 2'd0;
    end
  end

  // PLL leg enable
  // We keep this enable a flop in every mode, although it only ever holds 1 in functional mode,
  // because an ICG enable that case analysis ties high passes no clock edge in OpenSTA.
  // It changes just after a PLL edge while the gate's latch is closed, so entering test mode
  // or ending a burst always leaves the last pulse whole.
  always_ff @(posedge pll_clk) begin
    pulses_left <= pulses_next;
    pll_enable <= !test_mode || (pulses_next != 2'd0);
  end

  // Scan leg enable
  // We take it straight from the pins and let the gate's own latch hold it while scan_clk is
  // high. A flop on scan_clk would lose the first shift edge and pass one more edge of scan_clk
  // after scan_en falls, which would capture on the slow clock.
  // The scan leg opens as soon as scan_en rises, so the tester keeps scan_en low for at least
  // eight PLL cycles (synchronizer, load and three pulses) before the next shift.
  // test_mode is static and changes only while scan_clk is low. A scan pulse that is high when
  // test_mode falls would otherwise merge with the first PLL pulses.
  assign scan_enable = test_mode && scan_en;

  // Clock legs
  // Both test enables stay low, so that scan_en never opens the PLL leg in shift.
  pfc_clock_gate u_gate_pll (
    .clk     (pll_clk),
    .enable  (pll_enable),
    .scan_en (1'b0),
    .gclk    (pll_gclk)
  );

  pfc_clock_gate u_gate_scan (
    .clk     (scan_clk),
    .enable  (scan_enable),
    .scan_en (1'b0),
    .gclk    (scan_gclk)
  );

  OR2x2_ASAP7_75t_L u_or (
    .A (pll_gclk),
    .B (scan_gclk),
    .Y (clk_out)
  );

endmodule
