// The fill writer moves beats from the fill data FIFO onto the fill bus and reports quarters and fills as they land.
// A beat is popped only when its bank's fill slot is free and no beat for that bank is already on the bus.
// Each tracker keeps its frame and a mask of the beats that the bank channels have written to the banks. One complete
// quarter is reported per cycle, and the last quarter of a fill is reported together with the fill's completion.
module pfc_fill_writer
  import pfc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    mem_down,

  input  logic                    fd_valid,
  input  logic [TRACKER_BITS-1:0] fd_tracker,
  input  logic [6:0]              fd_frame,
  input  logic [3:0]              fd_word,
  input  logic                    fd_error,
  input  logic                    fd_first,
  input  logic [127:0]            fd_data,
  output logic                    fd_pop,

  input  logic [BANKS-1:0]        fill_full,
  input  logic [BANKS-1:0]        fill_written,

  output logic                    fill_valid,
  output logic [2:0]              fill_bank,
  output logic [7:0]              fill_row,
  output logic [127:0]            fill_data,

  output logic [4*FRAMES-1:0]     land_mask,
  output logic [FRAMES-1:0]       fill_done_mask
);

  // Per-tracker fields are flattened, tracker t at [t*W +: W].
  logic [TRACKERS-1:0] active;
  logic [TRACKERS*7-1:0] frame;
  logic [TRACKERS*16-1:0] written;
  logic [TRACKERS*4-1:0] landed;

  // pop decision
  logic [2:0] fd_bank;
  logic [TRACKERS-1:0] fd_owner;
  logic slot_free;
  logic tracker_busy;

  assign fd_bank = fd_word[2:0];

  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      fd_owner[t] = (fd_tracker == TRACKER_BITS'(t));
    end
  end

  assign slot_free = !fill_full[fd_bank] && !(fill_valid && (fill_bank == fd_bank));

  // A tracker's next fill reuses its frame and mask registers, so its first beat waits until the previous fill has
  // reported completion.
  assign tracker_busy = fd_first && |(active & fd_owner);
  assign fd_pop = fd_valid && !mem_down && slot_free && !tracker_busy;

  // fill bus
  logic bus_clock;

  pfc_clock_gate u_gate_bus (
    .clk     (clk),
    .enable  (fd_pop),
    .scan_en (scan_en),
    .gclk    (bus_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fd_pop;
    end
  end

  always_ff @(posedge bus_clock) begin
    fill_bank <= fd_bank;
    fill_row <= {fd_frame, fd_word[3]};
    fill_data <= fd_error ? '0 : fd_data;
  end

  // owner of each fill slot
  logic [BANKS*TRACKER_BITS-1:0] slot_tracker;
  logic [BANKS-1:0] slot_upper;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (fd_pop && (fd_bank == 3'(b))) begin
        slot_tracker[b*TRACKER_BITS +: TRACKER_BITS] <= fd_tracker;
        slot_upper[b] <= fd_word[3];
      end
    end
  end

  // beats written this cycle
  logic [TRACKERS*16-1:0] written_now;

  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      for (int w = 0; w < 16; w++) begin
        written_now[t*16 + w] = fill_written[w % BANKS]
                             && (slot_tracker[(w % BANKS)*TRACKER_BITS +: TRACKER_BITS] == TRACKER_BITS'(t))
                             && (slot_upper[w % BANKS] == (w >= BANKS));
      end
    end
  end

  // quarters ready to land
  logic [TRACKERS*4-1:0] complete;
  logic [TRACKERS*4-1:0] first_quarter;
  logic [TRACKERS-1:0] last_quarter;
  logic [TRACKERS-1:0] has_landing;

  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      for (int q = 0; q < 4; q++) begin
        complete[t*4 + q] = active[t] && (&written[t*16 + q*4 +: 4]) && !landed[t*4 + q];
      end
      first_quarter[t*4 + 0] = complete[t*4 + 0];
      first_quarter[t*4 + 1] = complete[t*4 + 1] && !complete[t*4 + 0];
      first_quarter[t*4 + 2] = complete[t*4 + 2] && !complete[t*4 + 1] && !complete[t*4 + 0];
      first_quarter[t*4 + 3] = complete[t*4 + 3] && !complete[t*4 + 2] && !complete[t*4 + 1] && !complete[t*4 + 0];
      has_landing[t] = |complete[t*4 +: 4];

      // three quarters already reported, so the one landing now ends the fill
      last_quarter[t] = has_landing[t] && ((landed[t*4 +: 4] == 4'b1110) || (landed[t*4 +: 4] == 4'b1101)
                                        || (landed[t*4 +: 4] == 4'b1011) || (landed[t*4 +: 4] == 4'b0111));
    end
  end

  // lowest tracker first
  logic [TRACKERS-1:0] pick;

  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      pick[t] = has_landing[t] && !(|(has_landing & TRACKERS'((1 << t) - 1)));
    end
  end

  // The picked tracker's fields are gathered as one OR per bit across trackers, which keeps the selection a
  // shallow tree rather than a priority chain.
  logic [7*TRACKERS-1:0] frame_terms;
  logic [2*TRACKERS-1:0] quarter_terms;
  logic [TRACKERS-1:0] done_terms;
  logic [6:0] pick_frame;
  logic [1:0] pick_quarter;
  logic pick_done;
  logic land_next;

  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      for (int i = 0; i < 7; i++) begin
        frame_terms[i*TRACKERS + t] = pick[t] && frame[t*7 + i];
      end
      quarter_terms[TRACKERS + t] = pick[t] && (first_quarter[t*4 + 3] || first_quarter[t*4 + 2]);
      quarter_terms[t] = pick[t] && (first_quarter[t*4 + 3] || first_quarter[t*4 + 1]);
      done_terms[t] = pick[t] && last_quarter[t];
    end
    for (int i = 0; i < 7; i++) begin
      pick_frame[i] = |frame_terms[i*TRACKERS +: TRACKERS];
    end
    pick_quarter = {|quarter_terms[TRACKERS +: TRACKERS], |quarter_terms[0 +: TRACKERS]};
    pick_done = |done_terms;
  end

  assign land_next = (|has_landing) && !mem_down;

  // tracker state
  always_ff @(posedge clk) begin
    if (!rst_n || mem_down) begin
      active <= '0;
      written <= '0;
      landed <= '0;
    end else begin
      for (int t = 0; t < TRACKERS; t++) begin
        if (pick[t] && last_quarter[t]) begin
          active[t] <= 1'b0;
          written[t*16 +: 16] <= '0;
          landed[t*4 +: 4] <= '0;
        end else begin
          active[t] <= active[t] || (fd_pop && fd_owner[t]);
          written[t*16 +: 16] <= written[t*16 +: 16] | written_now[t*16 +: 16];
          landed[t*4 +: 4] <= landed[t*4 +: 4] | (pick[t] ? first_quarter[t*4 +: 4] : 4'b0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TRACKERS; t++) begin
      if (fd_pop && fd_owner[t]) begin
        frame[t*7 +: 7] <= fd_frame;
      end
    end
  end

  // landing report
  logic land_valid;
  logic land_done;
  logic [6:0] land_frame;
  logic [1:0] land_quarter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      land_done <= 1'b0;
      land_frame <= '0;
      land_quarter <= '0;
    end else begin
      land_valid <= land_next;
      land_done <= pick_done;
      land_frame <= pick_frame;
      land_quarter <= pick_quarter;
    end
  end

  // The scoreboard invalidates busy frames while mem_down is high, so a landing registered just before it must not
  // reach the scoreboard in the same cycle.
  always_comb begin
    for (int i = 0; i < 4*FRAMES; i++) begin
      land_mask[i] = land_valid && !mem_down && ({land_frame, land_quarter} == 9'(i));
    end
    for (int f = 0; f < FRAMES; f++) begin
      fill_done_mask[f] = land_valid && land_done && !mem_down && (land_frame == 7'(f));
    end
  end

endmodule
