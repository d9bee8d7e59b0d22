// Branch block buffer

module block_buffer
  import pinite_teq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Pass read
  input  logic                      read_enable,
  input  logic [RING_ADDR_BITS-1:0] read_address,
  output logic [19:0]               read_data,

  // Ring write
  input  logic                      write_valid,
  input  logic [RING_ADDR_BITS-1:0] write_address,
  input  logic [19:0]               write_data,
  output logic                      write_grant
);

  localparam int WORD_BITS = RING_ADDR_BITS - 1;

  logic                 even_csb;
  logic                 even_web;
  logic [WORD_BITS-1:0] even_address;
  logic                 odd_csb;
  logic                 odd_web;
  logic [WORD_BITS-1:0] odd_address;
  logic [19:0]          pin_data;
  logic                 read_odd_latched;
  logic                 read_odd_output;
  logic [31:0]          even_dout;
  logic [31:0]          odd_dout;
  logic                 read_even;
  logic                 read_odd;
  logic                 write_even;
  logic                 write_odd;

  // Give the pass read priority on its macro
  assign read_even = read_enable && !read_address[0];
  assign read_odd = read_enable && read_address[0];
  assign write_grant = write_valid && !(read_enable && (read_address[0] == write_address[0]));
  assign write_even = write_grant && !write_address[0];
  assign write_odd = write_grant && write_address[0];

  // Load the macro pins (edge 0 of the pass pipeline)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_csb <= 1'b1;
      even_web <= 1'b1;
      even_address <= '0;
      odd_csb <= 1'b1;
      odd_web <= 1'b1;
      odd_address <= '0;
    end else begin
      even_csb <= !(read_even || write_even);
      even_web <= !write_even;
      if (read_even) begin
        even_address <= read_address[RING_ADDR_BITS-1:1];
      end else if (write_even) begin
        even_address <= write_address[RING_ADDR_BITS-1:1];
      end
      odd_csb <= !(read_odd || write_odd);
      odd_web <= !write_odd;
      if (read_odd) begin
        odd_address <= read_address[RING_ADDR_BITS-1:1];
      end else if (write_odd) begin
        odd_address <= write_address[RING_ADDR_BITS-1:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant) begin
      pin_data <= write_data;
    end
  end

  // Delay the parity to the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_odd_latched <= 1'b0;
      read_odd_output <= 1'b0;
    end else begin
      read_odd_latched <= read_address[0];
      read_odd_output <= read_odd_latched;
    end
  end

  assign read_data = read_odd_output ? odd_dout[19:0] : even_dout[19:0];

  sram_512x32 u_ram_even (
    .clk    (clk),
    .csb0   (even_csb),
    .web0   (even_web),
    .wmask0 (4'hF),
    .addr0  (even_address),
    .din0   ({12'd0, pin_data}),
    .dout0  (even_dout),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  ()
  );

  sram_512x32 u_ram_odd (
    .clk    (clk),
    .csb0   (odd_csb),
    .web0   (odd_web),
    .wmask0 (4'hF),
    .addr0  (odd_address),
    .din0   ({12'd0, pin_data}),
    .dout0  (odd_dout),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  ()
  );

endmodule
