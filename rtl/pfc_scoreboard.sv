// Frame state in flops: valid, fill busy, quarter arrival and the pseudo-LRU bits of every set.
// The tag pipeline reads the four ways of its T3 set and updates them at the end of T3, so the
// next access always sees current state. Landings and fill completions come from the frame store,
// and while the memory side is down every busy frame is dropped so that its waiters wake and replay.
module pfc_scoreboard
  import pfc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                mem_down,

  input  logic [4:0]          read_set,
  input  logic [SETS-1:0]     read_set_onehot,
  output logic [WAYS-1:0]     way_valid,
  output logic [WAYS-1:0]     way_busy,
  output logic [WAYS-1:0]     way_pinned,
  output logic [4*WAYS-1:0]   way_present,
  output logic [2:0]          set_lru,

  input  logic                alloc_valid,
  input  logic [1:0]          alloc_way,
  input  logic                touch_valid,
  input  logic [1:0]          touch_way,

  input  logic [4*FRAMES-1:0] land_mask,
  input  logic [FRAMES-1:0]   fill_done_mask,

  input  logic [PORTS-1:0]    pin_valid,
  input  logic [PORTS*7-1:0]  pin_frame,

  output logic [4*FRAMES-1:0] quarter_present,
  output logic [FRAMES-1:0]   busy
);

  logic [FRAMES-1:0] valid;
  logic [SETS*3-1:0] lru;

  // tree PLRU touch
  // Bit 0 points at the half holding the next victim, bits 1 and 2 at the way within each half.
  function automatic logic [2:0] lru_touch(logic [2:0] state, logic [1:0] way);
    lru_touch = state;
    lru_touch[0] = ~way[1];
    if (way[1]) begin
      lru_touch[2] = ~way[0];
    end else begin
      lru_touch[1] = ~way[0];
    end
  endfunction

  // per-set state
  // Each set has its own clock gate, opened only when the pipeline, a fill or a memory reset
  // touches that set, because most cycles change no more than one or two of the 32 sets.
  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic        set_clk;
    logic        set_enable;
    logic        pipeline_here;
    logic [3:0]  allocate;
    logic [3:0]  drop;
    logic [3:0]  frame_valid;
    logic [3:0]  frame_busy;
    logic [15:0] frame_quarters;
    logic [15:0] keep_quarters;
    logic [2:0]  frame_lru;

    assign pipeline_here = read_set_onehot[set] & (alloc_valid | touch_valid);
    assign set_enable = ~rst_n
                      | mem_down
                      | pipeline_here
                      | (land_mask[set*16 +: 16] != '0)
                      | (fill_done_mask[set*4 +: 4] != '0);

    pfc_clock_gate u_gate (
      .clk     (clk),
      .enable  (set_enable),
      .scan_en (scan_en),
      .gclk    (set_clk)
    );

    for (genvar way = 0; way < WAYS; way++) begin : g_way
      assign allocate[way] = read_set_onehot[set] & alloc_valid & (alloc_way == 2'(way));
      assign keep_quarters[way*4 +: 4] = {4{~allocate[way] & ~drop[way]}};
    end

    assign drop = {4{mem_down}} & frame_busy;

    always_ff @(posedge set_clk) begin
      if (!rst_n) begin
        frame_valid <= '0;
        frame_busy <= '0;
        frame_quarters <= '0;
        frame_lru <= '0;
      end else begin
        frame_valid <= (frame_valid | allocate) & ~drop;
        frame_busy <= ((frame_busy & ~fill_done_mask[set*4 +: 4]) | allocate) & {4{~mem_down}};
        frame_quarters <= (frame_quarters | land_mask[set*16 +: 16]) & keep_quarters;
        if (read_set_onehot[set] && touch_valid) begin
          frame_lru <= lru_touch(frame_lru, touch_way);
        end
      end
    end

    assign valid[set*4 +: 4] = frame_valid;
    assign busy[set*4 +: 4] = frame_busy;
    assign quarter_present[set*16 +: 16] = frame_quarters;
    assign lru[set*3 +: 3] = frame_lru;
  end

  // read port for T3
  // Quarters landing in this cycle count as present, so a fill that completes a quarter while an
  // access sits in T3 is seen by that access.
  always_comb begin
    way_valid = '0;
    way_busy = '0;
    way_present = '0;
    set_lru = '0;
    for (int set = 0; set < SETS; set++) begin
      way_valid = way_valid | (valid[set*4 +: 4] & {4{read_set_onehot[set]}});
      way_busy = way_busy | (busy[set*4 +: 4] & {4{read_set_onehot[set]}});
      way_present = way_present | ((quarter_present[set*16 +: 16] | land_mask[set*16 +: 16]) & {16{read_set_onehot[set]}});
      set_lru = set_lru | (lru[set*3 +: 3] & {3{read_set_onehot[set]}});
    end
  end

  // pins of the read set
  always_comb begin
    way_pinned = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int way = 0; way < WAYS; way++) begin
        way_pinned[way] = way_pinned[way] | (pin_valid[port] & (pin_frame[port*7 +: 7] == {read_set, 2'(way)}));
      end
    end
  end

  // no allocation while the memory side is down
  // Such a frame would stay busy with no fill behind it, and its waiters would never wake.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(alloc_valid && mem_down));
    end
  end

endmodule
