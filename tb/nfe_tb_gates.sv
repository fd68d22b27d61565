`timescale 1ns / 1ps

// Idle-enable rules of the core_clk and nand_clk root gates. We find each
// root gate among the kit's clock gate cells by its instance name, which
// every netlist keeps, and count the edges that it passes. The gates are
// judged against the wake sources that reach the ports (chip enables,
// resets and AXI traffic), and the hold-open time is measured exactly on
// chip-enable pulses without a bus cycle that start from closed gates.
module nfe_tb_gates (
  input  logic       core_clk,
  input  logic       nand_clk,
  input  logic       core_rst_n,
  input  logic       nand_rst_n,
  input  logic       test_mode,
  input  logic [3:0] phy_ce_n,
  input  logic       phy_wr_valid,
  input  logic       phy_rd_req,
  input  logic [7:0] axi_arlen,
  input  logic       axi_arvalid,
  input  logic       axi_arready,
  input  logic       axi_rvalid,
  input  logic       axi_rready,
  input  logic       axi_awvalid,
  input  logic       axi_awready,
  input  logic       axi_wvalid,
  input  logic       axi_wready,
  input  logic       axi_bvalid,
  input  logic       axi_bready
);

  import nfe_tb_pkg::*;

  localparam int GATE_CORE = 0;
  localparam int GATE_NAND = 1;

  // Idle enable as specified
  localparam int HOLD_OPEN_CYCLES = 16;
  localparam int WAKE_CYCLES = 2;

  // A chip enable becomes a wake source one edge after the pins, in the
  // input register that every port has.
  localparam int CE_WAKE_EDGES = WAKE_CYCLES + 1;

  // A domain reset asserts at once, so two low samples of its pin are
  // enough. The other domain's pin resets this domain's crossing ends
  // through a synchroniser and the write-end chain (about 4 cycles), and
  // 8 edges cover that chain with the wake.
  localparam int RESET_LOW_EDGES = 2;
  localparam int CROSSING_LOW_EDGES = 8;

  // With no traffic after a reset, a gate must close within the hold-open
  // time plus 32 cycles for the synchronisers, crossing-end chains and the
  // wake pipeline. Once closed, it may open again only within the hold-open
  // time of a chip enable, a reset, AXI traffic or the other domain's gate,
  // which covers the crossings between the domains.
  localparam int CLOSE_LIMIT_EDGES = HOLD_OPEN_CYCLES + 32;

  localparam int SETTLE_EDGES = 32;

  // Root gates of the clock controllers
  bind sky130_fd_sc_hd__sdlclkp_4 nfe_tb_gate_probe gate_probe (.gated_clk(GCLK));

  string domain_name [2] = '{"core_clk", "nand_clk"};
  string root_gate_name [2] = '{".dut.u_core_occ.u_gated_gate.u_cell.", ".dut.u_nand_occ.u_gated_gate.u_cell."};
  int    root_gate [2] = '{-1, -1};

  function automatic bit has_text(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // The decoder gate, judged on quiet stretches of the bus
  localparam string DECODER_GATE_NAME = ".dut.u_nand_side.decoder.u_gate.u_cell.";
  localparam int QUIET_BUS_EDGES = 20;
  localparam int QUIET_ROOT_EDGES = 16;

  int     decoder_gate = -1;
  longint decoder_seen = 0;
  longint decoder_quiet_edges = 0;
  longint decoder_open_edges = 0;
  int     nand_closed_edges = 0;
  bit     decoder_violating = 0;

  function automatic longint decoder_gate_edges();
    if (decoder_gate < 0) begin
      foreach (clock_gate_paths[i]) begin
        if (has_text(clock_gate_paths[i], DECODER_GATE_NAME)) decoder_gate = i;
      end
    end
    return (decoder_gate < 0) ? 0 : clock_gate_edges[decoder_gate];
  endfunction

  function automatic longint root_gate_edges(input int domain);
    if (root_gate[domain] < 0) begin
      foreach (clock_gate_paths[i]) begin
        if (has_text(clock_gate_paths[i], root_gate_name[domain])) root_gate[domain] = i;
      end
    end
    return (root_gate[domain] < 0) ? 0 : clock_gate_edges[root_gate[domain]];
  endfunction

  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0t ns gates: %s", $realtime, message);
  endfunction

  // Samples at each rising edge, judged at the falling edge that follows
  bit     own_low [2];
  bit     other_low [2];
  bit     ce_low [2];
  bit     bus_cycle = 0;
  bit     transfer [2];
  bit     in_test_mode [2];
  bit     axi_busy = 0;
  longint reads_owed = 0;
  longint writes_owed = 0;

  always @(posedge core_clk) begin
    own_low[GATE_CORE] = !core_rst_n;
    other_low[GATE_CORE] = !nand_rst_n;
    ce_low[GATE_CORE] = (phy_ce_n != 4'hF);
    in_test_mode[GATE_CORE] = test_mode;
    transfer[GATE_CORE] = (axi_arvalid && axi_arready) || (axi_rvalid && axi_rready) || (axi_awvalid && axi_awready)
                        || (axi_wvalid && axi_wready) || (axi_bvalid && axi_bready);

    // The fabric is reset with the core
    if (!core_rst_n) begin
      reads_owed = 0;
      writes_owed = 0;
    end else begin
      if (axi_arvalid && axi_arready) reads_owed += longint'(axi_arlen) + 1;
      if (axi_rvalid && axi_rready) reads_owed--;
      if (axi_awvalid && axi_awready) writes_owed++;
      if (axi_bvalid && axi_bready) writes_owed--;
    end
    axi_busy = axi_arvalid || axi_rvalid || axi_awvalid || axi_wvalid || axi_bvalid || reads_owed > 0 || writes_owed > 0;
  end

  always @(posedge nand_clk) begin
    own_low[GATE_NAND] = !nand_rst_n;
    other_low[GATE_NAND] = !core_rst_n;
    ce_low[GATE_NAND] = (phy_ce_n != 4'hF);
    bus_cycle = (phy_ce_n != 4'hF) && (phy_wr_valid || phy_rd_req);
    in_test_mode[GATE_NAND] = test_mode;
    transfer[GATE_NAND] = 0;
  end

  // State of each domain
  longint      edge_count [2] = '{0, 0};
  longint      edges_seen [2] = '{0, 0};
  longint      other_seen [2] = '{0, 0};
  bit          open_before [2] = '{0, 0};
  bit          started [2] = '{0, 0};
  bit          missing_reported [2] = '{0, 0};
  int          settle [2] = '{0, 0};
  int          own_low_run [2] = '{0, 0};
  int          other_low_run [2] = '{0, 0};
  int          reset_wake [2] = '{0, 0};
  int          crossing_wake [2] = '{0, 0};
  bit          violating [2] = '{0, 0};
  bit          watching [2] = '{0, 0};
  int          quiet [2] = '{0, 0};
  int          since_release [2] = '{0, 0};
  int          closed_after_reset [2] = '{0, 0};
  int          longest_close [2] = '{0, 0};
  bit          own_low_before [2] = '{0, 0};
  bit          other_low_before [2] = '{0, 0};
  logic [31:0] ce_history = '0;
  int          core_closed_edges = 0;

  // Hold-open window of chip-enable pulses from closed gates
  bit          window_active = 0;
  bit          ce_before = 0;
  longint      window_ce_rise;
  longint      window_ce_fall;
  longint      window_gate_rise;
  int          windows_measured = 0;

  always @(negedge core_clk) evaluate(GATE_CORE);
  always @(negedge nand_clk) evaluate(GATE_NAND);

  task automatic evaluate(input int domain);
    int    other;
    bit    open;
    bit    other_open;
    bit    judged;
    bit    need;
    string reason;
    bit    released;
    bit    traffic;

    other = 1 - domain;
    edge_count[domain]++;
    open = (root_gate_edges(domain) != edges_seen[domain]);
    edges_seen[domain] = root_gate_edges(domain);
    other_open = (root_gate_edges(other) != other_seen[domain]);
    other_seen[domain] = root_gate_edges(other);

    // Judged from the first reset on, and not in or just after test mode
    if (own_low_run[domain] >= 4) started[domain] = 1;
    if (in_test_mode[domain]) settle[domain] = 0;
    else if (settle[domain] < SETTLE_EDGES) settle[domain]++;
    judged = started[domain] && settle[domain] >= SETTLE_EDGES;

    if (judged && root_gate[domain] < 0 && !missing_reported[domain]) begin
      fail($sformatf("no %s root gate (%s) among the %0d kit clock gates", domain_name[domain], root_gate_name[domain],
                     clock_gate_paths.size()));
      missing_reported[domain] = 1;
    end

    // Rules that hold the gate open at this edge
    if (domain == GATE_NAND) ce_history = {ce_history[30:0], ce_low[GATE_NAND]};
    need = 0;
    reason = "";
    if (reset_wake[domain] > 0) begin
      need = 1;
      reason = "in its domain reset or the hold-open time after it";
    end else if (crossing_wake[domain] > 0) begin
      need = 1;
      reason = "in a crossing-end reset or the hold-open time after it";
    end else if (domain == GATE_NAND && |ce_history[HOLD_OPEN_CYCLES:CE_WAKE_EDGES]) begin
      need = 1;
      reason = $sformatf("a chip enable was low %0d to %0d edges before", CE_WAKE_EDGES, HOLD_OPEN_CYCLES);
    end else if (transfer[domain]) begin
      need = 1;
      reason = "an AXI transfer takes place at this edge";
    end

    if (judged && need && !open) begin
      if (!violating[domain]) fail($sformatf("%s root gate closed at edge %0d, though %s", domain_name[domain], edge_count[domain], reason));
      violating[domain] = 1;
    end else begin
      violating[domain] = 0;
    end

    // After a reset with no traffic the gate must close
    released = (own_low_before[domain] && !own_low[domain])
             || (domain == GATE_CORE && other_low_before[domain] && !other_low[domain]);
    traffic = ce_low[domain] || axi_busy;
    if (own_low[domain] || other_low[domain] || traffic || other_open) quiet[domain] = 0;
    else quiet[domain]++;
    if (released) begin
      watching[domain] = judged;
      since_release[domain] = 0;
    end else begin
      since_release[domain]++;
    end
    // A closed gate opens again only on a wake source
    if (judged && open && !open_before[domain] && quiet[domain] >= HOLD_OPEN_CYCLES) begin
      fail($sformatf("%s root gate opened at edge %0d with no wake source in the %0d edges before", domain_name[domain],
                     edge_count[domain], quiet[domain]));
    end

    if (watching[domain] && !traffic && !open) begin
      closed_after_reset[domain]++;
      if (since_release[domain] > longest_close[domain]) longest_close[domain] = since_release[domain];
    end
    if (traffic || !open || !judged) begin
      watching[domain] = 0;
    end else if (watching[domain] && quiet[domain] >= CLOSE_LIMIT_EDGES) begin
      fail($sformatf("%s root gate still open %0d edges after a reset with no traffic", domain_name[domain], quiet[domain]));
      watching[domain] = 0;
    end

    if (domain == GATE_CORE) core_closed_edges = open ? 0 : core_closed_edges + 1;
    if (domain == GATE_NAND) measure_hold_open(open, judged);
    if (domain == GATE_NAND) judge_decoder(open, judged);

    // Reset wake for the edges that follow
    own_low_run[domain] = own_low[domain] ? own_low_run[domain] + 1 : 0;
    other_low_run[domain] = other_low[domain] ? other_low_run[domain] + 1 : 0;
    if (own_low_run[domain] >= RESET_LOW_EDGES) reset_wake[domain] = HOLD_OPEN_CYCLES;
    else if (reset_wake[domain] > 0) reset_wake[domain]--;
    if (other_low_run[domain] >= CROSSING_LOW_EDGES) crossing_wake[domain] = HOLD_OPEN_CYCLES;
    else if (crossing_wake[domain] > 0) crossing_wake[domain]--;
    own_low_before[domain] = own_low[domain];
    other_low_before[domain] = other_low[domain];
    open_before[domain] = open;
  endtask

  // Chip-enable pulses with no bus cycle, from closed gates and with no
  // reset, are the only wake source. The gate must then open within the
  // wake time and stay open for exactly the pulses and the hold-open time.
  task automatic measure_hold_open(input bit open, input bit judged);
    longint low_edges;
    longint open_edges;

    if (!window_active && judged && ce_low[GATE_NAND] && !ce_before && !bus_cycle && !open_before[GATE_NAND]
        && core_closed_edges > 4 && !own_low[GATE_NAND] && !other_low[GATE_NAND]) begin
      window_active = 1;
      window_ce_rise = edge_count[GATE_NAND];
      window_ce_fall = -1;
      window_gate_rise = -1;
    end

    if (window_active) begin
      if (!ce_low[GATE_NAND] && ce_before) window_ce_fall = edge_count[GATE_NAND];
      if (open && window_gate_rise < 0) window_gate_rise = edge_count[GATE_NAND];

      // Any other wake source spoils the measure
      if (bus_cycle || !judged || core_closed_edges == 0 || own_low[GATE_NAND] || other_low[GATE_NAND]) begin
        window_active = 0;
      end else if (window_gate_rise < 0 && edge_count[GATE_NAND] - window_ce_rise >= CE_WAKE_EDGES) begin
        fail($sformatf("nand_clk root gate still closed %0d edges after a chip enable was asserted",
                       edge_count[GATE_NAND] - window_ce_rise));
        window_active = 0;
      end else if (!open && window_gate_rise >= 0 && !ce_low[GATE_NAND]) begin
        low_edges = window_ce_fall - window_ce_rise;
        open_edges = edge_count[GATE_NAND] - window_gate_rise;
        windows_measured++;
        if (open_edges != low_edges + HOLD_OPEN_CYCLES) begin
          fail($sformatf("nand_clk root gate open for %0d edges after chip enables low over %0d, so held %0d instead of %0d",
                         open_edges, low_edges, open_edges - low_edges, HOLD_OPEN_CYCLES));
        end
        window_active = 0;
      end
    end
    ce_before = ce_low[GATE_NAND];
  endtask

  // With the bus idle, no reset under way and both root gates shut for a
  // while, nothing can reach a decoder register, so its gate must stay shut.
  task automatic judge_decoder(input bit open, input bit judged);
    bit decoder_open;
    bit quiet;

    nand_closed_edges = open ? 0 : nand_closed_edges + 1;
    decoder_open = (decoder_gate_edges() != decoder_seen);
    decoder_seen = decoder_gate_edges();
    if (decoder_open) decoder_open_edges++;

    if (judged && decoder_gate < 0 && !missing_reported[GATE_NAND]) begin
      fail($sformatf("no decoder gate (%s) among the %0d kit clock gates", DECODER_GATE_NAME, clock_gate_paths.size()));
      missing_reported[GATE_NAND] = 1;
    end

    // A reset pin that has just fallen resets the decoder at once, before
    // the reset wake above counts it, so any low reset pin spoils the stretch.
    quiet = judged && ce_history[QUIET_BUS_EDGES-1:0] == '0 && nand_closed_edges >= QUIET_ROOT_EDGES
          && core_closed_edges >= QUIET_ROOT_EDGES && !own_low[GATE_NAND] && !other_low[GATE_NAND]
          && reset_wake[GATE_NAND] == 0 && crossing_wake[GATE_NAND] == 0
          && reset_wake[GATE_CORE] == 0 && crossing_wake[GATE_CORE] == 0;
    if (quiet) decoder_quiet_edges++;
    if (quiet && decoder_open) begin
      if (!decoder_violating) fail($sformatf("decoder gate passed nand_clk edge %0d on an idle bus with both root gates shut",
                                             edge_count[GATE_NAND]));
      decoder_violating = 1;
    end else begin
      decoder_violating = 0;
    end
  endtask

  function automatic void summary();
    for (int d = 0; d < 2; d++) begin
      $display("NOTE gates: %s root gate passed %0d of %0d edges and closed after %0d resets, at most %0d edges after the release",
               domain_name[d], root_gate_edges(d), edge_count[d], closed_after_reset[d], longest_close[d]);
    end
    $display("NOTE gates: hold-open time measured on %0d chip-enable pulses", windows_measured);
    $display("NOTE gates: decoder gate passed %0d of %0d nand_clk edges, %0d quiet edges judged",
             decoder_open_edges, edge_count[GATE_NAND], decoder_quiet_edges);
    if (decoder_quiet_edges == 0) fail("no quiet stretch of the bus to judge the decoder gate on");
  endfunction

endmodule
