// Pass engine

module pass_engine
  import pinite_teq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Ready block from the assembler
  input  logic                          ready_valid,
  input  logic [3:0]                    ready_mask,
  input  logic [3:0][9:0]               ready_start,
  output logic                          ready_take,

  // Block slots
  output logic [1:0]                    slot_busy,
  output logic [1:0][3:0]               slot_mask,
  output logic [1:0][3:0][9:0]          slot_start,
  output logic [1:0]                    slot_soft_reading,
  output logic [1:0]                    slot_modulation,

  // Block buffer read
  output logic [3:0]                    ring_rd_en,
  output logic [3:0][9:0]               ring_rd_addr,

  // Soft-symbol memory, port 1
  output logic                          soft_rd_csb,
  output logic [8:0]                    soft_rd_addr,
  input  logic [31:0]                   soft_rd_data,

  // Channel-state memory
  output logic                          cs_wr_csb,
  output logic                          cs_wr_web,
  output logic [7:0]                    cs_wr_addr,
  output logic [31:0]                   cs_wr_data,
  output logic                          cs_rd_csb,
  output logic [7:0]                    cs_rd_addr,
  input  logic [31:0]                   cs_rd_data,

  // Live configuration
  input  logic                          cfg_modulation,
  input  logic [1:0]                    cfg_iterations,
  input  logic [7:0]                    cfg_noise_scale,
  input  logic [7:0]                    cfg_var_limit,
  input  logic [15:0]                   cfg_floor_energy,
  input  logic [15:0]                   cfg_floor_tap,
  input  logic [TAPS-1:0][31:0]         cfg_init_tap,

  // Tap loads and switches of the branch units
  output logic [3:0]                    tap_load,
  output logic [1:0]                    tap_load_index,
  output logic [31:0]                   tap_load_value,
  output logic                          tap_switch,
  output logic                          weight_switch,

  // Newest soft symbol, {I - Q, I + Q, Q, I}
  output logic [49:0]                   soft_symbol,

  // Estimator control
  output logic                          accumulate,
  output logic                          hold,
  output logic                          norm_step,
  output logic [2:0]                    norm_index,
  output logic                          tap_check,
  output logic                          capture,
  output logic [15:0]                   floor_tap,
  output logic [15:0]                   floor_energy,
  input  logic                          energy_reject,
  input  logic [3:0][TAPS-1:0][31:0]    result_tap,
  input  logic [3:0]                    tap_reject,

  // Gain unit
  output logic                          gain_clear,
  output logic                          gain_tap_load,
  output logic                          gain_tap_in_mask,
  output logic                          gain_finish,
  output logic                          gain_switch,

  // Combiner and demapper
  output logic [3:0]                    combine_mask,
  output logic                          demap_modulation,
  output logic [7:0]                    demap_noise_scale,
  output logic                          demap_valid,

  // Extrinsic LLR qualifiers
  output logic                          llr_valid,
  output logic                          llr_first,
  output logic                          llr_block,
  output logic [1:0]                    llr_pass,
  output logic                          llr_last_pass,

  // Counter events
  output logic                          event_pass_done,
  output logic                          event_block_done,
  output logic                          event_fallback,
  output logic                          event_wait,
  output logic                          event_first_pass,

  // Branch clock enables
  output logic [3:0]                    branch_enable
);

  // The decision is taken LEAD cycles before the start edge. The taps of
  // sub-block 0 are read from cycle 31 before the start, like those of every
  // later sub-block 31 cycles before it, so LEAD is 34: one cycle to register
  // the decision, one to set up the read context and 32 for the tap reads
  // and the gain.
  localparam int LEAD = 34;
  localparam int READ_TRIGGER = LEAD - 3;
  localparam int CONTEXT_LOAD = 4;
  localparam int STREAM_START = 3;

  // Estimator steps counted from the hold edge: the energy reciprocal is
  // ready at 2, each correlation is selected, multiplied and saturated over
  // three cycles from NORM_FIRST, the main tap is complete at TAP_CHECK and
  // the writes follow the last tap. At TAPS = 4 the last write is loaded on
  // the edge that captures the next sub-block, which is the latest it can be.
  localparam int NORM_FIRST = 2;
  localparam int NORM_STEPS = 2 * TAPS;
  localparam int TAP_CHECK = 6;
  localparam int WRITE_START = 4 + 2 * TAPS;

  // Stream stages: index i is pipeline stage i - 3, so index 0 holds the
  // soft-symbol address, index 2 the block-buffer address (edge -1) and
  // index 10 the LLR bytes (edge 7)
  localparam int STAGES = 11;
  localparam int AT_SOFT = 0;
  localparam int AT_PRE_RING = 1;
  localparam int AT_RING = 2;
  localparam int AT_READ_NEXT = 3;
  localparam int AT_WEIGHT = 5;
  localparam int AT_CORRELATE = 6;
  localparam int AT_GAIN = 7;
  localparam int AT_BYTES = 10;

  // Scheduler
  logic [8:0]                spacing_left;
  logic [1:0]                gap_index;
  logic [8:0]                wait_count;
  logic                      turn;
  logic                      may_start;
  logic                      start_turn;
  logic                      start_new;
  logic                      start_fallback;
  logic                      decide;
  logic                      waiting;
  logic                      pass_slot;
  logic [1:0]                pass_index;
  logic [1:0]                pass_iterations;

  // Slot state and configuration copies
  logic [1:0][1:0]           slot_passes;
  logic [1:0][1:0]           slot_iterations;
  logic [1:0][7:0]           slot_noise_scale;
  logic [1:0][7:0]           slot_var_limit;
  logic [1:0][15:0]          slot_floor_energy;
  logic [1:0][15:0]          slot_floor_tap;
  logic [1:0][TAPS-1:0][31:0] slot_init_tap;

  // Next pass, set by the decision
  logic [5:0]                lead_count;
  logic                      next_slot;
  logic                      next_first;
  logic [1:0]                next_index;
  logic                      next_last;
  logic [3:0]                next_mask;
  logic                      next_source;
  logic [3:0]                next_use_init;

  // Pass in the stream
  logic                      stream_slot;
  logic                      stream_first;
  logic [3:0]                stream_mask;
  logic [1:0]                stream_index;
  logic                      stream_last;
  logic [STAGES-1:0]         stage_valid;
  logic [STAGES-1:0][7:0]    stage_symbol;
  logic [STAGES-1:0]         stage_sub_first;
  logic [STAGES-1:0]         stage_sub_last;
  logic                      stream_begin;
  logic [3:0][9:0]           stream_start;

  // Pass in the output stages
  logic                      out_slot;
  logic [3:0]                out_mask;
  logic [1:0]                out_index;
  logic                      out_last;
  logic                      out_modulation;
  logic [7:0]                out_noise_scale;
  logic                      pass_end;

  // Tap reads
  logic                      read_trigger;
  logic [2:0]                read_trigger_sub_block;
  logic                      read_active;
  logic [2:0]                read_sub_block;
  logic [1:0]                read_branch;
  logic [1:0]                read_tap;
  logic [2:0]                read_valid;
  logic [2:0][1:0]           read_branch_pipe;
  logic [2:0][1:0]           read_tap_pipe;
  logic [2:0]                read_last_pipe;
  logic [31:0]               state_word;
  logic [TAPS-1:0][31:0]     next_init_tap;

  // Soft symbols
  logic [1:0]                soft_pending;
  logic [31:0]               soft_word;
  logic [31:0]               soft_newest;
  logic [25:0]               soft_newest_pair;
  logic [7:0]                soft_variance;
  logic [7:0]                history_variance;
  logic [25:0]               soft_pair;
  logic                      symbol_used;

  // Estimator writes
  logic                      write_slot;
  logic [2:0]                write_sub_block;
  logic                      write_fit;
  logic [3:0]                write_mask;
  logic                      post_active;
  logic [4:0]                post_count;
  logic                      write_active;
  logic [1:0]                write_branch;
  logic [1:0]                write_tap;
  logic                      write_reject;
  logic [TAPS-1:0][31:0]     write_init_tap;
  logic [TAPS-1:0][31:0]     write_result_tap;

  // Choose the next pass
  assign may_start = (spacing_left == '0);
  assign start_turn = may_start & slot_busy[turn];
  assign start_new = may_start & !slot_busy[turn] & ready_valid;
  assign start_fallback = may_start & !slot_busy[turn] & !ready_valid & slot_busy[!turn] & (wait_count == 9'(PASS_TIMEOUT));
  assign decide = start_turn | start_new | start_fallback;
  assign waiting = may_start & !decide;
  assign pass_slot = start_fallback ? !turn : turn;
  assign pass_index = start_new ? 2'd0 : slot_passes[pass_slot];
  assign pass_iterations = start_new ? cfg_iterations : slot_iterations[pass_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_left <= '0;
      gap_index <= '0;
      wait_count <= '0;
      turn <= 1'b0;
    end else begin
      if (decide) begin
        spacing_left <= (gap_index == 2'd2) ? 9'(PASS_GAP_LONG - 1) : 9'(PASS_GAP_SHORT - 1);
        gap_index <= (gap_index == 2'd2) ? 2'd0 : gap_index + 2'd1;
        wait_count <= '0;
        turn <= !pass_slot;
      end else begin
        if (!may_start) begin
          spacing_left <= spacing_left - 9'd1;
        end
        if (waiting && wait_count != 9'(PASS_TIMEOUT)) begin
          wait_count <= wait_count + 9'd1;
        end
      end
    end
  end

  // Take the ready block in the decision cycle itself. A block that becomes
  // ready in that cycle then replaces it in the ready record instead of being
  // cleared by a late take.
  assign ready_take = start_new;

  // Register the decision events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_first_pass <= 1'b0;
      event_fallback <= 1'b0;
      event_wait <= 1'b0;
    end else begin
      event_first_pass <= start_new;
      event_fallback <= start_fallback;
      event_wait <= waiting;
    end
  end

  // Keep the slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_mask <= '0;
      slot_start <= '0;
      slot_passes <= '0;
      slot_iterations <= '0;
      slot_modulation <= '0;
      slot_noise_scale <= '0;
      slot_var_limit <= '0;
      slot_floor_energy <= '0;
      slot_floor_tap <= '0;
      slot_init_tap <= '0;
    end else begin
      if (pass_end && out_last) begin
        slot_busy[out_slot] <= 1'b0;
      end
      if (start_new) begin
        slot_busy[turn] <= 1'b1;
        slot_mask[turn] <= ready_mask;
        slot_start[turn] <= ready_start;
        slot_passes[turn] <= 2'd1;
        slot_iterations[turn] <= cfg_iterations;
        slot_modulation[turn] <= cfg_modulation;
        slot_noise_scale[turn] <= cfg_noise_scale;
        slot_var_limit[turn] <= cfg_var_limit;
        slot_floor_energy[turn] <= cfg_floor_energy;
        slot_floor_tap[turn] <= cfg_floor_tap;
        slot_init_tap[turn] <= cfg_init_tap;
      end else if (decide) begin
        slot_passes[pass_slot] <= slot_passes[pass_slot] + 2'd1;
      end
    end
  end

  // Set up the next pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_count <= '0;
      next_slot <= 1'b0;
      next_first <= 1'b0;
      next_index <= '0;
      next_last <= 1'b0;
      next_mask <= '0;
      next_source <= 1'b0;
      next_use_init <= '0;
    end else begin
      if (decide) begin
        lead_count <= 6'(LEAD - 1);
        next_slot <= pass_slot;
        next_first <= start_new;
        next_index <= pass_index;
        next_last <= (3'(pass_index) + 3'd1 >= 3'(pass_iterations));
        next_mask <= start_new ? ready_mask : slot_mask[pass_slot];
        next_source <= start_new ? !turn : pass_slot;
        // A first pass reads the channel state of the branches in the other
        // slot's mask and takes the initial taps for the rest. The mask is
        // written once, at that slot's decision; its only reader here is a
        // first pass, which is decided after it.
        next_use_init <= start_new ? ~slot_mask[!turn] : 4'b0000;
      end else if (lead_count != '0) begin
        lead_count <= lead_count - 6'd1;
      end
    end
  end

  // Take the pass into the stream
  assign stream_begin = (lead_count == 6'(STREAM_START));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_slot <= 1'b0;
      stream_first <= 1'b0;
      stream_mask <= '0;
      stream_index <= '0;
      stream_last <= 1'b0;
    end else if (lead_count == 6'(CONTEXT_LOAD)) begin
      stream_slot <= next_slot;
      stream_first <= next_first;
      stream_mask <= next_mask;
      stream_index <= next_index;
      stream_last <= next_last;
    end
  end

  // Step the symbols through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_symbol <= '0;
    end else begin
      if (stream_begin) begin
        stage_valid[0] <= 1'b1;
        stage_symbol[0] <= '0;
      end else begin
        stage_valid[0] <= stage_valid[0] & (stage_symbol[0] != 8'd255);
        stage_symbol[0] <= stage_symbol[0] + 8'd1;
      end
      for (int i = 1; i < STAGES; i++) begin
        stage_valid[i] <= stage_valid[i-1];
        stage_symbol[i] <= stage_symbol[i-1];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < STAGES; i++) begin
      stage_sub_first[i] = stage_valid[i] & (stage_symbol[i] % 8'd32 == 8'd0);
      stage_sub_last[i] = stage_valid[i] & (stage_symbol[i] % 8'd32 == 8'd31);
    end
  end

  // Address the soft symbols three cycles ahead of the samples, so each
  // branch can register its own copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_rd_csb <= 1'b1;
      soft_rd_addr <= '0;
    end else begin
      if (stream_begin) begin
        soft_rd_csb <= stream_first;
        soft_rd_addr <= {stream_slot, 8'd0};
      end else begin
        soft_rd_csb <= !(stage_valid[AT_SOFT] & (stage_symbol[AT_SOFT] != 8'd255) & !stream_first);
        soft_rd_addr <= {stream_slot, stage_symbol[AT_SOFT] + 8'd1};
      end
    end
  end

  // Register the start addresses of the streaming slot. This adds no cycle,
  // because the stream takes its slot three edges before its first read and
  // a slot's start changes only while the slot is free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_start <= '0;
    end else begin
      stream_start <= slot_start[stream_slot];
    end
  end

  // Address the block buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_rd_en <= '0;
      ring_rd_addr <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        ring_rd_en[b] <= stage_valid[AT_PRE_RING] & stream_mask[b];
        ring_rd_addr[b] <= stream_start[b] + {2'b00, stage_symbol[AT_PRE_RING]};
      end
    end
  end

  // Mark a slot from the start of a later pass until its last soft read. The
  // mark starts with the pass and not at the decision, because the decoder
  // may deliver the last words of the previous stream until the start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_soft_reading <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (stage_valid[AT_PRE_RING] && stage_symbol[AT_PRE_RING] == 8'd0 && !stream_first && stream_slot == 1'(x)) begin
          slot_soft_reading[x] <= 1'b1;
        end else if (stage_valid[AT_PRE_RING] && stage_symbol[AT_PRE_RING] == 8'd255 && stream_slot == 1'(x)) begin
          slot_soft_reading[x] <= 1'b0;
        end
      end
    end
  end

  // Register the soft symbol and delay its variance to the correlation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_pending <= '0;
      soft_newest <= '0;
      soft_newest_pair <= '0;
      soft_variance <= '0;
      history_variance <= '0;
      symbol_used <= 1'b0;
    end else begin
      soft_pending <= {soft_pending[0], !soft_rd_csb};
      soft_newest <= soft_pending[1] ? soft_word : '0;
      soft_newest_pair <= soft_pending[1] ? soft_pair : '0;
      soft_variance <= soft_newest[31:24];
      history_variance <= soft_variance;
      symbol_used <= history_variance <= slot_var_limit[stream_slot];
    end
  end

  // Capture the read data straight from the macro
  always_ff @(posedge clk) begin
    soft_word <= soft_rd_data;
  end

  // Form I + Q and I - Q once for the three-product complex multiplies
  assign soft_pair[12:0] = 13'($signed(soft_word[11:0])) + 13'($signed(soft_word[23:12]));
  assign soft_pair[25:13] = 13'($signed(soft_word[11:0])) - 13'($signed(soft_word[23:12]));

  assign soft_symbol = {soft_newest_pair, soft_newest[23:0]};

  // Start the tap reads of a sub-block
  always_comb begin
    read_trigger = 1'b0;
    read_trigger_sub_block = '0;
    if (lead_count == 6'(READ_TRIGGER)) begin
      read_trigger = 1'b1;
    end else if (stage_sub_first[AT_READ_NEXT] && stage_symbol[AT_READ_NEXT][7:5] != 3'd7) begin
      read_trigger = 1'b1;
      read_trigger_sub_block = stage_symbol[AT_READ_NEXT][7:5] + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_sub_block <= '0;
      read_branch <= '0;
      read_tap <= '0;
    end else if (read_trigger) begin
      read_active <= 1'b1;
      read_sub_block <= read_trigger_sub_block;
      read_branch <= '0;
      read_tap <= '0;
    end else if (read_active) begin
      if (read_tap == 2'(TAPS - 1)) begin
        read_tap <= '0;
        read_branch <= read_branch + 2'd1;
        if (read_branch == 2'd3) begin
          read_active <= 1'b0;
        end
      end else begin
        read_tap <= read_tap + 2'd1;
      end
    end
  end

  // Read the channel state, skipping branches that take the initial taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_rd_csb <= 1'b1;
      cs_rd_addr <= '0;
      read_valid <= '0;
      read_branch_pipe <= '0;
      read_tap_pipe <= '0;
      read_last_pipe <= '0;
    end else begin
      cs_rd_csb <= !(read_active & next_mask[read_branch] & !next_use_init[read_branch]);
      cs_rd_addr <= {next_source, read_branch, read_sub_block, read_tap};
      read_valid <= {read_valid[1:0], read_active};
      read_branch_pipe <= {read_branch_pipe[1:0], read_branch};
      read_tap_pipe <= {read_tap_pipe[1:0], read_tap};
      read_last_pipe <= {read_last_pipe[1:0], (read_branch == 2'd3) & (read_tap == 2'(TAPS - 1))};
    end
  end

  always_ff @(posedge clk) begin
    state_word <= cs_rd_data;
  end

  // Hand each tap to its branch, or the initial tap of the slot
  assign next_init_tap = slot_init_tap[next_slot];

  always_comb begin
    tap_load = '0;
    tap_load[read_branch_pipe[2]] = read_valid[2];
    tap_load_index = read_tap_pipe[2];
    if (next_use_init[read_branch_pipe[2]]) begin
      tap_load_value = next_init_tap[read_tap_pipe[2]];
    end else begin
      tap_load_value = state_word;
    end
  end

  assign gain_clear = read_trigger;
  assign gain_tap_load = read_valid[2] & (read_tap_pipe[2] == 2'd0);
  assign gain_tap_in_mask = next_mask[read_branch_pipe[2]];
  assign gain_finish = read_valid[2] & read_last_pipe[2];

  // Switch taps and gains as the first symbol of a sub-block passes
  assign tap_switch = stage_sub_first[AT_RING];
  assign weight_switch = stage_sub_first[AT_WEIGHT];
  assign gain_switch = stage_sub_first[AT_GAIN];

  // Correlate and hold per sub-block
  assign accumulate = stage_valid[AT_CORRELATE] & symbol_used;
  assign hold = stage_sub_last[AT_CORRELATE];
  assign capture = stage_sub_last[AT_RING] & stream_first;

  // Keep the sub-block context for the estimator writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      write_sub_block <= '0;
      write_fit <= 1'b0;
      write_mask <= '0;
    end else if (stage_sub_last[AT_RING]) begin
      write_slot <= stream_slot;
      write_sub_block <= stage_symbol[AT_RING][7:5];
      write_fit <= !stream_first;
      write_mask <= stream_mask;
    end
  end

  assign floor_tap = slot_floor_tap[write_slot];
  assign floor_energy = slot_floor_energy[write_slot];

  // Count the estimator steps after each hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_active <= 1'b0;
      post_count <= '0;
    end else if (hold) begin
      post_active <= 1'b1;
      post_count <= '0;
    end else if (post_active) begin
      post_count <= post_count + 5'd1;
      if (post_count == 5'(WRITE_START - 1)) begin
        post_active <= 1'b0;
      end
    end
  end

  assign norm_step = post_active & write_fit & (post_count >= 5'(NORM_FIRST)) & (post_count < 5'(NORM_FIRST + NORM_STEPS));
  assign norm_index = 3'(post_count - 5'(NORM_FIRST));
  assign tap_check = post_active & write_fit & (post_count == 5'(TAP_CHECK));

  // Write the taps of every branch in the mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_branch <= '0;
      write_tap <= '0;
    end else if (post_active && post_count == 5'(WRITE_START - 1)) begin
      write_active <= 1'b1;
      write_branch <= '0;
      write_tap <= '0;
    end else if (write_active) begin
      if (write_tap == 2'(TAPS - 1)) begin
        write_tap <= '0;
        write_branch <= write_branch + 2'd1;
        if (write_branch == 2'd3) begin
          write_active <= 1'b0;
        end
      end else begin
        write_tap <= write_tap + 2'd1;
      end
    end
  end

  assign write_reject = write_fit & (energy_reject | tap_reject[write_branch]);
  assign write_init_tap = slot_init_tap[write_slot];
  assign write_result_tap = result_tap[write_branch];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_wr_csb <= 1'b1;
      cs_wr_web <= 1'b1;
      cs_wr_addr <= '0;
      cs_wr_data <= '0;
    end else begin
      cs_wr_csb <= !(write_active & write_mask[write_branch]);
      cs_wr_web <= !write_active;
      cs_wr_addr <= {write_slot, write_branch, write_sub_block, write_tap};
      if (write_active && write_mask[write_branch]) begin
        cs_wr_data <= write_reject ? write_init_tap[write_tap] : write_result_tap[write_tap];
      end
    end
  end

  // Take the pass into the output stages with its first symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_slot <= 1'b0;
      out_mask <= '0;
      out_index <= '0;
      out_last <= 1'b0;
      out_modulation <= 1'b0;
      out_noise_scale <= '0;
    end else if (stage_valid[AT_CORRELATE] && stage_symbol[AT_CORRELATE] == 8'd0) begin
      out_slot <= stream_slot;
      out_mask <= stream_mask;
      out_index <= stream_index;
      out_last <= stream_last;
      out_modulation <= slot_modulation[stream_slot];
      out_noise_scale <= slot_noise_scale[stream_slot];
    end
  end

  assign combine_mask = out_mask;
  assign demap_modulation = out_modulation;
  assign demap_noise_scale = out_noise_scale;
  assign demap_valid = stage_valid[AT_BYTES];
  assign pass_end = stage_valid[AT_BYTES] & (stage_symbol[AT_BYTES] == 8'd255);

  // Frame the LLR words (edge 8)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_first <= 1'b0;
      llr_block <= 1'b0;
      llr_pass <= '0;
      llr_last_pass <= 1'b0;
      event_pass_done <= 1'b0;
      event_block_done <= 1'b0;
    end else begin
      llr_valid <= stage_valid[AT_BYTES];
      llr_first <= stage_valid[AT_BYTES] & (stage_symbol[AT_BYTES] == 8'd0);
      llr_block <= stage_valid[AT_BYTES] & out_slot;
      llr_pass <= stage_valid[AT_BYTES] ? out_index : 2'd0;
      llr_last_pass <= stage_valid[AT_BYTES] & out_last;
      event_pass_done <= pass_end;
      event_block_done <= pass_end & out_last;
    end
  end

  // Enable a branch clock from its pass decision to its last estimator step
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      branch_enable[b] = ((lead_count != '0) | read_active | (read_valid != '0)) & next_mask[b];
      branch_enable[b] = branch_enable[b] | ((stage_valid[AT_CORRELATE:0] != '0) & stream_mask[b]);
      branch_enable[b] = branch_enable[b] | (post_active & write_mask[b]);
    end
  end

endmodule
