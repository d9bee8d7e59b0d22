// Pinite-TEQ top level

module pinite_teq
  import pinite_teq_pkg::*;
(
  // Core clock and reset
  input  logic        clk_core,
  input  logic        core_rst_n,

  // Lane 0
  input  logic        lane0_clk,
  input  logic        lane0_rst_n,
  input  logic        lane0_valid,
  input  logic [19:0] lane0_data,
  input  logic        lane0_marker,

  // Lane 1
  input  logic        lane1_clk,
  input  logic        lane1_rst_n,
  input  logic        lane1_valid,
  input  logic [19:0] lane1_data,
  input  logic        lane1_marker,

  // Lane 2
  input  logic        lane2_clk,
  input  logic        lane2_rst_n,
  input  logic        lane2_valid,
  input  logic [19:0] lane2_data,
  input  logic        lane2_marker,

  // Lane 3
  input  logic        lane3_clk,
  input  logic        lane3_rst_n,
  input  logic        lane3_valid,
  input  logic [19:0] lane3_data,
  input  logic        lane3_marker,

  // Extrinsic LLRs to the decoder
  output logic        llr_valid,
  output logic        llr_first,
  output logic        llr_block,
  output logic [1:0]  llr_pass,
  output logic        llr_last_pass,
  output logic [31:0] llr_data,

  // A priori LLRs from the decoder
  input  logic        apr_valid,
  input  logic        apr_first,
  input  logic        apr_block,
  input  logic [31:0] apr_data,

  // Register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Clocks
  logic [BRANCHES-1:0] lane_clock;
  logic [BRANCHES-1:0] lane_clock_in;
  logic                reg_clock;

  // Resets
  logic                core_reset_n;
  logic [BRANCHES-1:0] lane_reset_in_n;
  logic [BRANCHES-1:0] lane_reset_n;
  logic [BRANCHES-1:0] lane_reset_core_n;
  logic                reg_reset_n;
  logic                reg_acknowledge_reset_in_n;
  logic                reg_acknowledge_reset_n;

  // Lane inputs as arrays
  logic [BRANCHES-1:0]        lane_valid;
  logic [BRANCHES-1:0][19:0]  lane_data;
  logic [BRANCHES-1:0]        lane_marker;
  logic [BRANCHES-1:0]        lane_rst_n;

  // Elastic buffers and ring writers
  logic [BRANCHES-1:0]                      fifo_valid;
  logic [BRANCHES-1:0][LANE_WORD_BITS-1:0]  fifo_word;
  logic [BRANCHES-1:0]                      fifo_take;
  logic [BRANCHES-1:0]                      lane_overflow;
  logic [BRANCHES-1:0][3:0]                 lane_high_water;
  logic [BRANCHES-1:0]                      lane_high_water_clear;
  logic [BRANCHES-1:0]                      ring_write_valid;
  logic [BRANCHES-1:0][RING_ADDR_BITS-1:0]  ring_write_address;
  logic [BRANCHES-1:0][19:0]                ring_write_data;
  logic [BRANCHES-1:0]                      ring_write_grant;
  logic [BRANCHES-1:0]                      write_event;
  logic [BRANCHES-1:0][RING_ADDR_BITS-1:0]  write_event_address;
  logic [BRANCHES-1:0]                      write_event_marker;

  // Pass reads
  logic [BRANCHES-1:0]                      ring_rd_en;
  logic [BRANCHES-1:0][RING_ADDR_BITS-1:0]  ring_rd_addr;
  logic [BRANCHES-1:0][19:0]                ring_rd_data;

  // Blocks
  logic                                     ready_valid;
  logic [BRANCHES-1:0]                      ready_mask;
  logic [BRANCHES-1:0][RING_ADDR_BITS-1:0]  ready_start;
  logic                                     ready_take;
  logic [1:0]                               slot_busy;
  logic [1:0][BRANCHES-1:0]                 slot_mask;
  logic [1:0][BRANCHES-1:0][RING_ADDR_BITS-1:0] slot_start;
  logic [1:0]                               slot_soft_reading;
  logic [1:0]                               slot_modulation;
  logic [BRANCHES-1:0]                      requested_mask;
  logic [BRANCHES-1:0]                      applied_mask;
  logic [BRANCHES-1:0]                      has_previous_marker;
  logic                                     block_open;

  // Soft-symbol and channel-state memories
  logic        soft_wr_csb;
  logic        soft_wr_web;
  logic [8:0]  soft_wr_addr;
  logic [31:0] soft_wr_data;
  logic        soft_rd_csb;
  logic [8:0]  soft_rd_addr;
  logic [31:0] soft_rd_data;
  logic        cs_wr_csb;
  logic        cs_wr_web;
  logic [7:0]  cs_wr_addr;
  logic [31:0] cs_wr_data;
  logic        cs_rd_csb;
  logic [7:0]  cs_rd_addr;
  logic [31:0] cs_rd_data;

  // Configuration
  logic                  cfg_modulation;
  logic [1:0]            cfg_iterations;
  logic [7:0]            cfg_noise_scale;
  logic [7:0]            cfg_var_limit;
  logic [15:0]           cfg_floor_energy;
  logic [15:0]           cfg_floor_tap;
  logic [TAPS-1:0][31:0] cfg_init_tap;

  // Register crossing
  logic        reg_request;
  logic        reg_hold_write;
  logic [7:0]  reg_hold_address;
  logic [31:0] reg_hold_data;
  logic        reg_acknowledge;
  logic [31:0] reg_read_data;

  // Events
  logic       event_pass_done;
  logic       event_block_done;
  logic       event_fallback;
  logic       event_wait;
  logic       event_first_pass;
  logic       event_deskew_error;
  logic [2:0] event_framing_errors;
  logic [3:0] event_ring_overflows;
  logic       event_apr_error;
  logic       spare_valid;
  logic [RING_ADDR_BITS-1:0] spare_distance;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Gather the lane ports
  assign lane_clock_in = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
  assign lane_rst_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_marker = {lane3_marker, lane2_marker, lane1_marker, lane0_marker};

  // Synchronize the core reset
  reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  // Select the register clock
  clock_mux u_reg_clock_mux (
    .clk_functional (reg_clk),
    .clk_test       (clk_core),
    .test_mode      (test_mode),
    .clk_out        (reg_clock)
  );

  reset_sync u_reg_reset_sync (
    .clk        (reg_clock),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_reset_n)
  );

  // Clear the register side's copy of the core acknowledge on either reset
  assign reg_acknowledge_reset_in_n = reg_rst_n & core_rst_n;

  reset_sync u_reg_acknowledge_reset_sync (
    .clk        (reg_clock),
    .rst_n      (reg_acknowledge_reset_in_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_acknowledge_reset_n)
  );

  // Select the lane clocks
  clock_mux u_lane_clock_mux_0 (
    .clk_functional (lane_clock_in[0]),
    .clk_test       (clk_core),
    .test_mode      (test_mode),
    .clk_out        (lane_clock[0])
  );

  clock_mux u_lane_clock_mux_1 (
    .clk_functional (lane_clock_in[1]),
    .clk_test       (clk_core),
    .test_mode      (test_mode),
    .clk_out        (lane_clock[1])
  );

  clock_mux u_lane_clock_mux_2 (
    .clk_functional (lane_clock_in[2]),
    .clk_test       (clk_core),
    .test_mode      (test_mode),
    .clk_out        (lane_clock[2])
  );

  clock_mux u_lane_clock_mux_3 (
    .clk_functional (lane_clock_in[3]),
    .clk_test       (clk_core),
    .test_mode      (test_mode),
    .clk_out        (lane_clock[3])
  );

  // Clear both sides of each lane crossing on either reset
  assign lane_reset_in_n = lane_rst_n & {BRANCHES{core_rst_n}};

  reset_sync u_lane_reset_sync_0 (
    .clk        (lane_clock[0]),
    .rst_n      (lane_reset_in_n[0]),
    .test_mode  (test_mode),
    .rst_sync_n (lane_reset_n[0])
  );

  reset_level_sync u_lane_reset_sync_core_0 (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .source_rst_n (lane_rst_n[0]),
    .test_mode    (test_mode),
    .rst_sync_n   (lane_reset_core_n[0])
  );

  reset_sync u_lane_reset_sync_1 (
    .clk        (lane_clock[1]),
    .rst_n      (lane_reset_in_n[1]),
    .test_mode  (test_mode),
    .rst_sync_n (lane_reset_n[1])
  );

  reset_level_sync u_lane_reset_sync_core_1 (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .source_rst_n (lane_rst_n[1]),
    .test_mode    (test_mode),
    .rst_sync_n   (lane_reset_core_n[1])
  );

  reset_sync u_lane_reset_sync_2 (
    .clk        (lane_clock[2]),
    .rst_n      (lane_reset_in_n[2]),
    .test_mode  (test_mode),
    .rst_sync_n (lane_reset_n[2])
  );

  reset_level_sync u_lane_reset_sync_core_2 (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .source_rst_n (lane_rst_n[2]),
    .test_mode    (test_mode),
    .rst_sync_n   (lane_reset_core_n[2])
  );

  reset_sync u_lane_reset_sync_3 (
    .clk        (lane_clock[3]),
    .rst_n      (lane_reset_in_n[3]),
    .test_mode  (test_mode),
    .rst_sync_n (lane_reset_n[3])
  );

  reset_level_sync u_lane_reset_sync_core_3 (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .source_rst_n (lane_rst_n[3]),
    .test_mode    (test_mode),
    .rst_sync_n   (lane_reset_core_n[3])
  );

  // Lane elastic buffers, ring writers and block buffers
  lane_fifo u_lane_fifo_0 (
    .lane_clk         (lane_clock[0]),
    .lane_rst_n       (lane_reset_n[0]),
    .lane_valid       (lane_valid[0]),
    .lane_data        (lane_data[0]),
    .lane_marker      (lane_marker[0]),
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .read_rst_n       (lane_reset_core_n[0]),
    .read_valid       (fifo_valid[0]),
    .read_word        (fifo_word[0]),
    .read_take        (fifo_take[0]),
    .overflow_event   (lane_overflow[0]),
    .high_water       (lane_high_water[0]),
    .high_water_clear (lane_high_water_clear[0])
  );

  ring_writer u_ring_writer_0 (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .lane_rst_n    (lane_reset_core_n[0]),
    .fifo_valid    (fifo_valid[0]),
    .fifo_word     (fifo_word[0]),
    .fifo_take     (fifo_take[0]),
    .write_valid   (ring_write_valid[0]),
    .write_address (ring_write_address[0]),
    .write_data    (ring_write_data[0]),
    .write_grant   (ring_write_grant[0]),
    .event_valid   (write_event[0]),
    .event_address (write_event_address[0]),
    .event_marker  (write_event_marker[0])
  );

  block_buffer u_block_buffer_0 (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .read_enable   (ring_rd_en[0]),
    .read_address  (ring_rd_addr[0]),
    .read_data     (ring_rd_data[0]),
    .write_valid   (ring_write_valid[0]),
    .write_address (ring_write_address[0]),
    .write_data    (ring_write_data[0]),
    .write_grant   (ring_write_grant[0])
  );

  lane_fifo u_lane_fifo_1 (
    .lane_clk         (lane_clock[1]),
    .lane_rst_n       (lane_reset_n[1]),
    .lane_valid       (lane_valid[1]),
    .lane_data        (lane_data[1]),
    .lane_marker      (lane_marker[1]),
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .read_rst_n       (lane_reset_core_n[1]),
    .read_valid       (fifo_valid[1]),
    .read_word        (fifo_word[1]),
    .read_take        (fifo_take[1]),
    .overflow_event   (lane_overflow[1]),
    .high_water       (lane_high_water[1]),
    .high_water_clear (lane_high_water_clear[1])
  );

  ring_writer u_ring_writer_1 (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .lane_rst_n    (lane_reset_core_n[1]),
    .fifo_valid    (fifo_valid[1]),
    .fifo_word     (fifo_word[1]),
    .fifo_take     (fifo_take[1]),
    .write_valid   (ring_write_valid[1]),
    .write_address (ring_write_address[1]),
    .write_data    (ring_write_data[1]),
    .write_grant   (ring_write_grant[1]),
    .event_valid   (write_event[1]),
    .event_address (write_event_address[1]),
    .event_marker  (write_event_marker[1])
  );

  block_buffer u_block_buffer_1 (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .read_enable   (ring_rd_en[1]),
    .read_address  (ring_rd_addr[1]),
    .read_data     (ring_rd_data[1]),
    .write_valid   (ring_write_valid[1]),
    .write_address (ring_write_address[1]),
    .write_data    (ring_write_data[1]),
    .write_grant   (ring_write_grant[1])
  );

  lane_fifo u_lane_fifo_2 (
    .lane_clk         (lane_clock[2]),
    .lane_rst_n       (lane_reset_n[2]),
    .lane_valid       (lane_valid[2]),
    .lane_data        (lane_data[2]),
    .lane_marker      (lane_marker[2]),
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .read_rst_n       (lane_reset_core_n[2]),
    .read_valid       (fifo_valid[2]),
    .read_word        (fifo_word[2]),
    .read_take        (fifo_take[2]),
    .overflow_event   (lane_overflow[2]),
    .high_water       (lane_high_water[2]),
    .high_water_clear (lane_high_water_clear[2])
  );

  ring_writer u_ring_writer_2 (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .lane_rst_n    (lane_reset_core_n[2]),
    .fifo_valid    (fifo_valid[2]),
    .fifo_word     (fifo_word[2]),
    .fifo_take     (fifo_take[2]),
    .write_valid   (ring_write_valid[2]),
    .write_address (ring_write_address[2]),
    .write_data    (ring_write_data[2]),
    .write_grant   (ring_write_grant[2]),
    .event_valid   (write_event[2]),
    .event_address (write_event_address[2]),
    .event_marker  (write_event_marker[2])
  );

  block_buffer u_block_buffer_2 (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .read_enable   (ring_rd_en[2]),
    .read_address  (ring_rd_addr[2]),
    .read_data     (ring_rd_data[2]),
    .write_valid   (ring_write_valid[2]),
    .write_address (ring_write_address[2]),
    .write_data    (ring_write_data[2]),
    .write_grant   (ring_write_grant[2])
  );

  lane_fifo u_lane_fifo_3 (
    .lane_clk         (lane_clock[3]),
    .lane_rst_n       (lane_reset_n[3]),
    .lane_valid       (lane_valid[3]),
    .lane_data        (lane_data[3]),
    .lane_marker      (lane_marker[3]),
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .read_rst_n       (lane_reset_core_n[3]),
    .read_valid       (fifo_valid[3]),
    .read_word        (fifo_word[3]),
    .read_take        (fifo_take[3]),
    .overflow_event   (lane_overflow[3]),
    .high_water       (lane_high_water[3]),
    .high_water_clear (lane_high_water_clear[3])
  );

  ring_writer u_ring_writer_3 (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .lane_rst_n    (lane_reset_core_n[3]),
    .fifo_valid    (fifo_valid[3]),
    .fifo_word     (fifo_word[3]),
    .fifo_take     (fifo_take[3]),
    .write_valid   (ring_write_valid[3]),
    .write_address (ring_write_address[3]),
    .write_data    (ring_write_data[3]),
    .write_grant   (ring_write_grant[3]),
    .event_valid   (write_event[3]),
    .event_address (write_event_address[3]),
    .event_marker  (write_event_marker[3])
  );

  block_buffer u_block_buffer_3 (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .read_enable   (ring_rd_en[3]),
    .read_address  (ring_rd_addr[3]),
    .read_data     (ring_rd_data[3]),
    .write_valid   (ring_write_valid[3]),
    .write_address (ring_write_address[3]),
    .write_data    (ring_write_data[3]),
    .write_grant   (ring_write_grant[3])
  );

  // Group markers into blocks
  block_assembler u_block_assembler (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .lane_rst_n           (lane_reset_core_n),
    .write_event          (write_event),
    .write_address        (write_event_address),
    .write_marker         (write_event_marker),
    .requested_mask       (requested_mask),
    .applied_mask         (applied_mask),
    .ready_valid          (ready_valid),
    .ready_mask           (ready_mask),
    .ready_start          (ready_start),
    .ready_take           (ready_take),
    .slot_busy            (slot_busy),
    .slot_mask            (slot_mask),
    .slot_start           (slot_start),
    .has_previous_marker  (has_previous_marker),
    .block_open           (block_open),
    .event_deskew_error   (event_deskew_error),
    .event_framing_errors (event_framing_errors),
    .event_ring_overflows (event_ring_overflows),
    .spare_valid          (spare_valid),
    .spare_distance       (spare_distance)
  );

  // Pass engine and branch datapaths
  pass_core u_pass_core (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .ready_valid       (ready_valid),
    .ready_mask        (ready_mask),
    .ready_start       (ready_start),
    .ready_take        (ready_take),
    .slot_busy         (slot_busy),
    .slot_mask         (slot_mask),
    .slot_start        (slot_start),
    .slot_soft_reading (slot_soft_reading),
    .slot_modulation   (slot_modulation),
    .ring_rd_en        (ring_rd_en),
    .ring_rd_addr      (ring_rd_addr),
    .ring_rd_data      (ring_rd_data),
    .soft_rd_csb       (soft_rd_csb),
    .soft_rd_addr      (soft_rd_addr),
    .soft_rd_data      (soft_rd_data),
    .cs_wr_csb         (cs_wr_csb),
    .cs_wr_web         (cs_wr_web),
    .cs_wr_addr        (cs_wr_addr),
    .cs_wr_data        (cs_wr_data),
    .cs_rd_csb         (cs_rd_csb),
    .cs_rd_addr        (cs_rd_addr),
    .cs_rd_data        (cs_rd_data),
    .cfg_modulation    (cfg_modulation),
    .cfg_iterations    (cfg_iterations),
    .cfg_noise_scale   (cfg_noise_scale),
    .cfg_var_limit     (cfg_var_limit),
    .cfg_floor_energy  (cfg_floor_energy),
    .cfg_floor_tap     (cfg_floor_tap),
    .cfg_init_tap      (cfg_init_tap),
    .llr_valid         (llr_valid),
    .llr_first         (llr_first),
    .llr_block         (llr_block),
    .llr_pass          (llr_pass),
    .llr_last_pass     (llr_last_pass),
    .llr_data          (llr_data),
    .event_pass_done   (event_pass_done),
    .event_block_done  (event_block_done),
    .event_fallback    (event_fallback),
    .event_wait        (event_wait),
    .event_first_pass  (event_first_pass)
  );

  // Map a priori LLRs to soft symbols
  soft_mapper u_soft_mapper (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .apr_valid         (apr_valid),
    .apr_first         (apr_first),
    .apr_block         (apr_block),
    .apr_data          (apr_data),
    .slot_soft_reading (slot_soft_reading),
    .slot_modulation   (slot_modulation),
    .memory_csb        (soft_wr_csb),
    .memory_web        (soft_wr_web),
    .memory_address    (soft_wr_addr),
    .memory_data       (soft_wr_data),
    .event_apr_error   (event_apr_error)
  );

  sram_512x32 u_soft_memory (
    .clk    (clk_core),
    .csb0   (soft_wr_csb),
    .web0   (soft_wr_web),
    .wmask0 (4'hF),
    .addr0  (soft_wr_addr),
    .din0   (soft_wr_data),
    .dout0  (),
    .csb1   (soft_rd_csb),
    .addr1  (soft_rd_addr),
    .dout1  (soft_rd_data)
  );

  sram_256x32 u_channel_state (
    .clk    (clk_core),
    .csb0   (cs_wr_csb),
    .web0   (cs_wr_web),
    .wmask0 (4'hF),
    .addr0  (cs_wr_addr),
    .din0   (cs_wr_data),
    .dout0  (),
    .csb1   (cs_rd_csb),
    .addr1  (cs_rd_addr),
    .dout1  (cs_rd_data)
  );

  // Register port and register file
  register_port u_register_port (
    .clk               (reg_clock),
    .rst_n             (reg_reset_n),
    .acknowledge_rst_n (reg_acknowledge_reset_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request           (reg_request),
    .hold_write        (reg_hold_write),
    .hold_address      (reg_hold_address),
    .hold_data         (reg_hold_data),
    .acknowledge       (reg_acknowledge),
    .core_read_data    (reg_read_data)
  );

  register_file u_register_file (
    .clk                   (clk_core),
    .rst_n                 (core_reset_n),
    .request               (reg_request),
    .hold_write            (reg_hold_write),
    .hold_address          (reg_hold_address),
    .hold_data             (reg_hold_data),
    .acknowledge           (reg_acknowledge),
    .read_data             (reg_read_data),
    .cfg_modulation        (cfg_modulation),
    .cfg_iterations        (cfg_iterations),
    .cfg_noise_scale       (cfg_noise_scale),
    .cfg_var_limit         (cfg_var_limit),
    .cfg_floor_energy      (cfg_floor_energy),
    .cfg_floor_tap         (cfg_floor_tap),
    .cfg_init_tap          (cfg_init_tap),
    .requested_mask        (requested_mask),
    .applied_mask          (applied_mask),
    .has_previous_marker   (has_previous_marker),
    .slot_busy             (slot_busy),
    .block_ready           (ready_valid),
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
    .lane_high_water_clear (lane_high_water_clear)
  );

endmodule
