// Energy reciprocal

module reciprocal #(
  parameter int WIDTH = 34,
  parameter int OFFSET = 10
) (
  input  logic                     clk,
  input  logic [WIDTH-1:0]         value,
  output logic [12:0]              recip,
  output logic [4:0]               shift
);

  localparam int EXP_BITS = $clog2(WIDTH);

  // Look up the rounded 2^17 / m for m = 32 .. 63, a constant for each entry
  function automatic logic [12:0] recip_entry(input logic [4:0] index);
    logic [12:0] entry;
    entry = '0;
    for (int i = 0; i < 32; i++) begin
      if (index == 5'(i)) begin
        entry = 13'((((1 << 18) / (i + 32)) + 1) / 2);
      end
    end
    return entry;
  endfunction

  logic [EXP_BITS-1:0] lead;
  logic [4:0]          mantissa;
  logic [EXP_BITS-1:0] lead_q;
  logic [4:0]          mantissa_q;

  // Find the leading one
  always_comb begin
    lead = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        lead = EXP_BITS'(i);
      end
    end
  end

  // Take the five bits below the leading one
  assign mantissa = 5'((value << (EXP_BITS'(WIDTH - 1) - lead)) >> (WIDTH - 6));

  // Register exponent and mantissa
  always_ff @(posedge clk) begin
    lead_q <= lead;
    mantissa_q <= mantissa;
  end

  // Look up and register the reciprocal
  always_ff @(posedge clk) begin
    recip <= recip_entry(mantissa_q);
    if (lead_q < EXP_BITS'(OFFSET)) begin
      shift <= '0;
    end else begin
      shift <= 5'(lead_q - EXP_BITS'(OFFSET));
    end
  end

endmodule
