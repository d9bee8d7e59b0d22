// Scan shift bench

`timescale 1ns/1ps

module scan_tb;

  // Run options
  int cycles = 256;

  // Ports, functional inputs held still as in shift
  logic        clk_core = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        llr_valid;
  logic        llr_first;
  logic        llr_block;
  logic [1:0]  llr_pass;
  logic        llr_last_pass;
  logic [31:0] llr_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  pinite_teq dut (
    .clk_core      (clk_core),
    .core_rst_n    (1'b1),
    .lane0_clk     (1'b0),
    .lane0_rst_n   (1'b1),
    .lane0_valid   (1'b0),
    .lane0_data    (20'd0),
    .lane0_marker  (1'b0),
    .lane1_clk     (1'b0),
    .lane1_rst_n   (1'b1),
    .lane1_valid   (1'b0),
    .lane1_data    (20'd0),
    .lane1_marker  (1'b0),
    .lane2_clk     (1'b0),
    .lane2_rst_n   (1'b1),
    .lane2_valid   (1'b0),
    .lane2_data    (20'd0),
    .lane2_marker  (1'b0),
    .lane3_clk     (1'b0),
    .lane3_rst_n   (1'b1),
    .lane3_valid   (1'b0),
    .lane3_data    (20'd0),
    .lane3_marker  (1'b0),
    .llr_valid     (llr_valid),
    .llr_first     (llr_first),
    .llr_block     (llr_block),
    .llr_pass      (llr_pass),
    .llr_last_pass (llr_last_pass),
    .llr_data      (llr_data),
    .apr_valid     (1'b0),
    .apr_first     (1'b0),
    .apr_block     (1'b0),
    .apr_data      (32'd0),
    .reg_clk       (1'b0),
    .reg_rst_n     (1'b1),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift clock at 25 MHz, rising at 20 ns and every 40 ns after
  always #20 clk_core = ~clk_core;

  // Pattern 0011, the bit for rising edge k is pattern[k % 4]
  localparam logic [3:0] PATTERN = 4'b1100;

  function automatic logic pattern_bit(input int edge_index);
    return PATTERN[edge_index % 4];
  endfunction

  logic [15:0] samples [];
  int lengths [16];

  function automatic logic sample_bit(input int t, input int chain);
    logic [15:0] word;
    word = samples[t];
    return word[chain];
  endfunction
  int failures = 0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    samples = new[cycles];
    $display("SCAN start: %0d shift cycles at 40 ns, test_mode and scan_en high, resets high", cycles);

    // Shift, sampling each output before the edge and driving each input after it
    scan_in = {16{pattern_bit(0)}};
    for (int k = 0; k < cycles; k++) begin
      @(posedge clk_core);
      #5;
      scan_in = {16{pattern_bit(k + 1)}};
      #30;
      samples[k + 1 < cycles ? k + 1 : 0] = scan_out;
      if ((k + 1) % 256 == 0) $display("SCAN %0t ps %0d cycles shifted", $time, k + 1);
    end
    samples[0] = 'x;

    // Find each chain's length, the first delay after which the output is
    // known and follows the input pattern in every cycle
    for (int chain = 0; chain < 16; chain++) begin
      logic value;
      int   last_unknown;
      int   mismatches;
      int   direct;
      bit   constant;

      last_unknown = 0;
      mismatches = 0;
      direct = 0;
      constant = 1;
      for (int t = 1; t < cycles; t++) begin
        value = sample_bit(t, chain);
        if (value !== 1'b0 && value !== 1'b1) last_unknown = t;
        if (t > 1 && value !== sample_bit(t - 1, chain)) constant = 0;
        if (value === pattern_bit(t)) direct++;
      end
      lengths[chain] = last_unknown + 1;
      if (last_unknown == cycles - 1) begin
        $display("SCAN ERROR no scan chain found on scan_out%0d (unknown for all %0d cycles)", chain, cycles);
        failures++;
        continue;
      end
      if (direct == cycles - 1) begin
        $display("SCAN ERROR scan_out%0d follows scan_in%0d without a flop (length 0)", chain, chain);
        failures++;
        continue;
      end
      for (int t = lengths[chain]; t < cycles; t++) begin
        if (sample_bit(t, chain) !== pattern_bit(t - lengths[chain])) mismatches++;
      end
      if (constant) begin
        $display("SCAN ERROR no scan chain found on scan_out%0d (constant %b)", chain, sample_bit(cycles - 1, chain));
        failures++;
      end else if (mismatches != 0) begin
        $display("SCAN ERROR no scan chain found on scan_out%0d (%0d of %0d cycles off the pattern)", chain,
                 mismatches, cycles - lengths[chain]);
        failures++;
      end else if (cycles - lengths[chain] < 16) begin
        $display("SCAN ERROR scan_out%0d shows the pattern for only %0d cycles", chain, cycles - lengths[chain]);
        failures++;
      end else begin
        $display("SCAN chain %0d length %0d", chain, lengths[chain]);
      end
    end

    if (failures == 0) $display("SCAN PASS: 16 chains shift the pattern");
    else $display("SCAN FAIL: %0d of 16 chains do not shift", failures);
    $display("SCAN END");
    $finish;
  end

endmodule
