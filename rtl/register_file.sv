// Core register file

module register_file
  import pinite_teq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Register port
  input  logic                           request,
  input  logic                           hold_write,
  input  logic [7:0]                     hold_address,
  input  logic [31:0]                    hold_data,
  output logic                           acknowledge,
  output logic [31:0]                    read_data,

  // Configuration
  output logic                           cfg_modulation,
  output logic [1:0]                     cfg_iterations,
  output logic [7:0]                     cfg_noise_scale,
  output logic [7:0]                     cfg_var_limit,
  output logic [15:0]                    cfg_floor_energy,
  output logic [15:0]                    cfg_floor_tap,
  output logic [TAPS-1:0][31:0]          cfg_init_tap,
  output logic [BRANCHES-1:0]            requested_mask,

  // Status
  input  logic [BRANCHES-1:0]            applied_mask,
  input  logic [BRANCHES-1:0]            has_previous_marker,
  input  logic [1:0]                     slot_busy,
  input  logic                           block_ready,
  input  logic                           block_open,

  // Events
  input  logic                           event_block_done,
  input  logic                           event_pass_done,
  input  logic                           event_fallback,
  input  logic                           event_wait,
  input  logic                           event_first_pass,
  input  logic                           event_deskew_error,
  input  logic [2:0]                     event_framing_errors,
  input  logic [3:0]                     event_ring_overflows,
  input  logic                           event_apr_error,
  input  logic                           spare_valid,
  input  logic [RING_ADDR_BITS-1:0]      spare_distance,

  // Lanes
  input  logic [BRANCHES-1:0]            lane_overflow,
  input  logic [BRANCHES-1:0][3:0]       lane_high_water,
  output logic [BRANCHES-1:0]            lane_high_water_clear
);

  localparam logic [31:0] BLOCK_ID = 32'h5054_4551;
  localparam logic [10:0] SPARE_RESET = 11'd1024;

  // Register numbers
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PARAMS = 8'h01;
  localparam logic [7:0] ADDR_MODE = 8'h02;
  localparam logic [7:0] ADDR_BRANCH_ENABLE = 8'h03;
  localparam logic [7:0] ADDR_NOISE_SCALE = 8'h04;
  localparam logic [7:0] ADDR_VAR_LIMIT = 8'h05;
  localparam logic [7:0] ADDR_FIT_FLOOR = 8'h06;
  localparam logic [7:0] ADDR_INIT_TAP = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_BLOCKS_DONE = 8'h20;
  localparam logic [7:0] ADDR_PASSES_DONE = 8'h21;
  localparam logic [7:0] ADDR_DESKEW_ERRORS = 8'h22;
  localparam logic [7:0] ADDR_FRAMING_ERRORS = 8'h23;
  localparam logic [7:0] ADDR_RING_OVERFLOWS = 8'h24;
  localparam logic [7:0] ADDR_APR_ERRORS = 8'h25;
  localparam logic [7:0] ADDR_FALLBACK_PASSES = 8'h26;
  localparam logic [7:0] ADDR_WAIT_CYCLES = 8'h27;
  localparam logic [7:0] ADDR_BLOCK_PERIOD = 8'h28;
  localparam logic [7:0] ADDR_RING_MIN_SPARE = 8'h29;
  localparam logic [7:0] ADDR_LANE = 8'h30;

  logic        request_sync;
  logic        access;
  logic        write_access;
  logic [31:0] read_value;

  logic        iterations_three;
  logic [31:0] blocks_done;
  logic [31:0] passes_done;
  logic [15:0] deskew_errors;
  logic [15:0] framing_errors;
  logic [15:0] ring_overflows;
  logic [15:0] apr_errors;
  logic [15:0] fallback_passes;
  logic [31:0] wait_cycles;
  logic [15:0] block_period;
  logic [15:0] period_count;
  logic        period_started;
  logic [10:0] ring_min_spare;
  logic [BRANCHES-1:0][7:0] lane_overflows;

  logic        clear_blocks_done;
  logic        clear_passes_done;
  logic        clear_deskew_errors;
  logic        clear_framing_errors;
  logic        clear_ring_overflows;
  logic        clear_apr_errors;
  logic        clear_fallback_passes;
  logic        clear_wait_cycles;
  logic        clear_ring_min_spare;
  logic [BRANCHES-1:0] clear_lane;

  // Synchronize the request
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign access = request_sync && !acknowledge;
  assign write_access = access && hold_write;

  // Decode the counter clears
  assign clear_blocks_done = write_access && hold_address == ADDR_BLOCKS_DONE;
  assign clear_passes_done = write_access && hold_address == ADDR_PASSES_DONE;
  assign clear_deskew_errors = write_access && hold_address == ADDR_DESKEW_ERRORS;
  assign clear_framing_errors = write_access && hold_address == ADDR_FRAMING_ERRORS;
  assign clear_ring_overflows = write_access && hold_address == ADDR_RING_OVERFLOWS;
  assign clear_apr_errors = write_access && hold_address == ADDR_APR_ERRORS;
  assign clear_fallback_passes = write_access && hold_address == ADDR_FALLBACK_PASSES;
  assign clear_wait_cycles = write_access && hold_address == ADDR_WAIT_CYCLES;
  assign clear_ring_min_spare = write_access && hold_address == ADDR_RING_MIN_SPARE;

  always_comb begin
    for (int n = 0; n < BRANCHES; n++) begin
      clear_lane[n] = write_access && hold_address == ADDR_LANE + 8'(n);
    end
  end

  assign lane_high_water_clear = clear_lane;

  // Perform each access once and hold the result for the port. The read
  // data has no reset: it changes only on an access, before the acknowledge
  // rises, so a core reset never changes it while the port can load it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= hold_write ? 32'd0 : read_value;
    end
  end

  // Write the configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_modulation <= 1'b0;
      iterations_three <= 1'b1;
      requested_mask <= '1;
      cfg_noise_scale <= 8'd128;
      cfg_var_limit <= 8'd255;
      cfg_floor_energy <= 16'h0001;
      cfg_floor_tap <= 16'h0010;
      for (int k = 0; k < TAPS; k++) begin
        cfg_init_tap[k] <= k == 0 ? 32'h0000_1000 : 32'd0;
      end
    end else if (write_access) begin
      case (hold_address)
        ADDR_MODE: begin
          cfg_modulation <= hold_data[0];
          iterations_three <= hold_data[3:1] >= 3'd3;
        end
        ADDR_BRANCH_ENABLE: requested_mask <= hold_data[BRANCHES-1:0];
        ADDR_NOISE_SCALE: cfg_noise_scale <= hold_data[7:0];
        ADDR_VAR_LIMIT: cfg_var_limit <= hold_data[7:0];
        ADDR_FIT_FLOOR: begin
          cfg_floor_energy <= hold_data[15:0];
          cfg_floor_tap <= hold_data[31:16];
        end
        default: begin
          for (int k = 0; k < TAPS; k++) begin
            if (hold_address == ADDR_INIT_TAP + 8'(k)) begin
              cfg_init_tap[k] <= hold_data;
            end
          end
        end
      endcase
    end
  end

  assign cfg_iterations = iterations_three ? 2'd3 : 2'd2;

  // Count the events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_done <= '0;
      passes_done <= '0;
      deskew_errors <= '0;
      framing_errors <= '0;
      ring_overflows <= '0;
      apr_errors <= '0;
      fallback_passes <= '0;
      wait_cycles <= '0;
    end else begin
      if (clear_blocks_done) begin
        blocks_done <= '0;
      end else if (event_block_done) begin
        blocks_done <= blocks_done + 1'b1;
      end
      if (clear_passes_done) begin
        passes_done <= '0;
      end else if (event_pass_done) begin
        passes_done <= passes_done + 1'b1;
      end
      if (clear_deskew_errors) begin
        deskew_errors <= '0;
      end else if (event_deskew_error) begin
        deskew_errors <= deskew_errors + 1'b1;
      end
      if (clear_framing_errors) begin
        framing_errors <= '0;
      end else begin
        framing_errors <= framing_errors + 16'(event_framing_errors);
      end
      if (clear_ring_overflows) begin
        ring_overflows <= '0;
      end else begin
        ring_overflows <= ring_overflows + 16'(event_ring_overflows);
      end
      if (clear_apr_errors) begin
        apr_errors <= '0;
      end else if (event_apr_error) begin
        apr_errors <= apr_errors + 1'b1;
      end
      if (clear_fallback_passes) begin
        fallback_passes <= '0;
      end else if (event_fallback) begin
        fallback_passes <= fallback_passes + 1'b1;
      end
      if (clear_wait_cycles) begin
        wait_cycles <= '0;
      end else if (event_wait) begin
        wait_cycles <= wait_cycles + 1'b1;
      end
    end
  end

  // Measure the spacing of first passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
      period_started <= 1'b0;
      block_period <= '0;
    end else if (event_first_pass) begin
      period_count <= 16'd1;
      period_started <= 1'b1;
      if (period_started) begin
        block_period <= period_count;
      end
    end else if (period_count != 16'hFFFF) begin
      period_count <= period_count + 1'b1;
    end
  end

  // Keep the smallest ring spare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_min_spare <= SPARE_RESET;
    end else if (clear_ring_min_spare) begin
      ring_min_spare <= SPARE_RESET;
    end else if (spare_valid && {1'b0, spare_distance} < ring_min_spare) begin
      ring_min_spare <= {1'b0, spare_distance};
    end
  end

  // Count elastic-buffer overflows, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_overflows <= '0;
    end else begin
      for (int n = 0; n < BRANCHES; n++) begin
        if (clear_lane[n]) begin
          lane_overflows[n] <= '0;
        end else if (lane_overflow[n] && lane_overflows[n] != 8'hFF) begin
          lane_overflows[n] <= lane_overflows[n] + 1'b1;
        end
      end
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    case (hold_address)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_PARAMS: read_value = {24'd0, 4'(BRANCHES), 4'(TAPS)};
      ADDR_MODE: read_value = {28'd0, 1'b0, cfg_iterations, cfg_modulation};
      ADDR_BRANCH_ENABLE: read_value = {24'd0, applied_mask, requested_mask};
      ADDR_NOISE_SCALE: read_value = {24'd0, cfg_noise_scale};
      ADDR_VAR_LIMIT: read_value = {24'd0, cfg_var_limit};
      ADDR_FIT_FLOOR: read_value = {cfg_floor_tap, cfg_floor_energy};
      ADDR_STATUS: read_value = {24'd0, block_open, block_ready, slot_busy, has_previous_marker};
      ADDR_BLOCKS_DONE: read_value = blocks_done;
      ADDR_PASSES_DONE: read_value = passes_done;
      ADDR_DESKEW_ERRORS: read_value = {16'd0, deskew_errors};
      ADDR_FRAMING_ERRORS: read_value = {16'd0, framing_errors};
      ADDR_RING_OVERFLOWS: read_value = {16'd0, ring_overflows};
      ADDR_APR_ERRORS: read_value = {16'd0, apr_errors};
      ADDR_FALLBACK_PASSES: read_value = {16'd0, fallback_passes};
      ADDR_WAIT_CYCLES: read_value = wait_cycles;
      ADDR_BLOCK_PERIOD: read_value = {16'd0, block_period};
      ADDR_RING_MIN_SPARE: read_value = {21'd0, ring_min_spare};
      default: begin
        for (int k = 0; k < TAPS; k++) begin
          if (hold_address == ADDR_INIT_TAP + 8'(k)) begin
            read_value = cfg_init_tap[k];
          end
        end
        for (int n = 0; n < BRANCHES; n++) begin
          if (hold_address == ADDR_LANE + 8'(n)) begin
            read_value = {20'd0, lane_high_water[n], lane_overflows[n]};
          end
        end
      end
    endcase
  end

endmodule
