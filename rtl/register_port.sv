// Register port handshake side

module register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acknowledge_rst_n,

  // Host handshake
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  output logic        request,
  output logic        hold_write,
  output logic [7:0]  hold_address,
  output logic [31:0] hold_data,
  input  logic        acknowledge,
  input  logic [31:0] core_read_data
);

  logic request_in;
  logic acknowledge_sync;
  logic core_cut;
  logic start;

  // Register the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  // The core's acknowledge is synchronized under a reset that a core reset
  // asserts too, so an acknowledge already in flight when the core resets
  // never raises reg_ack, and a request still high is performed afterwards.
  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (acknowledge_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Mark a request that a core reset cut. The core performs it again after
  // the reset, so the request is kept high until that acknowledge arrives;
  // dropping it earlier could let a new access start while the core still
  // acknowledges the old one.
  always_ff @(posedge clk or negedge acknowledge_rst_n) begin
    if (!acknowledge_rst_n) begin
      core_cut <= 1'b1;
    end else if (acknowledge_sync || !request) begin
      core_cut <= 1'b0;
    end
  end

  // Start only once the core has dropped the previous acknowledge, which
  // can still be high after a reset of this side alone.
  assign start = request_in && !request && !reg_ack && !acknowledge_sync;

  // Hold the access for the core. These flops have no reset: they change
  // only on a start, when the core has seen the request low and dropped its
  // acknowledge, so a register reset never changes them while the core can
  // decode them.
  always_ff @(posedge clk) begin
    if (start) begin
      hold_write <= reg_write;
      hold_address <= reg_addr;
      hold_data <= reg_wdata;
    end
  end

  // Step through the four phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (start) begin
      request <= 1'b1;
    end else if (request && !reg_ack && acknowledge_sync) begin
      reg_ack <= 1'b1;
      reg_rdata <= core_read_data;
    end else if (request && reg_ack && !request_in && !core_cut) begin
      request <= 1'b0;
    end else if (!request && reg_ack && !acknowledge_sync) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
  end

endmodule
