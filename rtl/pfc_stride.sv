// Stride detector with eight streams per port. A demand access from stage A picks the stream of
// its port whose last page lies within 16 pages (whole last pages held in flops), the nearest first,
// or else replaces the port's least recently used stream. Stride and confidence sit in the stream
// RAM, beside a copy of the last page, read two cycles after stage A and written back two cycles
// later. The near test compares whole pages, so a stream whose page is far never takes the access.
// A stream is confirmed by two equal non-zero steps, and its pages ahead that fall inside the
// port's window are queued in an eight-entry probe FIFO for the arbiter.
module pfc_stride
  import pfc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         a_valid,
  input  logic [2:0]   a_port,
  input  logic         a_probe,
  input  logic [1:0]   a_op,
  input  logic [31:0]  a_page,
  input  logic         a_in_window,

  input  logic [23:0]  depth,
  input  logic [255:0] base_page,
  input  logic [199:0] limit,

  output logic         probe_valid,
  output logic [31:0]  probe_page,
  output logic [2:0]   probe_port,
  input  logic         probe_grant
);

  localparam int STREAMS = 8;
  localparam int ENTRIES = PORTS * STREAMS;
  localparam int PAIRS = STREAMS * (STREAMS - 1) / 2;
  localparam int PROBE_ENTRIES = 8;
  localparam int SLOTS = 4;

  localparam logic [1:0] STREAM_NEW = 2'd0;
  localparam logic [1:0] STREAM_STEPPED = 2'd1;
  localparam logic [1:0] STREAM_CONFIRMED = 2'd2;

  typedef struct packed {
    logic [1:0]  confidence;
    logic [5:0]  stride;
    logic [31:0] last_page;
  } stream_entry_t;

  // age matrix bit (low, high) is set when stream low was used less recently than stream high
  function automatic int pair_index(int low, int high);
    return low * (2 * STREAMS - low - 1) / 2 + (high - low - 1);
  endfunction

  function automatic logic [PAIRS-1:0] touch(logic [PAIRS-1:0] order, logic [2:0] used);
    touch = order;
    for (int low = 0; low < STREAMS; low++) begin
      for (int high = low + 1; high < STREAMS; high++) begin
        if (3'(low) == used) begin
          touch[pair_index(low, high)] = 1'b0;
        end
        if (3'(high) == used) begin
          touch[pair_index(low, high)] = 1'b1;
        end
      end
    end
  endfunction

  function automatic logic [2:0] least_recent(logic [PAIRS-1:0] order);
    logic oldest;
    least_recent = '0;
    for (int i = 0; i < STREAMS; i++) begin
      oldest = 1'b1;
      for (int j = 0; j < STREAMS; j++) begin
        if (j < i) begin
          oldest = oldest & ~order[pair_index(j, i)];
        end else if (j > i) begin
          oldest = oldest & order[pair_index(i, j)];
        end
      end
      if (oldest) begin
        least_recent = 3'(i);
      end
    end
  endfunction

  // stream state in flops
  logic [ENTRIES-1:0] stream_valid;
  logic [31:0]        last_page [ENTRIES];
  logic [PAIRS-1:0]   lru_order [PORTS];

  // stage A: gather the port's streams
  logic                     a_train;
  logic [STREAMS-1:0][31:0] a_last_page;

  assign a_train = a_valid & ~a_probe & a_in_window & ((a_op == OP_READ) | (a_op == OP_WRITE));

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      a_last_page[i] = last_page[{a_port, 3'(i)}];
    end
  end

  logic                     gather_valid;
  logic [2:0]               gather_port;
  logic [31:0]              gather_page;
  logic [STREAMS-1:0]       gather_stream_valid;
  logic [STREAMS-1:0][31:0] gather_last_page;
  logic [PAIRS-1:0]         gather_order;
  logic [31:0]              gather_base;
  logic [24:0]              gather_limit;
  logic                     gather_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= a_train;
    end
  end

  pfc_clock_gate u_gather_gate (
    .clk     (clk),
    .enable  (a_train),
    .scan_en (scan_en),
    .gclk    (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_port <= a_port;
    gather_page <= a_page;
    gather_stream_valid <= stream_valid[a_port*STREAMS +: STREAMS];
    gather_last_page <= a_last_page;
    gather_order <= lru_order[a_port];
    gather_base <= base_page[a_port*32 +: 32];
    gather_limit <= limit[a_port*25 +: 25];
  end

  // distance to each stream of the port
  logic [STREAMS-1:0]      near;
  logic [STREAMS-1:0][4:0] distance;
  logic [STREAMS-1:0][5:0] step;
  logic [2:0]              victim;
  logic [31:0]             port_page;
  logic [24:0]             window;

  for (genvar i = 0; i < STREAMS; i++) begin : g_distance
    logic [31:0] difference;
    logic        above;
    logic        below;

    assign difference = gather_page - gather_last_page[i];
    assign above = (difference[31:4] == '0) | (difference == 32'd16);
    assign below = difference[31:4] == '1;
    assign near[i] = gather_stream_valid[i] & (above | below);
    assign distance[i] = difference[15] ? (~difference[4:0] + 5'd1) : difference[4:0];
    assign step[i] = difference[5:0];
  end

  always_comb begin
    victim = least_recent(gather_order);
    for (int i = STREAMS - 1; i >= 0; i--) begin
      if (!gather_stream_valid[i]) begin
        victim = 3'(i);
      end
    end
  end

  assign port_page = gather_page - gather_base;
  assign window = gather_limit[24] ? 25'h100_0000 : gather_limit;

  // choose stage registers
  logic               choose_valid;
  logic [2:0]         choose_port;
  logic [31:0]        choose_page;
  logic [STREAMS-1:0] choose_near;
  logic [STREAMS-1:0][4:0] choose_distance;
  logic [STREAMS-1:0][5:0] choose_step;
  logic [2:0]         choose_victim;
  logic [31:0]        choose_port_page;
  logic [24:0]        choose_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choose_valid <= 1'b0;
    end else begin
      choose_valid <= gather_valid;
    end
  end

  always_ff @(posedge clk) begin
    choose_port <= gather_port;
    choose_page <= gather_page;
    choose_near <= near;
    choose_distance <= distance;
    choose_step <= step;
    choose_victim <= victim;
    choose_port_page <= port_page;
    choose_window <= window;
  end

  // nearest stream, ties to the lower index
  logic [STREAMS-1:0] winner;
  logic               any_near;
  logic [2:0]         chosen;
  logic [5:0]         chosen_step;
  logic [32:0]        up_room;
  logic [7:0]         low_offset;
  logic [7:0]         high_offset;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      winner[i] = choose_near[i];
      for (int j = 0; j < STREAMS; j++) begin
        if (j < i) begin
          winner[i] = winner[i] & ~(choose_near[j] & (choose_distance[j] <= choose_distance[i]));
        end else if (j > i) begin
          winner[i] = winner[i] & ~(choose_near[j] & (choose_distance[j] < choose_distance[i]));
        end
      end
    end
  end

  always_comb begin
    any_near = |choose_near;
    chosen = choose_victim;
    chosen_step = '0;
    for (int i = 0; i < STREAMS; i++) begin
      if (winner[i]) begin
        chosen = 3'(i);
        chosen_step = choose_step[i];
      end
    end
  end

  // window as an offset range around the access page
  assign up_room = {8'd0, choose_window} - {1'b0, choose_port_page};

  always_comb begin
    if (up_room[32]) begin
      high_offset = (up_room[31:7] == '1) ? up_room[7:0] : 8'h80;
    end else begin
      high_offset = (up_room[31:7] == '0) ? up_room[7:0] : 8'h7f;
    end
    low_offset = (choose_port_page[31:7] == '0) ? 8'(-{1'b0, choose_port_page[6:0]}) : 8'h80;
  end

  // stream RAM
  logic [63:0]   ram_read_data;
  logic          ram_write;
  logic [5:0]    ram_write_addr;
  stream_entry_t ram_write_data;

  pfc_ram_stream u_ram (
    .clk     (clk),
    .rd_en   (choose_valid & any_near),
    .rd_addr ({choose_port, chosen}),
    .rd_data (ram_read_data),
    .wr_en   (ram_write),
    .wr_addr (ram_write_addr),
    .wr_data ({24'd0, ram_write_data})
  );

  // read stage registers
  logic        read_valid;
  logic [2:0]  read_port;
  logic [2:0]  read_stream;
  logic [31:0] read_page;
  logic        read_fresh;
  logic [5:0]  read_step;
  logic [7:0]  read_low_offset;
  logic [7:0]  read_high_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= choose_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_port <= choose_port;
    read_stream <= chosen;
    read_page <= choose_page;
    read_fresh <= ~any_near;
    read_step <= chosen_step;
    read_low_offset <= low_offset;
    read_high_offset <= high_offset;
  end

  // stream flops update
  // We update the flops from the read stage registers rather than from the nearest-stream select,
  // which keeps that select off the 64 last-page gates. A port's accesses reach stage A at least
  // six cycles apart, so the next access of the port still sees the update.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_last_page
    logic page_clk;

    pfc_clock_gate u_gate (
      .clk     (clk),
      .enable  (read_valid & ({read_port, read_stream} == 6'(entry))),
      .scan_en (scan_en),
      .gclk    (page_clk)
    );

    logic [31:0] stored;

    always_ff @(posedge page_clk) begin
      stored <= read_page;
    end

    assign last_page[entry] = stored;
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_lru
    logic order_clk;

    pfc_clock_gate u_gate (
      .clk     (clk),
      .enable  ((read_valid & (read_port == 3'(port))) | !rst_n),
      .scan_en (scan_en),
      .gclk    (order_clk)
    );

    logic [PAIRS-1:0] stored;

    // Reset to a whole order (stream 0 least recently used, stream 7 most), so that the victim
    // that a new stream replaces is defined from the first access after reset.
    always_ff @(posedge order_clk) begin
      if (!rst_n) begin
        stored <= '1;
      end else begin
        stored <= touch(stored, read_stream);
      end
    end

    assign lru_order[port] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= '0;
    end else if (read_valid) begin
      stream_valid[{read_port, read_stream}] <= 1'b1;
    end
  end

  // Two writes can still be missing from the RAM output: the one being computed this cycle, and
  // the one written at the same edge as our read, which returned the old word.
  logic          train_valid;
  logic [2:0]    train_port;
  logic [2:0]    train_stream;
  stream_entry_t train_result;
  logic          written_valid;
  logic [5:0]    written_addr;
  stream_entry_t written_entry;
  stream_entry_t read_entry;

  always_comb begin
    if (train_valid && {train_port, train_stream} == {read_port, read_stream}) begin
      read_entry = train_result;
    end else if (written_valid && written_addr == {read_port, read_stream}) begin
      read_entry = written_entry;
    end else begin
      read_entry = ram_read_data[39:0];
    end
  end

  // train stage registers
  logic [31:0]   train_page;
  logic          train_fresh;
  logic [5:0]    train_step;
  logic [7:0]    train_low_offset;
  logic [7:0]    train_high_offset;
  stream_entry_t train_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_valid <= 1'b0;
    end else begin
      train_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    train_port <= read_port;
    train_stream <= read_stream;
    train_page <= read_page;
    train_fresh <= read_fresh;
    train_step <= read_step;
    train_low_offset <= read_low_offset;
    train_high_offset <= read_high_offset;
    train_entry <= read_entry;
  end

  // stride training
  logic restart;
  logic moved;
  logic repeated;
  logic confirm_now;
  logic continue_now;

  assign restart = train_fresh;
  assign moved = train_step != '0;
  assign repeated = train_step == train_entry.stride;

  always_comb begin
    train_result.confidence = STREAM_NEW;
    train_result.stride = '0;
    train_result.last_page = train_page;
    confirm_now = 1'b0;
    continue_now = 1'b0;
    if (!restart && !moved) begin
      train_result.stride = train_entry.stride;
      train_result.confidence = train_entry.confidence;
    end else if (!restart) begin
      train_result.stride = train_step;
      if (train_entry.confidence == STREAM_NEW || !repeated) begin
        train_result.confidence = STREAM_STEPPED;
      end else begin
        train_result.confidence = STREAM_CONFIRMED;
        confirm_now = train_entry.confidence == STREAM_STEPPED;
        continue_now = train_entry.confidence == STREAM_CONFIRMED;
      end
    end
  end

  assign ram_write = train_valid;
  assign ram_write_addr = {train_port, train_stream};
  assign ram_write_data = train_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= train_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_addr <= ram_write_addr;
    written_entry <= train_result;
  end

  // candidate offsets and window check
  logic [2:0] depth_setting;
  logic [2:0] ahead;
  logic [7:0] multiple [SLOTS+1];
  logic [SLOTS:0] in_window;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0][7:0] slot_offset;

  assign depth_setting = depth[train_port*3 +: 3];
  assign ahead = (depth_setting > 3'd4) ? 3'd4 : depth_setting;

  assign multiple[0] = '0;
  assign multiple[1] = {{2{train_step[5]}}, train_step};
  assign multiple[2] = {multiple[1][6:0], 1'b0};
  assign multiple[3] = multiple[1] + multiple[2];
  assign multiple[4] = {multiple[1][5:0], 2'b00};

  always_comb begin
    for (int k = 0; k <= SLOTS; k++) begin
      in_window[k] = ($signed(multiple[k]) >= $signed(train_low_offset))
                & ($signed(multiple[k]) < $signed(train_high_offset));
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (confirm_now) begin
        slot_valid[i] = train_valid & (3'(i) < ahead) & in_window[i+1];
        slot_offset[i] = multiple[i+1];
      end else begin
        slot_valid[i] = train_valid & continue_now & (i == 0) & (ahead != '0) & in_window[ahead];
        slot_offset[i] = multiple[ahead];
      end
    end
  end

  // queue stage registers
  logic [2:0]       queue_port;
  logic [31:0]      queue_page;
  logic [SLOTS-1:0] queue_slot_valid;
  logic [SLOTS-1:0][7:0] queue_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_slot_valid <= '0;
    end else begin
      queue_slot_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    queue_port <= train_port;
    queue_page <= train_page;
    queue_offset <= slot_offset;
  end

  // probe FIFO
  logic [31:0] probe_entry_page [PROBE_ENTRIES];
  logic [2:0]  probe_entry_port [PROBE_ENTRIES];
  logic [3:0]  probe_space;
  logic [2:0]  probe_read_ptr;
  logic [2:0]  probe_write_ptr;
  logic [31:0] candidate_page [SLOTS];
  logic [2:0]  position [SLOTS];
  logic [SLOTS-1:0] kept;
  logic [2:0]  kept_count;
  logic        probe_pop;
  logic [3:0]  probe_space_next;

  for (genvar i = 0; i < SLOTS; i++) begin : g_candidate
    assign candidate_page[i] = queue_page + {{24{queue_offset[i][7]}}, queue_offset[i]};
  end

  always_comb begin
    kept_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      position[i] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        if (j < i) begin
          position[i] = position[i] + 3'(queue_slot_valid[j]);
        end
      end
      kept[i] = queue_slot_valid[i] & ({1'b0, position[i]} < probe_space);
      kept_count = kept_count + 3'(kept[i]);
    end
  end

  for (genvar entry = 0; entry < PROBE_ENTRIES; entry++) begin : g_probe
    logic        write;
    logic [31:0] write_page;
    logic        entry_clk;

    always_comb begin
      write = 1'b0;
      write_page = candidate_page[0];
      for (int i = 0; i < SLOTS; i++) begin
        if (kept[i] && probe_write_ptr + position[i] == 3'(entry)) begin
          write = 1'b1;
          write_page = candidate_page[i];
        end
      end
    end

    pfc_clock_gate u_gate (
      .clk     (clk),
      .enable  (write),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [31:0] stored_page;
    logic [2:0]  stored_port;

    always_ff @(posedge entry_clk) begin
      stored_page <= write_page;
      stored_port <= queue_port;
    end

    assign probe_entry_page[entry] = stored_page;
    assign probe_entry_port[entry] = stored_port;
  end

  assign probe_pop = probe_valid & probe_grant;
  assign probe_space_next = probe_space - 4'(kept_count) + 4'(probe_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_space <= 4'(PROBE_ENTRIES);
      probe_valid <= 1'b0;
      probe_read_ptr <= '0;
      probe_write_ptr <= '0;
    end else begin
      probe_space <= probe_space_next;
      probe_valid <= probe_space_next != 4'(PROBE_ENTRIES);
      probe_read_ptr <= probe_read_ptr + 3'(probe_pop);
      probe_write_ptr <= probe_write_ptr + kept_count;
    end
  end

  assign probe_page = probe_entry_page[probe_read_ptr];
  assign probe_port = probe_entry_port[probe_read_ptr];

endmodule
