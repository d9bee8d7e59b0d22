// Four-state reset bench

`timescale 1ns/1ps

module xcheck_tb;

  // Run options
  int    cycles = 2500;
  int    seed = 1;
  string skip_reset = "";
  int    random_state;

  // Ports
  logic        clk_core = 1'b0;
  logic        core_rst_n = 1'bx;
  logic [3:0]  lane_clk = 4'b0000;
  logic [3:0]  lane_rst_n = 4'bxxxx;
  logic [3:0]  lane_valid = 4'bxxxx;
  logic [3:0][19:0] lane_data = 'x;
  logic [3:0]  lane_marker = 4'bxxxx;
  logic        llr_valid;
  logic        llr_first;
  logic        llr_block;
  logic [1:0]  llr_pass;
  logic        llr_last_pass;
  logic [31:0] llr_data;
  logic        apr_valid = 1'bx;
  logic        apr_first = 1'bx;
  logic        apr_block = 1'bx;
  logic [31:0] apr_data = 'x;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'bx;
  logic        reg_req = 1'bx;
  logic        reg_write = 1'bx;
  logic [7:0]  reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'bx;
  logic        scan_en = 1'bx;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  pinite_teq dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .lane0_clk     (lane_clk[0]),
    .lane0_rst_n   (lane_rst_n[0]),
    .lane0_valid   (lane_valid[0]),
    .lane0_data    (lane_data[0]),
    .lane0_marker  (lane_marker[0]),
    .lane1_clk     (lane_clk[1]),
    .lane1_rst_n   (lane_rst_n[1]),
    .lane1_valid   (lane_valid[1]),
    .lane1_data    (lane_data[1]),
    .lane1_marker  (lane_marker[1]),
    .lane2_clk     (lane_clk[2]),
    .lane2_rst_n   (lane_rst_n[2]),
    .lane2_valid   (lane_valid[2]),
    .lane2_data    (lane_data[2]),
    .lane2_marker  (lane_marker[2]),
    .lane3_clk     (lane_clk[3]),
    .lane3_rst_n   (lane_rst_n[3]),
    .lane3_valid   (lane_valid[3]),
    .lane3_data    (lane_data[3]),
    .lane3_marker  (lane_marker[3]),
    .llr_valid     (llr_valid),
    .llr_first     (llr_first),
    .llr_block     (llr_block),
    .llr_pass      (llr_pass),
    .llr_last_pass (llr_last_pass),
    .llr_data      (llr_data),
    .apr_valid     (apr_valid),
    .apr_first     (apr_first),
    .apr_block     (apr_block),
    .apr_data      (apr_data),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks at their SDC periods, lanes spread over +/-200 ppm
  real lane_half [4] = '{20.829, 20.8375, 20.833, 20.8335};
  real lane_phase [4] = '{3.1, 11.7, 17.2, 29.9};

  always #6.6665 clk_core = ~clk_core;
  always #10.0 reg_clk = ~reg_clk;

  for (genvar i = 0; i < 4; i++) begin : g_lane_clock
    initial begin
      #(lane_phase[i]);
      forever begin
        lane_clk[i] = 1'b1;
        #(lane_half[i]);
        lane_clk[i] = 1'b0;
        #(lane_half[i]);
      end
    end
  end

  // Reset sequence
  real release_time;
  bit  checking = 0;
  bit  released = 0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("skip_reset=%s", skip_reset));
    random_state = seed;
    void'($urandom(random_state));
    $display("XCHECK start: %0d core cycles after release, seed %0d", cycles, seed);
    if (skip_reset != "") $display("XCHECK reset not applied: %s", skip_reset);

    // Drive defined inputs, then assert every reset
    #20;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    lane_valid = '0;
    lane_marker = '0;
    lane_data = '0;
    apr_valid = 1'b0;
    apr_first = 1'b0;
    apr_block = 1'b0;
    apr_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    core_rst_n = skip_reset == "core" ? 1'b1 : 1'b0;
    for (int i = 0; i < 4; i++) lane_rst_n[i] = skip_reset == $sformatf("lane%0d", i) ? 1'b1 : 1'b0;
    reg_rst_n = skip_reset == "reg" ? 1'b1 : 1'b0;
    $display("XCHECK %0t ps resets asserted", $time);

    // Release each reset at its minimum length
    #60;
    reg_rst_n = 1'b1;
    #65;
    core_rst_n = 1'b1;
    lane_rst_n = 4'b1111;
    release_time = $realtime;
    released = 1;
    $display("XCHECK %0t ps resets released (core and lanes 125 ns, register 60 ns)", $time);
    @(negedge clk_core);
    checking = 1;
  end

  // Lane traffic, a marker every 256 words with a few words of skew between lanes
  for (genvar i = 0; i < 4; i++) begin : g_lane_traffic
    int word = 0;
    always @(posedge lane_clk[i]) begin
      if (released) begin
        #1;
        lane_valid[i] <= 1'b1;
        lane_marker[i] <= (word % 256) == 3 * i;
        lane_data[i] <= $urandom;
        word++;
      end
    end
  end

  // Decoder stand-in, a priori words after every pass that is not the last
  int  apr_streams = 0;
  bit  pass_open = 0;
  bit  pass_last;
  bit  pass_block;
  bit  stream_queue [$];

  // Note each pass that needs a stream, also while one is being sent
  always @(posedge clk_core) begin
    if (llr_valid === 1'b1 && llr_first === 1'b1) begin
      pass_open = 1;
      pass_last = llr_last_pass;
      pass_block = llr_block;
    end else if (pass_open && llr_valid !== 1'b1) begin
      pass_open = 0;
      if (!pass_last) begin
        stream_queue.push_back(pass_block);
      end
    end
  end

  // Send the noted streams in order
  initial begin
    forever begin
      @(posedge clk_core);
      if (stream_queue.size() != 0) begin
        bit stream_block;
        stream_block = stream_queue.pop_front();
        apr_streams++;
        for (int n = 0; n < 256; n++) begin
          #1;
          apr_valid = 1'b1;
          apr_first = n == 0;
          apr_block = stream_block;
          apr_data = $urandom;
          @(posedge clk_core);
        end
        #1;
        apr_valid = 1'b0;
        apr_first = 1'b0;
      end
    end
  end

  // Register traffic, four-phase accesses
  logic [7:0] read_addresses [8] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h10, 8'h21, 8'h29, 8'h30};
  int accesses = 0;

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data);
    int wait_cycles;
    @(posedge reg_clk);
    #1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < 200);
    if (reg_ack !== 1'b1) $display("XCHECK %0t ps no acknowledge for address %02h", $time, address);
    #1;
    reg_req = 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b0 && wait_cycles < 200);
    accesses++;
  endtask

  initial begin
    wait (released);
    repeat (5) @(posedge reg_clk);
    forever begin
      if ($urandom % 4 == 0) access(1'b1, 8'h04, 32'h80 + $urandom % 64);
      else access(1'b0, read_addresses[$urandom % 8], 32'h0);
      repeat ($urandom % 6) @(posedge reg_clk);
    end
  end

  // Unknown checks
  int unknowns = 0;
  string checked_names [9] = '{"llr_valid", "llr_first", "llr_block", "llr_pass", "llr_last_pass", "scan_out",
                                "llr_data while llr_valid is high", "reg_ack", "reg_rdata while reg_ack is high"};
  int    unknowns_by_signal [9] = '{0, 0, 0, 0, 0, 0, 0, 0, 0};
  int core_checked = 0;
  int reg_checked = 0;
  int llr_words = 0;

  task automatic report_unknown(input int signal, input logic [31:0] value);
    unknowns++;
    unknowns_by_signal[signal]++;
    if (unknowns <= 20) $display("XCHECK ERROR %0t ps %s is %h", $time, checked_names[signal], value);
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      core_checked++;
      if ($isunknown(llr_valid)) report_unknown(0, llr_valid);
      if ($isunknown(llr_first)) report_unknown(1, llr_first);
      if ($isunknown(llr_block)) report_unknown(2, llr_block);
      if ($isunknown(llr_pass)) report_unknown(3, llr_pass);
      if ($isunknown(llr_last_pass)) report_unknown(4, llr_last_pass);
      if ($isunknown(scan_out)) report_unknown(5, scan_out);
      if (llr_valid === 1'b1) begin
        llr_words++;
        if ($isunknown(llr_data)) report_unknown(6, llr_data);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      reg_checked++;
      if ($isunknown(reg_ack)) report_unknown(7, reg_ack);
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report_unknown(8, reg_rdata);
    end
  end

  // Progress and end
  initial begin
    wait (checking);
    for (int step = 1; step <= 5; step++) begin
      repeat (cycles / 5) @(posedge clk_core);
      $display("XCHECK %0t ps %0d core cycles checked, %0d LLR words, %0d a priori streams, %0d register accesses, %0d unknowns",
               $time, core_checked, llr_words, apr_streams, accesses, unknowns);
    end
    if (unknowns == 0 && core_checked > 0 && reg_checked > 0) begin
      $display("XCHECK PASS: %0d core and %0d register cycles without an unknown control output", core_checked,
               reg_checked);
    end else begin
      for (int i = 0; i < 9; i++)
        if (unknowns_by_signal[i] != 0) $display("XCHECK %s unknown in %0d checks", checked_names[i], unknowns_by_signal[i]);
      $display("XCHECK FAIL: %0d unknowns in %0d core and %0d register cycles", unknowns, core_checked, reg_checked);
    end
    $display("XCHECK END");
    $finish;
  end

endmodule
