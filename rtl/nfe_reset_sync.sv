// Domain reset: asynchronous assertion, release after two clock edges
module nfe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan takes the reset straight from its pin
  assign sync_rst_n = test_mode ? rst_n : stage[1];

endmodule
