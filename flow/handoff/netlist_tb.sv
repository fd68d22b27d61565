// Reset and first register reads on a hand-off netlist
`timescale 1ns/1ps
module nfe_handoff_tb;
  logic core_clk = 1'b0;
  logic nand_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic nand_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #6.25 core_clk = ~core_clk;
  always #6.0 nand_clk = ~nand_clk;
  always #20.0 apb_clk = ~apb_clk;

  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic [7:0]  scan_out;
  logic [15:0] phy_dq_out;
  logic        phy_dq_out_valid;
  logic [3:0]  phy_rb_n;
  logic [3:0]  axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic        axi_arvalid;
  logic        axi_rready;
  logic [3:0]  axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic        axi_awvalid;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_bready;

`ifdef USE_POWER_PINS
  supply1 vdd;
  supply0 vss;
`endif

  sapote_nfe dut (
`ifdef USE_POWER_PINS
    .VDD(vdd),
    .VSS(vss),
`endif
    .core_clk(core_clk),
    .nand_clk(nand_clk),
    .apb_clk(apb_clk),
    .scan_clk(1'b0),
    .core_rst_n(core_rst_n),
    .nand_rst_n(nand_rst_n),
    .apb_rst_n(apb_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .phy_ce_n(4'hF),
    .phy_cle(1'b0),
    .phy_ale(1'b0),
    .phy_wr_valid(1'b0),
    .phy_dq_in(16'd0),
    .phy_rd_req(1'b0),
    .phy_dq_out(phy_dq_out),
    .phy_dq_out_valid(phy_dq_out_valid),
    .phy_rb_n(phy_rb_n),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b0),
    .axi_rid(4'd0),
    .axi_rdata(64'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b0),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b0),
    .axi_bid(4'd0),
    .axi_bresp(2'd0),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq)
  );

  // Control outputs. Each scan_out shows the flop at its chain's end, which may have no reset.
  logic [14:0] controls;
  assign controls = {phy_dq_out_valid, phy_rb_n, axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_wlast,
                     axi_bready, apb_pready, apb_pslverr, apb_irq};

  int errors = 0;

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    int cycles;
    @(posedge apb_clk);
    apb_paddr <= address;
    apb_psel <= 1'b1;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge apb_clk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 16);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== expected) begin
      errors++;
      $display("ERROR read of %s at %h: pready %b pslverr %b data %h, expected %h", name, address, apb_pready,
               apb_pslverr, apb_prdata, expected);
    end else begin
      $display("ok read of %s at %h gives %h after %0d cycles", name, address, apb_prdata, cycles);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    // Resets at their minimum length of 32 apb_clk cycles
    #(32 * 40.0);
    core_rst_n = 1'b1;
    nand_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // Control outputs known and every die ready
    repeat (8) @(posedge apb_clk);
    for (int sample = 0; sample < 200; sample++) begin
      @(negedge core_clk);
      if ($isunknown(controls)) begin
        errors++;
        if (errors <= 10) $display("ERROR %0t: unknown control output %b", $time, controls);
      end
    end
    if (phy_rb_n !== 4'hF) begin
      errors++;
      $display("ERROR ready/busy %b after reset", phy_rb_n);
    end else begin
      $display("ok every die ready after reset");
    end

    // One APB-local register and one register of each bank across its handshake
    expect_read(12'h800, 32'h4E46_0100, "VERSION");
    expect_read(12'h008, 32'd18592, "PAGE_STRIDE");
    expect_read(12'h400, 32'd2083, "T_R");

    if (errors == 0) $display("NETLIST PASS");
    else $display("NETLIST FAIL %0d errors", errors);
    $finish;
  end
endmodule
