// Channel estimator

module channel_estimator
  import pinite_teq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Sample registered at edge 2 and soft history, entry k+1 is s[n-k]
  input  logic signed [9:0]           sample_i,
  input  logic signed [9:0]           sample_q,
  input  logic [TAPS:1][49:0]         soft_line,

  // Correlation control
  input  logic                        accumulate,
  input  logic                        hold,

  // Normalization steps, two per tap
  input  logic                        norm_step,
  input  logic [2:0]                  norm_index,
  input  logic [12:0]                 energy_recip,
  input  logic [4:0]                  energy_shift,
  input  logic                        tap_check,
  input  logic [15:0]                 floor_tap,

  // First pass keeps the taps the equalizer used
  input  logic                        capture,
  input  logic [TAPS-1:0][31:0]       used_tap,

  // Taps to store, {Q, I}
  output logic [TAPS-1:0][31:0]       result_tap,
  output logic                        tap_reject
);

  localparam int CORR_PRODUCT_BITS = 23;
  localparam int CORR_BITS = 28;
  localparam int NORM_BITS = 42;

  logic signed [10:0]                     sample_sum;
  logic [TAPS-1:0][CORR_PRODUCT_BITS-1:0] product_common;
  logic [TAPS-1:0][CORR_PRODUCT_BITS-1:0] product_i;
  logic [TAPS-1:0][CORR_PRODUCT_BITS-1:0] product_q;
  logic [TAPS-1:0][CORR_BITS-1:0]         corr_i;
  logic [TAPS-1:0][CORR_BITS-1:0]         corr_q;
  logic [TAPS-1:0][CORR_BITS-1:0]         term_i;
  logic [TAPS-1:0][CORR_BITS-1:0]         term_q;
  logic [TAPS-1:0][CORR_BITS-1:0]         held_i;
  logic [TAPS-1:0][CORR_BITS-1:0]         held_q;
  logic signed [CORR_BITS-1:0]            norm_operand;
  logic signed [CORR_BITS-1:0]            norm_selected;
  logic                                   norm_selected_valid;
  logic [2:0]                             norm_selected_index;
  logic signed [NORM_BITS-1:0]            norm_product;
  logic                                   norm_product_valid;
  logic [2:0]                             norm_product_index;
  logic signed [NORM_BITS-1:0]            norm_shifted;
  logic signed [15:0]                     norm_value;
  logic [16:0]                            main_magnitude_i;
  logic [16:0]                            main_magnitude_q;

  // Correlate the sample with the conjugate soft symbols (edge 3), three
  // multiplies a tap: with r = a + jb and s = c + jd, r * conj(s) has the real
  // part c(a + b) - b(c - d) and the imaginary part c(a + b) - a(c + d)
  assign sample_sum = 11'(sample_i) + 11'(sample_q);

  for (genvar k = 0; k < TAPS; k++) begin : g_correlation
    always_ff @(posedge clk) begin
      product_common[k] <= CORR_PRODUCT_BITS'($signed(soft_line[k+1][11:0]) * sample_sum);
      product_i[k] <= CORR_PRODUCT_BITS'(sample_q * $signed(soft_line[k+1][49:37]));
      product_q[k] <= CORR_PRODUCT_BITS'(sample_i * $signed(soft_line[k+1][36:24]));
    end

    assign term_i[k] = CORR_BITS'($signed(product_common[k])) - CORR_BITS'($signed(product_i[k]));
    assign term_q[k] = CORR_BITS'($signed(product_common[k])) - CORR_BITS'($signed(product_q[k]));

    // Accumulate over the sub-block (edge 4)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        corr_i[k] <= '0;
        corr_q[k] <= '0;
        held_i[k] <= '0;
        held_q[k] <= '0;
      end else if (hold) begin
        held_i[k] <= accumulate ? corr_i[k] + term_i[k] : corr_i[k];
        held_q[k] <= accumulate ? corr_q[k] + term_q[k] : corr_q[k];
        corr_i[k] <= '0;
        corr_q[k] <= '0;
      end else if (accumulate) begin
        corr_i[k] <= corr_i[k] + term_i[k];
        corr_q[k] <= corr_q[k] + term_q[k];
      end
    end

    // Keep the fitted tap, or in a first pass the tap the equalizer used
    always_ff @(posedge clk) begin
      if (capture) begin
        result_tap[k] <= used_tap[k];
      end else if (norm_product_valid && norm_product_index == {2'(k), 1'b0}) begin
        result_tap[k][15:0] <= norm_value;
      end else if (norm_product_valid && norm_product_index == {2'(k), 1'b1}) begin
        result_tap[k][31:16] <= norm_value;
      end
    end
  end

  // Select one correlation, then scale it by the energy reciprocal
  always_comb begin
    norm_operand = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (norm_index[2:1] == 2'(k)) begin
        norm_operand = norm_index[0] ? $signed(held_q[k]) : $signed(held_i[k]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_selected <= '0;
      norm_selected_valid <= 1'b0;
      norm_selected_index <= '0;
      norm_product <= '0;
      norm_product_valid <= 1'b0;
      norm_product_index <= '0;
    end else begin
      norm_selected <= norm_operand;
      norm_selected_valid <= norm_step;
      norm_selected_index <= norm_index;
      norm_product <= norm_selected * $signed({1'b0, energy_recip});
      norm_product_valid <= norm_selected_valid;
      norm_product_index <= norm_selected_index;
    end
  end

  // Shift and saturate
  assign norm_shifted = norm_product >>> energy_shift;

  always_comb begin
    if (norm_shifted > NORM_BITS'(32767)) begin
      norm_value = 16'sh7fff;
    end else if (norm_shifted < -NORM_BITS'(32768)) begin
      norm_value = 16'sh8000;
    end else begin
      norm_value = norm_shifted[15:0];
    end
  end

  // Reject a fit whose main tap is below the floor
  assign main_magnitude_i = result_tap[0][15] ? 17'(-$signed(result_tap[0][15:0])) : 17'(result_tap[0][15:0]);
  assign main_magnitude_q = result_tap[0][31] ? 17'(-$signed(result_tap[0][31:16])) : 17'(result_tap[0][31:16]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_reject <= 1'b0;
    end else if (tap_check) begin
      tap_reject <= (18'(main_magnitude_i) + 18'(main_magnitude_q)) < 18'(floor_tap);
    end
  end

endmodule
