// Soft-symbol energy

module energy_unit (
  input  logic               clk,
  input  logic               rst_n,

  // Newest soft symbol, {Q, I}
  input  logic [23:0]        soft_symbol,
  input  logic               accumulate,
  input  logic               hold,
  input  logic [15:0]        floor_energy,

  // Reciprocal for the estimators
  output logic [12:0]        energy_recip,
  output logic [4:0]         energy_shift,
  output logic               energy_reject
);

  localparam int ENERGY_BITS = 29;

  logic [23:0]             soft_recent;
  logic [23:0]             soft_current;
  logic [22:0]             square_i;
  logic [22:0]             square_q;
  logic [ENERGY_BITS-1:0]  term;
  logic [ENERGY_BITS-1:0]  energy;
  logic [ENERGY_BITS-1:0]  energy_held;

  // Delay the soft symbol to its sample and square it (edge 3)
  always_ff @(posedge clk) begin
    soft_recent <= soft_symbol;
    soft_current <= soft_recent;
    square_i <= 23'($signed(soft_current[11:0]) * $signed(soft_current[11:0]));
    square_q <= 23'($signed(soft_current[23:12]) * $signed(soft_current[23:12]));
  end

  assign term = ENERGY_BITS'(square_i) + ENERGY_BITS'(square_q);

  // Accumulate over the sub-block (edge 4)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
      energy_held <= '0;
    end else if (hold) begin
      energy_held <= accumulate ? energy + term : energy;
      energy <= '0;
    end else if (accumulate) begin
      energy <= energy + term;
    end
  end

  // Reject an energy below the floor, or too small for the reciprocal
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_reject <= 1'b1;
    end else begin
      energy_reject <= (energy_held < {1'b0, floor_energy, 12'd0}) | (energy_held < ENERGY_BITS'(32));
    end
  end

  reciprocal #(
    .WIDTH  (ENERGY_BITS),
    .OFFSET (2)
  ) u_reciprocal (
    .clk    (clk),
    .value  (energy_held),
    .recip  (energy_recip),
    .shift  (energy_shift)
  );

endmodule
