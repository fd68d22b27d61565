// Window SRAM with flopped inputs and read data; port 0 writes, port 1 reads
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

  logic        write_select_n;
  logic [8:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        read_select_n;
  logic [8:0]  read_address_q;
  logic        read_sampled;
  logic [31:0] macro_read_data;
  logic [31:0] macro_port0_data;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_n <= 1'b1;
      read_select_n <= 1'b1;
      read_sampled <= 1'b0;
    end else begin
      write_select_n <= !write_enable;
      read_select_n <= !read_enable;
      read_sampled <= !read_select_n;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      write_address_q <= write_address;
      write_data_q <= write_data;
    end
    if (read_enable) begin
      read_address_q <= read_address;
    end
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(write_select_n),
    .web0(1'b0),
    .wmask0(4'hF),
    .addr0(write_address_q),
    .din0(write_data_q),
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
