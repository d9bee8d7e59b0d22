// Register port crossing under either reset

module register_crossing (
  input  logic                     clk_core,
  input  logic                     reg_clk,
  input  logic                     core_rst_n,
  input  logic                     reg_rst_n,
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [7:0]               reg_addr,
  input  logic [31:0]              reg_wdata,
  input  logic [3:0]               applied_mask,
  input  logic [3:0]               has_previous_marker,
  input  logic [1:0]               slot_busy,
  input  logic                     block_ready,
  input  logic                     block_open,
  input  logic                     event_block_done,
  input  logic                     event_pass_done,
  input  logic                     event_fallback,
  input  logic                     event_wait,
  input  logic                     event_first_pass,
  input  logic                     event_deskew_error,
  input  logic [2:0]               event_framing_errors,
  input  logic [3:0]               event_ring_overflows,
  input  logic                     event_apr_error,
  input  logic                     spare_valid,
  input  logic [9:0]               spare_distance,
  input  logic [3:0]               lane_overflow,
  input  logic [15:0]              lane_high_water
);

  logic        core_reset_n;
  logic        reg_reset_n;
  logic        reg_acknowledge_reset_n;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        request;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [31:0] hold_data;
  logic        acknowledge;
  logic [31:0] read_data;

  // Synchronizer outputs inside the two modules, connected by the script
  wire         request_sync;
  wire         acknowledge_sync;

  // Reset synchronizers and register path, wired as in pinite_teq with
  // test_mode at 0
  reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (reg_reset_n)
  );

  reset_sync u_reg_acknowledge_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n & core_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (reg_acknowledge_reset_n)
  );

  register_port u_register_port (
    .clk               (reg_clk),
    .rst_n             (reg_reset_n),
    .acknowledge_rst_n (reg_acknowledge_reset_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request           (request),
    .hold_write        (hold_write),
    .hold_address      (hold_address),
    .hold_data         (hold_data),
    .acknowledge       (acknowledge),
    .core_read_data    (read_data)
  );

  register_file u_register_file (
    .clk                   (clk_core),
    .rst_n                 (core_reset_n),
    .request               (request),
    .hold_write            (hold_write),
    .hold_address          (hold_address),
    .hold_data             (hold_data),
    .acknowledge           (acknowledge),
    .read_data             (read_data),
    .cfg_modulation        (),
    .cfg_iterations        (),
    .cfg_noise_scale       (),
    .cfg_var_limit         (),
    .cfg_floor_energy      (),
    .cfg_floor_tap         (),
    .cfg_init_tap          (),
    .requested_mask        (),
    .applied_mask          (applied_mask),
    .has_previous_marker   (has_previous_marker),
    .slot_busy             (slot_busy),
    .block_ready           (block_ready),
    .block_open            (block_open),
    .event_block_done      (event_block_done),
    .event_pass_done       (event_pass_done),
    .event_fallback        (event_fallback),
    .event_wait            (event_wait),
    .event_first_pass      (event_first_pass),
    .event_deskew_error    (event_deskew_error),
    .event_framing_errors  (event_framing_errors),
    .event_ring_overflows  (event_ring_overflows),
    .event_apr_error       (event_apr_error),
    .spare_valid           (spare_valid),
    .spare_distance        (spare_distance),
    .lane_overflow         (lane_overflow),
    .lane_high_water       (lane_high_water),
    .lane_high_water_clear ()
  );

  // Clock edges and past values on the solver's global clock
  logic [1:0]  steps = 2'd0;
  logic        started;
  logic        core_clock_past = 1'b0;
  logic        reg_clock_past = 1'b0;
  logic        reg_reset_past = 1'b0;
  logic [1:0]  core_edges_now = 2'd0;
  logic [1:0]  core_edges_before = 2'd2;
  logic [1:0]  reg_edges_in_reset = 2'd0;
  logic        core_reset_past = 1'b0;
  logic [3:0]  core_edges_in_core_reset = 4'd0;
  logic [2:0]  reg_edges_in_core_reset = 3'd0;
  logic        request_sync_past;
  logic        acknowledge_sync_past;
  logic        hold_write_past;
  logic [7:0]  hold_address_past;
  logic [31:0] hold_data_past;
  logic [31:0] read_data_past;
  logic        core_rise;
  logic        reg_rise;

  assign started = steps == 2'd2;
  assign core_rise = clk_core && !core_clock_past;
  assign reg_rise = reg_clk && !reg_clock_past;

  always @($global_clock) begin
    if (!started) steps <= steps + 2'd1;
    core_clock_past <= clk_core;
    reg_clock_past <= reg_clk;
    reg_reset_past <= reg_rst_n;
    core_reset_past <= core_rst_n;
    if (core_rst_n) core_edges_in_core_reset <= 4'd0;
    else if (core_rise && core_edges_in_core_reset != 4'd9) core_edges_in_core_reset <= core_edges_in_core_reset + 4'd1;
    if (core_rst_n) reg_edges_in_core_reset <= 3'd0;
    else if (reg_rise && reg_edges_in_core_reset != 3'd6) reg_edges_in_core_reset <= reg_edges_in_core_reset + 3'd1;
    if (reg_rise) begin
      core_edges_before <= core_edges_now + core_rise;
      core_edges_now <= 2'd0;
    end else if (core_rise && core_edges_now != 2'd3) begin
      core_edges_now <= core_edges_now + 2'd1;
    end
    if (reg_rst_n) reg_edges_in_reset <= 2'd0;
    else if (reg_rise && reg_edges_in_reset != 2'd3) reg_edges_in_reset <= reg_edges_in_reset + 2'd1;
    request_sync_past <= request_sync;
    acknowledge_sync_past <= acknowledge_sync;
    hold_write_past <= hold_write;
    hold_address_past <= hold_address;
    hold_data_past <= hold_data;
    read_data_past <= read_data;
  end

  // Start with both resets asserted, and compare from the third step on,
  // once every past value has been taken from the model
  always @* begin
    if (!started) assume (!core_rst_n && !reg_rst_n);
  end

  // Keep the clock ratio of 13.333 ns against 20 ns: every reg_clk period
  // holds one or two clk_core edges and every two periods hold three, an
  // edge that falls together with a reg_clk edge counting for the period
  // that it ends
  always @* begin
    if (started && reg_rise) begin
      assume (core_edges_now + core_rise >= 1 && core_edges_now + core_rise <= 2);
      assume (core_edges_before + core_edges_now + core_rise >= 3);
    end
  end

  // Hold reg_rst_n low for its 60 ns minimum, three reg_clk edges
  always @* begin
    if (started && !reg_reset_past && reg_rst_n) assume (reg_edges_in_reset == 2'd3);
  end

  // Hold core_rst_n low for its 125 ns minimum, nine clk_core and six
  // reg_clk edges
  always @* begin
    if (started && !core_reset_past && core_rst_n)
      assume (core_edges_in_core_reset == 4'd9 && reg_edges_in_core_reset == 3'd6);
  end

  // The held access never changes while the core's synchronized request is
  // high, and the read data never changes while the register side's
  // acknowledge synchronizer is high, under either reset
  always @* begin
    if (started && request_sync) begin
      assert (hold_write == hold_write_past);
      assert (hold_address == hold_address_past);
      assert (hold_data == hold_data_past);
    end
    if (started && (acknowledge_sync || acknowledge_sync_past)) begin
      assert (read_data == read_data_past);
    end
  end

endmodule
