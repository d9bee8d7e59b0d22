// Pinite-TEQ testbench

module pinite_teq_tb;

  // Script operations, as written by model/generate_vectors.py
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_READ_SAVE = 3;
  localparam int OP_READ_SAME = 4;
  localparam int OP_PRINT = 5;
  localparam int OP_ASSERT = 6;
  localparam int OP_RELEASE = 7;
  localparam int OP_DELAY = 8;
  localparam int OP_APR_LONE = 9;
  localparam int OP_SYNC = 10;
  localparam int OP_CHECK_APR = 11;
  localparam int OP_COUNT_READ = 12;
  localparam int OP_LANE_CHECK = 13;
  localparam int OP_BLOCK_PERIOD = 14;
  localparam int OP_FLOOD_CLEAR = 15;
  localparam int OP_WAIT_CLEAR = 16;
  localparam int OP_WINDOW = 17;
  localparam int OP_NOTE = 18;
  localparam int OP_LANE_BURST = 19;
  localparam int OP_CORE_CLOCK = 20;
  localparam int OP_LANE_EXPECT = 21;
  localparam int OP_ACK_RESET = 22;

  localparam logic [31:0] AFTER_DRAIN = 32'hFFFF_FFFF;
  localparam int SCRIPT_WORDS = 8192;
  localparam int PASS_WORDS = 1 << 17;
  localparam int LANE_ENTRIES = 1 << 15;
  localparam int MAX_RECORDS = 512;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic reg_clk = 1'b0;
  logic [3:0] lane_clk = 4'b0;
  logic core_rst_n = 1'b0;
  logic [3:0] lane_rst_n = 4'b0;
  logic reg_rst_n = 1'b0;

  // Lane inputs
  logic [3:0] lane_valid = 4'b0;
  logic [3:0] lane_marker = 4'b0;
  logic [19:0] lane_data [4];

  // Decoder links
  logic llr_valid;
  logic llr_first;
  logic llr_block;
  logic [1:0] llr_pass;
  logic llr_last_pass;
  logic [31:0] llr_data;
  logic apr_valid = 1'b0;
  logic apr_first = 1'b0;
  logic apr_block = 1'b0;
  logic [31:0] apr_data = 32'b0;

  // Register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = 8'b0;
  logic [31:0] reg_wdata = 32'b0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Test
  logic test_mode = 1'b0;
  logic [15:0] scan_out;

  initial begin
    for (int b = 0; b < 4; b++) lane_data[b] = 20'b0;
  end

  pinite_teq dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .lane0_clk(lane_clk[0]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane0_valid(lane_valid[0]),
    .lane0_data(lane_data[0]),
    .lane0_marker(lane_marker[0]),
    .lane1_clk(lane_clk[1]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane1_valid(lane_valid[1]),
    .lane1_data(lane_data[1]),
    .lane1_marker(lane_marker[1]),
    .lane2_clk(lane_clk[2]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane2_valid(lane_valid[2]),
    .lane2_data(lane_data[2]),
    .lane2_marker(lane_marker[2]),
    .lane3_clk(lane_clk[3]),
    .lane3_rst_n(lane_rst_n[3]),
    .lane3_valid(lane_valid[3]),
    .lane3_data(lane_data[3]),
    .lane3_marker(lane_marker[3]),
    .llr_valid(llr_valid),
    .llr_first(llr_first),
    .llr_block(llr_block),
    .llr_pass(llr_pass),
    .llr_last_pass(llr_last_pass),
    .llr_data(llr_data),
    .apr_valid(apr_valid),
    .apr_first(apr_first),
    .apr_block(apr_block),
    .apr_data(apr_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  // Vectors
  logic [31:0] script [SCRIPT_WORDS];
  logic [31:0] pass_mem [PASS_WORDS];
  logic [95:0] lane_mem [LANE_ENTRIES];
  string test_name;
  int errors = 0;
  int shown = 0;
  bit dump_words = 0;

  // Run settings from the script header
  real core_ps;
  real lane_ps;
  real reg_ps;
  real lane_phase_ps [4];
  int lane_entries;
  int record_count;
  int action_count;
  int watchdog_us;
  int drain_cycles;
  int run_flags;
  real lane_start_ps;
  real release_ps;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps [%s] %s", $time, test_name, message);
  endtask

  // LLR mismatches are shown for the first 40 only
  task automatic fail_word(input string message);
    errors++;
    if (shown < 40) begin
      $display("ERROR %0t ps [%s] %s", $time, test_name, message);
      shown++;
    end
  endtask

  function automatic string register_name(input logic [7:0] address);
    case (address)
      8'h00: return "ID";
      8'h01: return "PARAMS";
      8'h02: return "MODE";
      8'h03: return "BRANCH_ENABLE";
      8'h04: return "NOISE_SCALE";
      8'h05: return "VAR_LIMIT";
      8'h06: return "FIT_FLOOR";
      8'h10: return "STATUS";
      8'h20: return "BLOCKS_DONE";
      8'h21: return "PASSES_DONE";
      8'h22: return "DESKEW_ERRORS";
      8'h23: return "FRAMING_ERRORS";
      8'h24: return "RING_OVERFLOWS";
      8'h25: return "APR_ERRORS";
      8'h26: return "FALLBACK_PASSES";
      8'h27: return "WAIT_CYCLES";
      8'h28: return "BLOCK_PERIOD";
      8'h29: return "RING_MIN_SPARE";
      8'h30: return "LANE_0";
      8'h31: return "LANE_1";
      8'h32: return "LANE_2";
      8'h33: return "LANE_3";
      default: return $sformatf("reg 0x%02h", address);
    endcase
  endfunction

  // Load the run
  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "qpsk";
    dump_words = $test$plusargs("dump");
    for (int i = 0; i < SCRIPT_WORDS; i++) script[i] = 32'b0;
    $readmemh({"tests/cases/", test_name, "_script.hex"}, script);
    $readmemh({"tests/cases/", test_name, "_passes.hex"}, pass_mem);
    $readmemh({"tests/cases/", test_name, "_lanes.hex"}, lane_mem);
    if (script[0] !== 32'h5054_5331) begin
      $display("BENCH FAIL no script for test %s", test_name);
      $finish;
    end
    core_ps = real'(script[1]);
    lane_ps = real'(script[2]);
    reg_ps = real'(script[3]);
    for (int b = 0; b < 4; b++) lane_phase_ps[b] = real'(script[4 + b]);
    lane_entries = script[8];
    record_count = script[9];
    action_count = script[10];
    watchdog_us = script[11];
    drain_cycles = script[12];
    run_flags = script[13];
    lane_start_ps = real'(script[14]);
    release_ps = real'(script[15]);
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns * 1000.0 < core_ps * 0.99 || period_ns * 1000.0 > core_ps * 1.01)
        $display("NOTE +period_ns=%f differs from the run's core period, which stays at %0.0f ps", period_ns, core_ps);
    end
    $display("RUN %s: core %0.0f ps, lanes %0.0f ps, register port %0.0f ps, %0d lane words, %0d passes, %0d actions",
             test_name, core_ps, lane_ps, reg_ps, lane_entries, record_count, action_count);
  end

  // Clock generators on absolute times, so periods in ps do not drift
  // Hold clk_core low while stopped; it stops at a falling edge and restarts
  // at a rising edge of the same schedule, so no pulse is shortened.
  bit core_clock_stopped = 0;
  bit core_level = 0;

  initial begin
    realtime next;
    #1;
    next = 1.0 + core_ps / 2000.0;
    forever begin
      #(next - $realtime);
      core_level = ~core_level;
      if (!core_level) clk_core = 1'b0;
      else if (!core_clock_stopped) clk_core = 1'b1;
      next = next + core_ps / 2000.0;
    end
  end

  initial begin
    realtime next;
    #1;
    next = 1.0 + reg_ps / 2000.0;
    forever begin
      #(next - $realtime);
      reg_clk = ~reg_clk;
      next = next + reg_ps / 2000.0;
    end
  end

  // The lane clocks run from the start, so each lane's reset synchronizer is
  // released before its first word; word 0 is sampled at the edge at the lane
  // start time plus the lane's phase.
  // A burst replaces a lane's words with non-marker words at its own period
  bit capture_active = 0;
  int burst_left [4] = '{0, 0, 0, 0};
  real burst_ps [4];
  int burst_sent [4] = '{0, 0, 0, 0};

  for (genvar g = 0; g < 4; g++) begin : lanes
    int index = 0;
    realtime lane_next;
    int lead_edges;
    real half_ps;

    initial begin
      #1;
      lead_edges = int'($floor((lane_start_ps + lane_phase_ps[g]) / lane_ps)) - 1;
      index = -lead_edges;
      lane_next = (lane_start_ps + lane_phase_ps[g] - real'(lead_edges) * lane_ps) / 1000.0;
      drive_word(index);
      forever begin
        half_ps = (burst_left[g] > 0) ? burst_ps[g] / 2.0 : lane_ps / 2.0;
        #(lane_next - $realtime);
        lane_clk[g] = 1'b1;
        lane_next = lane_next + half_ps / 1000.0;
        #(lane_next - $realtime);
        lane_clk[g] = 1'b0;
        lane_next = lane_next + half_ps / 1000.0;
      end
    end

    task automatic drive_word(input int position);
      logic [23:0] word;
      if (capture_active) return;
      word = (position >= 0 && position < lane_entries) ? lane_mem[position][g * 24 +: 24] : 24'b0;
      if (burst_left[g] > 0) begin
        word = {2'b00, 1'b1, 1'b0, 20'(32'h5A000 + burst_sent[g])};
        burst_left[g]--;
        burst_sent[g]++;
      end
      lane_valid[g] <= word[21];
      lane_marker[g] <= word[20] & word[21];
      lane_data[g] <= word[21] ? word[19:0] : 20'b0;
    endtask

    always @(posedge lane_clk[g]) begin
      index <= index + 1;
      drive_word(index + 1);
    end
  end

  int lane0_index;
  assign lane0_index = lanes[0].index;

  // Core cycle count and core reset tracking
  longint cycle = 0;
  int core_released = 0;
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    core_released <= core_rst_n ? core_released + 1 : 0;
  end

  // Expected passes
  int record_base [MAX_RECORDS];
  int record_segment [MAX_RECORDS];
  longint record_first [MAX_RECORDS];
  longint record_done [MAX_RECORDS];
  int records_started = 0;
  int records_done = 0;
  int current = 0;
  int segment = 0;
  int segment_first_record = 0;
  bit window_open = 0;

  initial begin
    int address;
    #2;
    address = 0;
    for (int r = 0; r < record_count && r < MAX_RECORDS; r++) begin
      record_base[r] = address;
      record_segment[r] = pass_mem[address][11:6];
      address += 2 + 256 + (pass_mem[address][3] ? 0 : 256);
      record_first[r] = -1;
      record_done[r] = -1;
    end
  end

  function automatic int header_slot(input int r);
    return pass_mem[record_base[r]][0];
  endfunction

  function automatic int header_pass(input int r);
    return pass_mem[record_base[r]][2:1];
  endfunction

  function automatic int header_last(input int r);
    return pass_mem[record_base[r]][3];
  endfunction

  function automatic int header_block(input int r);
    return pass_mem[record_base[r]][27:12];
  endfunction

  function automatic int record_flags(input int r);
    return pass_mem[record_base[r] + 1];
  endfunction

  // A priori stream state
  bit apr_busy = 0;
  int apr_record = 0;
  int apr_index = 0;
  int apr_start_pending = -1;
  int lone_requests = 0;
  int lone_counted = 0;
  int lone_in_reset = 0;

  // Pass counters seen at the outputs since the last core reset
  int passes_first_seen = 0;
  int passes_completed = 0;
  int blocks_first_seen = 0;
  int blocks_completed = 0;
  longint last_completion = -1000;
  longint last_block_completion = -1000;
  longint first_pass_cycle [2];
  int first_pass_count = 0;

  // A priori driver, one cycle after the last LLR of the pass
  bit direct_word = 0;

  task automatic drive_apriori();
    int base;
    if (direct_word) begin
      direct_word = 0;
      if (core_released >= 2) lone_counted++;
      else lone_in_reset++;
    end
    apr_valid <= 1'b0;
    apr_first <= 1'b0;
    if (!core_rst_n) return;
    if (apr_start_pending >= 0 && !apr_busy) begin
      apr_busy = 1;
      apr_record = apr_start_pending;
      apr_index = 0;
      apr_start_pending = -1;
    end
    if (apr_busy) begin
      base = record_base[apr_record] + 2 + 256;
      apr_valid <= 1'b1;
      apr_first <= (apr_index == 0);
      apr_block <= header_slot(apr_record);
      apr_data <= pass_mem[base + apr_index];
      apr_index++;
      if (apr_index == 256) apr_busy = 0;
    end else if (lone_requests > 0) begin
      // a word without apr_first after a complete stream is dropped and counted
      apr_valid <= 1'b1;
      apr_first <= 1'b0;
      apr_data <= 32'h1234_5678;
      lone_requests--;
      if (core_released >= 1) lone_counted++;
      else lone_in_reset++;
    end
  endtask

  // Present one word now, so that the first edge after a reset ends samples it
  task automatic present_direct();
    apr_valid = 1'b1;
    apr_first = 1'b0;
    apr_data = 32'h0BAD_F00D;
    direct_word = 1;
  endtask

  // LLR checker
  bit in_pass = 0;
  int word_index = 0;
  int pass_errors = 0;
  bit core_in_reset = 1;
  int idle_errors = 0;

  // Every llr_* output is 0 while no pass runs, in a core reset too
  task automatic check_idle_outputs(input string where);
    if (llr_first === 1'b0 && llr_block === 1'b0 && llr_pass === 2'd0 && llr_last_pass === 1'b0 &&
        llr_data === 32'b0)
      return;
    errors++;
    if (idle_errors < 10)
      $display("ERROR %0t ps [%s] llr_valid low %s with llr_first %b llr_block %b llr_pass %0d llr_last_pass %b llr_data %08h",
               $time, test_name, where, llr_first, llr_block, llr_pass, llr_last_pass, llr_data);
    idle_errors++;
  endtask

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        if (in_pass) $display("PROGRESS %0t ps core reset cuts pass at symbol %0d", $time, word_index);
        in_pass = 0;
        apr_busy = 0;
        apr_start_pending = -1;
        for (int r = 0; r < record_count; r++) begin
          if (record_segment[r] == segment && (record_flags(r) & 1) && record_done[r] < 0)
            fail($sformatf("pass record %0d (block %0d pass %0d) was due before the core reset and never completed",
                           r, header_block(r), header_pass(r)));
        end
        segment++;
        while (current < record_count && record_segment[current] < segment) current++;
        segment_first_record = current;
        passes_first_seen = 0;
        passes_completed = 0;
        blocks_first_seen = 0;
        blocks_completed = 0;
        first_pass_count = 0;
        lone_counted = 0;
      end
      if (llr_valid === 1'b1 && core_released == 0 && cycle > 0)
        fail("llr_valid high during the core reset");
      else if (cycle > 0)
        check_idle_outputs("in the core reset");
    end else begin
      core_in_reset = 0;
      check_llr();
    end
    drive_apriori();
  end

  task automatic check_llr();
    logic [31:0] expected;
    int base;
    if (llr_valid !== 1'b1) begin
      if (in_pass) begin
        fail($sformatf("pass of block %0d ends after %0d words", header_block(current), word_index));
        in_pass = 0;
        current++;
      end
      check_idle_outputs("between passes");
      return;
    end
    if (llr_first === 1'b1) begin
      if (in_pass) begin
        fail($sformatf("llr_first inside a pass at word %0d", word_index));
        current++;
      end
      if (current >= record_count || record_segment[current] != segment) begin
        fail($sformatf("unexpected pass: slot %0d pass %0d last %0d", llr_block, llr_pass, llr_last_pass));
        in_pass = 0;
        return;
      end
      in_pass = 1;
      word_index = 0;
      pass_errors = 0;
      record_first[current] = cycle;
      records_started = current + 1;
      passes_first_seen++;
      if (llr_last_pass === 1'b1) blocks_first_seen++;
      if (llr_pass === 2'd0) begin
        first_pass_cycle[0] = first_pass_cycle[1];
        first_pass_cycle[1] = cycle;
        first_pass_count++;
      end
      if (llr_block !== header_slot(current) || llr_pass !== header_pass(current) ||
          llr_last_pass !== header_last(current))
        fail($sformatf("record %0d block %0d: expected slot %0d pass %0d last %0d, got slot %0d pass %0d last %0d",
                       current, header_block(current), header_slot(current), header_pass(current),
                       header_last(current), llr_block, llr_pass, llr_last_pass));
    end else if (!in_pass) begin
      fail("llr_valid without llr_first");
      return;
    end
    base = record_base[current];
    expected = pass_mem[base + 2 + word_index];
    if (dump_words) $display("WORD %0d %0d %08h %08h", current, word_index, llr_data, expected);
    // Flag 3 marks a pass over samples that the ring no longer holds, whose
    // words are not predicted
    if (llr_data !== expected && !(record_flags(current) & 8)) begin
      pass_errors++;
      fail_word($sformatf("record %0d block %0d pass %0d symbol %0d: expected %08h, got %08h",
                     current, header_block(current), header_pass(current), word_index, expected, llr_data));
    end
    if (llr_block !== header_slot(current) || llr_pass !== header_pass(current) ||
        llr_last_pass !== header_last(current)) begin
      if (word_index != 0) fail($sformatf("qualifiers change inside a pass at symbol %0d", word_index));
    end
    word_index++;
    if (word_index == 256) begin
      in_pass = 0;
      record_done[current] = cycle;
      passes_completed++;
      last_completion = cycle;
      if (header_last(current)) begin
        blocks_completed++;
        last_block_completion = cycle;
      end
      $display("PROGRESS %0t ps pass %0d: block %0d pass %0d slot %0d%s, %0d mismatches", $time, current,
               header_block(current), header_pass(current), header_slot(current),
               header_last(current) ? " last" : "", pass_errors);
      if (!header_last(current)) begin
        if (apr_busy || apr_start_pending >= 0) fail("a priori stream still busy when the next is due");
        apr_start_pending = current;
      end
      current++;
    end
  endtask

  // Register port host
  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    int kind;
    logic [31:0] expect_value;
    logic [31:0] mask;
  } request_t;

  localparam int KIND_NONE = 0;
  localparam int KIND_CHECK = 1;
  localparam int KIND_SAVE = 2;
  localparam int KIND_SAME = 3;
  localparam int KIND_PRINT = 4;
  localparam int KIND_COUNT = 5;
  localparam int KIND_LANE = 6;
  localparam int KIND_APR = 7;
  localparam int KIND_PERIOD = 8;
  localparam int KIND_FLOOD = 9;
  localparam int KIND_LANE_EXPECT = 10;
  localparam int KIND_LANE_FILLED = 11;

  request_t queue [$];
  logic [31:0] saved [16];
  bit host_busy = 0;
  longint request_cycle;
  longint ack_cycle;
  logic [31:0] last_read;
  int flood_start = 0;
  int flood_length = 0;
  int lane_high_water_max = 0;
  int lane_overflow_total = 0;

  task automatic enqueue(input bit write, input logic [7:0] address, input logic [31:0] data, input int kind,
                         input logic [31:0] expect_value, input logic [31:0] mask);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.kind = kind;
    request.expect_value = expect_value;
    request.mask = mask;
    queue.push_back(request);
  endtask

  initial begin
    request_t request;
    bit aborted;
    forever begin
      while (queue.size() == 0) @(posedge reg_clk or posedge clk_core);
      host_busy = 1;
      request = queue.pop_front();
      #0.1;
      while (!reg_rst_n) @(posedge reg_clk);
      reg_write = request.write;
      reg_addr = request.address;
      reg_wdata = request.data;
      reg_req = 1'b1;
      request_cycle = cycle;
      aborted = 0;
      do begin
        @(posedge reg_clk);
        if (!reg_rst_n) aborted = 1;
      end while (reg_ack !== 1'b1 && !aborted);
      ack_cycle = cycle;
      last_read = reg_rdata;
      if (!aborted && request.write && reg_rdata !== 32'b0)
        fail($sformatf("reg_rdata %08h during the acknowledge of a write to %s", reg_rdata,
                       register_name(request.address)));
      // Change the access lines together with the request drop, which the
      // handshake allows once reg_ack is high
      #0.1;
      reg_req = 1'b0;
      reg_write = ~request.write;
      reg_addr = ~request.address;
      reg_wdata = ~request.data;
      if (!aborted) begin
        do @(posedge reg_clk); while (reg_ack === 1'b1 && reg_rst_n);
        finish_request(request);
      end else begin
        $display("PROGRESS %0t ps register reset drops the access to %s", $time, register_name(request.address));
      end
      host_busy = 0;
    end
  end

  task automatic finish_request(input request_t request);
    logic [31:0] value;
    value = last_read;
    case (request.kind)
      KIND_CHECK: begin
        if ((value & request.mask) !== (request.expect_value & request.mask))
          fail($sformatf("%s reads %08h, expected %08h (mask %08h)", register_name(request.address), value,
                         request.expect_value, request.mask));
        else
          $display("PROGRESS %0t ps %s = %08h as expected", $time, register_name(request.address), value);
      end
      KIND_SAVE: saved[request.mask[3:0]] = value;
      KIND_SAME: begin
        if (value !== saved[request.mask[3:0]])
          fail($sformatf("%s changed from %0d to %0d inside the window", register_name(request.address),
                         saved[request.mask[3:0]], value));
        else
          $display("PROGRESS %0t ps %s stays at %0d over the window", $time, register_name(request.address), value);
      end
      KIND_PRINT: begin
        $display("%s %0d", register_name(request.address), value);
        if ((run_flags & 1) && request.address == 8'h29) $display("FIGURE ring_min_spare %0d", value[10:0]);
        if ((run_flags & 1) && request.address == 8'h28) $display("FIGURE block_period %0d", value[15:0]);
      end
      KIND_COUNT: check_count(request.address, value);
      KIND_LANE: begin
        $display("LANE_%0d overflows %0d high-water %0d", request.address - 8'h30, value[7:0], value[11:8]);
        if (value[7:0] != 0) fail($sformatf("lane %0d elastic buffer overflowed %0d times", request.address - 8'h30,
                                            value[7:0]));
        if (value[11:8] > 5) fail($sformatf("lane %0d high-water fill %0d is above 5", request.address - 8'h30,
                                            value[11:8]));
        if (value[11:8] > lane_high_water_max) lane_high_water_max = value[11:8];
        lane_overflow_total += value[7:0];
      end
      KIND_APR: begin
        if (value[15:0] != lone_counted[15:0])
          fail($sformatf("APR_ERRORS reads %0d, expected %0d dropped words", value, lone_counted));
        else
          $display("PROGRESS %0t ps APR_ERRORS = %0d as expected (%0d lone words in reset)", $time, value,
                   lone_in_reset);
      end
      KIND_PERIOD: begin
        if (first_pass_count >= 2 && first_pass_cycle[1] - first_pass_cycle[0] < 65536) begin
          if (value[15:0] != first_pass_cycle[1] - first_pass_cycle[0])
            fail($sformatf("BLOCK_PERIOD reads %0d, first passes were %0d cycles apart", value[15:0],
                           first_pass_cycle[1] - first_pass_cycle[0]));
          else
            $display("BLOCK_PERIOD %0d cycles, as measured at llr_first", value[15:0]);
        end else begin
          $display("BLOCK_PERIOD %0d cycles (fewer than two first passes seen since the core reset)", value[15:0]);
        end
      end
      KIND_FLOOD: check_flood(value);
      KIND_LANE_EXPECT: begin
        $display("LANE_%0d overflows %0d high-water %0d", request.address - 8'h30, value[7:0], value[11:8]);
        if (value[7:0] < request.expect_value[7:0])
          fail($sformatf("lane %0d shows %0d elastic-buffer overflows, expected at least %0d",
                         request.address - 8'h30, value[7:0], request.expect_value[7:0]));
        if (request.mask[4] && value[11:8] != request.mask[3:0])
          fail($sformatf("lane %0d high-water fill %0d, expected %0d", request.address - 8'h30, value[11:8],
                         request.mask[3:0]));
        if (value[11:8] > 8)
          fail($sformatf("lane %0d high-water fill %0d is above the 8 entries", request.address - 8'h30,
                         value[11:8]));
      end
      KIND_LANE_FILLED: begin
        if (value[7:0] != 0 || value[11:8] == 0)
          fail($sformatf("LANE_%0d reads %03h in capture, expected a fill and no overflow", request.address - 8'h30,
                         value[11:0]));
        else
          $display("PROGRESS %0t ps LANE_%0d high-water %0d in capture", $time, request.address - 8'h30, value[11:8]);
      end
      default: ;
    endcase
  endtask

  // A counter read while it counts must lie between the passes finished before
  // the request and the passes started by the acknowledge.
  task automatic check_count(input logic [7:0] address, input logic [31:0] value);
    int low;
    int high;
    if (address == 8'h21) begin
      low = passes_completed - ((last_completion > request_cycle - 16) ? 1 : 0);
      high = passes_first_seen + 1;
    end else begin
      low = blocks_completed - ((last_block_completion > request_cycle - 16) ? 1 : 0);
      high = blocks_first_seen + 1;
    end
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s reads %0d while counting, expected %0d to %0d", register_name(address), value, low, high));
    else
      $display("PROGRESS %0t ps %s = %0d while counting (%0d to %0d)", $time, register_name(address), value, low,
               high);
  endtask

  // Words of a flood that come after the clearing write are counted again
  longint clear_request_cycle;
  longint clear_ack_cycle;

  task automatic check_flood(input logic [31:0] value);
    longint low;
    longint high;
    low = flood_start + flood_length - 1 - clear_ack_cycle;
    high = flood_start + flood_length - 1 - clear_request_cycle;
    low = low - 2;
    high = high + 2;
    if (low < 0) low = 0;
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("APR_ERRORS reads %0d after a clearing write inside a flood, expected %0d to %0d", value, low,
                     high));
    else
      $display("PROGRESS %0t ps APR_ERRORS = %0d after the clearing write (%0d to %0d)", $time, value, low, high);
    lone_counted = value;
  endtask

  // Register monitors
  always @(posedge reg_clk) begin
    if (!reg_rst_n && reg_ack === 1'b1) fail("reg_ack high while reg_rst_n is low");
  end

  always @(posedge reg_ack) begin
    if (core_rst_n === 1'b0)
      fail($sformatf("reg_ack rises while core_rst_n is low, reg_rdata %08h", reg_rdata));
  end

  always @(negedge reg_rst_n) begin
    #1;
    if (reg_ack === 1'b1) fail("reg_ack stays high after reg_rst_n asserts");
  end

  // Check the four-phase handshake on both sides at every reg_clk edge
  logic request_seen = 0;
  logic acknowledge_seen = 0;
  logic write_seen = 0;
  logic [7:0] address_seen = 0;
  logic [31:0] data_seen = 0;
  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      assert (!(reg_req && !request_seen && acknowledge_seen))
        else $error("host raises reg_req while reg_ack is still high");
      assert (!(request_seen && reg_req && !acknowledge_seen &&
                (reg_write !== write_seen || reg_addr !== address_seen || reg_wdata !== data_seen)))
        else $error("host changes the access lines before reg_ack rises");
      assert (!(reg_ack === 1'b1 && !acknowledge_seen && !request_seen))
        else $error("reg_ack rises without a request");
      assert (!(reg_ack === 1'b0 && acknowledge_seen && request_seen))
        else $error("reg_ack falls while reg_req is still high");
      assert (reg_ack === 1'b1 || reg_rdata === 32'b0)
        else $error("reg_rdata %08h while reg_ack is low", reg_rdata);
    end
    request_seen <= reg_req;
    acknowledge_seen <= (reg_ack === 1'b1);
    write_seen <= reg_write;
    address_seen <= reg_addr;
    data_seen <= reg_wdata;
  end

  // Resets
  task automatic set_resets(input int mask, input logic level);
    if (mask & 1) core_rst_n = level;
    for (int b = 0; b < 4; b++) if (mask & (2 << b)) lane_rst_n[b] = level;
    if (mask & 32) reg_rst_n = level;
  endtask

  // Script interpreter
  int throughput_window_start = -1;
  int throughput_window_end = -1;

  task automatic wait_trigger(input logic [31:0] trigger);
    if (trigger == AFTER_DRAIN) begin
      while (!(current >= record_count && !in_pass && !apr_busy && apr_start_pending < 0)) @(posedge clk_core);
      repeat (drain_cycles) @(posedge clk_core);
    end else if (trigger[31]) begin
      while (records_started <= int'(trigger[23:0])) @(posedge clk_core);
    end else begin
      while (lane0_index < int'(trigger)) @(posedge lane_clk[0]);
    end
  endtask

  bit drained_done = 0;

  initial begin
    int base;
    logic [31:0] trigger;
    int op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    bit after_drain_seen;
    #3;
    #(release_ps / 1000.0 - 3.0);
    set_resets(63, 1'b1);
    $display("PROGRESS %0t ps resets released", $time);
    after_drain_seen = 0;
    for (int i = 0; i < action_count; i++) begin
      base = 16 + 5 * i;
      trigger = script[base];
      op = script[base + 1];
      a = script[base + 2];
      b = script[base + 3];
      c = script[base + 4];
      if (trigger != 0 && !(trigger == AFTER_DRAIN && after_drain_seen)) wait_trigger(trigger);
      if (trigger == AFTER_DRAIN && !after_drain_seen) begin
        after_drain_seen = 1;
        $display("PROGRESS %0t ps all %0d passes seen, reading the registers", $time, record_count);
      end
      case (op)
        OP_WRITE: enqueue(1, b[7:0], c, KIND_NONE, 0, 0);
        OP_READ: enqueue(0, b[7:0], 0, KIND_CHECK, c, a);
        OP_READ_SAVE: enqueue(0, b[7:0], 0, KIND_SAVE, 0, c);
        OP_READ_SAME: enqueue(0, b[7:0], 0, KIND_SAME, 0, c);
        OP_PRINT: enqueue(0, b[7:0], 0, KIND_PRINT, 0, 0);
        OP_COUNT_READ: enqueue(0, b[7:0], 0, KIND_COUNT, 0, 0);
        OP_LANE_CHECK: enqueue(0, 8'h30 + a[7:0], 0, KIND_LANE, 0, 0);
        OP_CHECK_APR: enqueue(0, 8'h25, 0, KIND_APR, 0, 0);
        OP_BLOCK_PERIOD: enqueue(0, 8'h28, 0, KIND_PERIOD, 0, 0);
        OP_ASSERT: begin
          $display("PROGRESS %0t ps assert resets %02h at lane word %0d", $time, a[5:0], lane0_index);
          set_resets(a, 1'b0);
        end
        OP_RELEASE: begin
          set_resets(a, 1'b1);
          $display("PROGRESS %0t ps release resets %02h", $time, a[5:0]);
        end
        OP_DELAY: #(real'(c) / 1000.0);
        OP_APR_LONE: begin
          if (b == 0) lone_requests += a;
          else if (!apr_busy && apr_start_pending < 0 && lone_requests == 0) present_direct();
          else $display("PROGRESS %0t ps a priori stream in progress, its own word is the first after the reset", $time);
        end
        OP_SYNC: while (queue.size() != 0 || host_busy) @(posedge reg_clk);
        OP_FLOOD_CLEAR: run_flood(a, c);
        OP_WINDOW: begin
          if (a == 0) begin
            throughput_window_start = records_started - 1;
            enqueue(0, 8'h27, 0, KIND_SAVE, 0, 0);
            enqueue(0, 8'h26, 0, KIND_SAVE, 0, 1);
            $display("PROGRESS %0t ps backlogged window opens at pass %0d", $time, throughput_window_start);
          end else begin
            throughput_window_end = records_started - 1;
            enqueue(0, 8'h27, 0, KIND_SAME, 0, 0);
            enqueue(0, 8'h26, 0, KIND_SAME, 0, 1);
            $display("PROGRESS %0t ps backlogged window closes at pass %0d", $time, throughput_window_end);
          end
        end
        OP_NOTE: $display("PROGRESS %0t ps step %0d", $time, a);
        OP_LANE_BURST: begin
          burst_ps[a[1:0]] = real'(c);
          burst_sent[a[1:0]] = 0;
          burst_left[a[1:0]] = b;
          $display("PROGRESS %0t ps lane %0d sends %0d words at %0d ps", $time, a[1:0], b, c);
        end
        OP_CORE_CLOCK: begin
          if (a == 0) begin
            core_clock_stopped = 1;
            $display("PROGRESS %0t ps clk_core stops", $time);
          end else begin
            core_clock_stopped = 0;
            $display("PROGRESS %0t ps clk_core runs again", $time);
          end
        end
        OP_LANE_EXPECT: enqueue(0, 8'h30 + a[7:0], 0, KIND_LANE_EXPECT, b, c);
        OP_ACK_RESET: run_ack_reset(a, b[8], b[7:0], b[31:16], c);
        default: fail($sformatf("unknown script operation %0d", op));
      endcase
    end
    if (!after_drain_seen) wait_trigger(AFTER_DRAIN);
    while (queue.size() != 0 || host_busy) @(posedge reg_clk);
    if (test_name == "ack_reset") run_slow_host_sweep();
    finish_run();
  end

  task automatic run_flood(input int length, input int delay);
    @(posedge clk_core);
    while (apr_busy || apr_start_pending >= 0) @(posedge clk_core);
    flood_start = cycle + 1;
    flood_length = length;
    lone_requests += length;
    repeat (delay) @(posedge clk_core);
    clear_request_cycle = cycle;
    enqueue(1, 8'h25, 32'hFFFF_FFFF, KIND_NONE, 0, 0);
    while (queue.size() != 0 || host_busy) @(posedge reg_clk);
    clear_ack_cycle = ack_cycle;
    while (lone_requests != 0) @(posedge clk_core);
    @(posedge clk_core);
    enqueue(0, 8'h25, 0, KIND_FLOOD, 0, 0);
  endtask

  // Register access cut by a core reset: the core reset falls a given time
  // after the reg_clk edge on which reg_req rose and lasts 125 ns. reg_req is
  // still high when the reset falls, so the core performs the access after
  // the reset, again if it had already performed it. A write is therefore in
  // effect after the reset on either side, and a read returns the value
  // before the reset only if reg_ack was already high.
  realtime last_reg_edge = 0;
  always @(posedge reg_clk) last_reg_edge = $realtime;

  task automatic run_ack_reset(input int offset_ps, input bit write, input logic [7:0] address,
                               input logic [15:0] reset_value, input logic [31:0] data);
    bit acknowledged;
    logic [31:0] expected;
    string side;
    while (queue.size() != 0 || host_busy) @(posedge reg_clk);

    // Set a known value ahead of a read
    if (!write) begin
      enqueue(1, address, data, KIND_NONE, 0, 0);
      @(posedge reg_clk);
      while (queue.size() != 0 || host_busy) @(posedge reg_clk);
    end

    // Start the access and cut it with the core reset
    enqueue(write, address, data, KIND_NONE, 0, 0);
    @(posedge reg_req);
    #(real'(offset_ps) / 1000.0 - ($realtime - last_reg_edge));
    acknowledged = (reg_ack === 1'b1);
    if (reg_req !== 1'b1) fail($sformatf("reg_req already low when the core reset falls at +%0d ps", offset_ps));
    if (acknowledged) side = "before";
    else side = "after";
    core_rst_n = 1'b0;
    #125;
    core_rst_n = 1'b1;
    @(posedge reg_clk);
    while (queue.size() != 0 || host_busy) @(posedge reg_clk);

    // Check the access against the side of the reset that it fell on
    if (write) begin
      expected = data;
      $display("PROGRESS %0t ps write to %s cut at +%0d ps, acknowledged %s the reset", $time,
               register_name(address), offset_ps, side);
      enqueue(0, address, 0, KIND_CHECK, expected, 32'hFF);
      @(posedge reg_clk);
      while (queue.size() != 0 || host_busy) @(posedge reg_clk);
    end else begin
      expected = acknowledged ? data : 32'(reset_value);
      if ((last_read & 32'hFF) !== (expected & 32'hFF))
        fail($sformatf("read of %s cut by a core reset %0d ps after the request edge returns %08h, expected %08h",
                       register_name(address), offset_ps, last_read, expected));
      else
        $display("PROGRESS %0t ps read of %s cut at +%0d ps returns %0d (acknowledged %s the reset)", $time,
                 register_name(address), offset_ps, last_read, side);
    end
  endtask

  // Slow host. It keeps reg_req high after reg_ack has risen while a core
  // reset cuts a write to FIT_FLOOR, drops reg_req at a swept reg_clk edge and
  // starts a read of ID as soon as reg_ack falls.
  int acknowledge_count = 0;
  realtime acknowledge_fall = 0;
  always @(posedge reg_ack) acknowledge_count++;
  always @(negedge reg_ack) acknowledge_fall = $realtime;

  // Perform one read at once, as the queued host does
  task automatic host_read(input logic [7:0] address, output logic [31:0] value, output bit done);
    int edges;
    #0.1;
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = 32'b0;
    reg_req = 1'b1;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 60);
    done = (reg_ack === 1'b1);
    value = reg_rdata;
    #0.1;
    reg_req = 1'b0;
    reg_addr = ~address;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b0 && edges < 60);
    if (reg_ack !== 1'b0) done = 0;
  endtask

  task automatic run_slow_host(input int core_edges, input int offset_ps, input int drop_edge,
                               input logic [31:0] data);
    string label;
    int first_count;
    int edges;
    realtime reset_time;
    realtime release_time;
    realtime drop_time;
    realtime earliest_fall;
    realtime write_fall;
    logic [31:0] value;
    bit done;
    label = $sformatf("reset %0d ps after core edge %0d from reg_ack, reg_req low at reg_clk edge %0d of the reset",
                      offset_ps, core_edges, drop_edge);
    while (queue.size() != 0 || host_busy) @(posedge reg_clk);
    @(posedge reg_clk);
    #0.1;

    // Raise the write and keep reg_req high past reg_ack
    first_count = acknowledge_count;
    reg_write = 1'b1;
    reg_addr = 8'h06;
    reg_wdata = data;
    reg_req = 1'b1;
    @(posedge reg_ack);
    repeat (core_edges) @(posedge clk_core);
    #(real'(offset_ps) / 1000.0);

    // Cut the write with a core reset and drop reg_req at the swept edge
    reset_time = $realtime;
    earliest_fall = 0;
    fork
      begin
        core_rst_n = 1'b0;
        #125;
        core_rst_n = 1'b1;
        release_time = $realtime;

        // The core leaves reset on the second clk_core edge, so it can perform
        // the write again on the third at the earliest. Its acknowledge and
        // the drop of that acknowledge then cross two reg_clk flops each.
        repeat (3) @(posedge clk_core);
        repeat (4) @(posedge reg_clk);
        earliest_fall = $realtime;
      end
      begin
        repeat (drop_edge) @(posedge reg_clk);
        if (reg_ack !== 1'b1) fail($sformatf("%s: reg_ack low at the edge on which the host drops reg_req", label));
        #0.1;
        drop_time = $realtime;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 8'h00;
        reg_wdata = ~data;
        edges = 0;
        do begin
          @(posedge reg_clk);
          edges++;
          if (reg_ack === 1'b1 && reg_rdata !== 32'b0)
            fail($sformatf("%s: reg_rdata %08h during the acknowledge of the write", label, reg_rdata));
        end while (reg_ack !== 1'b0 && edges < 60);
      end
    join

    // Check that reg_ack stayed high until the core could perform the write again
    if (reg_ack !== 1'b0) begin
      fail($sformatf("%s: reg_ack still high 60 reg_clk cycles after reg_req fell", label));
      return;
    end
    write_fall = acknowledge_fall;
    if (write_fall < release_time)
      fail($sformatf("%s: reg_ack falls %0.1f ns into the core reset", label, write_fall - reset_time));
    else if (write_fall < earliest_fall)
      fail($sformatf("%s: reg_ack falls %0.1f ns after the release, before the core can perform the write again",
                     label, write_fall - release_time));
    if (acknowledge_count - first_count != 1)
      fail($sformatf("%s: reg_ack rises %0d times for the cut write", label, acknowledge_count - first_count));

    // Read ID at once and check every bit while reg_ack is high
    #0.1;
    reg_req = 1'b1;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 60);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("%s: the read of ID after the cut write is never acknowledged", label));
      #0.1;
      reg_req = 1'b0;
      return;
    end
    value = reg_rdata;
    #0.1;
    reg_req = 1'b0;
    reg_addr = 8'hFF;
    if (value !== 32'h5054_4551)
      fail($sformatf("%s: the read of ID after the cut write returns %08h", label, value));
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
      if (reg_ack === 1'b1 && reg_rdata !== value)
        fail($sformatf("%s: reg_rdata changes from %08h to %08h while reg_ack is high", label, value, reg_rdata));
    end while (reg_ack !== 1'b0 && edges < 60);
    if (acknowledge_count - first_count != 2)
      fail($sformatf("%s: reg_ack rises %0d times for the cut write and the read", label,
                     acknowledge_count - first_count));

    // Check that the cut write is in effect and no acknowledge follows
    host_read(8'h06, value, done);
    if (!done) fail($sformatf("%s: the read of FIT_FLOOR does not complete", label));
    else if (value !== data)
      fail($sformatf("%s: FIT_FLOOR reads %08h after the cut write of %08h", label, value, data));
    repeat (4) @(posedge reg_clk);
    if (acknowledge_count - first_count != 3)
      fail($sformatf("%s: reg_ack rises %0d times for three accesses", label, acknowledge_count - first_count));
    $display("PROGRESS %0t ps slow host, %s: reg_req falls at %0.1f ns and reg_ack at %0.1f ns from the release",
             $time, label, drop_time - release_time, write_fall - release_time);
  endtask

  // Sweep the reset over reg_ack's rise and the drop over the reset and the
  // cycles after it
  task automatic run_slow_host_sweep();
    int index;
    $display("PROGRESS %0t ps slow host sweep", $time);
    index = 0;
    for (int core_edges = 1; core_edges <= 3; core_edges++) begin
      for (int offset_ps = 1000; offset_ps <= 11000; offset_ps += 5000) begin
        for (int drop_edge = 1; drop_edge <= 12; drop_edge++) begin
          run_slow_host(core_edges, offset_ps, drop_edge, {8'h3C, 8'(index), 16'hA5C3});
          index++;
        end
      end
    end
  endtask

  // Capture session after the run: every reset asserted around the change
  // of test_mode, then four words on each lane with the lane domains and the
  // register port on clk_core
  task automatic run_capture();
    while (queue.size() != 0 || host_busy) @(posedge reg_clk);
    $display("PROGRESS %0t ps capture session: resets asserted, test_mode 1", $time);
    capture_active = 1;
    lane_valid = 4'b0;
    lane_marker = 4'b0;
    set_resets(63, 1'b0);
    repeat (4) @(posedge clk_core);
    test_mode = 1'b1;
    repeat (4) @(posedge clk_core);
    set_resets(63, 1'b1);
    repeat (8) @(posedge clk_core);

    // Send one marker and three words on every lane
    for (int n = 0; n < 4; n++) begin
      @(negedge clk_core);
      lane_valid = 4'hF;
      lane_marker = (n == 0) ? 4'hF : 4'h0;
      for (int b = 0; b < 4; b++) lane_data[b] = 20'(32'h100 + 4 * n + b);
    end
    @(negedge clk_core);
    lane_valid = 4'b0;
    lane_marker = 4'b0;
    repeat (40) @(posedge clk_core);

    // Check that every branch saw its marker
    enqueue(0, 8'h10, 0, KIND_CHECK, 32'h0000_000F, 32'h0000_000F);
    for (int b = 0; b < 4; b++) enqueue(0, 8'h30 + 8'(b), 0, KIND_LANE_FILLED, 0, 0);
    @(posedge reg_clk);
    while (queue.size() != 0 || host_busy) @(posedge reg_clk);
  endtask

  task automatic finish_run();
    longint largest;
    int intervals;
    if ($test$plusargs("capture")) run_capture();
    if (run_flags & 2) begin
      largest = 0;
      intervals = 0;
      for (int p = throughput_window_start; p + 3 <= throughput_window_end; p++) begin
        if (record_first[p] >= 0 && record_first[p + 3] >= 0) begin
          intervals++;
          if (record_first[p + 3] - record_first[p] > largest) largest = record_first[p + 3] - record_first[p];
          if (record_first[p + 3] - record_first[p] != 790)
            fail($sformatf("passes %0d to %0d start %0d cycles apart, expected exactly 790", p, p + 3,
                           record_first[p + 3] - record_first[p]));
        end else begin
          fail($sformatf("pass %0d or %0d of the backlogged window was not seen", p, p + 3));
        end
      end
      // Check each spacing against the 263, 263, 264 pattern, counted from the
      // first pass after the core reset
      for (int p = throughput_window_start; p < throughput_window_end; p++) begin
        if (record_first[p] >= 0 && record_first[p + 1] >= 0 &&
            record_first[p + 1] - record_first[p] != (((p - segment_first_record) % 3 == 2) ? 264 : 263))
          fail($sformatf("passes %0d and %0d start %0d cycles apart, expected %0d", p, p + 1,
                         record_first[p + 1] - record_first[p], ((p - segment_first_record) % 3 == 2) ? 264 : 263));
      end
      if (intervals == 0) fail("no backlogged interval measured");
      $display("PROGRESS %0t ps %0d intervals of three passes in the backlogged window", $time, intervals);
      $display("FIGURE block_cycles %0d", largest);
      if (largest > 790) fail($sformatf("block_cycles %0d is above 790", largest));
    end
    if (run_flags & 1) begin
      $display("FIGURE lane_high_water %0d", lane_high_water_max);
      $display("FIGURE lane_overflows %0d", lane_overflow_total);
    end
    @(posedge clk_core);
    #3;
    if (errors == 0) begin
      $display("RESULT %s: every check passed", test_name);
      $display("BENCH PASS");
    end else begin
      $display("RESULT %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #5;
    #(real'(watchdog_us) * 1000.0);
    $display("ERROR watchdog: %s still running after %0d us, %0d of %0d passes seen", test_name, watchdog_us,
             current, record_count);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
