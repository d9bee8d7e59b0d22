// Channel-state access spacing

module channel_state_access
  import pinite_teq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ready_valid,
  input  logic [3:0]                 ready_mask,
  input  logic [3:0][9:0]            ready_start,
  input  logic [31:0]                soft_rd_data,
  input  logic [31:0]                cs_rd_data,
  input  logic                       cfg_modulation,
  input  logic [1:0]                 cfg_iterations,
  input  logic [7:0]                 cfg_noise_scale,
  input  logic [7:0]                 cfg_var_limit,
  input  logic [15:0]                cfg_floor_energy,
  input  logic [15:0]                cfg_floor_tap,
  input  logic [TAPS-1:0][31:0]      cfg_init_tap,
  input  logic                       energy_reject,
  input  logic [3:0][TAPS-1:0][31:0] result_tap,
  input  logic [3:0]                 tap_reject
);

  logic       cs_wr_csb;
  logic       cs_wr_web;
  logic [7:0] cs_wr_addr;
  logic       cs_rd_csb;
  logic [7:0] cs_rd_addr;

  pass_engine u_pass_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .ready_valid      (ready_valid),
    .ready_mask       (ready_mask),
    .ready_start      (ready_start),
    .ready_take       (),
    .slot_busy        (),
    .slot_mask        (),
    .slot_start       (),
    .slot_soft_reading(),
    .slot_modulation  (),
    .ring_rd_en       (),
    .ring_rd_addr     (),
    .soft_rd_csb      (),
    .soft_rd_addr     (),
    .soft_rd_data     (soft_rd_data),
    .cs_wr_csb        (cs_wr_csb),
    .cs_wr_web        (cs_wr_web),
    .cs_wr_addr       (cs_wr_addr),
    .cs_wr_data       (),
    .cs_rd_csb        (cs_rd_csb),
    .cs_rd_addr       (cs_rd_addr),
    .cs_rd_data       (cs_rd_data),
    .cfg_modulation   (cfg_modulation),
    .cfg_iterations   (cfg_iterations),
    .cfg_noise_scale  (cfg_noise_scale),
    .cfg_var_limit    (cfg_var_limit),
    .cfg_floor_energy (cfg_floor_energy),
    .cfg_floor_tap    (cfg_floor_tap),
    .cfg_init_tap     (cfg_init_tap),
    .tap_load         (),
    .tap_load_index   (),
    .tap_load_value   (),
    .tap_switch       (),
    .weight_switch    (),
    .soft_symbol      (),
    .accumulate       (),
    .hold             (),
    .norm_step        (),
    .norm_index       (),
    .tap_check        (),
    .capture          (),
    .floor_tap        (),
    .floor_energy     (),
    .energy_reject    (energy_reject),
    .result_tap       (result_tap),
    .tap_reject       (tap_reject),
    .gain_clear       (),
    .gain_tap_load    (),
    .gain_tap_in_mask (),
    .gain_finish      (),
    .gain_switch      (),
    .combine_mask     (),
    .demap_modulation (),
    .demap_noise_scale(),
    .demap_valid      (),
    .llr_valid        (),
    .llr_first        (),
    .llr_block        (),
    .llr_pass         (),
    .llr_last_pass    (),
    .event_pass_done  (),
    .event_block_done (),
    .event_fallback   (),
    .event_wait       (),
    .event_first_pass (),
    .branch_enable    ()
  );

  // Start from reset
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // The iterations register holds 2 or 3 only
  always_comb assume (cfg_iterations == 2'd2 || cfg_iterations == 2'd3);

  // Previous cycle at the macro pins
  wire  write_now = !cs_wr_csb && !cs_wr_web;
  wire  read_now = !cs_rd_csb;
  logic write_before = 1'b0;
  logic read_before = 1'b0;
  logic [7:0] write_address_before;
  logic [7:0] read_address_before;
  always_ff @(posedge clk) begin
    write_before <= write_now;
    read_before <= read_now;
    write_address_before <= cs_wr_addr;
    read_address_before <= cs_rd_addr;
  end

  // A word is never read in the cycle of its write or next to it
  always_comb begin
    if (started && rst_n) begin
      assert (!(write_now && read_now && cs_wr_addr == cs_rd_addr));
      assert (!(write_before && read_now && write_address_before == cs_rd_addr));
      assert (!(read_before && write_now && read_address_before == cs_wr_addr));
    end
  end

endmodule
