// Bank end of a register handshake from the APB domain.
// A request is pending while the synchronised request toggle differs from
// our acknowledge toggle. We first copy the held request fields into local
// registers, then give the bank a one-cycle access, register its read data
// and flip the acknowledge toggle.
module nfe_reg_handshake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bank_ready,

  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response,

  output logic        access,
  output logic        write,
  output logic [9:0]  address,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  logic request_synced;
  logic pending;

  nfe_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_synced)
  );

  // The bank resets a few cycles before this end does, and a request served
  // then would be answered from a bank in reset, so it waits instead.
  assign pending = (request_synced != acknowledge) && !access && bank_ready;

  // Capture the request fields, which the APB side holds until acknowledged
  always_ff @(posedge clk) begin
    if (pending) begin
      address <= request_address;
      write <= request_write;
      write_data <= request_data;
    end
  end

  // Access and acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= pending;
      if (access) begin
        acknowledge <= !acknowledge;
      end
    end
  end

  // The response keeps its value through a reset, because the APB side may
  // be taking an answer that crossed just before the reset cleared the
  // acknowledge.
  always_ff @(posedge clk) begin
    if (rst_n && access) begin
      response <= write ? 32'd0 : read_data;
    end
  end

endmodule
