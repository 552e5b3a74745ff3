// Each bank has a channel that owns the bank's single port and holds a pending fill beat and a pending merged word. A
// pipeline access at T4 always gets the bank, and otherwise the older pending item is written. At T5 the read half of
// the newest copy of the word goes straight to the read crossbar.
// An item that has waited BANK_WAIT_LIMIT cycles raises the registered reservation, so T3 keeps the next cycle free.
// Port writes merge at T5 into the newest copy of their word and wait in the merged slot for write-back.
module pfc_bank_channel
  import pfc_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mem_down,

  input  logic         t4_valid,
  input  logic         t4_write,
  input  logic         t4_zero,
  input  logic [2:0]   t4_bank,
  input  logic [7:0]   t4_row,
  input  logic         t4_half,

  input  logic [63:0]  t5_wdata,
  input  logic [7:0]   t5_wstrb,

  input  logic         fill_valid,
  input  logic [2:0]   fill_bank,
  input  logic [7:0]   fill_row,
  input  logic [127:0] fill_data,
  output logic         fill_full,
  output logic         fill_written,

  output logic         ram_en,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata,

  output logic         reserved,
  output logic         merge_busy,
  output logic [7:0]   merge_row,

  output logic [63:0]  rd_data
);

  localparam int AGE_BITS = 3;
  localparam logic [AGE_BITS-1:0] AGE_MAX = '1;
  localparam logic [AGE_BITS-1:0] AGE_LIMIT = AGE_BITS'(BANK_WAIT_LIMIT);

  logic t4_hit;
  logic fill_load;

  logic fill_pending;
  logic [AGE_BITS-1:0] fill_age;
  logic [7:0] fill_slot_row;
  logic [127:0] fill_slot_data;

  logic merge_pending;
  logic [AGE_BITS-1:0] merge_age;
  logic [7:0] merge_slot_row;
  logic [127:0] merge_slot_data;

  logic t5_write;
  logic [7:0] t5_row;
  logic t5_half;

  assign t4_hit = t4_valid && !t4_zero && (t4_bank == 3'(BANK));
  assign fill_load = fill_valid && (fill_bank == 3'(BANK)) && !mem_down;

  // bank owner this cycle
  logic fill_first;
  logic write_fill;
  logic write_merge;

  assign fill_first = !merge_pending || (fill_age >= merge_age);
  assign write_fill = !t4_hit && fill_pending && fill_first && !mem_down;
  assign write_merge = !t4_hit && merge_pending && !write_fill;

  assign ram_en = t4_hit || write_fill || write_merge;
  assign ram_we = !t4_hit;
  assign ram_wdata = write_fill ? fill_slot_data : merge_slot_data;

  always_comb begin
    if (t4_hit) begin
      ram_addr = t4_row;
    end else if (write_fill) begin
      ram_addr = fill_slot_row;
    end else begin
      ram_addr = merge_slot_row;
    end
  end

  // T5 access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t5_write <= 1'b0;
    end else begin
      t5_write <= t4_hit && t4_write;
    end
  end

  always_ff @(posedge clk) begin
    t5_row <= t4_row;
    t5_half <= t4_half;
  end

  // newest copy of the word
  logic forward;
  logic [127:0] word;

  assign word = forward ? merge_slot_data : ram_rdata;

  // merge into one half
  logic [127:0] merged;

  always_comb begin
    merged = word;
    for (int i = 0; i < 16; i++) begin
      if (t5_wstrb[i % 8] && (t5_half == (i >= 8))) begin
        merged[i*8 +: 8] = t5_wdata[(i % 8)*8 +: 8];
      end
    end
  end

  // merged slot next state
  logic merge_keep;
  logic merge_drop;
  logic merge_valid_next;
  logic [7:0] merge_row_next;
  logic [AGE_BITS-1:0] merge_age_next;

  assign merge_keep = merge_pending && !write_merge;
  assign merge_row_next = t5_write ? t5_row : merge_slot_row;

  // A fill beat for this row belongs to the page that replaced the merged word's page, so the merged word is
  // discarded rather than written back over the new data.
  assign merge_drop = fill_load && (fill_row == merge_row_next);
  assign merge_valid_next = (t5_write || merge_keep) && !merge_drop;

  // The next T5 forwards when the merged slot, as it will stand then, holds the T4 row. We compare here a
  // cycle ahead to keep the row compare off the path from the RAM to the response registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end else begin
      forward <= merge_valid_next && (merge_row_next == t4_row);
    end
  end

  // A merge into a word that is still pending keeps its age, so a write stream to one word cannot hold it off forever.
  always_comb begin
    if (!merge_keep) begin
      merge_age_next = '0;
    end else if (merge_age == AGE_MAX) begin
      merge_age_next = merge_age;
    end else begin
      merge_age_next = merge_age + 1'b1;
    end
  end

  // fill slot next state
  logic fill_keep;
  logic fill_valid_next;
  logic [AGE_BITS-1:0] fill_age_next;

  assign fill_keep = fill_pending && !write_fill && !mem_down;
  assign fill_valid_next = fill_load || fill_keep;

  always_comb begin
    if (!fill_keep) begin
      fill_age_next = '0;
    end else if (fill_age == AGE_MAX) begin
      fill_age_next = fill_age;
    end else begin
      fill_age_next = fill_age + 1'b1;
    end
  end

  // slot state and status to T3
  logic reserve_next;
  logic merge_busy_next;

  assign reserve_next = (fill_keep && (fill_age_next >= AGE_LIMIT))
                     || (merge_valid_next && merge_keep && (merge_age_next >= AGE_LIMIT));
  assign merge_busy_next = merge_valid_next || (t4_hit && t4_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending <= 1'b0;
      fill_age <= '0;
      fill_written <= 1'b0;
      merge_pending <= 1'b0;
      merge_age <= '0;
      reserved <= 1'b0;
      merge_busy <= 1'b0;
      merge_row <= '0;
    end else begin
      fill_pending <= fill_valid_next;
      fill_age <= fill_age_next;
      fill_written <= write_fill;
      merge_pending <= merge_valid_next;
      merge_age <= merge_age_next;
      reserved <= reserve_next;
      merge_busy <= merge_busy_next;
      if (t4_hit && t4_write) begin
        merge_row <= t4_row;
      end else if (merge_valid_next) begin
        merge_row <= merge_row_next;
      end
    end
  end

  assign fill_full = fill_pending;

  // pending fill beat
  logic fill_clock;

  pfc_clock_gate u_gate_fill (
    .clk     (clk),
    .enable  (fill_load),
    .scan_en (scan_en),
    .gclk    (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_slot_row <= fill_row;
    fill_slot_data <= fill_data;
  end

  // pending merged word
  logic merge_clock;

  pfc_clock_gate u_gate_merge (
    .clk     (clk),
    .enable  (t5_write),
    .scan_en (scan_en),
    .gclk    (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merge_slot_row <= t5_row;
    merge_slot_data <= merged;
  end

  // T5 half select
  assign rd_data = t5_half ? word[127:64] : word[63:0];

endmodule
