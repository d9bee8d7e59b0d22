// Reset level synchronizer

module reset_level_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic source_rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // Synchronize both edges of a foreign reset, so that the logic it clears
  // in this domain sees it assert and release only on a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= source_rst_n;
      second_stage <= first_stage;
    end
  end

  // Pass the reset port through in test mode, so that a 0 shifted through
  // the two stages never clears the domain.
  assign rst_sync_n = test_mode ? source_rst_n : second_stage;

endmodule
