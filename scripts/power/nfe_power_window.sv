`timescale 1ns / 1ps

// Activity recording for the power runs, bound into the testbench
module nfe_power_window;

  real stop_ns;
  string file_name;
  bit data_out_seen = 0;

  initial begin
    // The whole bench is recorded whatever the scope says, and the window script keeps the dut.
    if ($value$plusargs("saif=%s", file_name)) begin
      $dumpfile(file_name);
      $dumpvars(0, sapote_nfe_tb.dut);
    end
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns * 1ns);
      $display("NOTE power recording stopped at %0d ns", longint'($realtime));
      $finish;
    end
  end

  // Start of the data-out stream, which opens the workload window
  always @(posedge sapote_nfe_tb.nand_clk) begin
    if (!data_out_seen && sapote_nfe_tb.phy_dq_out_valid === 1'b1) begin
      data_out_seen = 1;
      $display("FIGURE data_out_start_ns %0d", longint'($realtime));
    end
  end

  final begin
    $display("FIGURE run_end_ns %0d", longint'($realtime));
  end

endmodule

bind sapote_nfe_tb nfe_power_window power_window ();
