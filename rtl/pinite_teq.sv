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

endmodule
