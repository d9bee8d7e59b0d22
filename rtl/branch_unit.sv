// Branch unit

module branch_unit
  import pinite_teq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Block-buffer read data, sampled at edge 2
  input  logic [19:0]                 ring_data,

  // Tap loads for the next sub-block, {Q, I}
  input  logic                        tap_load,
  input  logic [1:0]                  tap_load_index,
  input  logic [31:0]                 tap_load_value,
  input  logic                        tap_switch,
  input  logic                        weight_switch,

  // Newest soft symbol from the engine, {I - Q, I + Q, Q, I}
  input  logic [49:0]                 soft_symbol,

  // Estimator control
  input  logic                        accumulate,
  input  logic                        hold,
  input  logic                        norm_step,
  input  logic [2:0]                  norm_index,
  input  logic [12:0]                 energy_recip,
  input  logic [4:0]                  energy_shift,
  input  logic                        tap_check,
  input  logic [15:0]                 floor_tap,
  input  logic                        capture,

  // Weighting products (edge 4)
  output logic [31:0]                 weight_ii,
  output logic [31:0]                 weight_qq,
  output logic [31:0]                 weight_iq,
  output logic [31:0]                 weight_qi,

  // Taps to store
  output logic [TAPS-1:0][31:0]       result_tap,
  output logic                        tap_reject
);

  logic [19:0]              sample;
  logic [TAPS:0][49:0]      soft_line;
  logic [TAPS-1:0][31:0]    next_tap;
  logic [TAPS-1:0][31:0]    current_tap;
  logic [TAPS-1:1][16:0]    current_tap_sum;
  logic [31:0]              main_tap;

  // Capture the read data straight from the macro
  always_ff @(posedge clk) begin
    sample <= ring_data;
  end

  // Keep the soft history next to the multipliers, newest in entry 0
  always_ff @(posedge clk) begin
    soft_line[0] <= soft_symbol;
    for (int k = 1; k <= TAPS; k++) begin
      soft_line[k] <= soft_line[k-1];
    end
  end

  // Load the taps of the next sub-block
  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      if (tap_load && tap_load_index == 2'(k)) begin
        next_tap[k] <= tap_load_value;
      end
    end
  end

  // Switch taps as the first symbol of a sub-block reaches each stage
  always_ff @(posedge clk) begin
    if (tap_switch) begin
      current_tap <= next_tap;
    end
    if (weight_switch) begin
      main_tap <= current_tap[0];
    end
  end

  // Keep I + Q of each interference tap for the three-multiply products
  for (genvar k = 1; k < TAPS; k++) begin : g_tap_sum
    always_ff @(posedge clk) begin
      if (tap_switch) begin
        current_tap_sum[k] <= 17'($signed(next_tap[k][15:0])) + 17'($signed(next_tap[k][31:16]));
      end
    end
  end

  sic_equalizer u_sic_equalizer (
    .clk        (clk),
    .tap        (current_tap[TAPS-1:1]),
    .tap_sum    (current_tap_sum),
    .main_tap   (main_tap),
    .soft_line  (soft_line[TAPS-2:0]),
    .sample_i   (sample[19:10]),
    .sample_q   (sample[9:0]),
    .weight_ii  (weight_ii),
    .weight_qq  (weight_qq),
    .weight_iq  (weight_iq),
    .weight_qi  (weight_qi)
  );

  channel_estimator u_channel_estimator (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_i      (sample[19:10]),
    .sample_q      (sample[9:0]),
    .soft_line     (soft_line[TAPS:1]),
    .accumulate    (accumulate),
    .hold          (hold),
    .norm_step     (norm_step),
    .norm_index    (norm_index),
    .energy_recip  (energy_recip),
    .energy_shift  (energy_shift),
    .tap_check     (tap_check),
    .floor_tap     (floor_tap),
    .capture       (capture),
    .used_tap      (current_tap),
    .result_tap    (result_tap),
    .tap_reject    (tap_reject)
  );

endmodule
