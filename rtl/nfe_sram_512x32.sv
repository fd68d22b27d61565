// Window SRAM: port 0 writes straight from the window, port 1 reads through flopped inputs
module nfe_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic        read_select_n;
  logic [8:0]  read_address_q;
  logic        read_sampled;
  logic [31:0] macro_read_data;
  logic [31:0] macro_port0_data;

  // Read inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select_n <= 1'b1;
      read_sampled <= 1'b0;
    end else begin
      read_select_n <= !read_enable;
      read_sampled <= !read_select_n;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_address_q <= read_address;
    end
  end

  // The macro registers its own port 0 inputs and needs only 0.1 ns of
  // setup, so the write select, address and data come unflopped from the
  // window's registers and the short write-source mux.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(!write_enable),
    .web0(1'b0),
    .wmask0(4'hF),
    .addr0(write_address),
    .din0(write_data),
    .dout0(macro_port0_data),
    .clk1(clk),
    .csb1(read_select_n),
    .addr1(read_address_q),
    .dout1(macro_read_data)
  );

  // The macro drives dout1 only after the falling edge of the cycle in
  // which it sampled the address, so we capture it on the very next rising
  // edge. This half-cycle path rests on the macro's typical-only model.
  always_ff @(posedge clk) begin
    if (read_sampled) begin
      read_data <= macro_read_data;
    end
  end

endmodule
