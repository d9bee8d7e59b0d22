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

  // Idle outputs until the datapath lands
  assign ready_take = 1'b0;
  assign slot_busy = '0;
  assign slot_mask = '0;
  assign slot_start = '0;
  assign slot_soft_reading = '0;
  assign slot_modulation = '0;
  assign ring_rd_en = '0;
  assign ring_rd_addr = '0;
  assign soft_rd_csb = 1'b1;
  assign soft_rd_addr = '0;
  assign cs_wr_csb = 1'b1;
  assign cs_wr_web = 1'b1;
  assign cs_wr_addr = '0;
  assign cs_wr_data = '0;
  assign cs_rd_csb = 1'b1;
  assign cs_rd_addr = '0;
  assign llr_valid = 1'b0;
  assign llr_first = 1'b0;
  assign llr_block = 1'b0;
  assign llr_pass = '0;
  assign llr_last_pass = 1'b0;
  assign llr_data = '0;
  assign event_pass_done = 1'b0;
  assign event_block_done = 1'b0;
  assign event_fallback = 1'b0;
  assign event_wait = 1'b0;
  assign event_first_pass = 1'b0;

endmodule
