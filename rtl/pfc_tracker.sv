// One in-flight frame fill, from AR issue to RLAST
module pfc_tracker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       load,
  input  logic [6:0] load_frame,
  input  logic [1:0] load_quarter,
  input  logic       beat,
  input  logic       last,
  input  logic       discard_all,

  output logic       busy,
  output logic       discard,
  output logic [6:0] frame,
  output logic [3:0] word,
  output logic       first
);

  logic [1:0] quarter;
  logic [3:0] beats;
  logic tracker_clk;

  // The gate also opens in reset, since every register here resets synchronously.
  pfc_clock_gate u_gate (
    .clk     (clk),
    .enable  (load || beat || discard_all || !rst_n),
    .scan_en (scan_en),
    .gclk    (tracker_clk)
  );

  always_ff @(posedge tracker_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      discard <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
      discard <= 1'b0;
    end else begin
      if (beat && last) begin
        busy <= 1'b0;
      end
      if (discard_all && busy) begin
        discard <= 1'b1;
      end
    end
  end

  always_ff @(posedge tracker_clk) begin
    if (load) begin
      frame <= load_frame;
      quarter <= load_quarter;
      beats <= '0;
    end else if (beat) begin
      beats <= beats + 1'b1;
    end
  end

  // burst order
  assign word = {quarter + beats[3:2], beats[1:0]};
  assign first = beats == 4'd0;

endmodule
