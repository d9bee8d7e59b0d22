// A priori soft mapper

module soft_mapper
  import pinite_teq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // A priori input
  input  logic        apr_valid,
  input  logic        apr_first,
  input  logic        apr_block,
  input  logic [31:0] apr_data,

  // Slot state from the pass engine
  input  logic [1:0]  slot_soft_reading,
  input  logic [1:0]  slot_modulation,

  // Soft-symbol memory port 0
  output logic        memory_csb,
  output logic        memory_web,
  output logic [8:0]  memory_address,
  output logic [31:0] memory_data,

  output logic        event_apr_error
);

  localparam logic signed [10:0] T_LIMIT = 11'sd1023;
  localparam logic [9:0] QPSK_LEVEL = 10'd724;
  localparam logic [10:0] QAM_CENTRE = 11'd648;

  logic               port_valid;
  logic               port_first;
  logic               port_block;
  logic [31:0]        port_data;

  logic               stream_seen;
  logic               stream_slot;
  logic [8:0]         stream_index;
  logic               word_slot;
  logic [8:0]         word_index;
  logic               word_write;

  logic signed [10:0] scaled [4];
  logic signed [21:0] outer_product [2];
  logic [9:0]         level [2];

  logic               level_valid;
  logic               level_slot;
  logic [7:0]         level_index;
  logic signed [10:0] level_amplitude [2];
  logic [9:0]         level_value [2];

  logic signed [21:0] mean_product [2];
  logic               mean_valid;
  logic               mean_slot;
  logic [7:0]         mean_index;
  logic signed [11:0] mean [2];

  logic               square_valid;
  logic               square_slot;
  logic [7:0]         square_index;
  logic signed [11:0] square_mean [2];
  logic [9:0]         magnitude [2];
  logic [19:0]        square [2];

  logic [20:0]        energy;
  logic [8:0]         energy_scaled;
  logic [7:0]         variance;

  // Register the a priori port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      port_block <= 1'b0;
      port_data <= '0;
    end else begin
      port_valid <= apr_valid;
      port_first <= apr_first;
      port_block <= apr_block;
      port_data <= apr_data;
    end
  end

  // Place the word in its stream
  assign word_slot = port_first ? port_block : stream_slot;
  assign word_index = port_first ? 9'd0 : stream_index + {8'd0, stream_index != 9'd256};
  assign word_write = port_valid && (port_first || stream_seen) && !word_index[8] && !slot_soft_reading[word_slot];
  assign event_apr_error = port_valid && !word_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_seen <= 1'b0;
      stream_slot <= 1'b0;
      stream_index <= '0;
    end else if (port_valid && (port_first || stream_seen)) begin
      stream_seen <= 1'b1;
      stream_slot <= word_slot;
      stream_index <= word_index;
    end
  end

  // Scale the LLR bytes and find the level of each component
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [11:0] times_sixteen;
      times_sixteen = {port_data[8*i+7 -: 8], 4'd0};
      if (times_sixteen > 12'(T_LIMIT)) begin
        scaled[i] = T_LIMIT;
      end else if (times_sixteen < -12'(T_LIMIT)) begin
        scaled[i] = -T_LIMIT;
      end else begin
        scaled[i] = times_sixteen[10:0];
      end
    end
    for (int c = 0; c < 2; c++) begin
      outer_product[c] = 22'(scaled[2*c+1]) * 22'sd324;
      level[c] = 10'(QAM_CENTRE - 11'(outer_product[c] >>> 10));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= word_write;
    end
  end

  always_ff @(posedge clk) begin
    if (word_write) begin
      level_slot <= word_slot;
      level_index <= word_index[7:0];
      for (int c = 0; c < 2; c++) begin
        level_amplitude[c] <= scaled[2*c];
        level_value[c] <= slot_modulation[word_slot] ? level[c] : QPSK_LEVEL;
      end
    end
  end

  // Form the soft-symbol mean
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      mean_product[c] = 22'(level_amplitude[c]) * $signed({12'd0, level_value[c]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_valid <= 1'b0;
    end else begin
      mean_valid <= level_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (level_valid) begin
      mean_slot <= level_slot;
      mean_index <= level_index;
      for (int c = 0; c < 2; c++) begin
        mean[c] <= 12'(mean_product[c] >>> 10);
      end
    end
  end

  // Square the mean components, as magnitudes because |s| is at most 972
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      magnitude[c] = mean[c][11] ? 10'(-mean[c]) : mean[c][9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= mean_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mean_valid) begin
      square_slot <= mean_slot;
      square_index <= mean_index;
      for (int c = 0; c < 2; c++) begin
        square_mean[c] <= mean[c];
        square[c] <= magnitude[c] * magnitude[c];
      end
    end
  end

  // Compute the variance and drive the memory pins
  assign energy = {1'b0, square[0]} + {1'b0, square[1]};
  assign energy_scaled = 9'(energy >> 12);
  assign variance = energy_scaled[8] ? 8'd0 : 8'd255 - energy_scaled[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_csb <= 1'b1;
    end else begin
      memory_csb <= !square_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      memory_address <= {square_slot, square_index};
      memory_data <= {variance, square_mean[1], square_mean[0]};
    end
  end

  assign memory_web = 1'b0;

endmodule
