// Reset status between the core and memory domains.
// Each domain sees the other's reset through a reset synchronizer on its own clock, asserted at once and
// released on its own edge: mem_down in the core domain and core_down in the memory domain. After a reset
// of either side the core raises a request and keeps the ports closed; the memory side answers once it
// has drained every fill and write from before the reset, and only then does core_ready rise.
// core_ready is the handshake's register gated by both reset statuses, so it falls as soon as either
// reset is asserted, before any clock edge: no port takes a request at the first edge of a reset.
module pfc_reset_handshake (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_core_sync_n,
  input  logic clk_mem,
  input  logic rst_mem_n,
  input  logic rst_mem_sync_n,
  input  logic test_mode,

  output logic mem_down,
  output logic core_ready,

  input  logic mem_idle,
  output logic core_down,
  output logic mem_drain
);

  logic core_up_seen;
  logic mem_up_seen;
  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic handshake_done;

  // other domain's reset
  pfc_reset_sync u_core_down_sync (
    .clk         (clk_mem),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_up_seen)
  );

  pfc_reset_sync u_mem_down_sync (
    .clk         (clk_core),
    .rst_async_n (rst_mem_n),
    .test_mode   (test_mode),
    .rst_sync_n  (mem_up_seen)
  );

  // The flops that sample these see them change at any point in a cycle, so a first sample may go
  // either way. Both are held for the minimum reset length, so every flop settles into its cleared state.
  assign core_down = !core_up_seen;
  assign mem_down = !mem_up_seen;

  // core request
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n || mem_down) begin
      request <= 1'b1;
      handshake_done <= 1'b0;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
      handshake_done <= 1'b1;
    end
  end

  assign core_ready = handshake_done & rst_core_sync_n & mem_up_seen;

  pfc_sync u_request_sync (
    .clk (clk_mem),
    .d   (request),
    .q   (request_seen)
  );

  // memory drain and answer
  always_ff @(posedge clk_mem) begin
    if (!rst_mem_sync_n) begin
      mem_drain <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (core_down) begin
        mem_drain <= 1'b1;
      end else if (mem_idle) begin
        mem_drain <= 1'b0;
      end
      acknowledge <= request_seen && !core_down && !mem_drain && mem_idle;
    end
  end

  pfc_sync u_acknowledge_sync (
    .clk (clk_core),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

endmodule
