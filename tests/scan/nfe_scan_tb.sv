// Scan shift through all eight chains of the stitched netlist
`timescale 1ns/1ps
module nfe_scan_tb;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;

  logic core_clk = 0;
  logic nand_clk = 0;
  logic apb_clk = 0;
  logic scan_clk = 0;
  logic scan_en = 1;
  logic core_rst_n = 1;
  logic nand_rst_n = 1;
  logic apb_rst_n = 1;
  logic tester_holds_resets = 0;
  string test_phase = "shift";
  int reset_pulse_cycle = -1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [31:0] length [CHAINS];
  logic [3:0] inverted [CHAINS];
  logic [CHAINS-1:0] applied [MAX_CYCLES];
  int cycles;
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic first_got [CHAINS];
  logic first_want [CHAINS];
  int failures = 0;

  // The controllers' own logic runs on the functional clocks, as it does on the tester.
  always #6.25 core_clk = ~core_clk;
  always #6.0 nand_clk = ~nand_clk;
  always #20.0 apb_clk = ~apb_clk;

  sapote_nfe dut (
    .core_clk(core_clk),
    .nand_clk(nand_clk),
    .apb_clk(apb_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .nand_rst_n(nand_rst_n),
    .apb_rst_n(apb_rst_n),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .phy_ce_n(4'hf),
    .phy_cle(1'b0),
    .phy_ale(1'b0),
    .phy_wr_valid(1'b0),
    .phy_dq_in(16'h0),
    .phy_rd_req(1'b0),
    .phy_dq_out(),
    .phy_dq_out_valid(),
    .phy_rb_n(),
    .axi_arid(),
    .axi_araddr(),
    .axi_arlen(),
    .axi_arvalid(),
    .axi_arready(1'b0),
    .axi_rid(4'h0),
    .axi_rdata(64'h0),
    .axi_rresp(2'h0),
    .axi_rlast(1'b0),
    .axi_rvalid(1'b0),
    .axi_rready(),
    .axi_awid(),
    .axi_awaddr(),
    .axi_awlen(),
    .axi_awvalid(),
    .axi_awready(1'b0),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(),
    .axi_wvalid(),
    .axi_wready(1'b0),
    .axi_bid(4'h0),
    .axi_bresp(2'h0),
    .axi_bvalid(1'b0),
    .axi_bready(),
    .apb_paddr(12'h0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'h0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .apb_irq()
  );

  // Resets held inactive
  // The test-mode constraints time no reset edge in shift or capture, because the tester holds
  // every reset high from the first shift cycle to the end of the capture.
  always @(negedge core_rst_n or negedge nand_rst_n or negedge apb_rst_n) begin
    if (tester_holds_resets) begin
      $display("SCAN FAIL reset asserted in %s (core_rst_n %b, nand_rst_n %b, apb_rst_n %b) at %0t ns",
               test_phase, core_rst_n, nand_rst_n, apb_rst_n, $time);
      failures++;
    end
  end

  initial begin
    int seed;
    int expected;
    string table_dir;

    if (!$value$plusargs("chains=%s", table_dir)) table_dir = ".";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    // The failing case pulses core_rst_n in one shift cycle.
    void'($value$plusargs("reset_pulse=%d", reset_pulse_cycle));
    $readmemh({table_dir, "/chain_lengths.hex"}, length);
    $readmemh({table_dir, "/chain_inversions.hex"}, inverted);
    if (!$value$plusargs("cycles=%d", cycles)) cycles = MAX_CYCLES;
    if (cycles > MAX_CYCLES) cycles = MAX_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      if (length[chain] >= cycles) begin
        $display("SCAN FAIL chain %0d is %0d flops, longer than the %0d shift cycles", chain, length[chain], cycles);
        failures++;
      end
    end

    // Shift: sample scan_out and drive scan_in while scan_clk is low
    #40;
    tester_holds_resets = 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #10;
      core_rst_n = (cycle != reset_pulse_cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = applied[cycle - length[chain]][chain] ^ inverted[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected[0]) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = cycle;
              first_got[chain] = scan_out[chain];
              first_want[chain] = expected[0];
            end
            wrong[chain]++;
          end
        end
      end
      applied[cycle] = $random(seed);
      scan_in = applied[cycle];
      #15 scan_clk = 1;
      #25 scan_clk = 0;
    end
    core_rst_n = 1;

    // Capture: scan_en falls with scan_clk low, the controllers give their two pulses, and
    // scan_en rises again before the tester may release the resets.
    test_phase = "capture";
    #100 scan_en = 0;
    #500 scan_en = 1;
    #100 tester_holds_resets = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, first at shift cycle %0d (got %b, want %b)",
                 chain, wrong[chain], checked[chain], first_wrong[chain], first_got[chain], first_want[chain]);
        failures++;
      end else begin
        $display("chain %0d: %0d bits out after %0d cycles, all as shifted in", chain, checked[chain], length[chain]);
      end
    end
    if (failures == 0) $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end
endmodule
