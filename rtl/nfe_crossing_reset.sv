// Reset of one domain's crossing ends, from the raw resets of both domains
module nfe_crossing_reset #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic local_rst_n,
  input  logic remote_rst_n,
  output logic rst_n,
  output logic crossing_reset
);

  logic local_synced_n;
  logic remote_synced_n;

  // Both resets are synchronised on assertion as well as on release, so
  // a crossing end never clears its pointers between two local edges. The
  // write end of a FIFO takes more stages than its read end, which puts the
  // reader in reset before the writer's pointer can fall back to zero.
  nfe_sync #(
    .STAGES(STAGES)
  ) u_local_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(local_rst_n),
    .q(local_synced_n)
  );

  nfe_sync #(
    .STAGES(STAGES)
  ) u_remote_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(remote_rst_n),
    .q(remote_synced_n)
  );

  always_ff @(posedge clk) begin
    rst_n <= local_synced_n & remote_synced_n;
  end

  assign crossing_reset = !rst_n;

endmodule
