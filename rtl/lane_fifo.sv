// Lane elastic buffer

module lane_fifo
  import pinite_teq_pkg::*;
(
  // Lane side
  input  logic                      lane_clk,
  input  logic                      lane_rst_n,
  input  logic                      lane_valid,
  input  logic [19:0]               lane_data,
  input  logic                      lane_marker,

  // Core side
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      read_rst_n,
  output logic                      read_valid,
  output logic [LANE_WORD_BITS-1:0] read_word,
  input  logic                      read_take,
  output logic                      overflow_event,
  output logic [3:0]                high_water,
  input  logic                      high_water_clear
);

  localparam int INDEX_BITS = FIFO_PTR_BITS - 1;

  logic                      input_valid;
  logic [LANE_WORD_BITS-1:0] input_word;
  logic [LANE_WORD_BITS-1:0] storage [FIFO_DEPTH];
  logic [FIFO_PTR_BITS-1:0]  write_binary;
  logic [FIFO_PTR_BITS-1:0]  write_gray;
  logic [FIFO_PTR_BITS-1:0]  write_binary_next;
  logic [FIFO_PTR_BITS-1:0]  read_gray_lane;
  logic                      full;
  logic                      overflow_toggle;

  logic [FIFO_PTR_BITS-1:0]  read_binary;
  logic [FIFO_PTR_BITS-1:0]  read_gray;
  logic [FIFO_PTR_BITS-1:0]  read_binary_next;
  logic [FIFO_PTR_BITS-1:0]  write_gray_core;
  logic [FIFO_PTR_BITS-1:0]  write_binary_core;
  logic [FIFO_PTR_BITS-1:0]  fill;
  logic                      overflow_toggle_core;
  logic                      overflow_toggle_seen;

  // Register the lane inputs
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      input_valid <= 1'b0;
      input_word <= '0;
    end else begin
      input_valid <= lane_valid;
      input_word <= {lane_marker, lane_data};
    end
  end

  // Bring the read pointer into the lane domain
  sync_2ff #(
    .WIDTH (FIFO_PTR_BITS)
  ) u_read_pointer_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (read_gray),
    .q     (read_gray_lane)
  );

  assign full = write_gray == {~read_gray_lane[FIFO_PTR_BITS-1:FIFO_PTR_BITS-2], read_gray_lane[FIFO_PTR_BITS-3:0]};
  assign write_binary_next = write_binary + 1'b1;

  // Write a word or flag an overflow
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      overflow_toggle <= 1'b0;
    end else if (input_valid) begin
      if (full) begin
        overflow_toggle <= ~overflow_toggle;
      end else begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (input_valid && !full) begin
      storage[write_binary[INDEX_BITS-1:0]] <= input_word;
    end
  end

  // Bring the write pointer and the overflow toggle into the core
  sync_2ff #(
    .WIDTH (FIFO_PTR_BITS)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk   (clk),
    .rst_n (read_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_toggle_core)
  );

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      overflow_toggle_seen <= 1'b0;
    end else begin
      overflow_toggle_seen <= overflow_toggle_core;
    end
  end

  assign overflow_event = overflow_toggle_core ^ overflow_toggle_seen;

  // Read the oldest word once the write pointer shows it
  assign read_valid = read_gray != write_gray_core;
  assign read_word = storage[read_binary[INDEX_BITS-1:0]];
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_take) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Track the largest fill seen by the core
  always_comb begin
    write_binary_core[FIFO_PTR_BITS-1] = write_gray_core[FIFO_PTR_BITS-1];
    for (int i = FIFO_PTR_BITS - 2; i >= 0; i--) begin
      write_binary_core[i] = write_binary_core[i+1] ^ write_gray_core[i];
    end
  end

  assign fill = write_binary_core - read_binary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_water <= '0;
    end else if (high_water_clear) begin
      high_water <= '0;
    end else if (fill > high_water) begin
      high_water <= fill;
    end
  end

endmodule
