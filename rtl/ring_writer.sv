// Branch ring writer

module ring_writer
  import pinite_teq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      lane_rst_n,

  // Elastic buffer
  input  logic                      fifo_valid,
  input  logic [LANE_WORD_BITS-1:0] fifo_word,
  output logic                      fifo_take,

  // Block buffer write
  output logic                      write_valid,
  output logic [RING_ADDR_BITS-1:0] write_address,
  output logic [19:0]               write_data,
  input  logic                      write_grant,

  // Written words for the block assembler
  output logic                      event_valid,
  output logic [RING_ADDR_BITS-1:0] event_address,
  output logic                      event_marker
);

  logic                      hold_valid;
  logic [19:0]               hold_data;
  logic                      hold_marker;
  logic [RING_ADDR_BITS-1:0] write_pointer;

  assign fifo_take = fifo_valid && (!hold_valid || write_grant);
  assign write_valid = hold_valid;
  assign write_address = write_pointer;
  assign write_data = hold_data;

  // Hold one word until its macro is free
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      hold_valid <= 1'b0;
    end else if (fifo_take) begin
      hold_valid <= 1'b1;
    end else if (write_grant) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_take) begin
      hold_data <= fifo_word[19:0];
      hold_marker <= fifo_word[20];
    end
  end

  // Advance the ring pointer on every write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_grant) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // Report each written word
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      event_valid <= 1'b0;
      event_address <= '0;
      event_marker <= 1'b0;
    end else begin
      event_valid <= write_grant;
      if (write_grant) begin
        event_address <= write_pointer;
        event_marker <= hold_marker;
      end
    end
  end

endmodule
