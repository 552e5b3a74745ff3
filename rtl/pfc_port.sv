// Front end of one memory port. Requests pass through a two-entry skid buffer into the head
// register, which is issued to the arbiter and kept until its access is finally decided. A WAIT
// decision parks the head until its quarter lands or its fill ends, a RETRY backs off for a few
// cycles, and both replay the head and raise the registered stall until the final decision.
module pfc_port
  import pfc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_ready,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_op,
  input  logic [31:0]  req_addr,
  input  logic [63:0]  req_wdata,
  input  logic [7:0]   req_wstrb,
  output logic         stall,

  input  logic [31:0]  base_page,
  input  logic [24:0]  limit,

  output logic         cfg_valid,
  output logic [6:2]   cfg_addr,
  output logic [31:0]  cfg_wdata,

  output logic         issue_valid,
  output logic [1:0]   issue_op,
  output logic [31:0]  issue_page,
  output logic [7:0]   issue_offset,
  output logic [63:0]  issue_wdata,
  output logic [7:0]   issue_wstrb,
  output logic         issue_in_window,
  input  logic         issue_grant,

  input  logic         dec_valid,
  input  logic [1:0]   dec_code,
  input  logic [6:0]   dec_frame,
  input  logic [1:0]   dec_quarter,

  input  logic [511:0] quarter_present,
  input  logic [127:0] busy,

  output logic         pin_valid,
  output logic [6:0]   pin_frame
);

  typedef struct packed {
    logic [1:0]  op;
    logic [31:0] addr;
    logic [63:0] wdata;
    logic [7:0]  wstrb;
  } request_t;

  typedef enum logic [2:0] {
    HEAD_IDLE,
    HEAD_ISSUE,
    HEAD_FLIGHT,
    HEAD_WAIT,
    HEAD_BACKOFF,
    HEAD_CONFIG,
    HEAD_HOLD
  } head_state_t;

  localparam int BLOCKS = 6;

  // The decision reaches us one cycle after T3, so three more idle cycles put the replay four
  // cycles after the RETRY arrived.
  localparam logic [1:0] BACKOFF_CYCLES = 2'd3;

  request_t    incoming;
  request_t    skid_entry [2];
  request_t    candidate;
  logic [1:0]  skid_count;
  logic        skid_read_ptr;
  logic        skid_write_ptr;
  logic        skid_empty;
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_clk;

  logic        accept;
  logic        candidate_valid;
  logic        candidate_access;
  logic        candidate_config;
  logic        take;
  logic        head_load;
  logic        head_clk;

  logic [BLOCKS-1:0][4:0] entry_sum;
  logic [BLOCKS-1:0]      entry_below;
  logic [BLOCKS-1:0]      entry_equal;

  head_state_t state;
  head_state_t state_next;
  logic        in_flight;
  logic        final_decision;
  logic        hold_decision;
  logic        head_release;
  logic        head_free;

  logic [1:0]  head_op;
  logic [7:0]  head_offset;
  logic [BLOCKS-1:0][4:0] head_sum;
  logic [BLOCKS-1:0]      head_below;
  logic [BLOCKS-1:0]      head_equal;
  logic [7:0]  head_base_high;
  logic        head_whole_space;
  logic [63:0] head_wdata;
  logic [7:0]  head_wstrb;

  logic [6:0]  wait_frame;
  logic [1:0]  wait_quarter;
  logic        wake;
  logic [1:0]  backoff_count;
  logic        read_done;

  logic [BLOCKS:0] page_carry;
  logic [BLOCKS:0] window_below;

  // request handshake
  assign incoming = {req_op, req_addr, req_wdata, req_wstrb};
  assign req_ready = ~skid_count[1] & core_ready;
  assign accept = req_valid & req_ready;

  // decision from T4
  assign in_flight = state == HEAD_FLIGHT;
  assign final_decision = in_flight & dec_valid & ~dec_code[1];
  assign hold_decision = in_flight & dec_valid & dec_code[1];
  assign head_release = final_decision | (state == HEAD_HOLD);
  assign head_free = (state == HEAD_IDLE) | head_release;

  // next request for the head
  assign skid_empty = skid_count == 2'd0;
  assign candidate = skid_empty ? incoming : skid_entry[skid_read_ptr];
  assign candidate_valid = ~skid_empty | accept;
  assign candidate_access = ~candidate.op[1];
  assign candidate_config = (PORT == 0) && (candidate.op == OP_CONFIG);
  assign take = head_free & candidate_valid;
  assign head_load = take & (candidate_access | candidate_config);
  assign skid_pop = head_free & ~skid_empty;
  assign skid_push = accept & ~(head_free & skid_empty);

  // skid buffer
  for (genvar i = 0; i < 2; i++) begin : g_skid
    pfc_clock_gate u_gate (
      .clk     (clk),
      .enable  (skid_push & (skid_write_ptr == 1'(i))),
      .scan_en (scan_en),
      .gclk    (skid_clk[i])
    );

    request_t stored;

    always_ff @(posedge skid_clk[i]) begin
      stored <= incoming;
    end

    assign skid_entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_read_ptr <= 1'b0;
      skid_write_ptr <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (skid_push) begin
        skid_write_ptr <= ~skid_write_ptr;
      end
      if (skid_pop) begin
        skid_read_ptr <= ~skid_read_ptr;
      end
    end
  end

  // board page and window, by blocks
  // We add the base to addr[31:8] and compare it with the limit four bits at a time on entry, and
  // leave only the carries between blocks to the issue path. A full 24-bit carry chain fits neither
  // behind the 400 ps input delay nor in front of the arbiter's mux.
  for (genvar b = 0; b < BLOCKS; b++) begin : g_entry_block
    logic [3:0] address_bits;

    assign address_bits = candidate.addr[8 + b*4 +: 4];
    assign entry_sum[b] = {1'b0, base_page[b*4 +: 4]} + {1'b0, address_bits};
    assign entry_below[b] = address_bits < limit[b*4 +: 4];
    assign entry_equal[b] = address_bits == limit[b*4 +: 4];
  end

  // head register
  pfc_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_op <= candidate.op;
    head_offset <= candidate.addr[7:0];
    head_sum <= entry_sum;
    head_below <= entry_below;
    head_equal <= entry_equal;
    head_base_high <= base_page[31:24];
    head_whole_space <= limit[24];
    head_wdata <= candidate.wdata;
    head_wstrb <= candidate.wstrb;
  end

  // head state
  assign wake = quarter_present[{wait_frame, wait_quarter}] | ~busy[wait_frame];

  always_comb begin
    state_next = state;
    case (state)
      HEAD_ISSUE: begin
        if (issue_grant) begin
          state_next = HEAD_FLIGHT;
        end
      end
      HEAD_FLIGHT: begin
        if (hold_decision && dec_code == DEC_WAIT) begin
          state_next = HEAD_WAIT;
        end else if (hold_decision) begin
          state_next = HEAD_BACKOFF;
        end
      end
      HEAD_WAIT: begin
        if (wake) begin
          state_next = HEAD_ISSUE;
        end
      end
      HEAD_BACKOFF: begin
        if (backoff_count == 2'd1) begin
          state_next = HEAD_ISSUE;
        end
      end
      HEAD_CONFIG: begin
        state_next = HEAD_HOLD;
      end
      default: begin
      end
    endcase

    if (head_free) begin
      if (!head_load) begin
        state_next = HEAD_IDLE;
      end else if (candidate_config) begin
        state_next = HEAD_CONFIG;
      end else begin
        state_next = HEAD_ISSUE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEAD_IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_decision) begin
      backoff_count <= BACKOFF_CYCLES;
    end else if (state == HEAD_BACKOFF) begin
      backoff_count <= backoff_count - 2'd1;
    end
  end

  // wait target and pin
  always_ff @(posedge clk) begin
    if (hold_decision && dec_code == DEC_WAIT) begin
      wait_frame <= dec_frame;
      wait_quarter <= dec_quarter;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else if (in_flight && dec_valid) begin
      pin_valid <= dec_code == DEC_WAIT;
    end
  end

  assign pin_frame = wait_frame;

  // stall
  // A read's data leaves the frame store two cycles after its decision reaches us, so the stall
  // of a read is dropped one cycle late to fall together with rsp_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_done <= final_decision & (head_op == OP_READ);
      if (hold_decision) begin
        stall <= 1'b1;
      end else if ((final_decision && head_op == OP_WRITE) || read_done) begin
        stall <= 1'b0;
      end
    end
  end

  // carries between blocks
  assign page_carry[0] = 1'b0;
  assign window_below[0] = 1'b0;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_issue_block
    assign issue_page[b*4 +: 4] = head_sum[b][3:0] + 4'(page_carry[b]);
    assign page_carry[b+1] = head_sum[b][4] | (&head_sum[b][3:0] & page_carry[b]);
    assign window_below[b+1] = head_below[b] | (head_equal[b] & window_below[b]);
  end

  assign issue_page[31:24] = head_base_high + 8'(page_carry[BLOCKS]);
  assign issue_in_window = head_whole_space | window_below[BLOCKS];

  // issue to the arbiter
  assign issue_valid = state == HEAD_ISSUE;
  assign issue_op = head_op;
  assign issue_offset = head_offset;
  assign issue_wdata = head_wdata;
  assign issue_wstrb = head_wstrb;

  // configuration packets
  if (PORT == 0) begin : g_config
    assign cfg_valid = state == HEAD_CONFIG;
    assign cfg_addr = head_offset[6:2];
    assign cfg_wdata = head_wdata[31:0];
  end else begin : g_no_config
    assign cfg_valid = 1'b0;
    assign cfg_addr = '0;
    assign cfg_wdata = '0;
  end

endmodule
