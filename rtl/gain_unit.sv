// Sub-block gain

module gain_unit
  import pinite_teq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Main taps as the tap reads deliver them
  input  logic        clear,
  input  logic        tap_load,
  input  logic        tap_in_mask,
  input  logic [31:0] tap_value,
  input  logic        finish,

  // Reciprocal of the branch power for the next sub-block
  output logic [12:0] gain_recip,
  output logic [4:0]  gain_shift
);

  localparam int POWER_BITS = 34;

  logic signed [15:0]      tap_i;
  logic signed [15:0]      tap_q;
  logic                    tap_used;
  logic                    square_i_step;
  logic                    square_q_step;
  logic signed [15:0]      square_operand;
  logic [31:0]             square;
  logic                    square_valid;
  logic [POWER_BITS-1:0]   power;
  logic [2:0]              finish_delay;
  logic [POWER_BITS-1:0]   power_floored;

  // Hold the main tap of one branch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_i <= '0;
      tap_q <= '0;
      tap_used <= 1'b0;
      square_i_step <= 1'b0;
      square_q_step <= 1'b0;
    end else begin
      if (tap_load) begin
        tap_i <= tap_value[15:0];
        tap_q <= tap_value[31:16];
        tap_used <= tap_in_mask;
      end
      square_i_step <= tap_load & tap_in_mask;
      square_q_step <= square_i_step;
    end
  end

  // Square I and then Q with one multiplier
  assign square_operand = square_i_step ? tap_i : tap_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= '0;
      square_valid <= 1'b0;
    end else begin
      square <= 32'(square_operand * square_operand);
      square_valid <= (square_i_step | square_q_step) & tap_used;
    end
  end

  // Sum the squares over the mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else if (clear) begin
      power <= '0;
    end else if (square_valid) begin
      power <= power + POWER_BITS'(square);
    end
  end

  // Floor the power at 1024 once the last square is in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_delay <= '0;
      power_floored <= POWER_BITS'(1024);
    end else begin
      finish_delay <= {finish_delay[1:0], finish};
      if (finish_delay[2]) begin
        if (power < POWER_BITS'(1024)) begin
          power_floored <= POWER_BITS'(1024);
        end else begin
          power_floored <= power;
        end
      end
    end
  end

  reciprocal #(
    .WIDTH  (POWER_BITS),
    .OFFSET (10)
  ) u_reciprocal (
    .clk    (clk),
    .value  (power_floored),
    .recip  (gain_recip),
    .shift  (gain_shift)
  );

endmodule
