// Clock controller pulses on the sapote_nfe netlist
`timescale 1ns/1ps
module nfe_occ_netlist_tb;
  logic core_clk = 0;
  logic nand_clk = 0;
  logic apb_clk = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [3:0] phy_ce_n = 4'hf;
  int errors = 0;

  always #6.25 core_clk = ~core_clk;
  always #6.0 nand_clk = ~nand_clk;
  always #20.0 apb_clk = ~apb_clk;

  sapote_nfe dut (
    .core_clk(core_clk),
    .nand_clk(nand_clk),
    .apb_clk(apb_clk),
    .scan_clk(scan_clk),
    .core_rst_n(rst_n),
    .nand_rst_n(rst_n),
    .apb_rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(8'h0),
    .scan_out(),
    .phy_ce_n(phy_ce_n),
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

  // Controller outputs, found in the netlist by the script
  `include "occ_probes.vh"

  wire core_gated = `CORE_GATED;
  wire core_free = `CORE_FREE;
  wire nand_gated = `NAND_GATED;
  wire nand_free = `NAND_FREE;

  // Edge counts
  // An edge counts as misaligned unless the clock it should come from is high at that moment.
  bit expect_scan = 0;
  int core_clock_edges, nand_clock_edges;
  int core_gated_edges, core_free_edges, nand_gated_edges, nand_free_edges;
  int misaligned;

  always @(posedge core_clk) core_clock_edges++;
  always @(posedge nand_clk) nand_clock_edges++;

  always @(posedge core_gated) begin
    core_gated_edges++;
    if (core_gated !== 1'b1 || (expect_scan ? scan_clk : core_clk) !== 1'b1) misaligned++;
  end
  always @(posedge core_free) begin
    core_free_edges++;
    if (core_free !== 1'b1 || (expect_scan ? scan_clk : core_clk) !== 1'b1) misaligned++;
  end
  always @(posedge nand_gated) begin
    nand_gated_edges++;
    if (nand_gated !== 1'b1 || (expect_scan ? scan_clk : nand_clk) !== 1'b1) misaligned++;
  end
  always @(posedge nand_free) begin
    nand_free_edges++;
    if (nand_free !== 1'b1 || (expect_scan ? scan_clk : nand_clk) !== 1'b1) misaligned++;
  end

  task automatic clear_counts();
    core_clock_edges = 0;
    nand_clock_edges = 0;
    core_gated_edges = 0;
    core_free_edges = 0;
    nand_gated_edges = 0;
    nand_free_edges = 0;
    misaligned = 0;
  endtask

  task automatic check(string what, int core_gated_want, int core_free_want, int nand_gated_want, int nand_free_want);
    string counts;
    counts = $sformatf("core gated %0d, core free %0d, nand gated %0d, nand free %0d",
                       core_gated_edges, core_free_edges, nand_gated_edges, nand_free_edges);
    if (core_gated_edges != core_gated_want || core_free_edges != core_free_want ||
        nand_gated_edges != nand_gated_want || nand_free_edges != nand_free_want || misaligned != 0) begin
      $display("OCC FAIL %s: %s (want %0d, %0d, %0d, %0d), %0d edges misaligned or unknown",
               what, counts, core_gated_want, core_free_want, nand_gated_want, nand_free_want, misaligned);
      errors++;
    end else begin
      $display("ok %s: %s", what, counts);
    end
  endtask

  task automatic shift(int cycles);
    for (int i = 0; i < cycles; i++) begin
      #20 scan_clk = 1;
      #25 scan_clk = 0;
      #5;
    end
  endtask

  initial begin
    // Reset, longer than 32 apb_clk cycles
    #1500;
    @(negedge apb_clk);
    rst_n = 1;

    // Functional: the free branches follow their clocks and the idle gates stay closed
    #3000;
    @(negedge core_clk);
    clear_counts();
    #2000;
    check("functional idle, 2 us", 0, core_clock_edges, 0, nand_clock_edges);

    // Shift: scan_clk at every output
    @(negedge core_clk);
    test_mode = 1;
    scan_en = 1;
    #100;
    expect_scan = 1;
    clear_counts();
    shift(20);
    check("shift, 20 scan_clk cycles", 20, 20, 20, 20);

    // Captures: two functional pulses per fall of scan_en, at a random phase of both clocks
    for (int n = 0; n < 6; n++) begin
      string label;
      label = $sformatf("capture %0d", n);
      if (n == 5) begin
        phy_ce_n = 4'he;
        label = {label, " with a chip enable low"};
      end
      #($urandom_range(0, 40) * 0.31);
      expect_scan = 0;
      clear_counts();
      scan_en = 0;
      #200;
      check(label, 2, 2, 2, 2);
      scan_en = 1;
      #20;
      expect_scan = 1;
      clear_counts();
      shift(6);
      check($sformatf("shift after capture %0d", n), 6, 6, 6, 6);
    end

    if (errors == 0) $display("OCC PASS");
    $finish;
  end

  initial begin
    #40000;
    $display("OCC FAIL watchdog");
    $finish;
  end
endmodule
