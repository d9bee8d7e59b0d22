// Block assembler and deskew

module block_assembler
  import pinite_teq_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic [BRANCHES-1:0]                         lane_rst_n,

  // Written words from the ring writers
  input  logic [BRANCHES-1:0]                         write_event,
  input  logic [BRANCHES-1:0][RING_ADDR_BITS-1:0]     write_address,
  input  logic [BRANCHES-1:0]                         write_marker,

  // Branch enable
  input  logic [BRANCHES-1:0]                         requested_mask,
  output logic [BRANCHES-1:0]                         applied_mask,

  // Ready block
  output logic                                        ready_valid,
  output logic [BRANCHES-1:0]                         ready_mask,
  output logic [BRANCHES-1:0][RING_ADDR_BITS-1:0]     ready_start,
  input  logic                                        ready_take,

  // Blocks in the slots
  input  logic [1:0]                                  slot_busy,
  input  logic [1:0][BRANCHES-1:0]                    slot_mask,
  input  logic [1:0][BRANCHES-1:0][RING_ADDR_BITS-1:0] slot_start,

  // Status and events
  output logic [BRANCHES-1:0]                         has_previous_marker,
  output logic                                        block_open,
  output logic                                        event_deskew_error,
  output logic [2:0]                                  event_framing_errors,
  output logic [3:0]                                  event_ring_overflows,
  output logic                                        spare_valid,
  output logic [RING_ADDR_BITS-1:0]                   spare_distance
);

  localparam int ENTRIES = 4;
  localparam int INDEX_BITS = 9;
  localparam logic [INDEX_BITS-1:0] LAST_SYMBOL = INDEX_BITS'(BLOCK_SYMBOLS - 1);
  localparam logic [INDEX_BITS-1:0] PAST_BLOCK = INDEX_BITS'(BLOCK_SYMBOLS);
  localparam logic [5:0] WINDOW_LAST = 6'(MAX_SKEW_SYMBOLS - 1);

  typedef logic [BRANCHES-1:0][RING_ADDR_BITS-1:0] start_t;

  // Ring writer reports, one cycle later
  logic [BRANCHES-1:0]                     report_event;
  logic [BRANCHES-1:0][RING_ADDR_BITS-1:0] report_address;
  logic [BRANCHES-1:0]                     report_marker;

  // Marker state of each branch
  logic [BRANCHES-1:0][INDEX_BITS-1:0] symbol_index;
  logic [BRANCHES-1:0]                 marker_event;
  logic [BRANCHES-1:0]                 repeated;
  logic [BRANCHES-1:0]                 framing;
  logic [BRANCHES-1:0]                 complete;
  logic [BRANCHES-1:0]                 discard;
  logic [BRANCHES-1:0]                 lane_rst_seen_n;
  logic [BRANCHES-1:0]                 reset_start;

  // Open block
  logic                      open_valid;
  logic [BRANCHES-1:0]       open_mask;
  logic [1:0]                open_first;
  logic [5:0]                open_count;
  logic [BRANCHES-1:0]       open_marked;
  start_t                    open_start;
  logic                      open_overwritten;

  logic                      open_survives;
  logic [BRANCHES-1:0]       joined;
  logic [BRANCHES-1:0]       marked_next;
  start_t                    start_next;
  logic                      window_end;
  logic                      close_ok;
  logic                      deskew;
  logic                      open_stays;
  logic [BRANCHES-1:0]       consumed;
  logic [BRANCHES-1:0]       candidate;
  logic                      open_new;
  logic [1:0]                first_new;
  logic [BRANCHES-1:0]       finished;
  logic [BRANCHES-1:0]       open_match;
  logic                      open_hit;

  // Filling blocks
  logic [ENTRIES-1:0]                     fill_valid;
  logic [ENTRIES-1:0][BRANCHES-1:0]       fill_mask;
  logic [ENTRIES-1:0][BRANCHES-1:0]       fill_pending;
  start_t                                 fill_start [ENTRIES];
  logic [ENTRIES-1:0]                     fill_drop;
  logic [ENTRIES-1:0]                     fill_done;
  logic [ENTRIES-1:0]                     fill_overwritten;
  logic [ENTRIES-1:0]                     overwrite_hit;
  logic [ENTRIES-1:0]                     overwrite_stage;
  start_t                                 entry_start;
  logic [BRANCHES-1:0]                    start_match;
  logic [ENTRIES-1:0]                     damaged;
  logic [ENTRIES-1:0][BRANCHES-1:0]       pending_next;
  logic                                   insert;
  logic [1:0]                             insert_entry;
  logic                                   insert_found;
  logic                                   table_full;

  // Ready record
  logic                      new_ready;
  logic [BRANCHES-1:0]       new_ready_mask;
  start_t                    new_ready_start;
  logic                      new_ready_damaged;
  logic [2:0]                ready_losses;
  logic [1:0]                assembly_losses;

  // Ring spare
  logic                      youngest_slot;
  logic                      young_busy;
  logic [BRANCHES-1:0]       young_mask;
  logic [BRANCHES-1:0][RING_ADDR_BITS-1:0] young_start;
  logic                      old_busy;
  logic [BRANCHES-1:0]       old_mask;
  logic [BRANCHES-1:0][RING_ADDR_BITS-1:0] old_start;
  logic [1:0]                slot_busy_seen;
  logic [BRANCHES-1:0]       held;
  start_t                    oldest_start;
  logic [BRANCHES-1:0]       distance_valid;
  logic [BRANCHES-1:0][RING_ADDR_BITS-1:0] distance;
  logic [2:0]                overflow_stage;
  logic [1:0]                assembly_stage;
  logic [2:0]                framing_count;
  logic [RING_ADDR_BITS-1:0] spare_min;
  logic [2:0]                write_overflows;

  // Register the reports of the ring writers. Every word is then handled one
  // cycle later, so the wires from the west edge have a cycle of their own. A
  // lane reset clears the report in this register like the one in its writer.
  for (genvar b = 0; b < BRANCHES; b++) begin : g_report
    logic valid;

    always_ff @(posedge clk or negedge lane_rst_n[b]) begin
      if (!lane_rst_n[b]) begin
        valid <= 1'b0;
      end else begin
        valid <= write_event[b];
      end
    end

    assign report_event[b] = valid;

    always_ff @(posedge clk) begin
      report_address[b] <= write_address[b];
      report_marker[b] <= write_marker[b];
    end
  end

  // Find the first core cycle of each synchronized lane reset. The blocks
  // that the branch holds when its reset asserts are discarded once, on that
  // cycle; a block that opens while the lane stays in reset waits for its
  // marker and ends as a deskew error if none comes within the window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_rst_seen_n <= '0;
    end else begin
      lane_rst_seen_n <= lane_rst_n;
    end
  end

  assign reset_start = lane_rst_seen_n & ~lane_rst_n;

  // Classify the words written this cycle
  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      marker_event[b] = report_event[b] && report_marker[b];
      repeated[b] = open_valid && open_marked[b];
      framing[b] = marker_event[b] && has_previous_marker[b] && (symbol_index[b] != LAST_SYMBOL || repeated[b]);
      complete[b] = report_event[b] && !report_marker[b] && has_previous_marker[b] && symbol_index[b] == LAST_SYMBOL - 1'b1;
      discard[b] = framing[b] || reset_start[b];
    end
  end

  // Count symbols since the last marker of each branch
  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    logic                  previous;
    logic [INDEX_BITS-1:0] index;

    always_ff @(posedge clk or negedge lane_rst_n[b]) begin
      if (!lane_rst_n[b]) begin
        previous <= 1'b0;
        index <= PAST_BLOCK;
      end else if (marker_event[b]) begin
        previous <= 1'b1;
        index <= '0;
      end else if (report_event[b] && index != PAST_BLOCK) begin
        index <= index + 1'b1;
      end
    end

    assign has_previous_marker[b] = previous;
    assign symbol_index[b] = index;
  end

  // Follow the open block through its window. It is discarded when a branch
  // of its mask is discarded, and also when the lane that times the window
  // enters reset, because the window could otherwise never close.
  always_comb begin
    open_survives = open_valid && !(|(discard & open_mask)) && !reset_start[open_first];
    joined = marker_event & open_mask & ~open_marked & {BRANCHES{open_survives}};
    marked_next = open_marked | joined;
    start_next = open_start;
    for (int b = 0; b < BRANCHES; b++) begin
      if (joined[b]) begin
        start_next[b] = report_address[b];
      end
    end
    window_end = open_survives && report_event[open_first] && open_count == WINDOW_LAST;
    close_ok = window_end && marked_next == open_mask;
    deskew = window_end && marked_next != open_mask;
    open_stays = open_survives && !window_end;
    consumed = joined & {BRANCHES{open_stays || close_ok}};
    candidate = marker_event & (applied_mask | requested_mask) & ~consumed;
    open_new = !open_stays && |candidate && |requested_mask;
    first_new = '0;
    for (int b = BRANCHES - 1; b >= 0; b--) begin
      if (candidate[b]) begin
        first_new = 2'(b);
      end
    end

    // Find branches that passed their symbol 255 or wrapped their ring
    // while the window was open, which they can do while f stalls
    for (int b = 0; b < BRANCHES; b++) begin
      finished[b] = open_marked[b] && (symbol_index[b] >= LAST_SYMBOL || complete[b]);
      open_match[b] = report_address[b] == open_start[b];
    end
    open_hit = open_valid && |(open_marked & report_event & open_match);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_mask <= '0;
      open_first <= '0;
      open_count <= '0;
      open_marked <= '0;
      open_overwritten <= 1'b0;
      applied_mask <= '1;
    end else if (open_new) begin
      open_valid <= 1'b1;
      open_mask <= requested_mask;
      open_first <= first_new;
      open_count <= '0;
      open_marked <= candidate & requested_mask;
      open_overwritten <= 1'b0;
      applied_mask <= requested_mask;
    end else if (open_stays) begin
      open_marked <= marked_next;
      open_overwritten <= open_overwritten || open_hit;
      if (report_event[open_first]) begin
        open_count <= open_count + 1'b1;
      end
    end else begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BRANCHES; b++) begin
      if (open_new && candidate[b] && requested_mask[b]) begin
        open_start[b] <= report_address[b];
      end else if (joined[b]) begin
        open_start[b] <= report_address[b];
      end
    end
  end

  // Retire filling blocks as their branches complete or are discarded
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pending_next[e] = fill_pending[e] & ~complete;
      fill_drop[e] = fill_valid[e] && |(fill_pending[e] & discard);
      fill_done[e] = fill_valid[e] && !fill_drop[e] && pending_next[e] == '0;
    end

    // Mark filling blocks whose start a ring write has reached. The match is
    // registered first to keep the ring writers' wires out of the ready logic,
    // so a write in the cycle in which a block becomes ready is not counted.
    for (int e = 0; e < ENTRIES; e++) begin
      entry_start = fill_start[e];
      for (int b = 0; b < BRANCHES; b++) begin
        start_match[b] = report_address[b] == entry_start[b];
      end
      overwrite_hit[e] = fill_valid[e] && |(fill_mask[e] & report_event & start_match);
      damaged[e] = fill_overwritten[e] || overwrite_stage[e];
    end

    insert = close_ok && open_mask != '0;
    insert_entry = '0;
    insert_found = 1'b0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!fill_valid[e]) begin
        insert_entry = 2'(e);
        insert_found = 1'b1;
      end
    end
    table_full = insert && !insert_found;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= '0;
      fill_mask <= '0;
      fill_pending <= '0;
      fill_overwritten <= '0;
      overwrite_stage <= '0;
    end else begin
      overwrite_stage <= overwrite_hit;
      for (int e = 0; e < ENTRIES; e++) begin
        if (insert && insert_found && insert_entry == 2'(e)) begin
          fill_valid[e] <= 1'b1;
          fill_mask[e] <= open_mask;
          fill_pending[e] <= open_mask & ~finished;
          fill_overwritten[e] <= open_overwritten || open_hit;
        end else if (fill_drop[e] || fill_done[e]) begin
          fill_valid[e] <= 1'b0;
        end else begin
          fill_pending[e] <= pending_next[e];
          fill_overwritten[e] <= damaged[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (insert && insert_found && insert_entry == 2'(e)) begin
        fill_start[e] <= start_next;
      end
    end
  end

  // Pick the block that becomes ready. Only one can normally complete in a
  // cycle; any others are dropped like a block that the engine never took.
  always_comb begin
    new_ready = 1'b0;
    new_ready_mask = '0;
    new_ready_start = start_next;
    new_ready_damaged = 1'b0;
    ready_losses = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (fill_done[e]) begin
        if (new_ready) begin
          ready_losses = ready_losses + 1'b1;
        end
        new_ready = 1'b1;
        new_ready_mask = fill_mask[e];
        new_ready_start = fill_start[e];
        new_ready_damaged = damaged[e];
      end
    end
    if (new_ready && ready_valid && !ready_take) begin
      ready_losses = ready_losses + 1'b1;
    end
  end

  // Count a closing block lost to a full table, and a kept block with an
  // overwritten start, which goes on to the engine
  assign assembly_losses = 2'(table_full) + 2'(new_ready_damaged);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_valid <= 1'b0;
      ready_mask <= '0;
    end else if (new_ready) begin
      ready_valid <= 1'b1;
      ready_mask <= new_ready_mask;
    end else if (ready_take) begin
      ready_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (new_ready) begin
      ready_start <= new_ready_start;
    end
  end

  assign block_open = open_valid;

  // Order the two slots by age
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy_seen <= '0;
      youngest_slot <= 1'b0;
    end else begin
      slot_busy_seen <= slot_busy;
      if (slot_busy[1] && !slot_busy_seen[1]) begin
        youngest_slot <= 1'b1;
      end else if (slot_busy[0] && !slot_busy_seen[0]) begin
        youngest_slot <= 1'b0;
      end
    end
  end

  // Order the two slots by age
  assign young_busy = youngest_slot ? slot_busy[1] : slot_busy[0];
  assign young_mask = youngest_slot ? slot_mask[1] : slot_mask[0];
  assign young_start = youngest_slot ? slot_start[1] : slot_start[0];
  assign old_busy = youngest_slot ? slot_busy[0] : slot_busy[1];
  assign old_mask = youngest_slot ? slot_mask[0] : slot_mask[1];
  assign old_start = youngest_slot ? slot_start[0] : slot_start[1];

  // Find the start of the oldest held block on each branch
  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      held[b] = 1'b0;
      oldest_start[b] = '0;
      if (ready_valid && ready_mask[b]) begin
        held[b] = 1'b1;
        oldest_start[b] = ready_start[b];
      end
      if (young_busy && young_mask[b]) begin
        held[b] = 1'b1;
        oldest_start[b] = young_start[b];
      end
      if (old_busy && old_mask[b]) begin
        held[b] = 1'b1;
        oldest_start[b] = old_start[b];
      end
    end
  end

  // Measure the distance from each write to that start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_valid <= '0;
      distance <= '0;
    end else begin
      for (int b = 0; b < BRANCHES; b++) begin
        distance_valid[b] <= report_event[b] && held[b];
        distance[b] <= oldest_start[b] - report_address[b];
      end
    end
  end

  always_comb begin
    write_overflows = '0;
    spare_min = '1;
    for (int b = 0; b < BRANCHES; b++) begin
      if (distance_valid[b]) begin
        if (distance[b] == '0) begin
          write_overflows = write_overflows + 1'b1;
        end
        if (distance[b] < spare_min) begin
          spare_min = distance[b];
        end
      end
    end
    framing_count = '0;
    for (int b = 0; b < BRANCHES; b++) begin
      framing_count = framing_count + 3'(framing[b]);
    end
  end

  // Register the events for the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_deskew_error <= 1'b0;
      event_framing_errors <= '0;
      overflow_stage <= '0;
      assembly_stage <= '0;
      event_ring_overflows <= '0;
      spare_valid <= 1'b0;
      spare_distance <= '0;
    end else begin
      event_deskew_error <= deskew;
      event_framing_errors <= framing_count;
      overflow_stage <= ready_losses;
      assembly_stage <= assembly_losses;
      event_ring_overflows <= 4'(overflow_stage) + 4'(assembly_stage) + 4'(write_overflows);
      spare_valid <= |distance_valid;
      spare_distance <= spare_min;
    end
  end

endmodule
