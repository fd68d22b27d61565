// Receiving end of a Gray-coded counter from another clock domain
module nfe_gray_sync #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH-1:0] gray_synced;
  logic [WIDTH-1:0] binary;

  // The sender must step its counter by at most one per cycle, so only one
  // bit of the Gray register moves at a time.
  nfe_sync #(
    .WIDTH(WIDTH)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(gray),
    .q(gray_synced)
  );

  always_comb begin
    binary[WIDTH - 1] = gray_synced[WIDTH - 1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray_synced[i];
    end
  end

  // The count loads only on a change, and its reset goes through the load
  // enable, so that synthesis can gate it while the sender stands still.
  always_ff @(posedge clk) begin
    if (!rst_n || (binary != count)) begin
      count <= rst_n ? binary : '0;
    end
  end

endmodule
