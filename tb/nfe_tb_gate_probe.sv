`timescale 1ns / 1ps

// Edge count of one kit clock gate
module nfe_tb_gate_probe (
  input logic gated_clk
);

  import nfe_tb_pkg::*;

  int index = -1;

  initial index = add_clock_gate($sformatf("%m"));

  always @(posedge gated_clk) begin
    if (index >= 0) clock_gate_edges[index]++;
  end

endmodule
