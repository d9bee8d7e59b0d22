// Maximal-ratio combiner

module combiner (
  input  logic                    clk,

  // Weighting products of the four branches (edge 4)
  input  logic [3:0][31:0]        weight_ii,
  input  logic [3:0][31:0]        weight_qq,
  input  logic [3:0][31:0]        weight_iq,
  input  logic [3:0][31:0]        weight_qi,
  input  logic [3:0]              mask,

  // Sub-block gain
  input  logic                    gain_switch,
  input  logic [12:0]             gain_recip,
  input  logic [4:0]              gain_shift,

  // Normalized symbol estimate (edge 6)
  output logic signed [15:0]      estimate_i,
  output logic signed [15:0]      estimate_q
);

  localparam int SUM_BITS = 35;
  localparam int SCALED_BITS = 34;

  logic [3:0][31:0]               term_ii;
  logic [3:0][31:0]               term_qq;
  logic [3:0][31:0]               term_iq;
  logic [3:0][31:0]               term_qi;
  logic signed [SUM_BITS-1:0]     sum_i;
  logic signed [SUM_BITS-1:0]     sum_q;
  logic signed [SUM_BITS-1:0]     sum_shifted_i;
  logic signed [SUM_BITS-1:0]     sum_shifted_q;
  logic signed [19:0]             combined_i;
  logic signed [19:0]             combined_q;
  logic [12:0]                    recip;
  logic [4:0]                     shift;
  logic [SCALED_BITS-1:0]         fit_mask_next;
  logic [SCALED_BITS-1:0]         fit_mask;
  logic                           overflow_i;
  logic                           overflow_q;
  logic signed [SCALED_BITS-1:0]  scaled_i;
  logic signed [SCALED_BITS-1:0]  scaled_q;
  logic signed [15:0]             scaled_shifted_i;
  logic signed [15:0]             scaled_shifted_q;

  // Zero the branches outside the mask, then sum in one adder tree
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      term_ii[b] = mask[b] ? weight_ii[b] : '0;
      term_qq[b] = mask[b] ? weight_qq[b] : '0;
      term_iq[b] = mask[b] ? weight_iq[b] : '0;
      term_qi[b] = mask[b] ? weight_qi[b] : '0;
    end
  end

  assign sum_i = SUM_BITS'($signed(term_ii[0])) + SUM_BITS'($signed(term_qq[0]))
               + SUM_BITS'($signed(term_ii[1])) + SUM_BITS'($signed(term_qq[1]))
               + SUM_BITS'($signed(term_ii[2])) + SUM_BITS'($signed(term_qq[2]))
               + SUM_BITS'($signed(term_ii[3])) + SUM_BITS'($signed(term_qq[3]));
  assign sum_q = SUM_BITS'($signed(term_iq[0])) - SUM_BITS'($signed(term_qi[0]))
               + SUM_BITS'($signed(term_iq[1])) - SUM_BITS'($signed(term_qi[1]))
               + SUM_BITS'($signed(term_iq[2])) - SUM_BITS'($signed(term_qi[2]))
               + SUM_BITS'($signed(term_iq[3])) - SUM_BITS'($signed(term_qi[3]));

  assign sum_shifted_i = sum_i >>> 12;
  assign sum_shifted_q = sum_q >>> 12;

  // Register the combined sum (edge 5)
  always_ff @(posedge clk) begin
    combined_i <= saturate_20(sum_shifted_i);
    combined_q <= saturate_20(sum_shifted_q);
  end

  // Take the gain of the sub-block as its first symbol arrives, with a mask
  // of the product bits that must equal the sign for the shifted value to fit
  always_comb begin
    for (int i = 0; i < SCALED_BITS; i++) begin
      fit_mask_next[i] = (i >= 32'(gain_shift) + 15);
    end
  end

  always_ff @(posedge clk) begin
    if (gain_switch) begin
      recip <= gain_recip;
      shift <= gain_shift;
      fit_mask <= fit_mask_next;
    end
  end

  // Scale by the reciprocal of the branch power (edge 6). The overflow test
  // reads the product through the mask, in parallel with the shift, to keep
  // the shifter out of the saturation path.
  assign scaled_i = combined_i * $signed({1'b0, recip});
  assign scaled_q = combined_q * $signed({1'b0, recip});
  assign scaled_shifted_i = 16'(scaled_i >>> shift);
  assign scaled_shifted_q = 16'(scaled_q >>> shift);
  assign overflow_i = ((scaled_i ^ {SCALED_BITS{scaled_i[SCALED_BITS-1]}}) & fit_mask) != '0;
  assign overflow_q = ((scaled_q ^ {SCALED_BITS{scaled_q[SCALED_BITS-1]}}) & fit_mask) != '0;

  always_ff @(posedge clk) begin
    estimate_i <= overflow_i ? limit_16(scaled_i[SCALED_BITS-1]) : scaled_shifted_i;
    estimate_q <= overflow_q ? limit_16(scaled_q[SCALED_BITS-1]) : scaled_shifted_q;
  end

  function automatic logic signed [19:0] saturate_20(input logic signed [SUM_BITS-1:0] value);
    if (value > $signed(SUM_BITS'(524287))) begin
      return 20'sh7ffff;
    end else if (value < -$signed(SUM_BITS'(524288))) begin
      return 20'sh80000;
    end else begin
      return value[19:0];
    end
  endfunction

  function automatic logic signed [15:0] limit_16(input logic negative);
    return negative ? 16'sh8000 : 16'sh7fff;
  endfunction

endmodule
