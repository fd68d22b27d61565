// NAND flash array emulator for one NV-DDR2/Toggle channel.
// The NAND side decodes the bus and times every plane on nand_clk, the core
// side moves page data between eight SRAM windows and tester DRAM on
// core_clk, and the APB side reaches both register banks by handshakes.
// Four asynchronous FIFOs and one Gray count join the two fast domains.
module sapote_nfe
  import nfe_pkg::*;
#(
  parameter int NUM_PLANES = 8
) (
  // Clocks, resets and test
  input  logic                     core_clk,
  input  logic                     nand_clk,
  input  logic                     apb_clk,
  input  logic                     scan_clk,
  input  logic                     core_rst_n,
  input  logic                     nand_rst_n,
  input  logic                     apb_rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out,

  // NAND PHY
  input  logic [3:0]               phy_ce_n,
  input  logic                     phy_cle,
  input  logic                     phy_ale,
  input  logic                     phy_wr_valid,
  input  logic [15:0]              phy_dq_in,
  input  logic                     phy_rd_req,
  output logic [15:0]              phy_dq_out,
  output logic                     phy_dq_out_valid,
  output logic [3:0]               phy_rb_n,

  // AXI4 master
  output logic [AXI_ID_BITS-1:0]   axi_arid,
  output logic [AXI_ADDR_BITS-1:0] axi_araddr,
  output logic [7:0]               axi_arlen,
  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  input  logic [AXI_ID_BITS-1:0]   axi_rid,
  input  logic [63:0]              axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,
  input  logic                     axi_rvalid,
  output logic                     axi_rready,
  output logic [AXI_ID_BITS-1:0]   axi_awid,
  output logic [AXI_ADDR_BITS-1:0] axi_awaddr,
  output logic [7:0]               axi_awlen,
  output logic                     axi_awvalid,
  input  logic                     axi_awready,
  output logic [63:0]              axi_wdata,
  output logic [7:0]               axi_wstrb,
  output logic                     axi_wlast,
  output logic                     axi_wvalid,
  input  logic                     axi_wready,
  input  logic [AXI_ID_BITS-1:0]   axi_bid,
  input  logic [1:0]               axi_bresp,
  input  logic                     axi_bvalid,
  output logic                     axi_bready,

  // APB
  input  logic [11:0]              apb_paddr,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,
  output logic                     apb_irq
);

  // The flow stitches the chains and drives these outputs.
  assign scan_out = 8'd0;

  // Clock controllers
  logic core_enable;
  logic core_clk_gated;
  logic core_clk_free;
  logic nand_enable;
  logic nand_clk_gated;
  logic nand_clk_free;
  logic apb_clk_muxed;
  logic core_reset_n;
  logic nand_reset_n;
  logic apb_reset_n;
  logic core_gated_edge;
  logic nand_gated_edge;

  // A strobe from a gated unit into the free branch counts only at an edge
  // that the gated branch also receives. The gate passes the next edge
  // exactly when its registered enable is high now, and in the test modes
  // both branches see the same edges.
  assign core_gated_edge = core_enable || test_mode;
  assign nand_gated_edge = nand_enable || test_mode;

  nfe_occ u_core_occ (
    .clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .func_enable(core_enable),
    .rst_n(core_reset_n),
    .clk_gated(core_clk_gated),
    .clk_free(core_clk_free)
  );

  nfe_occ u_nand_occ (
    .clk(nand_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .func_enable(nand_enable),
    .rst_n(nand_reset_n),
    .clk_gated(nand_clk_gated),
    .clk_free(nand_clk_free)
  );

  // scan_clk clocks the APB domain in both test modes.
  nfe_clock_mux u_apb_clock_mux (
    .clk0(apb_clk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(apb_clk_muxed)
  );

  // Domain resets
  nfe_reset_sync u_core_reset_sync (
    .clk(core_clk_free),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_reset_n)
  );

  nfe_reset_sync u_nand_reset_sync (
    .clk(nand_clk_free),
    .rst_n(nand_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(nand_reset_n)
  );

  nfe_reset_sync u_apb_reset_sync (
    .clk(apb_clk_muxed),
    .rst_n(apb_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(apb_reset_n)
  );

  // Crossing-end resets between the fast domains. Write ends take four
  // stages and read ends two, so every reader is in reset before its
  // writer's pointer can return to zero.
  logic core_read_end_rst_n;
  logic core_read_end_held;
  logic core_write_end_rst_n;
  logic core_write_end_held;
  logic nand_read_end_rst_n;
  logic nand_read_end_held;
  logic nand_write_end_rst_n;
  logic nand_write_end_held;
  logic core_crossing_reset;
  logic nand_crossing_reset;

  nfe_crossing_reset #(
    .STAGES(2)
  ) u_core_read_end_reset (
    .clk(core_clk_free),
    .local_rst_n(core_rst_n),
    .remote_rst_n(nand_rst_n),
    .rst_n(core_read_end_rst_n),
    .crossing_reset(core_read_end_held)
  );

  nfe_crossing_reset #(
    .STAGES(4)
  ) u_core_write_end_reset (
    .clk(core_clk_free),
    .local_rst_n(core_rst_n),
    .remote_rst_n(nand_rst_n),
    .rst_n(core_write_end_rst_n),
    .crossing_reset(core_write_end_held)
  );

  nfe_crossing_reset #(
    .STAGES(2)
  ) u_nand_read_end_reset (
    .clk(nand_clk_free),
    .local_rst_n(nand_rst_n),
    .remote_rst_n(core_rst_n),
    .rst_n(nand_read_end_rst_n),
    .crossing_reset(nand_read_end_held)
  );

  nfe_crossing_reset #(
    .STAGES(4)
  ) u_nand_write_end_reset (
    .clk(nand_clk_free),
    .local_rst_n(nand_rst_n),
    .remote_rst_n(core_rst_n),
    .rst_n(nand_write_end_rst_n),
    .crossing_reset(nand_write_end_held)
  );

  assign core_crossing_reset = core_read_end_held || core_write_end_held;
  assign nand_crossing_reset = nand_read_end_held || nand_write_end_held;

  // Crossing-end resets of the register handshakes
  logic apb_core_end_rst_n;
  logic apb_core_end_held;
  logic apb_nand_end_rst_n;
  logic apb_nand_end_held;
  logic core_bank_end_rst_n;
  logic core_bank_end_held;
  logic nand_bank_end_rst_n;
  logic nand_bank_end_held;

  nfe_crossing_reset u_apb_core_end_reset (
    .clk(apb_clk_muxed),
    .local_rst_n(apb_rst_n),
    .remote_rst_n(core_rst_n),
    .rst_n(apb_core_end_rst_n),
    .crossing_reset(apb_core_end_held)
  );

  nfe_crossing_reset u_apb_nand_end_reset (
    .clk(apb_clk_muxed),
    .local_rst_n(apb_rst_n),
    .remote_rst_n(nand_rst_n),
    .rst_n(apb_nand_end_rst_n),
    .crossing_reset(apb_nand_end_held)
  );

  nfe_crossing_reset u_core_bank_end_reset (
    .clk(core_clk_free),
    .local_rst_n(core_rst_n),
    .remote_rst_n(apb_rst_n),
    .rst_n(core_bank_end_rst_n),
    .crossing_reset(core_bank_end_held)
  );

  nfe_crossing_reset u_nand_bank_end_reset (
    .clk(nand_clk_free),
    .local_rst_n(nand_rst_n),
    .remote_rst_n(apb_rst_n),
    .rst_n(nand_bank_end_rst_n),
    .crossing_reset(nand_bank_end_held)
  );

  // Request FIFO, NAND to core
  request_t request_write_data;
  logic     request_push;
  logic     request_full;
  logic [REQUEST_USED_BITS-1:0] request_used;
  request_t request_read_data;
  logic     request_valid;
  logic     request_pop;

  nfe_async_fifo #(
    .WIDTH($bits(request_t)),
    .DEPTH(REQUEST_DEPTH)
  ) u_request_fifo (
    .wr_clk(nand_clk_free),
    .wr_row_clk(nand_clk_free),
    .wr_rst_n(nand_write_end_rst_n),
    .wr_data(request_write_data),
    .wr_push(request_push),
    .wr_full(request_full),
    .wr_used(request_used),
    .rd_clk(core_clk_free),
    .rd_rst_n(core_read_end_rst_n),
    .rd_data(request_read_data),
    .rd_valid(request_valid),
    .rd_used(),
    .rd_pop(request_pop && core_gated_edge),
    .scan_en(scan_en)
  );

  // Data-in FIFO, NAND to core
  datain_t datain_write_data;
  logic    datain_push;
  logic    datain_full;
  datain_t datain_read_data;
  logic    datain_valid;
  logic    datain_pop;
  logic [5:0] datain_used;

  nfe_async_fifo #(
    .WIDTH($bits(datain_t)),
    .DEPTH(32)
  ) u_datain_fifo (
    .wr_clk(nand_clk_free),
    .wr_row_clk(nand_clk_free),
    .wr_rst_n(nand_write_end_rst_n),
    .wr_data(datain_write_data),
    .wr_push(datain_push),
    .wr_full(datain_full),
    .wr_used(),
    .rd_clk(core_clk_free),
    .rd_rst_n(core_read_end_rst_n),
    .rd_data(datain_read_data),
    .rd_valid(datain_valid),
    .rd_used(datain_used),
    .rd_pop(datain_pop && core_gated_edge),
    .scan_en(scan_en)
  );

  // Event FIFO, core to NAND. The gated core pushes only at edges that its
  // branch receives, so the rows take the gated clock and stay off the
  // free branch while the core is idle.
  event_t event_write_data;
  logic   event_push;
  logic   event_full;
  event_t event_read_data;
  logic   event_valid;
  logic   event_pop;

  nfe_async_fifo #(
    .WIDTH($bits(event_t)),
    .DEPTH(4)
  ) u_event_fifo (
    .wr_clk(core_clk_free),
    .wr_row_clk(core_clk_gated),
    .wr_rst_n(core_write_end_rst_n),
    .wr_data(event_write_data),
    .wr_push(event_push && core_gated_edge),
    .wr_full(event_full),
    .wr_used(),
    .rd_clk(nand_clk_free),
    .rd_rst_n(nand_read_end_rst_n),
    .rd_data(event_read_data),
    .rd_valid(event_valid),
    .rd_used(),
    .rd_pop(event_pop && nand_gated_edge),
    .scan_en(scan_en)
  );

  // Data-out FIFO, core to NAND. Its rows take the gated clock as the event
  // FIFO's do. The stream that pops it sits on the free branch behind its
  // own gate, which opens for every pop, so the pop needs no qualifier.
  dataout_t dataout_write_data;
  logic     dataout_push;
  logic     dataout_full;
  logic [4:0] dataout_used;
  dataout_t dataout_read_data;
  logic     dataout_valid;
  logic     dataout_pop;

  nfe_async_fifo #(
    .WIDTH($bits(dataout_t)),
    .DEPTH(16)
  ) u_dataout_fifo (
    .wr_clk(core_clk_free),
    .wr_row_clk(core_clk_gated),
    .wr_rst_n(core_write_end_rst_n),
    .wr_data(dataout_write_data),
    .wr_push(dataout_push && core_gated_edge),
    .wr_full(dataout_full),
    .wr_used(dataout_used),
    .rd_clk(nand_clk_free),
    .rd_rst_n(nand_read_end_rst_n),
    .rd_data(dataout_read_data),
    .rd_valid(dataout_valid),
    .rd_used(),
    .rd_pop(dataout_pop),
    .scan_en(scan_en)
  );

  // Consumed count, NAND to core
  logic [CONSUMED_BITS-1:0] consumed_gray;
  logic [CONSUMED_BITS-1:0] consumed_count;

  nfe_gray_sync #(
    .WIDTH(CONSUMED_BITS)
  ) u_consumed_sync (
    .clk(core_clk_free),
    .rst_n(core_read_end_rst_n),
    .gray(consumed_gray),
    .count(consumed_count)
  );

  // Register banks and APB
  core_config_t core_config;
  logic         config_write;
  logic         config_changed;
  nand_config_t nand_config;
  logic [9:0]   request_address;
  logic         request_write;
  logic [31:0]  request_wdata;
  logic         core_bank_request;
  logic         core_bank_acknowledge;
  logic [31:0]  core_bank_response;
  logic         nand_bank_request;
  logic         nand_bank_acknowledge;
  logic [31:0]  nand_bank_response;
  logic         core_access;
  logic         core_access_write;
  logic [9:0]   core_access_address;
  logic [31:0]  core_access_wdata;
  logic [31:0]  core_access_rdata;
  logic         nand_access;
  logic         nand_access_write;
  logic [9:0]   nand_access_address;
  logic [31:0]  nand_access_wdata;
  logic [31:0]  nand_access_rdata;
  logic [2:0]   core_flag_set;
  logic [2:0]   core_flags;
  logic         underrun_set;
  logic         underrun_flag;
  logic         log_valid;
  log_entry_t   log_entry;
  logic         log_pending;
  logic [NUM_PLANES-1:0] erase_ack;
  logic [NUM_PLANES-1:0] erase_held;
  logic [NUM_PLANES-1:0] erase_dropped;

  nfe_apb_regs u_apb_regs (
    .clk(apb_clk_muxed),
    .rst_n(apb_reset_n),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .irq(apb_irq),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_wdata),
    .core_crossing_rst_n(apb_core_end_rst_n),
    .core_request(core_bank_request),
    .core_acknowledge(core_bank_acknowledge),
    .core_response(core_bank_response),
    .core_bank_reset(core_bank_end_held),
    .core_flags(core_flags),
    .nand_crossing_rst_n(apb_nand_end_rst_n),
    .nand_request(nand_bank_request),
    .nand_acknowledge(nand_bank_acknowledge),
    .nand_response(nand_bank_response),
    .nand_bank_reset(nand_bank_end_held),
    .nand_underrun(underrun_flag),
    .nand_log_pending(log_pending)
  );

  nfe_reg_handshake u_core_handshake (
    .clk(core_clk_free),
    .rst_n(core_bank_end_rst_n),
    .bank_ready(core_reset_n),
    .request(core_bank_request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_wdata),
    .acknowledge(core_bank_acknowledge),
    .response(core_bank_response),
    .access(core_access),
    .write(core_access_write),
    .address(core_access_address),
    .write_data(core_access_wdata),
    .read_data(core_access_rdata)
  );

  nfe_core_bank u_core_bank (
    .clk(core_clk_free),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .access(core_access),
    .write(core_access_write),
    .address(core_access_address),
    .write_data(core_access_wdata),
    .read_data(core_access_rdata),
    .core_config(core_config),
    .config_write(config_write),
    .flag_set(core_flag_set & {3{core_gated_edge}}),
    .flags(core_flags)
  );

  nfe_reg_handshake u_nand_handshake (
    .clk(nand_clk_free),
    .rst_n(nand_bank_end_rst_n),
    .bank_ready(nand_reset_n),
    .request(nand_bank_request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_wdata),
    .acknowledge(nand_bank_acknowledge),
    .response(nand_bank_response),
    .access(nand_access),
    .write(nand_access_write),
    .address(nand_access_address),
    .write_data(nand_access_wdata),
    .read_data(nand_access_rdata)
  );

  nfe_nand_bank #(
    .NUM_PLANES(NUM_PLANES)
  ) u_nand_bank (
    .clk(nand_clk_free),
    .rst_n(nand_reset_n),
    .scan_en(scan_en),
    .access(nand_access),
    .write(nand_access_write),
    .address(nand_access_address),
    .write_data(nand_access_wdata),
    .read_data(nand_access_rdata),
    .nand_config(nand_config),
    .erase_ack(erase_ack),
    .underrun_set(underrun_set),
    .underrun_flag(underrun_flag),
    .log_valid(log_valid),
    .log_entry(log_entry),
    .log_pending(log_pending),
    .erase_held(erase_held),
    .erase_dropped(erase_dropped)
  );

  // NAND side
  logic                  chip_enabled;
  logic [NUM_PLANES-1:0] nand_busy;

  nfe_nand_side #(
    .NUM_PLANES(NUM_PLANES)
  ) u_nand_side (
    .clk_free(nand_clk_free),
    .clk_gated(nand_clk_gated),
    .rst_n(nand_reset_n),
    .scan_en(scan_en),
    .crossing_reset(nand_crossing_reset),
    .gated_edge(nand_gated_edge),
    .nand_config(nand_config),
    .erase_ack(erase_ack),
    .erase_held(erase_held),
    .erase_dropped(erase_dropped),
    .phy_ce_n(phy_ce_n),
    .phy_cle(phy_cle),
    .phy_ale(phy_ale),
    .phy_wr_valid(phy_wr_valid),
    .phy_dq_in(phy_dq_in),
    .phy_rd_req(phy_rd_req),
    .phy_dq_out(phy_dq_out),
    .phy_dq_out_valid(phy_dq_out_valid),
    .phy_rb_n(phy_rb_n),
    .req_data(request_write_data),
    .req_push(request_push),
    .req_full(request_full),
    .req_used(request_used),
    .evt_data(event_read_data),
    .evt_valid(event_valid),
    .evt_pop(event_pop),
    .dout_data(dataout_read_data),
    .dout_valid(dataout_valid),
    .dout_pop(dataout_pop),
    .din_data(datain_write_data),
    .din_push(datain_push),
    .din_full(datain_full),
    .consumed_gray(consumed_gray),
    .log_valid(log_valid),
    .log_entry(log_entry),
    .underrun_set(underrun_set),
    .chip_enabled(chip_enabled),
    .busy(nand_busy)
  );

  // Core side
  logic core_busy;

  nfe_core #(
    .NUM_PLANES(NUM_PLANES)
  ) u_core (
    .clk(core_clk_gated),
    .rst_n(core_reset_n),
    .core_config(core_config),
    .crossing_reset(core_crossing_reset),
    .config_drop(config_changed),
    .req_data(request_read_data),
    .req_valid(request_valid),
    .req_pop(request_pop),
    .din_data(datain_read_data),
    .din_valid(datain_valid),
    .din_used(datain_used),
    .din_pop(datain_pop),
    .evt_data(event_write_data),
    .evt_push(event_push),
    .evt_full(event_full),
    .dout_data(dataout_write_data),
    .dout_push(dataout_push),
    .dout_used(dataout_used),
    .consumed_count(consumed_count),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .flag_set(core_flag_set),
    .busy(core_busy)
  );

  // A stalled data-out stream resumes when the NAND side consumes words or
  // frees FIFO entries, and the core is not busy meanwhile, so both are
  // watched here on the free branch.
  logic [CONSUMED_BITS-1:0] consumed_count_previous;
  logic [4:0]               dataout_used_previous;
  logic                     stream_progress;

  logic consumed_changed;
  logic dataout_used_changed;

  assign consumed_changed = consumed_count != consumed_count_previous;
  assign dataout_used_changed = dataout_used != dataout_used_previous;

  always_ff @(posedge core_clk_free) begin
    if (!core_reset_n) begin
      stream_progress <= 1'b0;
    end else begin
      stream_progress <= consumed_changed || (dataout_used < dataout_used_previous);
    end
  end

  // The copies load only on a change, and their reset goes through the
  // load enable, so that synthesis can gate them while the stream is idle.
  always_ff @(posedge core_clk_free) begin
    if (!core_reset_n || consumed_changed) begin
      consumed_count_previous <= core_reset_n ? consumed_count : '0;
    end
    if (!core_reset_n || dataout_used_changed) begin
      dataout_used_previous <= core_reset_n ? dataout_used : '0;
    end
  end

  // A core register write drops the windows. The bank pulses on the free
  // branch, so the drop is held until the gated branch takes an edge with
  // it. That edge comes before the hit test of any later request, and the
  // write wakes nothing, so the root gate keeps its wake sources.
  always_ff @(posedge core_clk_free) begin
    if (!core_reset_n) begin
      config_changed <= 1'b0;
    end else begin
      config_changed <= config_write || (config_changed && !core_gated_edge);
    end
  end

  // Idle enables. A FIFO into a gated domain wakes it from its non-empty
  // flag, and a crossing reset wakes it so that its units can abort. The
  // data-out FIFO feeds the stream on the free branch and wakes nothing.
  nfe_wake #(
    .WIDTH(5)
  ) u_core_wake (
    .clk(core_clk_free),
    .rst_n(core_reset_n),
    .wake({stream_progress, core_crossing_reset, datain_valid, request_valid, core_busy}),
    .enable(core_enable)
  );

  nfe_wake #(
    .WIDTH(NUM_PLANES + 3)
  ) u_nand_wake (
    .clk(nand_clk_free),
    .rst_n(nand_reset_n),
    .wake({nand_crossing_reset, event_valid, chip_enabled, nand_busy}),
    .enable(nand_enable)
  );

endmodule
