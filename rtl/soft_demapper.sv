// Soft demapper

module soft_demapper (
  input  logic                clk,
  input  logic                rst_n,

  // Normalized symbol estimate (edge 6)
  input  logic signed [15:0]  estimate_i,
  input  logic signed [15:0]  estimate_q,

  // Slot configuration of the pass
  input  logic                modulation,
  input  logic [7:0]          noise_scale,

  // Word in the output register (edge 8)
  input  logic                word_valid,
  output logic [31:0]         llr_data
);

  logic signed [24:0]  product_i;
  logic signed [24:0]  product_q;
  logic signed [24:0]  level_offset;
  logic signed [24:0]  inner_i;
  logic signed [24:0]  inner_q;
  logic [31:0]         llr_bytes;

  // Scale by the noise scale, one product per component
  assign product_i = estimate_i * $signed({1'b0, noise_scale});
  assign product_q = estimate_q * $signed({1'b0, noise_scale});

  // Form (648 - |x|) * NS as 648 * NS - |x * NS|, with the sign taken from x
  assign level_offset = 25'(648) * $signed({17'd0, noise_scale});
  assign inner_i = estimate_i[15] ? level_offset + product_i : level_offset - product_i;
  assign inner_q = estimate_q[15] ? level_offset + product_q : level_offset - product_q;

  // Register the LLR bytes (edge 7)
  always_ff @(posedge clk) begin
    llr_bytes[7:0] <= saturate_8(product_i >>> 10);
    llr_bytes[23:16] <= saturate_8(product_q >>> 10);
    if (modulation) begin
      llr_bytes[15:8] <= saturate_8(inner_i >>> 10);
      llr_bytes[31:24] <= saturate_8(inner_q >>> 10);
    end else begin
      llr_bytes[15:8] <= '0;
      llr_bytes[31:24] <= '0;
    end
  end

  // Drive the output register, zero between passes (edge 8) and from the
  // core reset on, like the qualifiers beside it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_data <= '0;
    end else begin
      llr_data <= word_valid ? llr_bytes : '0;
    end
  end

  function automatic logic [7:0] saturate_8(input logic signed [24:0] value);
    if (value > 25'sd127) begin
      return 8'h7f;
    end else if (value < -25'sd128) begin
      return 8'h80;
    end else begin
      return value[7:0];
    end
  endfunction

endmodule
