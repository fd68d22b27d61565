// On-chip clock controller of one fast domain.
// Each output is one clock gate followed by one clock mux. In functional
// mode the gated output follows the idle enable and the free output runs.
// In shift both muxes pass scan_clk, and in capture both gates pass exactly
// two functional pulses after each fall of scan_en.
module nfe_occ (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic func_enable,
  input  logic rst_n,
  output logic clk_gated,
  output logic clk_free
);

  logic scan_en_synced;
  logic scan_en_delayed;
  logic capture_start;
  logic pulse_first;
  logic pulse_enable;
  logic gated_enable;
  logic free_enable;
  logic shift_select;
  logic gated_clk;
  logic free_clk;

  // Capture pulse generator
  nfe_sync u_scan_en_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(scan_en),
    .q(scan_en_synced)
  );

  assign capture_start = test_mode && scan_en_delayed && !scan_en_synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_en_delayed <= 1'b0;
      pulse_first <= 1'b0;
      pulse_enable <= 1'b0;
    end else begin
      scan_en_delayed <= scan_en_synced;
      pulse_first <= capture_start;
      pulse_enable <= capture_start || pulse_first;
    end
  end

  // Gate enables by mode
  assign gated_enable = test_mode ? pulse_enable : func_enable;
  assign free_enable = test_mode ? pulse_enable : 1'b1;

  // The tester holds scan_clk low while scan_en moves, and both gates are
  // closed then, so the raw scan_en can steer the muxes without a glitch.
  assign shift_select = test_mode && scan_en;

  // Gated branch
  nfe_clock_gate u_gated_gate (
    .clk(clk),
    .enable(gated_enable),
    .test_enable(1'b0),
    .gated_clk(gated_clk)
  );

  nfe_clock_mux u_gated_mux (
    .clk0(gated_clk),
    .clk1(scan_clk),
    .select(shift_select),
    .clk_out(clk_gated)
  );

  // Free branch
  nfe_clock_gate u_free_gate (
    .clk(clk),
    .enable(free_enable),
    .test_enable(1'b0),
    .gated_clk(free_clk)
  );

  nfe_clock_mux u_free_mux (
    .clk0(free_clk),
    .clk1(scan_clk),
    .select(shift_select),
    .clk_out(clk_free)
  );

endmodule
