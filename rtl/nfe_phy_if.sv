// NAND PHY pin registers
module nfe_phy_if (
  input  logic        clk_free,
  input  logic        rst_n,

  // PHY pins
  input  logic [3:0]  phy_ce_n,
  input  logic        phy_cle,
  input  logic        phy_ale,
  input  logic        phy_wr_valid,
  input  logic [15:0] phy_dq_in,
  input  logic        phy_rd_req,
  output logic [15:0] phy_dq_out,
  output logic        phy_dq_out_valid,
  output logic [3:0]  phy_rb_n,

  // registered inputs
  output logic [3:0]  ce_n,
  output logic        cle,
  output logic        ale,
  output logic        wr_valid,
  output logic [15:0] dq_in,
  output logic        rd_req,
  output logic        chip_enabled,

  // next values of the output registers
  input  logic [15:0] dq_out_next,
  input  logic        dq_out_load,
  input  logic        dq_out_valid_next,
  input  logic [3:0]  rb_n_next
);

  // Input registers
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      ce_n <= 4'hF;
      cle <= 1'b0;
      ale <= 1'b0;
      wr_valid <= 1'b0;
      dq_in <= 16'h0000;
      rd_req <= 1'b0;
      chip_enabled <= 1'b0;
    end else begin
      ce_n <= phy_ce_n;
      cle <= phy_cle;
      ale <= phy_ale;
      wr_valid <= phy_wr_valid;
      dq_in <= phy_dq_in;
      rd_req <= phy_rd_req;
      chip_enabled <= ~&phy_ce_n;
    end
  end

  // Output registers, which read busy while in reset
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      phy_dq_out <= 16'h0000;
      phy_dq_out_valid <= 1'b0;
      phy_rb_n <= 4'h0;
    end else begin
      if (dq_out_load) begin
        phy_dq_out <= dq_out_next;
      end
      phy_dq_out_valid <= dq_out_valid_next;
      phy_rb_n <= rb_n_next;
    end
  end

endmodule
