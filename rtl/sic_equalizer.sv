// SIC equalizer

module sic_equalizer
  import pinite_teq_pkg::*;
(
  input  logic                        clk,

  // Taps of the sub-block, {Q, I}, and I + Q of each
  input  logic [TAPS-1:1][31:0]       tap,
  input  logic [TAPS-1:1][16:0]       tap_sum,
  input  logic [31:0]                 main_tap,

  // Soft history, entry 0 is s[n-1] while the interference is formed
  input  logic [TAPS-2:0][49:0]       soft_line,

  // Sample registered at edge 2
  input  logic signed [9:0]           sample_i,
  input  logic signed [9:0]           sample_q,

  // Weighting products registered at edge 4
  output logic signed [31:0]          weight_ii,
  output logic signed [31:0]          weight_qq,
  output logic signed [31:0]          weight_iq,
  output logic signed [31:0]          weight_qi
);

  localparam int PRODUCT_BITS = 29;
  localparam int INT_BITS = 31;

  logic [TAPS-1:1][PRODUCT_BITS-1:0]        product_common;
  logic [TAPS-1:1][PRODUCT_BITS-1:0]        product_i;
  logic [TAPS-1:1][PRODUCT_BITS-1:0]        product_q;
  logic signed [INT_BITS-1:0]               int_sum_i;
  logic signed [INT_BITS-1:0]               int_sum_q;
  logic signed [INT_BITS-1:0]               interference_i;
  logic signed [INT_BITS-1:0]               interference_q;
  logic signed [21:0]                       residual_i;
  logic signed [21:0]                       residual_q;
  logic signed [15:0]                       equalized_i;
  logic signed [15:0]                       equalized_q;

  // Form each tap product from three multiplies (edge 1): with h = a + jb and
  // s = c + jd, the real part is c(a + b) - b(c + d) and the imaginary part
  // c(a + b) - a(c - d), exactly as the four-multiply form
  for (genvar k = 1; k < TAPS; k++) begin : g_interference
    always_ff @(posedge clk) begin
      product_common[k] <= PRODUCT_BITS'($signed(soft_line[k-1][11:0]) * $signed(tap_sum[k]));
      product_i[k] <= PRODUCT_BITS'($signed(tap[k][31:16]) * $signed(soft_line[k-1][36:24]));
      product_q[k] <= PRODUCT_BITS'($signed(tap[k][15:0]) * $signed(soft_line[k-1][49:37]));
    end
  end

  // Sum the interference (edge 2)
  always_comb begin
    int_sum_i = '0;
    int_sum_q = '0;
    for (int k = 1; k < TAPS; k++) begin
      int_sum_i = int_sum_i + INT_BITS'($signed(product_common[k])) - INT_BITS'($signed(product_i[k]));
      int_sum_q = int_sum_q + INT_BITS'($signed(product_common[k])) - INT_BITS'($signed(product_q[k]));
    end
  end

  always_ff @(posedge clk) begin
    interference_i <= int_sum_i;
    interference_q <= int_sum_q;
  end

  // Subtract and saturate (edge 3)
  assign residual_i = 22'($signed({sample_i, 4'b0000})) - 22'(interference_i >>> 10);
  assign residual_q = 22'($signed({sample_q, 4'b0000})) - 22'(interference_q >>> 10);

  always_ff @(posedge clk) begin
    equalized_i <= saturate(residual_i);
    equalized_q <= saturate(residual_q);
  end

  // Weight by the conjugate main tap (edge 4)
  always_ff @(posedge clk) begin
    weight_ii <= $signed(main_tap[15:0]) * equalized_i;
    weight_qq <= $signed(main_tap[31:16]) * equalized_q;
    weight_iq <= $signed(main_tap[15:0]) * equalized_q;
    weight_qi <= $signed(main_tap[31:16]) * equalized_i;
  end

  function automatic logic signed [15:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sh7fff;
    end else if (value < -22'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
