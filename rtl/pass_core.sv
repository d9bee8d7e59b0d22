// Pass datapath

module pass_core
  import pinite_teq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // Ready block from the assembler
  input  logic                          ready_valid,
  input  logic [3:0]                    ready_mask,
  input  logic [3:0][9:0]               ready_start,
  output logic                          ready_take,

  // Block slots
  output logic [1:0]                    slot_busy,
  output logic [1:0][3:0]               slot_mask,
  output logic [1:0][3:0][9:0]          slot_start,
  output logic [1:0]                    slot_soft_reading,
  output logic [1:0]                    slot_modulation,

  // Block buffer read
  output logic [3:0]                    ring_rd_en,
  output logic [3:0][9:0]               ring_rd_addr,
  input  logic [3:0][19:0]              ring_rd_data,

  // Soft-symbol memory, port 1
  output logic                          soft_rd_csb,
  output logic [8:0]                    soft_rd_addr,
  input  logic [31:0]                   soft_rd_data,

  // Channel-state memory, port 0 write and port 1 read
  output logic                          cs_wr_csb,
  output logic                          cs_wr_web,
  output logic [7:0]                    cs_wr_addr,
  output logic [31:0]                   cs_wr_data,
  output logic                          cs_rd_csb,
  output logic [7:0]                    cs_rd_addr,
  input  logic [31:0]                   cs_rd_data,

  // Live configuration
  input  logic                          cfg_modulation,
  input  logic [1:0]                    cfg_iterations,
  input  logic [7:0]                    cfg_noise_scale,
  input  logic [7:0]                    cfg_var_limit,
  input  logic [15:0]                   cfg_floor_energy,
  input  logic [15:0]                   cfg_floor_tap,
  input  logic [TAPS-1:0][31:0]         cfg_init_tap,

  // Extrinsic LLRs
  output logic                          llr_valid,
  output logic                          llr_first,
  output logic                          llr_block,
  output logic [1:0]                    llr_pass,
  output logic                          llr_last_pass,
  output logic [31:0]                   llr_data,

  // Counter events
  output logic                          event_pass_done,
  output logic                          event_block_done,
  output logic                          event_fallback,
  output logic                          event_wait,
  output logic                          event_first_pass
);

  // Engine to datapath
  logic [3:0]                   tap_load;
  logic [1:0]                   tap_load_index;
  logic [31:0]                  tap_load_value;
  logic                         tap_switch;
  logic                         weight_switch;
  logic [49:0]                  soft_symbol;
  logic                         accumulate;
  logic                         hold;
  logic                         norm_step;
  logic [2:0]                   norm_index;
  logic                         tap_check;
  logic                         capture;
  logic [15:0]                  floor_tap;
  logic [15:0]                  floor_energy;
  logic                         energy_reject;
  logic [12:0]                  energy_recip;
  logic [4:0]                   energy_shift;
  logic [3:0][TAPS-1:0][31:0]   result_tap;
  logic [3:0]                   tap_reject;
  logic                         gain_clear;
  logic                         gain_tap_load;
  logic                         gain_tap_in_mask;
  logic                         gain_finish;
  logic                         gain_switch;
  logic [12:0]                  gain_recip;
  logic [4:0]                   gain_shift;
  logic [3:0]                   combine_mask;
  logic                         demap_modulation;
  logic [7:0]                   demap_noise_scale;
  logic                         demap_valid;

  // Branch clocks and outputs
  logic [3:0]                   branch_enable;
  logic [3:0]                   branch_clk;
  logic [3:0][31:0]             weight_ii;
  logic [3:0][31:0]             weight_qq;
  logic [3:0][31:0]             weight_iq;
  logic [3:0][31:0]             weight_qi;

  // Normalized estimate
  logic signed [15:0]           estimate_i;
  logic signed [15:0]           estimate_q;

  pass_engine u_pass_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .ready_valid        (ready_valid),
    .ready_mask         (ready_mask),
    .ready_start        (ready_start),
    .ready_take         (ready_take),
    .slot_busy          (slot_busy),
    .slot_mask          (slot_mask),
    .slot_start         (slot_start),
    .slot_soft_reading  (slot_soft_reading),
    .slot_modulation    (slot_modulation),
    .ring_rd_en         (ring_rd_en),
    .ring_rd_addr       (ring_rd_addr),
    .soft_rd_csb        (soft_rd_csb),
    .soft_rd_addr       (soft_rd_addr),
    .soft_rd_data       (soft_rd_data),
    .cs_wr_csb          (cs_wr_csb),
    .cs_wr_web          (cs_wr_web),
    .cs_wr_addr         (cs_wr_addr),
    .cs_wr_data         (cs_wr_data),
    .cs_rd_csb          (cs_rd_csb),
    .cs_rd_addr         (cs_rd_addr),
    .cs_rd_data         (cs_rd_data),
    .cfg_modulation     (cfg_modulation),
    .cfg_iterations     (cfg_iterations),
    .cfg_noise_scale    (cfg_noise_scale),
    .cfg_var_limit      (cfg_var_limit),
    .cfg_floor_energy   (cfg_floor_energy),
    .cfg_floor_tap      (cfg_floor_tap),
    .cfg_init_tap       (cfg_init_tap),
    .tap_load           (tap_load),
    .tap_load_index     (tap_load_index),
    .tap_load_value     (tap_load_value),
    .tap_switch         (tap_switch),
    .weight_switch      (weight_switch),
    .soft_symbol        (soft_symbol),
    .accumulate         (accumulate),
    .hold               (hold),
    .norm_step          (norm_step),
    .norm_index         (norm_index),
    .tap_check          (tap_check),
    .capture            (capture),
    .floor_tap          (floor_tap),
    .floor_energy       (floor_energy),
    .energy_reject      (energy_reject),
    .result_tap         (result_tap),
    .tap_reject         (tap_reject),
    .gain_clear         (gain_clear),
    .gain_tap_load      (gain_tap_load),
    .gain_tap_in_mask   (gain_tap_in_mask),
    .gain_finish        (gain_finish),
    .gain_switch        (gain_switch),
    .combine_mask       (combine_mask),
    .demap_modulation   (demap_modulation),
    .demap_noise_scale  (demap_noise_scale),
    .demap_valid        (demap_valid),
    .llr_valid          (llr_valid),
    .llr_first          (llr_first),
    .llr_block          (llr_block),
    .llr_pass           (llr_pass),
    .llr_last_pass      (llr_last_pass),
    .event_pass_done    (event_pass_done),
    .event_block_done   (event_block_done),
    .event_fallback     (event_fallback),
    .event_wait         (event_wait),
    .event_first_pass   (event_first_pass),
    .branch_enable      (branch_enable)
  );

  // Gate each branch while it has no pass to work on
  for (genvar b = 0; b < 4; b++) begin : g_branch_clock
    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (branch_enable[b]),
      .test_mode  (test_mode),
      .gated_clk  (branch_clk[b])
    );
  end

  branch_unit u_branch_0 (
    .clk             (branch_clk[0]),
    .rst_n           (rst_n),
    .ring_data       (ring_rd_data[0]),
    .tap_load        (tap_load[0]),
    .tap_load_index  (tap_load_index),
    .tap_load_value  (tap_load_value),
    .tap_switch      (tap_switch),
    .weight_switch   (weight_switch),
    .soft_symbol     (soft_symbol),
    .accumulate      (accumulate),
    .hold            (hold),
    .norm_step       (norm_step),
    .norm_index      (norm_index),
    .energy_recip    (energy_recip),
    .energy_shift    (energy_shift),
    .tap_check       (tap_check),
    .floor_tap       (floor_tap),
    .capture         (capture),
    .weight_ii       (weight_ii[0]),
    .weight_qq       (weight_qq[0]),
    .weight_iq       (weight_iq[0]),
    .weight_qi       (weight_qi[0]),
    .result_tap      (result_tap[0]),
    .tap_reject      (tap_reject[0])
  );

  branch_unit u_branch_1 (
    .clk             (branch_clk[1]),
    .rst_n           (rst_n),
    .ring_data       (ring_rd_data[1]),
    .tap_load        (tap_load[1]),
    .tap_load_index  (tap_load_index),
    .tap_load_value  (tap_load_value),
    .tap_switch      (tap_switch),
    .weight_switch   (weight_switch),
    .soft_symbol     (soft_symbol),
    .accumulate      (accumulate),
    .hold            (hold),
    .norm_step       (norm_step),
    .norm_index      (norm_index),
    .energy_recip    (energy_recip),
    .energy_shift    (energy_shift),
    .tap_check       (tap_check),
    .floor_tap       (floor_tap),
    .capture         (capture),
    .weight_ii       (weight_ii[1]),
    .weight_qq       (weight_qq[1]),
    .weight_iq       (weight_iq[1]),
    .weight_qi       (weight_qi[1]),
    .result_tap      (result_tap[1]),
    .tap_reject      (tap_reject[1])
  );

  branch_unit u_branch_2 (
    .clk             (branch_clk[2]),
    .rst_n           (rst_n),
    .ring_data       (ring_rd_data[2]),
    .tap_load        (tap_load[2]),
    .tap_load_index  (tap_load_index),
    .tap_load_value  (tap_load_value),
    .tap_switch      (tap_switch),
    .weight_switch   (weight_switch),
    .soft_symbol     (soft_symbol),
    .accumulate      (accumulate),
    .hold            (hold),
    .norm_step       (norm_step),
    .norm_index      (norm_index),
    .energy_recip    (energy_recip),
    .energy_shift    (energy_shift),
    .tap_check       (tap_check),
    .floor_tap       (floor_tap),
    .capture         (capture),
    .weight_ii       (weight_ii[2]),
    .weight_qq       (weight_qq[2]),
    .weight_iq       (weight_iq[2]),
    .weight_qi       (weight_qi[2]),
    .result_tap      (result_tap[2]),
    .tap_reject      (tap_reject[2])
  );

  branch_unit u_branch_3 (
    .clk             (branch_clk[3]),
    .rst_n           (rst_n),
    .ring_data       (ring_rd_data[3]),
    .tap_load        (tap_load[3]),
    .tap_load_index  (tap_load_index),
    .tap_load_value  (tap_load_value),
    .tap_switch      (tap_switch),
    .weight_switch   (weight_switch),
    .soft_symbol     (soft_symbol),
    .accumulate      (accumulate),
    .hold            (hold),
    .norm_step       (norm_step),
    .norm_index      (norm_index),
    .energy_recip    (energy_recip),
    .energy_shift    (energy_shift),
    .tap_check       (tap_check),
    .floor_tap       (floor_tap),
    .capture         (capture),
    .weight_ii       (weight_ii[3]),
    .weight_qq       (weight_qq[3]),
    .weight_iq       (weight_iq[3]),
    .weight_qi       (weight_qi[3]),
    .result_tap      (result_tap[3]),
    .tap_reject      (tap_reject[3])
  );

  energy_unit u_energy_unit (
    .clk            (clk),
    .rst_n          (rst_n),
    .soft_symbol    (soft_symbol[23:0]),
    .accumulate     (accumulate),
    .hold           (hold),
    .floor_energy   (floor_energy),
    .energy_recip   (energy_recip),
    .energy_shift   (energy_shift),
    .energy_reject  (energy_reject)
  );

  gain_unit u_gain_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (gain_clear),
    .tap_load     (gain_tap_load),
    .tap_in_mask  (gain_tap_in_mask),
    .tap_value    (tap_load_value),
    .finish       (gain_finish),
    .gain_recip   (gain_recip),
    .gain_shift   (gain_shift)
  );

  combiner u_combiner (
    .clk          (clk),
    .weight_ii    (weight_ii),
    .weight_qq    (weight_qq),
    .weight_iq    (weight_iq),
    .weight_qi    (weight_qi),
    .mask         (combine_mask),
    .gain_switch  (gain_switch),
    .gain_recip   (gain_recip),
    .gain_shift   (gain_shift),
    .estimate_i   (estimate_i),
    .estimate_q   (estimate_q)
  );

  soft_demapper u_soft_demapper (
    .clk          (clk),
    .rst_n        (rst_n),
    .estimate_i   (estimate_i),
    .estimate_q   (estimate_q),
    .modulation   (demap_modulation),
    .noise_scale  (demap_noise_scale),
    .word_valid   (demap_valid),
    .llr_data     (llr_data)
  );

endmodule
