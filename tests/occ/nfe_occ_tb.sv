// Clock controller pulses in functional, shift and capture modes
`timescale 1ns/1ps
module nfe_occ_tb;
  localparam real HALF = 6.25;
  logic clk = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic raw_rst_n = 0;
  logic rst_n;
  logic clk_gated, clk_free;
  logic [3:0] wake = 0;
  logic func_enable;
  int errors = 0;

  int gated_edges = 0;
  int free_edges = 0;
  int gated_odd = 0;
  int free_odd = 0;
  bit expect_scan = 0;

  always #(HALF) clk = ~clk;

  nfe_reset_sync u_reset (.clk(clk), .rst_n(raw_rst_n), .test_mode(test_mode), .sync_rst_n(rst_n));
  nfe_occ dut (.clk(clk), .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en), .func_enable(func_enable), .rst_n(rst_n), .clk_gated(clk_gated), .clk_free(clk_free));
  nfe_wake #(.WIDTH(4)) u_wake (.clk(clk_free), .rst_n(rst_n), .wake(wake), .enable(func_enable));

  // count output edges and check each one lines up with the clock it should come from
  always @(posedge clk_gated) begin
    gated_edges++;
    if (expect_scan ? (scan_clk !== 1'b1) : (clk !== 1'b1)) gated_odd++;
  end
  always @(posedge clk_free) begin
    free_edges++;
    if (expect_scan ? (scan_clk !== 1'b1) : (clk !== 1'b1)) free_odd++;
  end

  task automatic clear_counts();
    gated_edges = 0;
    free_edges = 0;
    gated_odd = 0;
    free_odd = 0;
  endtask

  task automatic check(string what, int gated, int free);
    if (gated_edges != gated || free_edges != free || gated_odd != 0 || free_odd != 0) begin
      $display("ERROR %s: gated %0d (want %0d, %0d misaligned), free %0d (want %0d, %0d misaligned)", what, gated_edges, gated, gated_odd, free_edges, free, free_odd);
      errors++;
    end else begin
      $display("ok %s: gated %0d, free %0d", what, gated_edges, free_edges);
    end
  endtask

  task automatic shift(int cycles);
    for (int i = 0; i < cycles; i++) begin
      #20 scan_clk = 1;
      #25 scan_clk = 0;
      #5;
    end
  endtask

  // wake input registered on the free branch, as a unit would drive it
  int wake_rise_edge, wake_fall_edge, enable_rise_edge, enable_fall_edge, free_count;
  always @(posedge clk_free) free_count++;

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    #200;
    @(negedge clk);
    raw_rst_n = 1;
    repeat (40) @(negedge clk);

    // functional: gate closed once the hold-open time after reset has run out
    clear_counts();
    repeat (50) @(negedge clk);
    check("functional idle, 50 cycles", 0, 50);

    // wake hold-open
    @(posedge clk_free);
    #1 wake[2] = 1;
    wake_rise_edge = free_count;
    @(posedge func_enable);
    enable_rise_edge = free_count;
    repeat (10) @(posedge clk_free);
    #1 wake[2] = 0;
    wake_fall_edge = free_count;
    @(negedge func_enable);
    enable_fall_edge = free_count;
    $display("wake: enable rose %0d edges after the wake register, fell %0d edges after it fell", enable_rise_edge - wake_rise_edge, enable_fall_edge - wake_fall_edge);
    if (enable_rise_edge - wake_rise_edge != 2 || enable_fall_edge - wake_fall_edge != 18) begin
      $display("ERROR wake timing");
      errors++;
    end

    // gated pulses match the enable
    // one cycle of wake gives that cycle plus the 16-cycle hold
    @(negedge clk);
    clear_counts();
    @(posedge clk_free);
    #1 wake[0] = 1;
    @(posedge clk_free);
    #1 wake[0] = 0;
    repeat (39) @(negedge clk);
    check("one-cycle wake, 40 cycles", 17, 40);

    // shift: scan_clk only, at both outputs
    @(negedge clk);
    test_mode = 1;
    scan_en = 1;
    #30;
    expect_scan = 1;
    clear_counts();
    shift(20);
    check("shift, 20 scan_clk cycles", 20, 20);

    // captures: exactly two functional pulses per fall of scan_en
    for (int n = 0; n < 5; n++) begin
      #($urandom_range(0, 40) * 0.31);
      expect_scan = 0;
      clear_counts();
      scan_en = 0;
      repeat (12) @(negedge clk);
      check($sformatf("capture %0d", n), 2, 2);
      scan_en = 1;
      #20;
      expect_scan = 1;
      clear_counts();
      shift(6);
      check($sformatf("shift after capture %0d", n), 6, 6);
    end

    // capture with the functional enable high changes nothing
    wake[1] = 1;
    #200;
    expect_scan = 0;
    clear_counts();
    scan_en = 0;
    repeat (12) @(negedge clk);
    check("capture with wake high", 2, 2);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end
endmodule
