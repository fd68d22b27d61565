`timescale 1ns / 1ps

// Top-level testbench of sapote_nfe
// NUM_PLANES must equal the block's own plane count, which the bench leaves at its default
module sapote_nfe_tb #(
  parameter int NUM_PLANES = 8
);

  import nfe_tb_pkg::*;

  // Bus timing the host keeps
  localparam int T_WB_CYCLES = 10;
  localparam int T_WHR_CYCLES = 6;
  localparam int T_ADL_CYCLES = 6;
  localparam realtime RESET_LENGTH_NS = 1280.0;
  localparam int NAND_FLAG_UNDERRUN = 0;
  localparam int IRQ_UNDERRUN = 0;
  localparam int IRQ_AXI_ERROR = 1;
  localparam int IRQ_RING_OVERRUN = 2;
  localparam int IRQ_LOG = 3;

  // Clocks and resets
  real  core_period = 12.5;
  real  nand_period = 12.0;
  real  apb_period = 40.0;
  real  scan_period = 50.0;
  logic core_clk = 0;
  logic nand_clk = 0;
  logic apb_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic nand_rst_n = 0;
  logic apb_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.7;
    forever #(nand_period / 2.0) nand_clk = ~nand_clk;
  end

  initial begin
    #3.3;
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  initial begin
    #5.9;
    forever #(scan_period / 2.0) scan_clk = ~scan_clk;
  end

  // Ports
  logic [3:0]  phy_ce_n;
  logic        phy_cle;
  logic        phy_ale;
  logic        phy_wr_valid;
  logic [15:0] phy_dq_in;
  logic        phy_rd_req;
  logic [15:0] phy_dq_out;
  logic        phy_dq_out_valid;
  logic [3:0]  phy_rb_n;

  logic [3:0]  axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [3:0]  axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [3:0]  axi_bid;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;

  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  sapote_nfe dut (
    .core_clk         (core_clk),
    .nand_clk         (nand_clk),
    .apb_clk          (apb_clk),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_n),
    .nand_rst_n       (nand_rst_n),
    .apb_rst_n        (apb_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .phy_ce_n         (phy_ce_n),
    .phy_cle          (phy_cle),
    .phy_ale          (phy_ale),
    .phy_wr_valid     (phy_wr_valid),
    .phy_dq_in        (phy_dq_in),
    .phy_rd_req       (phy_rd_req),
    .phy_dq_out       (phy_dq_out),
    .phy_dq_out_valid (phy_dq_out_valid),
    .phy_rb_n         (phy_rb_n),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq)
  );

  // Background activity of the R1 case
  bit          r1_running = 0;
  longint      r1_start_in;
  longint      r1_start_out;
  longint      r1_peak_occupancy;

  nfe_tb_nand host (
    .clk              (nand_clk),
    .rst_n            (nand_rst_n),
    .phy_ce_n         (phy_ce_n),
    .phy_cle          (phy_cle),
    .phy_ale          (phy_ale),
    .phy_wr_valid     (phy_wr_valid),
    .phy_dq_in        (phy_dq_in),
    .phy_rd_req       (phy_rd_req),
    .phy_dq_out       (phy_dq_out),
    .phy_dq_out_valid (phy_dq_out_valid),
    .phy_rb_n         (phy_rb_n)
  );

  nfe_tb_dram dram (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready)
  );

  // The APB domain runs on scan_clk in test mode, and so does its master
  logic apb_bus_clk;
  assign apb_bus_clk = test_mode ? scan_clk : apb_clk;

  nfe_tb_apb apb (
    .clk         (apb_bus_clk),
    .rst_n       (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

`ifdef NFE_TB_GATE_CHECKS
  nfe_tb_gates gates (
    .core_clk     (core_clk),
    .nand_clk     (nand_clk),
    .core_rst_n   (core_rst_n),
    .nand_rst_n   (nand_rst_n),
    .test_mode    (test_mode),
    .phy_ce_n     (phy_ce_n),
    .phy_wr_valid (phy_wr_valid),
    .phy_rd_req   (phy_rd_req),
    .axi_arlen    (axi_arlen),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready)
  );
`endif

  // Register values as the bench has written them
  logic [39:0] image_base = '0;
  longint      page_stride = 18592;
  longint      rows_per_die = 1 << 20;
  logic        inj_enable = 0;
  logic [63:0] inj_seed = '0;
  int          fill_cap = 64;
  logic [25:0] rate [4][8];
  int          retry_offset [16];

  int          t_r = 2083;
  int          t_prog = 16667;
  int          t_bers = 250000;
  int          t_rcbsy = 250;
  int          t_cbsy = 250;
  int          t_dbsy = 42;
  int          t_rst = 417;
  int          t_feat = 83;
  int          page_bytes = 18592;
  logic [39:0] id_bytes = '0;
  logic        wp_n = 1;

  // Results
  string       test_name = "workload";
  int          error_count = 0;
  int          error_limit = 40;
  int          log_sequence = 0;
  longint      figure_correct_words = 0;
  longint      figure_cycles = 0;
  int          last_correct = 0;
  int          last_dead = 0;
  int          last_wrong = 0;
  int          last_past_end = 0;
  int          last_first_dead = -1;
  int          last_resume_column = -1;
  int          last_dead_after_resume = 0;
  logic [15:0] last_error_bits [$];
  logic [7:0]  last_status;
  int          last_latency;

  answer_t     answers [$];

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0t ns %s: %s", $realtime, test_name, message);
  endfunction

  function automatic int total_errors();
    int total;
    total = error_count + host.error_count + dram.error_count + apb.error_count;
`ifdef NFE_TB_GATE_CHECKS
    total += gates.error_count;
`endif
    return total;
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0t ns %s: %s", $realtime, test_name, message);
  endfunction

  // Addresses and expected data
  function automatic logic [39:0] page_address(input int die, input logic [19:0] page_row);
    return image_base + 40'((longint'(die) * rows_per_die + longint'(page_row)) * page_stride);
  endfunction

  function automatic logic [63:0] beat_mask(input int die, input logic [19:0] page_row, input int beat,
                                            input int retry);
    return injector_mask(inj_seed, injector_key(die, page_row, beat), rate[page_row[1:0]][retry], inj_enable);
  endfunction

  function automatic logic [15:0] raw_word(input int die, input logic [19:0] page_row, input int column);
    logic [63:0] beat;
    logic [31:0] word;
    beat = dram.peek_beat(page_address(die, page_row) + 40'(8 * (column / 8)));
    word = column[2] ? beat[63:32] : beat[31:0];
    return column[1] ? word[31:16] : word[15:0];
  endfunction

  function automatic logic [15:0] expected_word(input int die, input logic [19:0] page_row, input int column,
                                                input int retry);
    logic [63:0] beat;
    logic [31:0] word;
    if (column >= page_bytes) return PAST_PAGE_PATTERN;
    beat = dram.peek_beat(page_address(die, page_row) + 40'(8 * (column / 8)));
    beat ^= beat_mask(die, page_row, column / 8, retry);
    word = column[2] ? beat[63:32] : beat[31:0];
    return column[1] ? word[31:16] : word[15:0];
  endfunction

  function automatic logic [15:0] program_word(input int salt, input int index);
    logic [63:0] mixed;
    mixed = background_beat(40'(salt) * 40'h1_0001 + 40'(index));
    return mixed[15:0] ^ mixed[47:32];
  endfunction

  function automatic logic [39:0] word_address(input int die, input logic [19:0] page_row, input int column,
                                               input int pair);
    return page_address(die, page_row) + 40'(4 * (column / 4) + 4 * pair);
  endfunction

  function automatic logic [31:0] packed_pair(input int salt, input int count, input int pair);
    logic [15:0] low;
    logic [15:0] high;
    low = program_word(salt, 2 * pair);
    high = (2 * pair + 1 < count) ? program_word(salt, 2 * pair + 1) : 16'hFFFF;
    return {high, low};
  endfunction

  // Register setup
  task automatic configure_core();
    apb.write(REG_IMAGE_BASE_LO, {image_base[31:3], 3'b000});
    apb.write(REG_IMAGE_BASE_HI, {24'h0, image_base[39:32]});
    apb.write(REG_PAGE_STRIDE, 32'(page_stride));
    apb.write(REG_ROWS_PER_DIE, 32'(rows_per_die));
    apb.write(REG_INJ_SEED_LO, inj_seed[31:0]);
    apb.write(REG_INJ_SEED_HI, inj_seed[63:32]);
    apb.write(REG_FILL_CTRL, 32'(fill_cap));
    apb.write(REG_INJ_CTRL, {31'h0, inj_enable});
    dram.image_base = image_base;
    dram.page_stride = page_stride;
    dram.rows_per_die = rows_per_die;
  endtask

  task automatic write_rates();
    for (int t = 0; t < 4; t++) begin
      for (int o = 0; o < 8; o++) begin
        apb.write(REG_RATE_BASE + 12'(4 * (8 * t + o)), {6'h0, rate[t][o]});
      end
    end
  endtask

  task automatic configure_nand();
    apb.write(REG_T_R, 32'(t_r));
    apb.write(REG_T_PROG, 32'(t_prog));
    apb.write(REG_T_BERS, 32'(t_bers));
    apb.write(REG_T_RCBSY, 32'(t_rcbsy));
    apb.write(REG_T_CBSY, 32'(t_cbsy));
    apb.write(REG_T_DBSY, 32'(t_dbsy));
    apb.write(REG_T_RST, 32'(t_rst));
    apb.write(REG_T_FEAT, 32'(t_feat));
    apb.write(REG_PAGE_BYTES, 32'(page_bytes));
    apb.write(REG_ID_LO, id_bytes[31:0]);
    apb.write(REG_ID_HI, {24'h0, id_bytes[39:32]});
    apb.write(REG_NAND_CTRL, {31'h0, wp_n});
    dram.page_bytes = page_bytes;
    host.wp_expected = wp_n;
  endtask

  task automatic set_page_bytes(input int bytes);
    page_bytes = bytes;
    apb.write(REG_PAGE_BYTES, 32'(bytes));
    dram.page_bytes = bytes;
  endtask

  task automatic fast_timing();
    t_r = 300;
    t_prog = 400;
    t_bers = 800;
    t_rcbsy = 60;
    t_cbsy = 40;
    t_dbsy = 42;
    t_rst = 100;
    t_feat = 30;
  endtask

  // Resets at their minimum length
  task automatic pulse_resets(input bit core, input bit nand_domain, input bit apb_domain);
    if (core) core_rst_n = 0;
    if (nand_domain) nand_rst_n = 0;
    if (apb_domain) apb_rst_n = 0;
    #(RESET_LENGTH_NS);
    if (core) core_rst_n = 1;
    if (nand_domain) nand_rst_n = 1;
    if (apb_domain) apb_rst_n = 1;
  endtask

  // Bookkeeping after a reset, as software would redo it
  task automatic after_nand_reset();
    host.schedule.clear();
    log_sequence = 0;
    for (int d = 0; d < 16; d++) retry_offset[d] = 0;
  endtask

  task automatic core_defaults();
    image_base = '0;
    page_stride = 18592;
    rows_per_die = 1 << 20;
    inj_enable = 0;
    inj_seed = '0;
    fill_cap = 64;
    for (int t = 0; t < 4; t++) for (int o = 0; o < 8; o++) rate[t][o] = '0;
    dram.image_base = image_base;
    dram.page_stride = page_stride;
    dram.rows_per_die = rows_per_die;
  endtask

  task automatic nand_defaults();
    t_r = 2083;
    t_prog = 16667;
    t_bers = 250000;
    t_rcbsy = 250;
    t_cbsy = 250;
    t_dbsy = 42;
    t_rst = 417;
    t_feat = 83;
    page_bytes = 18592;
    id_bytes = '0;
    wp_n = 1;
    dram.page_bytes = page_bytes;
    host.wp_expected = 1;
  endtask

  task automatic wait_rb_high(input int ce, input int limit_cycles);
    int waited;
    waited = 0;
    @(negedge nand_clk);
    while (!phy_rb_n[ce] && waited < limit_cycles) begin
      waited++;
      @(negedge nand_clk);
    end
    if (!phy_rb_n[ce]) fail($sformatf("R/B# %0d still low after %0d cycles", ce, limit_cycles));
  endtask

  // NAND sequences
  task automatic page_read(input int ce, input logic [23:0] row, input int column, input logic [7:0] confirm);
    host.command(ce, CMD_READ);
    host.column_address(ce, 16'(column));
    host.row_address(ce, row);
    host.command(ce, confirm);
  endtask

  task automatic change_column(input int ce, input int column);
    host.command(ce, CMD_CHANGE_COLUMN);
    host.column_address(ce, 16'(column));
    host.command(ce, CMD_COLUMN_CONFIRM);
    host.idle(ce, T_CCS_CYCLES - 1);
  endtask

  task automatic change_column_enhanced(input int ce, input logic [23:0] row, input int column);
    host.command(ce, CMD_CHANGE_COLUMN_ENHANCED);
    host.column_address(ce, 16'(column));
    host.row_address(ce, row);
    host.command(ce, CMD_COLUMN_CONFIRM);
    host.idle(ce, T_CCS_CYCLES - 1);
  endtask

  task automatic poll(input int ce, input logic [7:0] mask, input logic [7:0] value,
                      input bit enhanced = 0, input logic [23:0] row = '0);
    host.status_poll(ce, enhanced, row, mask, value, last_status, last_latency);
  endtask

  task automatic wait_ready(input int ce);
    host.idle(ce, T_WB_CYCLES);
    poll(ce, 8'h40, 8'h40);
  endtask

  task automatic wait_array_ready(input int ce, input int max_reads = 10000);
    host.idle(ce, T_WB_CYCLES);
    host.status_poll(ce, 0, '0, 8'h60, 8'h60, last_status, last_latency, max_reads);
  endtask

  task automatic back_to_data(input int ce);
    host.command(ce, CMD_READ);
  endtask

  // Stream checks run in a process of their own, which keeps the code generated for each caller small
  bit          check_pending = 0;
  int          check_ce;
  int          check_die;
  logic [19:0] check_page_row;
  int          check_column;
  int          check_count;
  string       check_label;
  int          check_retry;
  bit          check_allow_underrun;
  bit          check_measure;
  bit          check_scheduled;

  // Reads and checks count words of one page from column on
  task automatic read_check(input int ce, input int die, input logic [19:0] page_row, input int column,
                            input int count, input string label, input int retry = 0,
                            input bit allow_underrun = 0, input bit measure = 0, input bit scheduled = 0);
    wait (!check_pending);
    check_ce = ce;
    check_die = die;
    check_page_row = page_row;
    check_column = column;
    check_count = count;
    check_label = label;
    check_retry = retry;
    check_allow_underrun = allow_underrun;
    check_measure = measure;
    check_scheduled = scheduled;
    check_pending = 1;
    wait (!check_pending);
  endtask

  initial begin
    logic [15:0] expected;
    logic [15:0] raw;
    logic [31:0] flags;
    int column;
    int reported;
    forever begin
      wait (check_pending);
      if (!check_scheduled) host.reads(check_ce, check_count);
      host.finish();
      host.take_answers(check_count, answers);
      last_correct = 0;
      last_dead = 0;
      last_wrong = 0;
      last_past_end = 0;
      last_first_dead = -1;
      last_resume_column = -1;
      last_dead_after_resume = 0;
      last_error_bits.delete();
      reported = 0;
      foreach (answers[k]) begin
        column = check_column + 2 * k;
        expected = expected_word(check_die, check_page_row, column, check_retry);
        raw = (column < page_bytes) ? raw_word(check_die, check_page_row, column) : 16'hFFFF;
        last_error_bits.push_back(answers[k].data ^ raw);
        if (column >= page_bytes) last_past_end++;
        if (answers[k].data == expected) begin
          last_correct++;
          if (last_first_dead >= 0 && last_resume_column < 0) last_resume_column = column;
        end else if (answers[k].data == UNDERRUN_PATTERN) begin
          last_dead++;
          if (last_first_dead < 0) last_first_dead = column;
          if (last_resume_column >= 0) last_dead_after_resume++;
          if (!check_allow_underrun && reported < 4) begin
            fail($sformatf("%s: underrun pattern at column %0d", check_label, column));
            reported++;
          end
        end else begin
          last_wrong++;
          if (reported < 4) begin
            fail($sformatf("%s: column %0d reads %h, expected %h (raw %h)", check_label, column,
                           answers[k].data, expected, raw));
            reported++;
          end
        end
      end
      if (!check_allow_underrun && last_dead > 0) fail($sformatf("%s: %0d underrun words", check_label, last_dead));
      if (last_wrong > 0) fail($sformatf("%s: %0d wrong words of %0d", check_label, last_wrong, check_count));
      if (last_dead > 0) begin
        apb.read(REG_NAND_FLAGS, flags);
        if (!flags[NAND_FLAG_UNDERRUN]) fail($sformatf("%s: %0d underrun words without the flag", check_label, last_dead));
      end
      if (check_measure && answers.size() > 0) begin
        figure_correct_words += last_correct;
        figure_cycles += answers[answers.size() - 1].cycle - answers[0].cycle + 1;
      end
      check_pending = 0;
    end
  end

  // Rows of programs seen on the bus, each guarded in DRAM from its 80h until a 10h or 15h on its
  // chip enable. A row queued by 11h stays guarded until the final confirm.
  int          program_address_count [4] = '{-1, -1, -1, -1};
  logic [23:0] program_row [4];

  always @(posedge nand_clk) begin
    int ce;
    int die;
    ce = -1;
    for (int c = 0; c < 4; c++) if (!phy_ce_n[c]) ce = c;
    if (nand_rst_n && phy_wr_valid && ce >= 0) begin
      if (phy_cle) begin
        program_address_count[ce] = -1;
        if (phy_dq_in[7:0] == CMD_PROGRAM) program_address_count[ce] = 0;
        if (phy_dq_in[7:0] inside {CMD_PROGRAM_CONFIRM, CMD_CACHE_PROGRAM}) dram.release_guards(ce);
      end else if (phy_ale && program_address_count[ce] >= 0) begin
        if (program_address_count[ce] >= 2) program_row[ce][8 * (program_address_count[ce] - 2) +: 8] = phy_dq_in[7:0];
        program_address_count[ce]++;
        if (program_address_count[ce] == 5) begin
          die = ce + 4 * program_row[ce][20];
          if (die < dram.num_planes / 2) begin
            dram.guard_row(ce, page_address(die, program_row[ce][19:0]),
                           page_address(die, program_row[ce][19:0]) + 40'(page_bytes));
          end
          program_address_count[ce] = -1;
        end
      end
    end
  end

  // Programs count data words from column, and records what DRAM must then hold
  task automatic program_data(input int ce, input int count, input int salt, input int gap = T_ADL_CYCLES,
                              input int gap_ce = -2);
    host.idle((gap_ce == -2) ? ce : gap_ce, gap - 1);
    for (int i = 0; i < count; i++) host.data_word(ce, program_word(salt, i));
  endtask

  task automatic expect_program(input int die, input logic [23:0] row, input int column, input int count,
                                input int salt);
    for (int p = 0; p < (count + 1) / 2; p++) begin
      dram.expect_word(word_address(die, row[19:0], column, p), packed_pair(salt, count, p));
    end
  endtask

  task automatic program_page(input int ce, input logic [23:0] row, input int column, input int count,
                              input int salt, input logic [7:0] confirm, input bit expect_written = 1);
    host.command(ce, CMD_PROGRAM);
    host.column_address(ce, 16'(column));
    host.row_address(ce, row);
    program_data(ce, count, salt);
    host.command(ce, confirm);
    if (expect_written) expect_program(ce + 4 * row[20], row, column, count, salt);
  endtask

  // Classifies each word of an interrupted program as old or new and takes DRAM as it stands
  task automatic check_partial_program(input int die, input logic [23:0] row, input int column, input int count,
                                       input int salt, input string label, input bit prefix = 1);
    logic [39:0] address;
    logic [31:0] actual;
    logic [31:0] new_value;
    int written;
    bit seen_old;
    written = 0;
    seen_old = 0;
    for (int p = 0; p < (count + 1) / 2; p++) begin
      address = word_address(die, row[19:0], column, p);
      actual = dram.peek_word(address);
      new_value = packed_pair(salt, count, p);
      if (actual == new_value) begin
        written++;
        if (seen_old && prefix) fail($sformatf("%s: word %0d written after an unwritten one", label, p));
      end else if (actual == dram.expected_word(address)) begin
        seen_old = 1;
      end else begin
        fail($sformatf("%s: word %0d holds %h, neither old %h nor new %h", label, p, actual,
                       dram.expected_word(address), new_value));
      end
      dram.expect_word(address, actual);
    end
    note($sformatf("%s: %0d of %0d words reached DRAM", label, written, (count + 1) / 2));
  endtask

  task automatic compare_dram(input string label);
    int mismatches;
    mismatches = dram.compare_image(8);
    if (mismatches > 0) fail($sformatf("%s: %0d DRAM words differ from the expected image", label, mismatches));
  endtask

  // Command log
  task automatic log_pop(output logic [63:0] entry, output bit valid);
    logic [31:0] status;
    apb.read(REG_LOG_STATUS, status);
    valid = (status[4:0] != 0);
    if (!valid) begin
      entry = '0;
      return;
    end
    apb.read(REG_LOG_DATA_LO, entry[31:0]);
    apb.read(REG_LOG_DATA_HI, entry[63:32]);
  endtask

  task automatic log_expect(input int kind, input int die, input int plane, input logic [23:0] row,
                            input int column, input int failed, input string label);
    logic [63:0] entry;
    bit valid;
    int tries;
    tries = 0;
    do begin
      log_pop(entry, valid);
      if (valid && entry[63:60] == LOG_RESET && kind != LOG_RESET) begin
        if (entry[7:0] != 8'(log_sequence)) fail($sformatf("%s: reset entry sequence %0d", label, entry[7:0]));
        log_sequence = entry[7:0] + 1;
        valid = 0;
        continue;
      end
      if (!valid) #(200ns);
      tries++;
    end while (!valid && tries < 50);
    if (!valid) begin
      fail($sformatf("%s: no log entry", label));
      return;
    end
    // The plane of an operation follows from its row
    if (kind != LOG_RESET) plane = plane_of_row(die, row);
    if (entry[63:60] != 4'(kind) || entry[59:56] != 4'(die) || entry[55:52] != 4'(plane) ||
        (failed >= 0 && entry[51] != failed[0]) || entry[50:48] != 0 || entry[47:24] != row ||
        (column >= 0 && entry[23:8] != 16'(column))) begin
      fail($sformatf("%s: log entry %h, expected kind %0d die %0d plane %0d fail %0d row %h column %0d",
                     label, entry, kind, die, plane, failed, row, column));
    end
    if (entry[7:0] != 8'(log_sequence)) begin
      fail($sformatf("%s: log sequence %0d, expected %0d", label, entry[7:0], log_sequence));
    end
    log_sequence = entry[7:0] + 1;
  endtask

  task automatic log_drain();
    logic [63:0] entry;
    bit valid;
    do begin
      log_pop(entry, valid);
      if (valid) log_sequence = entry[7:0] + 1;
    end while (valid);
  endtask

  // A window that is still refilling can send one more burst after the E0h, so we wait until it is full
  task automatic wait_fill_idle(input int id);
    longint requests;
    do begin
      requests = dram.ar_count;
      wait (dram.outstanding_beats[id] == 0);
      #(1us);
    end while (dram.ar_count != requests || dram.outstanding_beats[id] != 0);
  endtask

  // Reads of repeated beat addresses since the last clear of the DRAM request log
  function automatic int refetch_count(input int id);
    bit seen [longint];
    int repeats;
    repeats = 0;
    foreach (dram.read_log[k]) begin
      if (dram.read_log[k].id == id) begin
        for (int b = 0; b < dram.read_log[k].length; b++) begin
          longint beat_address;
          beat_address = longint'(dram.read_log[k].address) + 8 * b;
          if (seen.exists(beat_address)) repeats++;
          seen[beat_address] = 1;
        end
      end
    end
    return repeats;
  endfunction

  // Common start: every reset, then the register setup of the run
  task automatic start_up();
    dram.num_planes = NUM_PLANES;
    core_rst_n = 0;
    nand_rst_n = 0;
    apb_rst_n = 0;
    #(RESET_LENGTH_NS);
    core_rst_n = 1;
    nand_rst_n = 1;
    apb_rst_n = 1;
    #(200ns);
    for (int t = 0; t < 4; t++) for (int o = 0; o < 8; o++) rate[t][o] = '0;
    for (int d = 0; d < 16; d++) retry_offset[d] = 0;
    dram.read_latency = $rtoi($ceil(200.0 / core_period));
  endtask

  task automatic print_status_figure();
    if (host.status_poll_count > 0) begin
      $display("FIGURE status_latency_cycles %0d", host.worst_status_latency);
      note($sformatf("%0d status polls", host.status_poll_count));
    end
  endtask

  // Sustained two-plane cache read
  task automatic test_workload();
    logic [23:0] row [2];
    int words;
    page_bytes = 18592;
    inj_enable = 1;
    inj_seed = 64'h0123_4567_89AB_CDEF;
    for (int t = 0; t < 4; t++) rate[t][0] = 26'((t + 1) << 20);
    configure_core();
    write_rates();
    configure_nand();
    words = page_bytes / 2;

    row[0] = make_row(0, 10, 4);
    row[1] = make_row(0, 11, 4);
    page_read(0, row[0], 0, CMD_MULTI_PLANE_READ);
    wait_ready(0);
    page_read(0, row[1], 0, CMD_READ_CONFIRM);
    wait_ready(0);

    for (int step = 0; step < 3; step++) begin
      host.command(0, (step < 2) ? CMD_CACHE_READ : CMD_LAST_CACHE_READ);
      wait_ready(0);
      for (int plane = 0; plane < 2; plane++) begin
        change_column_enhanced(0, row[plane], 0);
        read_check(0, 0, row[plane][19:0] + 20'(step), 0, words,
                   $sformatf("cache read step %0d plane %0d", step, plane), 0, 0, 1);
      end
    end

    if (figure_cycles > 0) begin
      $display("FIGURE dataout_words_per_kcycle %0d", (1000 * figure_correct_words) / figure_cycles);
    end else begin
      fail("no data-out bursts measured");
    end
  endtask

  // Status and enhanced status during multi-plane cache reads
  task automatic test_status();
    logic [23:0] row [2];
    logic [23:0] other_row;
    longint confirm_cycle;
    fast_timing();
    t_r = 600;
    page_bytes = 4096;
    configure_core();
    configure_nand();
    row[0] = make_row(0, 20, 0);
    row[1] = make_row(0, 21, 0);
    other_row = make_row(1, 30, 0);

    // Busy periods seen by 70h and 78h
    page_read(0, row[0], 0, CMD_MULTI_PLANE_READ);
    wait_ready(0);
    if (host.first_status[STATUS_RDY]) fail("die 0 ready right after 32h");
    page_read(0, row[1], 0, CMD_READ_CONFIRM);
    host.idle(0, T_WB_CYCLES);
    poll(0, 8'h60, 8'h60, 1, row[1]);
    if (host.first_status[STATUS_RDY]) fail("die 0 ready right after 30h");

    page_read(1, other_row, 0, CMD_READ_CONFIRM);
    host.command(0, CMD_CACHE_READ);
    wait_ready(0);
    if (host.first_status[STATUS_RDY]) fail("die 0 ready right after 31h");
    if (last_status[STATUS_ARDY]) fail($sformatf("ARDY high with the array reading ahead (status %h)", last_status));
    if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("FAIL bits in %h", last_status));

    poll(1, 8'h00, 8'h00);
    if (last_status[STATUS_RDY]) fail("die 1 ready during its tR");
    poll(1, 8'h60, 8'h60);

    // 78h in the middle of a page, then back to data
    change_column_enhanced(0, row[0], 0);
    read_check(0, 0, row[0][19:0], 0, 1024, "plane 0 first half");
    poll(0, 8'h40, 8'h40, 1, row[1]);
    back_to_data(0);
    read_check(0, 0, row[0][19:0], 2048, 1024, "plane 0 second half after 78h");

    // 70h inside tCCS of a plane switch
    host.command(0, CMD_CHANGE_COLUMN_ENHANCED);
    host.column_address(0, 16'h0);
    host.row_address(0, row[1]);
    host.command(0, CMD_COLUMN_CONFIRM);
    host.finish();
    confirm_cycle = host.last_command_cycle;
    poll(0, 8'h40, 8'h40);
    back_to_data(0);
    host.finish();
    while (host.cycle < confirm_cycle + T_CCS_CYCLES - 1) @(negedge nand_clk);
    read_check(0, 0, row[1][19:0], 0, 2048, "plane 1 after switch with 70h");

    host.command(0, CMD_CACHE_READ);
    host.idle(0, T_WB_CYCLES);
    poll(0, 8'h40, 8'h40, 1, row[0]);
    for (int plane = 0; plane < 2; plane++) begin
      change_column_enhanced(0, row[plane], 0);
      read_check(0, 0, row[plane][19:0] + 20'd1, 0, 2048, $sformatf("page N+1 plane %0d", plane));
    end

    host.command(0, CMD_LAST_CACHE_READ);
    host.idle(0, T_WB_CYCLES);
    poll(0, 8'h60, 8'h60, 1, row[1]);
    for (int plane = 0; plane < 2; plane++) begin
      change_column_enhanced(0, row[plane], 0);
      read_check(0, 0, row[plane][19:0] + 20'd2, 0, 2048, $sformatf("page N+2 plane %0d", plane));
    end

    change_column_enhanced(1, other_row, 0);
    read_check(1, 1, other_row[19:0], 0, 2048, "die 1 page");
    data_after_status_across_chip_enables();
    status_across_chip_enables();
  endtask

  // Die 0 streams on CE0 and both chip enables are in STATUS mode. 00h on CE0 returns CE0 alone to
  // DATA, so reads of CE1 before or after CE0's first read return die 1's status, and CE0 reads die
  // 0's words on from where its stream stood. Variants put a 70h or a 78h of CE1 after the 00h, or
  // CE1's reads after CE0's first read.
  task automatic data_after_status_across_chip_enables();
    logic [23:0] row;
    logic [23:0] other_row;
    logic [15:0] expected;
    answer_t taken [$];
    int order [$];
    int column;
    row = make_row(0, 22, 0);
    other_row = make_row(1, 30, 0);
    page_read(0, row, 0, CMD_READ_CONFIRM);
    wait_ready(0);
    back_to_data(0);
    read_check(0, 0, row[19:0], 0, 60, "die 0 page before 00h across chip enables");
    column = 120;

    for (int variant = 0; variant < 4; variant++) begin
      poll(1, 8'h60, 8'h60, 1, other_row);
      poll(0, 8'h60, 8'h60, 1, row);
      host.finish();
      host.answers.delete();
      host.command(0, CMD_READ);
      if (variant == 1) host.command(1, CMD_STATUS);
      if (variant == 2) begin
        host.command(1, CMD_STATUS_ENHANCED);
        host.row_address(1, other_row);
      end
      order = (variant == 3) ? '{0, 1, 1, 0, 0, 0, 0} : '{1, 1, 0, 0, 0, 0, 0};
      foreach (order[k]) host.reads(order[k], 1);
      host.finish();
      host.take_answers(order.size(), taken);
      foreach (taken[k]) begin
        expected = (order[k] == 1) ? 16'h00E0 : expected_word(0, row[19:0], column, 0);
        if (taken[k].data != expected) begin
          fail($sformatf("00h on CE 0, variant %0d: read %0d on CE %0d returns %h, expected %h", variant, k,
                         order[k], taken[k].data, expected));
        end
        if (order[k] == 0) column += 2;
      end
    end
  endtask

  // Two chip enables in STATUS mode, one with a busy die, taken low in turn without any bus cycle.
  // Each shows its own live status byte from three cycles after its chip enable falls.
  task automatic status_across_chip_enables();
    logic [23:0] row;
    logic [3:0] chip_enables [$];
    logic [15:0] seen [$];
    int steady;
    int checked;
    row = make_row(0, 24, 0);
    host.command(0, CMD_ERASE);
    host.row_address(0, row);
    host.command(0, CMD_ERASE_CONFIRM);
    host.idle(0, T_WB_CYCLES);
    host.command(0, CMD_STATUS);
    host.command(1, CMD_STATUS);
    host.finish();
    log_expect(LOG_ERASE, 0, 0, row, 0, 0, "erase under the status switch");
    #(1us);

    // At each rising edge the chip enables are those of the coming cycle and the output that of the cycle before
    for (int turn = 0; turn < 4; turn++) host.idle(turn % 2, 12);
    for (int k = 0; k < 56; k++) begin
      @(posedge nand_clk);
      chip_enables.push_back(phy_ce_n);
      seen.push_back(phy_dq_out);
    end
    steady = 0;
    checked = 0;
    foreach (seen[k]) begin
      steady = (k > 0 && chip_enables[k] == chip_enables[k - 1]) ? steady + 1 : 0;
      if (steady >= 5 && chip_enables[k] inside {4'b1110, 4'b1101}) begin
        checked++;
        if (seen[k][STATUS_RDY] != chip_enables[k][0]) begin
          fail($sformatf("chip enable %0d low for %0d cycles without a bus cycle shows status %h, RDY of its die is %0d",
                         chip_enables[k][0], steady, seen[k][7:0], chip_enables[k][0]));
          checked = -1;
          break;
        end
      end
    end
    if (checked >= 0 && checked < 16) fail($sformatf("status across chip enables: %0d cycles checked", checked));
    apb.write(REG_ERASE_ACK, 32'h1);
    wait_array_ready(0);
    if (last_status[STATUS_FAIL]) fail($sformatf("erase under the status switch: status %h", last_status));
  endtask

  // Programs, multi-plane and cache programs, and review case R1
  task automatic test_program();
    logic [23:0] row;
    logic [23:0] pair_row [2];
    logic [31:0] flags;
    longint first_confirm;
    longint last_confirm;
    logic [63:0] entry;
    bit valid;
    int failed_at_once;
    logic [23:0] held_row;
    int columns [$];
    int counts [$];
    logic [31:0] staging_before [2][4];
    fast_timing();
    page_bytes = 4096;
    configure_core();
    configure_nand();

    // Full page
    row = make_row(0, 40, 3);
    program_page(0, row, 0, 2048, 1, CMD_PROGRAM_CONFIRM);
    wait_array_ready(0);
    if (last_status[STATUS_FAIL]) fail("program failed");
    compare_dram("full page program");
    log_expect(LOG_PROGRAM, 0, 0, row, 0, 0, "full page program");
    page_read(0, row, 0, CMD_READ_CONFIRM);
    wait_ready(0);
    back_to_data(0);
    read_check(0, 0, row[19:0], 0, 2048, "read back of the programmed page");

    // Change write column, odd word count
    row = make_row(1, 41, 5);
    host.command(1, CMD_PROGRAM);
    host.column_address(1, 16'd8);
    host.row_address(1, row);
    program_data(1, 100, 2);
    host.command(1, CMD_CHANGE_WRITE_COLUMN);
    host.column_address(1, 16'd1000);
    program_data(1, 51, 3);
    host.command(1, CMD_PROGRAM_CONFIRM);
    expect_program(1, row, 8, 100, 2);
    expect_program(1, row, 1000, 51, 3);
    wait_array_ready(1);
    if (last_status[STATUS_FAIL]) fail("program with 85h failed");
    compare_dram("program with 85h");
    log_expect(LOG_PROGRAM, 1, 2, row, 8, 0, "program with 85h");

    // Data-in with pauses, some of them between the two words of a pair
    row = make_row(1, 41, 6);
    host.command(1, CMD_PROGRAM);
    host.column_address(1, 16'h0);
    host.row_address(1, row);
    host.idle(1, T_ADL_CYCLES - 1);
    for (int i = 0; i < 101; i++) begin
      host.data_word(1, program_word(8, i));
      if (i % 7 == 0) host.idle(1, 1 + i % 3);
    end
    host.command(1, CMD_PROGRAM_CONFIRM);
    expect_program(1, row, 0, 101, 8);
    wait_array_ready(1);
    if (last_status[STATUS_FAIL]) fail("program with pauses in data-in failed");
    compare_dram("program with pauses in data-in");
    log_expect(LOG_PROGRAM, 1, 2, row, 0, 0, "program with pauses in data-in");

    // Two planes
    pair_row[0] = make_row(2, 42, 1);
    pair_row[1] = make_row(2, 43, 1);
    program_page(2, pair_row[0], 0, 300, 4, CMD_MULTI_PLANE_PROGRAM);
    wait_ready(2);
    program_page(2, pair_row[1], 0, 300, 5, CMD_PROGRAM_CONFIRM);
    wait_array_ready(2);
    if (last_status[STATUS_FAIL]) fail("multi-plane program failed");
    compare_dram("multi-plane program");
    begin
      logic [63:0] entry [2];
      bit valid;
      for (int k = 0; k < 2; k++) begin
        log_pop(entry[k], valid);
        if (!valid) fail("multi-plane program: log entry missing");
      end
      if (!((entry[0][55:52] == 4 && entry[1][55:52] == 5) || (entry[0][55:52] == 5 && entry[1][55:52] == 4))) begin
        fail($sformatf("multi-plane program: log entries %h %h", entry[0], entry[1]));
      end
      for (int k = 0; k < 2; k++) begin
        if (entry[k][63:60] != LOG_PROGRAM || entry[k][59:56] != 2 || entry[k][51]) begin
          fail($sformatf("multi-plane program: log entry %h", entry[k]));
        end
        if (entry[k][47:24] != pair_row[entry[k][52]]) fail($sformatf("multi-plane program: row in %h", entry[k]));
        if (entry[k][7:0] != 8'(log_sequence + k)) fail($sformatf("multi-plane program: sequence in %h", entry[k]));
      end
      log_sequence += 2;
    end

    // Cache program
    for (int page = 0; page < 3; page++) begin
      row = make_row(3, 44, page);
      program_page(3, row, 0, 600, 10 + page, (page < 2) ? CMD_CACHE_PROGRAM : CMD_PROGRAM_CONFIRM);
      if (page < 2) begin
        wait_ready(3);
        if (page == 1 && last_status[STATUS_ARDY]) fail("ARDY high during a cache program");
      end
    end
    wait_array_ready(3);
    if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("cache program status %h", last_status));
    compare_dram("cache program");
    for (int page = 0; page < 3; page++) begin
      log_expect(LOG_PROGRAM, 3, 6, make_row(3, 44, page), 0, 0, $sformatf("cache program page %0d", page));
    end

    // Cache program of pages shorter than tPROG on every plane. W is held until the first page's
    // tPROG is over, so the second page's writes complete after it has taken the array.
    for (int plane = 0; plane < 8; plane++) begin
      dram.hold_w = 1;
      fork
        begin
          #(7us);
          dram.hold_w = 0;
        end
      join_none
      for (int page = 0; page < 3; page++) begin
        row = make_row(plane / 2, 46 + plane % 2, page);
        program_page(plane / 2, row, 0, 64, 30 + 4 * plane + page, (page < 2) ? CMD_CACHE_PROGRAM : CMD_PROGRAM_CONFIRM);
        if (page == 0) begin
          host.finish();
          first_confirm = host.last_command_cycle;
        end
        if (page < 2) wait_ready(plane / 2);
        if (page == 1) begin
          if (host.cycle < first_confirm + t_prog) fail($sformatf("short cache program on plane %0d: RDY before the previous program was done", plane));
          if (last_status[STATUS_ARDY]) fail($sformatf("short cache program on plane %0d: ARDY high with a program in the array", plane));
        end
      end
      wait_array_ready(plane / 2);
      if (host.cycle < first_confirm + 3 * t_prog) begin
        fail($sformatf("short cache program on plane %0d: three programs done in %0d cycles", plane, host.cycle - first_confirm));
      end
      if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("short cache program on plane %0d: status %h", plane, last_status));
      for (int page = 0; page < 3; page++) begin
        log_expect(LOG_PROGRAM, plane / 2, plane, make_row(plane / 2, 46 + plane % 2, page), 0, 0,
                   $sformatf("short cache program on plane %0d, page %0d", plane, page));
      end
    end
    compare_dram("short cache programs");

    // A program that starts right after the confirm of another either fails at once with nothing
    // written or runs normally, and never disturbs the program before it
    failed_at_once = 0;
    for (int gap = 0; gap < 10; gap++) begin
      pair_row[0] = make_row(0, 52, gap);
      pair_row[1] = make_row(1, 53, gap);
      program_page(0, pair_row[0], 0, 8, 1500 + gap, CMD_PROGRAM_CONFIRM);
      if (gap > 0) host.idle(1, gap);
      program_page(1, pair_row[1], 0, 8, 1600 + gap, CMD_PROGRAM_CONFIRM, 0);
      wait_array_ready(0);
      if (last_status[STATUS_FAIL]) fail($sformatf("program followed %0d cycles later by another failed", gap));
      wait_array_ready(1);
      if (last_status[STATUS_FAIL]) begin
        failed_at_once++;
      end else begin
        expect_program(1, pair_row[1], 0, 8, 1600 + gap);
      end
      compare_dram($sformatf("program %0d cycles after another", gap));
      for (int k = 0; k < 2; k++) begin
        log_pop(entry, valid);
        if (!valid || entry[63:60] != LOG_PROGRAM || entry[7:0] != 8'(log_sequence) ||
            entry[47:24] != pair_row[entry[59:56]] || entry[51] != (entry[59:56] == 1 && last_status[STATUS_FAIL])) begin
          fail($sformatf("program %0d cycles after another: log entry %h", gap, entry));
        end
        log_sequence = entry[7:0] + 1;
      end
    end
    note($sformatf("%0d of 10 programs right after another failed at once", failed_at_once));

    // A program whose 80h finds the one before still queued for the request FIFO fails at once.
    // With W held, the third segment of a program on plane 2 waits for its window, and the five
    // segments of a program on plane 0 fill the FIFO behind it, so that program's commit is still
    // queued at the 80h on die 2. The failed program is confirmed only after W is released and
    // the backlog has drained, and the commit on plane 0 must not take its plane.
    held_row = make_row(1, 56, 0);
    pair_row[0] = make_row(0, 56, 0);
    pair_row[1] = make_row(2, 56, 0);
    for (int page = 0; page < 2; page++) begin
      for (int w = 0; w < 4; w++) staging_before[page][w] = dram.peek_word(dram.staging_address(4, page) + 40'(4 * w));
    end
    dram.hold_w = 1;
    columns = '{0, 1200, 1300};
    counts = '{512, 16, 4};
    program_segments(1, held_row, columns, counts, 1900);
    foreach (columns[k]) expect_program(1, held_row, columns[k], counts[k], 1900 + k);
    columns = '{0, 100, 200, 300, 400};
    counts = '{6, 6, 6, 6, 2};
    program_segments(0, pair_row[0], columns, counts, 1910);
    foreach (columns[k]) expect_program(0, pair_row[0], columns[k], counts[k], 1910 + k);
    host.command(2, CMD_PROGRAM);
    host.column_address(2, 16'h0);
    host.row_address(2, pair_row[1]);
    program_data(2, 8, 1920);
    host.finish();
    dram.hold_w = 0;
    host.idle(2, 800);
    host.command(2, CMD_PROGRAM_CONFIRM);
    for (int die = 0; die < 2; die++) begin
      wait_array_ready(die);
      if (last_status[STATUS_FAIL]) fail($sformatf("program on die %0d with its requests held in the request FIFO: status %h", die, last_status));
    end
    check_row_done(1, held_row, "program whose segment waited for its window");
    check_row_done(0, pair_row[0], "program whose commit waited for the request FIFO");
    wait_array_ready(2);
    if (!last_status[STATUS_FAIL]) fail($sformatf("program started behind a full request FIFO: status %h without FAIL", last_status));
    for (int page = 0; page < 2; page++) begin
      for (int w = 0; w < 4; w++) begin
        if (dram.peek_word(dram.staging_address(4, page) + 40'(4 * w)) != staging_before[page][w]) begin
          fail($sformatf("program started behind a full request FIFO: word %0d of staging page %0d of plane 4 written", w, page));
        end
      end
    end
    compare_dram("program started behind a full request FIFO");
    log_drain();

    // D7: the same backlog, with the failed program's confirm sent while the commit on plane 0
    // still waits for the request FIFO. That confirm sends nothing, and the queued commit must go
    // out with its own plane, tag and flags.
    held_row = make_row(1, 46, 0);
    pair_row[0] = make_row(0, 46, 0);
    pair_row[1] = make_row(2, 46, 0);
    for (int page = 0; page < 2; page++) begin
      for (int w = 0; w < 4; w++) staging_before[page][w] = dram.peek_word(dram.staging_address(4, page) + 40'(4 * w));
    end
    dram.hold_w = 1;
    columns = '{0, 1200, 1300};
    counts = '{512, 16, 4};
    program_segments(1, held_row, columns, counts, 1980);
    foreach (columns[k]) expect_program(1, held_row, columns[k], counts[k], 1980 + k);
    columns = '{0, 100, 200, 300, 400};
    counts = '{6, 6, 6, 6, 2};
    program_segments(0, pair_row[0], columns, counts, 1985);
    foreach (columns[k]) expect_program(0, pair_row[0], columns[k], counts[k], 1985 + k);
    host.command(2, CMD_PROGRAM);
    host.column_address(2, 16'h0);
    host.row_address(2, pair_row[1]);
    program_data(2, 8, 1995);
    host.command(2, CMD_PROGRAM_CONFIRM);
    host.finish();
    dram.hold_w = 0;
    for (int die = 0; die < 2; die++) begin
      wait_array_ready(die);
      if (last_status[STATUS_FAIL]) fail($sformatf("program on die %0d whose commit was queued at a failed program's confirm: status %h", die, last_status));
    end
    check_row_done(1, held_row, "program whose segment waited for its window, confirm in the backlog");
    check_row_done(0, pair_row[0], "program whose commit was queued at a failed program's confirm");
    wait_array_ready(2);
    if (!last_status[STATUS_FAIL]) fail($sformatf("program confirmed in the backlog: status %h without FAIL", last_status));
    for (int page = 0; page < 2; page++) begin
      for (int w = 0; w < 4; w++) begin
        if (dram.peek_word(dram.staging_address(4, page) + 40'(4 * w)) != staging_before[page][w]) begin
          fail($sformatf("program confirmed in the backlog: word %0d of staging page %0d of plane 4 written", w, page));
        end
      end
    end
    compare_dram("program confirmed in the backlog");
    log_drain();

    // The same backlog met by a sixth segment, whose 85h finds the fifth still waiting for the
    // FIFO. That program may fail or complete, and a program after it must run normally.
    held_row = make_row(1, 57, 0);
    row = make_row(0, 58, 0);
    dram.hold_w = 1;
    columns = '{0, 1200, 1300};
    counts = '{512, 16, 4};
    program_segments(1, held_row, columns, counts, 1930);
    foreach (columns[k]) expect_program(1, held_row, columns[k], counts[k], 1930 + k);
    columns = '{0, 100, 200, 300, 400, 500};
    counts = '{6, 6, 6, 6, 2, 8};
    program_segments(0, row, columns, counts, 1940);
    host.finish();
    dram.hold_w = 0;
    wait_array_ready(1);
    if (last_status[STATUS_FAIL]) fail($sformatf("program whose segment waited for its window, second time: status %h", last_status));
    check_row_done(1, held_row, "program whose segment waited for its window, second time");
    wait_array_ready(0);
    if (!last_status[STATUS_FAIL]) begin
      foreach (columns[k]) expect_program(0, row, columns[k], counts[k], 1940 + k);
    end
    check_row_done(0, row, "program with an 85h behind a full request FIFO");
    program_page(3, make_row(3, 57, 0), 0, 8, 1950, CMD_PROGRAM_CONFIRM);
    wait_array_ready(3);
    if (last_status[STATUS_FAIL]) fail($sformatf("program after an 85h behind a full request FIFO: status %h", last_status));
    compare_dram("program after an 85h behind a full request FIFO");
    log_drain();

    // Copy writes answered long after a short tPROG hold the program busy until the last one
    dram.write_latency = 1000;
    for (int plane_bit = 0; plane_bit < 2; plane_bit++) begin
      for (int die = 0; die < 4; die++) begin
        program_page(die, make_row(die, 60 + plane_bit, 0), 0, 64, 1960 + 2 * die + plane_bit, CMD_PROGRAM_CONFIRM);
      end
      for (int die = 0; die < 4; die++) begin
        row = make_row(die, 60 + plane_bit, 0);
        wait_array_ready(die);
        if (last_status[STATUS_FAIL]) fail($sformatf("program with late write responses on die %0d row %h: status %h", die, row, last_status));
        check_row_done(die, row, "program with late write responses");
      end
    end
    dram.write_latency = 8;
    log_drain();

    // Two programs per plane complete with their write responses back to back
    dram.hold_b = 1;
    for (int die = 0; die < 4; die++) begin
      program_page(die, make_row(die, 54, 0), 0, 64, 1700 + 2 * die, CMD_CACHE_PROGRAM);
      wait_ready(die);
      program_page(die, make_row(die, 54, 1), 0, 64, 1701 + 2 * die, CMD_PROGRAM_CONFIRM);
    end
    host.finish();
    #(2.0 * t_prog * nand_period);
    dram.hold_b = 0;
    for (int die = 0; die < 4; die++) begin
      wait_array_ready(die);
      if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("programs with held responses on die %0d: status %h", die, last_status));
    end
    compare_dram("programs with held responses");
    log_drain();

    // R1: four full pages at bus rate, W held off for 10 us with 12 us of release between holds
    t_cbsy = 0;
    t_prog = 2000;
    page_bytes = 18592;
    configure_nand();
    r1_running = 1;
    r1_start_in = host.data_in_count;
    r1_start_out = dram.w_staging_word_count;
    r1_peak_occupancy = 0;
    fork
      while (r1_running) begin
        dram.hold_w = 1;
        #(10us);
        dram.hold_w = 0;
        #(12us);
      end
      while (r1_running) begin
        #(50ns);
        if ((host.data_in_count - r1_start_in) / 2 - (dram.w_staging_word_count - r1_start_out) > r1_peak_occupancy) begin
          r1_peak_occupancy = (host.data_in_count - r1_start_in) / 2 - (dram.w_staging_word_count - r1_start_out);
        end
      end
    join_none
    for (int page = 0; page < 4; page++) begin
      row = make_row(0, 51, page);
      host.command(0, CMD_PROGRAM);
      host.column_address(0, 16'h0);
      host.row_address(0, row);
      program_data(0, page_bytes / 2, 20 + page);
      host.command(0, (page < 3) ? CMD_CACHE_PROGRAM : CMD_PROGRAM_CONFIRM);
      expect_program(0, row, 0, page_bytes / 2, 20 + page);
      if (page < 3) begin
        wait_ready(0);
        if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("R1 page %0d status %h", page, last_status));
      end
    end
    // The last page is copied to its row under the same W holds after its data-in, which can
    // take far longer than tPROG
    host.finish();
    last_confirm = host.last_command_cycle;
    wait_array_ready(0, 40000);
    note($sformatf("R1: ARDY %0d cycles after the last confirm", host.cycle - last_confirm));
    r1_running = 0;
    dram.hold_w = 0;
    if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("R1 final status %h", last_status));
    apb.read(REG_CORE_FLAGS, flags);
    if (flags != 0) fail($sformatf("R1 core flags %h", flags));
    compare_dram("R1 cache program");
    for (int page = 0; page < 4; page++) begin
      log_expect(LOG_PROGRAM, 0, 1, make_row(0, 51, page), 0, 0, $sformatf("R1 page %0d", page));
    end
    note($sformatf("R1 peak words held inside the block, data-in against staging writes (bench estimate): %0d", r1_peak_occupancy));
  endtask

  // Column changes: R3, R4 and R10
  task automatic test_column();
    logic [23:0] row [2];
    logic [23:0] single;
    logic [31:0] value;
    int words;
    int position;
    int first;
    int second;
    int plane_one_column [4];
    int start_column [4];
    int lead_words [4];
    int far_column [4];
    int other_beats;
    int own_beats;
    int log_start;
    int ahead_beats;
    int late_trials;
    int bound_steps;
    string outcome;
    longint confirm_cycle;
    int sweep_column [8];
    fast_timing();
    page_bytes = 8192;
    configure_core();
    configure_nand();
    words = page_bytes / 2;

    // R3: back and forth between planes, no refetch of held columns
    row[0] = make_row(0, 60, 0);
    row[1] = make_row(0, 61, 0);
    page_read(0, row[0], 0, CMD_MULTI_PLANE_READ);
    wait_ready(0);
    page_read(0, row[1], 0, CMD_READ_CONFIRM);
    wait_ready(0);
    for (int step = 0; step < 3; step++) begin
      host.command(0, (step < 2) ? CMD_CACHE_READ : CMD_LAST_CACHE_READ);
      wait_ready(0);
      dram.clear_logs();
      change_column_enhanced(0, row[0], 0);
      read_check(0, 0, row[0][19:0] + 20'(step), 0, 700, "R3 plane 0 start");
      change_column_enhanced(0, row[1], 0);
      read_check(0, 0, row[1][19:0] + 20'(step), 0, 700, "R3 plane 1 start");
      change_column_enhanced(0, row[0], 1400);
      read_check(0, 0, row[0][19:0] + 20'(step), 1400, 700, "R3 plane 0 resumed");
      change_column(0, 2800);
      read_check(0, 0, row[0][19:0] + 20'(step), 2800, words - 1400, "R3 plane 0 after 05h");
      change_column_enhanced(0, row[1], 1400);
      read_check(0, 0, row[1][19:0] + 20'(step), 1400, words - 700, "R3 plane 1 resumed");
      for (int id = 0; id < 2; id++) begin
        if (refetch_count(id) > 0) fail($sformatf("R3 step %0d: plane %0d refetched %0d beats", step, id, refetch_count(id)));
      end
    end

    // R4: column outside the window with long and with short DRAM latency
    apb.write(REG_IRQ_ENABLE, 32'h1);
    single = make_row(1, 62, 0);
    dram.read_latency = $rtoi($ceil(4000.0 / core_period));
    page_read(1, single, 0, CMD_READ_CONFIRM);
    wait_ready(1);
    back_to_data(1);
    read_check(1, 1, single[19:0], 0, 200, "R4 start");
    change_column(1, 6000);
    read_check(1, 1, single[19:0], 6000, 1000, "R4 far column, long latency", 0, 1);
    if (last_dead == 0) fail("R4: no underrun pattern with 4 us DRAM latency");

    // A fill of 320 MB/s against a drain of 167 MB/s catches up about 1,100 bytes past the column at 4 us
    if (last_resume_column < 0 || last_resume_column > 7600) begin
      fail($sformatf("R4: data did not resume by column 7600 (%0d correct, first at %0d)", last_correct,
                     last_resume_column));
    end
    if (last_dead_after_resume > 0) fail($sformatf("R4: %0d underrun words after data resumed", last_dead_after_resume));
    note($sformatf("R4: underrun from column %0d, data resumed at column %0d", last_first_dead, last_resume_column));
    apb.read(REG_NAND_FLAGS, value);
    if (!value[NAND_FLAG_UNDERRUN]) fail("R4: underrun flag not set");
    apb.read(REG_IRQ_STATUS, value);
    if (!value[IRQ_UNDERRUN]) fail("R4: IRQ_STATUS underrun not set");
    if (!apb_irq) fail("R4: apb_irq low");
    log_expect(LOG_UNDERRUN, 1, 2, single, last_first_dead, 0, "R4 underrun");
    apb.write(REG_NAND_FLAGS, 32'h1);
    #(500ns);
    apb.read(REG_NAND_FLAGS, value);
    if (value[NAND_FLAG_UNDERRUN]) fail("R4: underrun flag not cleared");
    if (apb_irq) fail("R4: apb_irq still high after the flag was cleared");

    // Reads issued under the long latency still return first on this ID
    wait_fill_idle(2);
    dram.read_latency = 2;
    change_column(1, 3000);
    read_check(1, 1, single[19:0], 3000, 400, "R4 far column, short latency");
    apb.read(REG_NAND_FLAGS, value);
    if (value[NAND_FLAG_UNDERRUN]) fail("R4: underrun flag with short latency");

    // Refetch at the latency bound with no older beats in flight
    dram.read_latency = $rtoi(REFETCH_LATENCY_NS / core_period);
    wait_fill_idle(2);
    change_column(1, 200);
    read_check(1, 1, single[19:0], 200, 400, "R4 far column, latency at the bound");
    apb.read(REG_NAND_FLAGS, value);
    if (value[NAND_FLAG_UNDERRUN]) fail("R4: underrun flag with the latency at the bound");

    // One cycle over the bound
    dram.read_latency = $rtoi(REFETCH_LATENCY_NS / core_period) + 1;
    wait_fill_idle(2);
    change_column(1, 7000);
    read_check(1, 1, single[19:0], 7000, 400, "R4 far column, latency over the bound", 0, 1);
    note($sformatf("R4: %0d underrun words one cycle over the latency bound", last_dead));
    apb.write(REG_NAND_FLAGS, 32'h1);
    log_drain();
    apb.write(REG_IRQ_ENABLE, 32'h0);
    dram.read_latency = $rtoi($ceil(200.0 / core_period));

    // R10: two column changes four cycles apart, nine times to wrap the epoch
    single = make_row(2, 64, 0);
    page_read(2, single, 0, CMD_READ_CONFIRM);
    wait_ready(2);
    back_to_data(2);
    read_check(2, 2, single[19:0], 0, 100, "R10 start");
    position = 200;
    for (int pair = 0; pair < 9; pair++) begin
      first = position + 100;
      second = position + 300;
      host.command(2, CMD_CHANGE_COLUMN);
      host.column_address(2, 16'(first));
      host.command(2, CMD_COLUMN_CONFIRM);
      change_column(2, second);
      read_check(2, 2, single[19:0], second, 50, $sformatf("R10 pair %0d", pair));
      position = second + 100;
    end

    // Eight column changes back to back, all to held columns
    single = make_row(2, 65, 0);
    page_read(2, single, 0, CMD_READ_CONFIRM);
    wait_ready(2);
    back_to_data(2);
    for (int change = 1; change <= 8; change++) begin
      host.command(2, CMD_CHANGE_COLUMN);
      host.column_address(2, 16'(64 * change));
      host.command(2, CMD_COLUMN_CONFIRM);
    end
    host.idle(2, T_CCS_CYCLES - 1);
    read_check(2, 2, single[19:0], 512, 256, "eight column changes");

    // First 31h after 30h, with a partial read, on plane 1
    single = make_row(0, 67, 0);
    page_read(0, single, 0, CMD_READ_CONFIRM);
    wait_ready(0);
    back_to_data(0);
    read_check(0, 0, single[19:0], 0, 100, "R2 partial read of N");
    for (int step = 0; step < 3; step++) begin
      host.command(0, (step < 2) ? CMD_CACHE_READ : CMD_LAST_CACHE_READ);
      wait_ready(0);
      back_to_data(0);
      read_check(0, 0, single[19:0] + 20'(step), 0, words, $sformatf("R2 partial, cache step %0d", step));
    end

    // The same after a full read of N
    single = make_row(1, 68, 0);
    page_read(1, single, 0, CMD_READ_CONFIRM);
    wait_ready(1);
    back_to_data(1);
    read_check(1, 1, single[19:0], 0, words, "R2 full read of N");
    for (int step = 0; step < 3; step++) begin
      host.command(1, (step < 2) ? CMD_CACHE_READ : CMD_LAST_CACHE_READ);
      wait_ready(1);
      back_to_data(1);
      read_check(1, 1, single[19:0] + 20'(step), 0, words, $sformatf("R2 full, cache step %0d", step));
    end

    // Restart at the column where reading stopped, in the next cycle
    set_page_bytes(18592);
    single = make_row(3, 66, 0);
    dram.clear_logs();
    page_read(3, single, 0, CMD_READ_CONFIRM);
    wait_ready(3);
    back_to_data(3);
    host.reads(3, 1000);
    host.command(3, CMD_CHANGE_COLUMN);
    host.column_address(3, 16'd2000);
    host.command(3, CMD_COLUMN_CONFIRM);
    host.idle(3, T_CCS_CYCLES - 1);
    read_check(3, 3, single[19:0], 0, 1000, "read before the restart", 0, 0, 0, 1);
    read_check(3, 3, single[19:0], 2000, 4000, "restart where reading stopped");
    if (refetch_count(6) > 0) fail($sformatf("restart where reading stopped: %0d beats refetched", refetch_count(6)));

    // Cache reads on another die right after a column change leave the stream where it is
    row[1] = make_row(1, 70, 0);
    single = make_row(0, 71, 0);
    page_read(1, row[1], 0, CMD_READ_CONFIRM);
    wait_ready(1);
    page_read(0, single, 0, CMD_READ_CONFIRM);
    wait_ready(0);
    back_to_data(0);
    read_check(0, 0, single[19:0], 0, 200, "stream before cache reads on another die");
    for (int delay = 0; delay < 4; delay++) begin
      position = 400 * (delay + 1);
      host.command(0, CMD_CHANGE_COLUMN);
      host.column_address(0, 16'(position));
      host.command(0, CMD_COLUMN_CONFIRM);
      if (delay > 0) host.idle(0, delay);
      host.command(1, (delay < 3) ? CMD_CACHE_READ : CMD_LAST_CACHE_READ);
      host.idle(0, T_CCS_CYCLES - 2 - delay);
      read_check(0, 0, single[19:0], position, 100, $sformatf("stream with a cache read on another die %0d cycles after E0h", delay));
      wait_ready(1);
    end
    change_column_enhanced(1, row[1], 0);
    read_check(1, 1, row[1][19:0] + 20'd3, 0, 300, "other die after its cache reads");

    // Same, to columns outside the window, read past its length
    row[1] = make_row(1, 73, 0);
    single = make_row(0, 75, 0);
    page_read(1, row[1], 0, CMD_READ_CONFIRM);
    wait_ready(1);
    page_read(0, single, 0, CMD_READ_CONFIRM);
    wait_ready(0);
    back_to_data(0);
    read_check(0, 0, single[19:0], 0, 300, "stream before far column changes");
    for (int delay = 0; delay < 4; delay++) begin
      position = (delay % 2 == 0) ? 5600 - 400 * delay : 200 * delay;
      host.command(0, CMD_CHANGE_COLUMN);
      host.column_address(0, 16'(position));
      host.command(0, CMD_COLUMN_CONFIRM);
      if (delay > 0) host.idle(0, delay);
      host.command(1, (delay < 3) ? CMD_CACHE_READ : CMD_LAST_CACHE_READ);
      host.idle(0, T_CCS_CYCLES - 2 - delay);
      read_check(0, 0, single[19:0], position, 1200,
                 $sformatf("refetched column with a cache read on another die %0d cycles after E0h", delay));
      wait_ready(1);
    end
    change_column_enhanced(1, row[1], 0);
    read_check(1, 1, row[1][19:0] + 20'd3, 0, 300, "other die after its cache reads to far columns");

    // An underrun after a move logs the new output page
    single = make_row(3, 72, 0);
    page_read(3, single, 0, CMD_READ_CONFIRM);
    wait_ready(3);
    for (int step = 0; step < 2; step++) begin
      wait_array_ready(3);
      host.command(3, CMD_CACHE_READ);
      wait_ready(3);
    end
    log_drain();
    dram.read_latency = $rtoi($ceil(20000.0 / core_period));
    back_to_data(3);
    read_check(3, 3, single[19:0] + 20'd1, 0, 2000, "read after the second 31h, 20 us DRAM latency", 0, 1);
    if (last_dead == 0) fail("no underrun after the second 31h with 20 us DRAM latency");
    log_expect(LOG_UNDERRUN, 3, 6, single + 24'd1, last_first_dead, 0, "underrun after the second 31h");
    wait_fill_idle(6);
    apb.write(REG_NAND_FLAGS, 32'h1);
    dram.read_latency = $rtoi($ceil(200.0 / core_period));

    // 31h on the die with the stream plane, then 31h on another die in the next cycle
    moves_on_two_dies(0, CMD_CACHE_READ, 180, "31h on the stream die, then 31h on die 0");
    apb.read(REG_NAND_FLAGS, value);
    if (value[NAND_FLAG_UNDERRUN]) fail("31h on two dies one cycle apart: underrun flag set");

    // G3: refetch on plane 0 of a two-plane cache read while plane 1 fills. Plane 1 is sent to a
    // column outside its window and the stream goes straight back to plane 0, so plane 1's bursts
    // are still in flight when a 05h on plane 0 misses. At 400 ns any such beat puts the refetch
    // past its bound, and its first words may go out marked, but never wrong.
    row[0] = make_row(0, 246, 0);
    row[1] = make_row(0, 247, 0);
    page_read(0, row[0], 0, CMD_MULTI_PLANE_READ);
    wait_ready(0);
    page_read(0, row[1], 0, CMD_READ_CONFIRM);
    wait_ready(0);
    host.command(0, CMD_CACHE_READ);
    wait_ready(0);
    log_drain();
    apb.write(REG_NAND_FLAGS, 32'h1);
    dram.read_latency = $rtoi(REFETCH_LATENCY_NS / core_period);
    plane_one_column = '{12000, 2000, 16000, 6000};
    start_column = '{0, 13200, 3200, 17200};
    lead_words = '{16, 40, 56, 24};
    sweep_column = '{1000, 9000, 3000, 11000, 5000, 13000, 7000, 15000};
    far_column = '{12000, 2000, 16000, 6000};
    late_trials = 0;
    for (int trial = 0; trial < 4; trial++) begin
      wait_fill_idle(0);
      wait_fill_idle(1);
      dram.clear_logs();
      host.command(0, CMD_CHANGE_COLUMN_ENHANCED);
      host.column_address(0, 16'(plane_one_column[trial]));
      host.row_address(0, row[1]);
      host.command(0, CMD_COLUMN_CONFIRM);
      change_column_enhanced(0, row[0], start_column[trial]);
      host.reads(0, lead_words[trial]);
      host.finish();
      host.command(0, CMD_CHANGE_COLUMN);
      host.column_address(0, 16'(far_column[trial]));
      host.command(0, CMD_COLUMN_CONFIRM);
      host.finish();
      other_beats = dram.outstanding_beats[1];
      own_beats = dram.outstanding_beats[0];
      log_start = dram.read_log.size();
      confirm_cycle = host.last_command_cycle;
      while (host.cycle < confirm_cycle + T_CCS_CYCLES - 1) @(negedge nand_clk);
      read_check(0, 0, row[0][19:0], start_column[trial], lead_words[trial],
                 $sformatf("G3 trial %0d, plane 0 before the refetch", trial), 0, 0, 0, 1);
      read_check(0, 0, row[0][19:0], far_column[trial], 600,
                 $sformatf("G3 trial %0d, refetch with plane 1 filling", trial), 0, 1);

      // Plane 1 beats that went out on AR after the E0h but ahead of the refetch
      ahead_beats = 0;
      for (int k = log_start; k < dram.read_log.size(); k++) begin
        if (dram.read_log[k].id == 0) break;
        if (dram.read_log[k].id == 1) ahead_beats += dram.read_log[k].length;
      end
      if (other_beats == 0) fail($sformatf("G3 trial %0d: no plane 1 beats outstanding at the E0h", trial));
      if (last_correct == 0) fail($sformatf("G3 trial %0d: no correct word after the refetch", trial));
      outcome = (last_dead > 0) ? "late" : "in time";
      if (last_dead > 0) begin
        late_trials++;
        log_expect(LOG_UNDERRUN, 0, 0, row[0], last_first_dead, 0, $sformatf("G3 trial %0d underrun", trial));
        apb.write(REG_NAND_FLAGS, 32'h1);
      end
      note($sformatf("G3 trial %0d: %0d plane 1 and %0d plane 0 beats outstanding at the E0h, %0d plane 1 beats requested after it ahead of the refetch, refetch %s, %0d underrun words from column %0d, correct again from column %0d",
                     trial, other_beats, own_beats, ahead_beats, outcome, last_dead, last_first_dead,
                     last_resume_column));
    end
    note($sformatf("G3: %0d of 4 refetches with plane 1 filling were late", late_trials));

    // Plane 1's last window is intact
    change_column_enhanced(0, row[1], plane_one_column[3]);
    read_check(0, 0, row[1][19:0], plane_one_column[3], 1024, "G3 plane 1 after the refetches");

    // G3 at 200 ns, where up to 16 beats of plane 1 outstanding at the E0h still leave the
    // refetch in time. Plane 1 streams a few more words in each step, which moves its refill
    // bursts across the E0h of a 06h to a far column of plane 0.
    dram.read_latency = $rtoi($ceil(200.0 / core_period));
    position = plane_one_column[3] + 2048;
    bound_steps = 0;
    for (int step = 0; step < 8; step++) begin
      wait_fill_idle(0);
      wait_fill_idle(1);
      change_column_enhanced(0, row[1], position);
      host.reads(0, 100 + 8 * step);
      host.command(0, CMD_CHANGE_COLUMN_ENHANCED);
      host.column_address(0, 16'(sweep_column[step]));
      host.row_address(0, row[0]);
      host.command(0, CMD_COLUMN_CONFIRM);
      host.finish();
      other_beats = dram.outstanding_beats[1];
      own_beats = dram.outstanding_beats[0];
      confirm_cycle = host.last_command_cycle;
      while (host.cycle < confirm_cycle + T_CCS_CYCLES - 1) @(negedge nand_clk);
      read_check(0, 0, row[1][19:0], position, 100 + 8 * step, $sformatf("G3 step %0d, plane 1", step), 0, 0, 0, 1);
      read_check(0, 0, row[0][19:0], sweep_column[step], 300, $sformatf("G3 step %0d, refetch at 200 ns", step), 0, 1);
      if (own_beats == 0 && dram.read_latency * core_period + 12.5 * other_beats <= REFETCH_LATENCY_NS) begin
        if (other_beats > 0) bound_steps++;
        if (last_dead > 0) fail($sformatf("G3 step %0d: %0d underrun words with %0d plane 1 beats outstanding at 200 ns", step, last_dead, other_beats));
      end
      note($sformatf("G3 step %0d: %0d plane 1 and %0d plane 0 beats outstanding at the E0h, %0d underrun words",
                     step, other_beats, own_beats, last_dead));
      if (last_dead > 0) begin
        log_drain();
        apb.write(REG_NAND_FLAGS, 32'h1);
      end
      position += 2 * (100 + 8 * step);
    end
    if (bound_steps == 0) fail("G3: no step had plane 1 beats outstanding within the bound at 200 ns");
    log_drain();
  endtask

  // Injector: reference against the vector file, R11 and R16
  task automatic test_injector();
    logic [255:0] vectors [0:63];
    logic [63:0] mask;
    int file;
    int checked;
    logic [23:0] row;
    logic [15:0] die_errors [4][$];
    logic [15:0] low_errors [$];
    int low_count;
    int high_count;
    bit differ;

    // Vector file
    for (int i = 0; i < 64; i++) vectors[i] = '1;
    file = $fopen("tests/cases/injector_vectors.hex", "r");
    if (file == 0) begin
      fail("tests/cases/injector_vectors.hex cannot be opened");
    end else begin
      $fclose(file);
      $readmemh("tests/cases/injector_vectors.hex", vectors);
      checked = 0;
      for (int i = 0; i < 64; i++) begin
        if (vectors[i] === '1 || $isunknown(vectors[i])) begin
          fail($sformatf("injector vector %0d missing", i));
          continue;
        end
        if (vectors[i][101:64] != 0) fail($sformatf("injector vector %0d has bits in its zero field", i));
        mask = injector_mask(vectors[i][255:192], vectors[i][191:128], vectors[i][127:102], 1'b1);
        if (mask != vectors[i][63:0]) begin
          fail($sformatf("injector vector %0d: reference mask %h, file %h", i, mask, vectors[i][63:0]));
        end
        checked++;
      end
      note($sformatf("%0d injector vectors checked", checked));
    end

    fast_timing();
    page_bytes = 2048;
    inj_enable = 1;
    inj_seed = 64'hFEED_0000_1234_5678;
    rate[2][0] = 26'(1 << 21);
    rate[2][1] = 26'(1 << 20);
    rate[2][2] = 26'(1 << 22);
    configure_core();
    write_rates();
    configure_nand();

    // R11: the same row on every die
    row = make_row(0, 70, 2);
    for (int die = 0; die < 4; die++) begin
      program_page(die, row, 0, page_bytes / 2, 40 + die, CMD_PROGRAM_CONFIRM);
      wait_array_ready(die);
      if (last_status[STATUS_FAIL]) fail($sformatf("R11 program on die %0d failed", die));
    end
    compare_dram("R11 programs");
    log_drain();
    for (int die = 0; die < 4; die++) begin
      page_read(die, row, 0, CMD_READ_CONFIRM);
      wait_ready(die);
      back_to_data(die);
      read_check(die, die, row[19:0], 0, page_bytes / 2, $sformatf("R11 die %0d", die));
      die_errors[die] = last_error_bits;
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        differ = 0;
        foreach (die_errors[a][k]) if (die_errors[a][k] != die_errors[b][k]) differ = 1;
        if (!differ) fail($sformatf("R11: dies %0d and %0d have the same error positions", a, b));
      end
    end
    high_count = 0;
    foreach (die_errors[0][k]) high_count += $countones(die_errors[0][k]);
    if (high_count == 0) fail("R11: no injected errors on die 0");
    page_read(0, row, 0, CMD_READ_CONFIRM);
    wait_ready(0);
    back_to_data(0);
    read_check(0, 0, row[19:0], 0, page_bytes / 2, "R11 die 0 again");
    foreach (last_error_bits[k]) begin
      if (last_error_bits[k] != die_errors[0][k]) begin
        fail($sformatf("R11: repeated read differs at column %0d", 2 * k));
        break;
      end
    end

    // R16: read-retry offsets 1 and 2
    for (int offset = 1; offset <= 2; offset++) begin
      host.command(1, CMD_SET_FEATURES);
      host.address(1, FEATURE_READ_RETRY);
      host.idle(1, T_ADL_CYCLES - 1);
      host.data_word(1, 16'(offset));
      host.data_word(1, 16'h0);
      host.data_word(1, 16'h0);
      host.data_word(1, 16'h0);
      wait_ready(1);
      retry_offset[1] = offset;
      page_read(1, row, 0, CMD_READ_CONFIRM);
      wait_ready(1);
      back_to_data(1);
      read_check(1, 1, row[19:0], 0, page_bytes / 2, $sformatf("R16 offset %0d", offset), offset);
      if (offset == 1) low_errors = last_error_bits;
    end
    low_count = 0;
    high_count = 0;
    foreach (low_errors[k]) begin
      low_count += $countones(low_errors[k]);
      high_count += $countones(last_error_bits[k]);
      if ((low_errors[k] & ~last_error_bits[k]) != 0) begin
        fail($sformatf("R16: error bits %h at offset 1 not among %h at offset 2 (column %0d)",
                       low_errors[k], last_error_bits[k], 2 * k));
      end
    end
    if (low_count == 0 || low_count >= high_count) begin
      fail($sformatf("R16: %0d flips at the lower rate against %0d at the higher", low_count, high_count));
    end
    note($sformatf("R16: %0d flips at offset 1, %0d at offset 2", low_count, high_count));

    // Read-retry offset 3 on every plane
    rate[2][3] = 26'(1 << 23);
    apb.write(REG_RATE_BASE + 12'(4 * (8 * 2 + 3)), {6'h0, rate[2][3]});
    for (int die = 0; die < 4; die++) set_feature(die, FEATURE_READ_RETRY, 8'h03);
    for (int plane = 0; plane < 8; plane++) begin
      row = make_row(plane / 2, 72 + plane % 2, 2);
      page_read(plane / 2, row, 0, CMD_READ_CONFIRM);
      wait_ready(plane / 2);
      back_to_data(plane / 2);
      read_check(plane / 2, plane / 2, row[19:0], 0, 256, $sformatf("offset 3 on plane %0d", plane), 3);
    end
  endtask

  // AXI responses, ordering, restarts and burst rules
  task automatic test_axi();
    logic [23:0] row;
    logic [23:0] pair_row [2];
    logic [31:0] value;
    int bursts;
    int boundary_bursts;
    fast_timing();
    page_bytes = 4096;
    image_base = 40'h12_3456_7A88;
    rows_per_die = 1000;
    configure_core();
    configure_nand();
    apb.write(REG_IRQ_ENABLE, 32'h2);

    // RRESP error
    row = make_row(0, 80, 0);
    dram.read_error_low = page_address(0, row[19:0]) + 40'd512;
    dram.read_error_high = page_address(0, row[19:0]) + 40'd640;
    page_read(0, row, 0, CMD_READ_CONFIRM);
    wait_ready(0);
    if (last_status[STATUS_FAIL]) fail("a read error set FAIL");
    back_to_data(0);
    read_check(0, 0, row[19:0], 0, page_bytes / 2, "page with a read error");
    dram.read_error_low = '1;
    dram.read_error_high = '0;
    apb.read(REG_CORE_FLAGS, value);
    if (value[2:0] != 3'b001) fail($sformatf("core flags %h after a read error", value));
    apb.read(REG_IRQ_STATUS, value);
    if (!value[IRQ_AXI_ERROR]) fail("IRQ_STATUS without the AXI error");
    if (!apb_irq) fail("apb_irq low after a read error");
    log_expect(LOG_READ_ERROR, 0, 0, row, -1, -1, "read error");
    apb.write(REG_CORE_FLAGS, 32'h1);
    #(500ns);
    apb.read(REG_CORE_FLAGS, value);
    if (value != 0) fail($sformatf("core flags %h after clearing", value));
    if (apb_irq) fail("apb_irq high after clearing the read error");

    // BRESP error, then FAILC on the next program
    row = make_row(1, 81, 0);
    dram.write_error_low = page_address(1, row[19:0]);
    dram.write_error_high = page_address(1, row[19:0]) + 40'd4096;
    program_page(1, row, 0, 200, 60, CMD_PROGRAM_CONFIRM);
    wait_array_ready(1);
    dram.write_error_low = '1;
    dram.write_error_high = '0;
    if (!last_status[STATUS_FAIL]) fail($sformatf("no FAIL after a write error (status %h)", last_status));
    apb.read(REG_CORE_FLAGS, value);
    if (value[2:0] != 3'b010) fail($sformatf("core flags %h after a write error", value));
    log_expect(LOG_PROGRAM, 1, 2, row, 0, 1, "program with a write error");
    apb.write(REG_CORE_FLAGS, 32'h2);
    compare_dram("program with a write error");
    row = make_row(1, 81, 1);
    program_page(1, row, 0, 200, 61, CMD_PROGRAM_CONFIRM);
    wait_array_ready(1);
    if (last_status[STATUS_FAIL] || !last_status[STATUS_FAILC]) fail($sformatf("status %h after a good program following a failed one", last_status));
    log_expect(LOG_PROGRAM, 1, 2, row, 0, 0, "program after the failed one");
    program_page(1, make_row(1, 81, 2), 0, 200, 62, CMD_PROGRAM_CONFIRM);
    wait_array_ready(1);
    if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("status %h after two good programs", last_status));
    log_expect(LOG_PROGRAM, 1, 2, make_row(1, 81, 2), 0, 0, "second good program");
    apb.write(REG_IRQ_ENABLE, 32'h0);

    // Out-of-order returns and random stalls on every channel
    dram.out_of_order = 1;
    dram.ready_percent = 70;
    pair_row[0] = make_row(0, 82, 3);
    pair_row[1] = make_row(0, 83, 3);
    page_read(1, make_row(1, 84, 3), 502, CMD_READ_CONFIRM);
    page_read(2, make_row(2, 85, 3), 1234, CMD_READ_CONFIRM);
    page_read(0, pair_row[0], 4094, CMD_MULTI_PLANE_READ);
    host.idle(0, T_WB_CYCLES);
    poll(0, 8'h40, 8'h40);
    page_read(0, pair_row[1], 0, CMD_READ_CONFIRM);
    wait_ready(0);
    wait_ready(1);
    wait_ready(2);
    change_column_enhanced(1, make_row(1, 84, 3), 502);
    read_check(1, 1, 20'(make_row(1, 84, 3)), 502, 1700, "die 1 from column 502");
    change_column_enhanced(2, make_row(2, 85, 3), 1234);
    read_check(2, 2, 20'(make_row(2, 85, 3)), 1234, 1400, "die 2 from column 1234");
    change_column_enhanced(0, pair_row[0], 4094);
    read_check(0, 0, pair_row[0][19:0], 4094, 4, "plane 0 last word and past the end");
    if (last_past_end != 3) fail($sformatf("%0d words past the page end, expected 3", last_past_end));
    change_column_enhanced(0, pair_row[1], 0);
    read_check(0, 0, pair_row[1][19:0], 0, 2048, "plane 1 whole page");
    program_page(3, make_row(3, 86, 7), 1236, 1001, 63, CMD_MULTI_PLANE_PROGRAM);
    wait_ready(3);
    program_page(3, make_row(3, 87, 7), 12, 1500, 64, CMD_PROGRAM_CONFIRM);
    wait_array_ready(3);
    if (last_status[STATUS_FAIL]) fail("programs with random stalls failed");
    compare_dram("programs with random stalls");
    log_drain();
    dram.out_of_order = 0;
    dram.ready_percent = 100;

    // R9: restart with the stream plane's bursts in flight
    dram.read_latency = $rtoi($ceil(4000.0 / core_period));
    row = make_row(2, 88, 0);
    dram.clear_logs();
    page_read(2, row, 0, CMD_READ_CONFIRM);
    for (int waited = 0; waited < 1000 && dram.outstanding_bursts[4] < 16; waited++) @(negedge core_clk);
    bursts = dram.outstanding_bursts[4];
    if (bursts < 16) fail($sformatf("R9: only %0d bursts in flight before FFh", bursts));
    host.command(2, CMD_RESET);
    wait_ready(2);
    row = make_row(2, 88, 1);
    page_read(2, row, 0, CMD_READ_CONFIRM);
    wait_ready(2);
    back_to_data(2);
    read_check(2, 2, row[19:0], 0, 300, "R9 first columns after FFh and a new page");

    // R9 again with a new 30h on a ready plane whose refills are in flight
    read_check(2, 2, row[19:0], 600, 600, "R9 drain to start refills");
    bursts = dram.outstanding_bursts[4];
    if (bursts == 0) fail("R9: no refill in flight before the new 30h");
    note($sformatf("R9: %0d refill bursts in flight at the new 30h", bursts));
    row = make_row(2, 88, 2);
    page_read(2, row, 0, CMD_READ_CONFIRM);
    wait_ready(2);
    back_to_data(2);
    read_check(2, 2, row[19:0], 0, 300, "R9 first columns after a new 30h");

    // A miss restart swept across the cycles of refill requests
    set_page_bytes(18592);
    dram.read_latency = $rtoi($ceil(2000.0 / core_period));
    for (int shift = 0; shift < 16; shift++) begin
      row = make_row(1, 95, shift);
      page_read(1, row, 0, CMD_READ_CONFIRM);
      wait_ready(1);
      back_to_data(1);
      host.reads(1, 200);
      host.idle(1, shift);
      host.command(1, CMD_CHANGE_COLUMN);
      host.column_address(1, 16'd12288);
      host.command(1, CMD_COLUMN_CONFIRM);
      host.idle(1, T_CCS_CYCLES - 1);
      read_check(1, 1, row[19:0], 0, 200, $sformatf("miss restart %0d, before", shift), 0, 0, 0, 1);
      read_check(1, 1, row[19:0], 12288, 512, $sformatf("miss restart %0d", shift), 0, 1);
      if (last_dead > 0) begin
        apb.read(REG_NAND_FLAGS, value);
        if (!value[NAND_FLAG_UNDERRUN]) fail($sformatf("miss restart %0d: underrun words without the flag", shift));
        apb.write(REG_NAND_FLAGS, 32'h1);
      end
      if (last_correct == 0) fail($sformatf("miss restart %0d: no correct word", shift));
    end
    log_drain();
    set_page_bytes(4096);
    dram.read_latency = $rtoi($ceil(200.0 / core_period));

    // R12: bursts around 4 KiB boundaries with unaligned columns
    for (int page = 0; page < 4; page++) begin
      row = make_row(page, 89, page);
      page_read(page, row, 2 * (page * 777 % 2000), CMD_READ_CONFIRM);
      wait_ready(page);
      back_to_data(page);
      read_check(page, page, row[19:0], 2 * (page * 777 % 2000), 900, $sformatf("R12 read %0d", page));
    end
    boundary_bursts = 0;
    foreach (dram.read_log[k]) begin
      if (((dram.read_log[k].address + 40'(8 * dram.read_log[k].length)) & 40'hFFF) == 0) boundary_bursts++;
    end
    if (boundary_bursts == 0) fail("R12: no read burst ended on a 4 KiB boundary");
    note($sformatf("R12: %0d read bursts ended on a 4 KiB boundary", boundary_bursts));
  endtask

  // Idle channel with APB polls of both banks
  task automatic test_idle();
    longint requests;
    realtime start_ns;
    fast_timing();
    page_bytes = 4096;
    configure_core();
    configure_nand();
    page_read(0, make_row(0, 5, 0), 0, CMD_READ_CONFIRM);
    wait_ready(0);
    back_to_data(0);
    read_check(0, 0, 20'(make_row(0, 5, 0)), 0, 64, "read before idle");
    #(3us);

    requests = dram.ar_count + dram.aw_count;
    start_ns = $realtime;
    $display("FIGURE idle_start_ns %0d", longint'(start_ns));
    while ($realtime - start_ns < 40000.0) begin
      apb.read_check(REG_PAGE_STRIDE, 32'(page_stride));
      apb.read_check(REG_T_R, 32'(t_r));
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (dram.ar_count + dram.aw_count != requests) fail("AXI requests while idle");
    if (phy_rb_n != 4'hF) fail($sformatf("R/B# %b while idle", phy_rb_n));
    note($sformatf("%0d APB accesses in the idle window", apb.access_count));
  endtask

  // Each reset alone in mid-traffic, then an access in the first cycle after it
  task automatic test_resets();
    logic [23:0] row;
    longint ar_before;
    longint aw_before;
    logic [31:0] value;
    logic error;
    longint target;
    int written;
    longint confirm_cycle;
    int stray_bursts;
    fast_timing();
    page_bytes = 4096;
    configure_nand();

    // Bank accesses while the bank's domain is in reset
    fork
      pulse_resets(1, 0, 0);
      begin
        #(200ns);
        apb.expect_error(0, REG_PAGE_STRIDE);
        apb.expect_error(1, REG_IMAGE_BASE_LO);
        apb.read_check(REG_T_R, 32'(t_r));
        apb.read_check(REG_VERSION, VERSION_VALUE);
      end
    join
    #(500ns);
    apb.read_check(REG_IMAGE_BASE_LO, 32'h0);
    fork
      nand_reset_with_checks();
      begin
        #(200ns);
        apb.expect_error(0, REG_T_R);
        apb.expect_error(1, REG_T_PROG);
        apb.read_check(REG_PAGE_STRIDE, 32'(page_stride));
        apb.read_check(REG_IRQ_ENABLE, 32'h0);
      end
    join
    reconfigure_after_nand_reset();

    // Bank reset while an access to the bank is under way, which ends with PSLVERR or the old value
    for (int delay = 0; delay < 4; delay++) begin
      fork
        begin
          apb.transfer(1'b0, REG_PAGE_STRIDE, 32'h0, value, error);
          if (!error && value != 32'(page_stride)) fail($sformatf("PAGE_STRIDE read across a core reset gave %h", value));
        end
        begin
          #((1.0 + delay) * apb_period);
          pulse_resets(1, 0, 0);
        end
      join
      #(500ns);
      fork
        begin
          apb.transfer(1'b0, REG_T_R, 32'h0, value, error);
          if (!error && value != 32'(t_r)) fail($sformatf("T_R read across a nand reset gave %h", value));
        end
        begin
          #((1.0 + delay) * apb_period);
          nand_reset_with_checks();
        end
      join
      reconfigure_after_nand_reset();
    end

    // nand_rst_n during the first stream after a nand reset, whose epoch the next stream reuses
    row = make_row(1, 98, 0);
    page_read(1, row, 0, CMD_READ_CONFIRM);
    wait_ready(1);
    back_to_data(1);
    host.reads(1, 2048);
    #(4us);
    nand_reset_with_checks();
    reconfigure_after_nand_reset();
    host.answers.delete();
    page_read(1, row, 0, CMD_READ_CONFIRM);
    wait_ready(1);
    back_to_data(1);
    read_check(1, 1, row[19:0], 0, 2048, "read after nand reset in data-out");
    row = make_row(2, 98, 0);
    page_read(2, row, 0, CMD_READ_CONFIRM);
    wait_ready(2);
    back_to_data(2);
    read_check(2, 2, row[19:0], 0, 512, "other die after nand reset in data-out");

    // core_rst_n in each beat of a write burst (R8)
    for (int beat = 0; beat < 16; beat++) begin
      row = make_row(0, 90, beat);
      host.command(0, CMD_PROGRAM);
      host.column_address(0, 16'h0);
      host.row_address(0, row);
      program_data(0, 128, 100 + beat);
      host.command(0, CMD_PROGRAM_CONFIRM);
      target = dram.w_beat_count + 16 + beat + 1;
      for (int waited = 0; waited < 4000 && dram.w_beat_count < target; waited++) @(dram.w_beat_count or negedge core_clk);
      if (dram.w_beat_count < target) fail($sformatf("R8: beat %0d of the second write burst never came", beat));
      @(posedge core_clk);
      #1;
      pulse_resets(1, 0, 0);
      if (beat < 2) begin
        // First-cycle access after the release
        logic [23:0] early_row;
        early_row = make_row(1, 92, beat);
        if (beat == 0) begin
          program_page(1, early_row, 0, 64, 200, CMD_PROGRAM_CONFIRM, 0);
          wait_array_ready(1);
          check_partial_program(1, early_row, 0, 64, 200, "program right after core reset", 1);
          written = 0;
          for (int p = 0; p < 32; p++) begin
            if (dram.peek_word(word_address(1, early_row[19:0], 0, p)) == packed_pair(200, 64, p)) written++;
          end
          if (last_status[STATUS_FAIL] || written != 32) begin
            fail($sformatf("program confirmed late after core reset: status %h, %0d of 32 words written", last_status, written));
          end
          note($sformatf("program right after core reset: status %h", last_status));
        end else begin
          page_read(2, early_row, 0, CMD_READ_CONFIRM);
          wait_ready(2);
          back_to_data(2);
          read_check(2, 2, early_row[19:0], 0, 200, "read right after core reset", 0, 1);
          if (last_dead != 0 && last_dead != 200) fail($sformatf("read right after core reset served in part: %0d underrun words", last_dead));
          if (last_dead > 0) begin
            apb.read(REG_NAND_FLAGS, value);
            if (!value[NAND_FLAG_UNDERRUN]) fail("underrun words without the flag");
            apb.write(REG_NAND_FLAGS, 32'h1);
          end
          note($sformatf("read right after core reset: %0d correct, %0d underrun", last_correct, last_dead));
        end
      end
      wait_array_ready(0);
      if (!last_status[STATUS_FAIL]) fail($sformatf("program cut by core reset at beat %0d did not fail", beat));
      check_partial_program(0, row, 0, 128, 100 + beat, $sformatf("program cut at beat %0d", beat), 0);
      log_drain();
    end

    // A program and a read after the core reset must work normally
    row = make_row(1, 93, 0);
    program_page(1, row, 0, 256, 300, CMD_PROGRAM_CONFIRM);
    wait_array_ready(1);
    if (last_status[STATUS_FAIL]) fail("program after the core resets failed");
    compare_dram("after the core resets");
    log_drain();

    // core_rst_n with the read queue full
    dram.read_latency = $rtoi($ceil(4000.0 / core_period));
    row = make_row(2, 91, 0);
    page_read(2, row, 0, CMD_READ_CONFIRM);
    for (int waited = 0; waited < 1000 && dram.total_outstanding_bursts() < 16; waited++) @(negedge core_clk);
    note($sformatf("%0d read bursts outstanding at the core reset", dram.total_outstanding_bursts()));
    pulse_resets(1, 0, 0);
    dram.read_latency = $rtoi($ceil(200.0 / core_period));
    wait_ready(2);
    back_to_data(2);
    read_check(2, 2, row[19:0], 0, 200, "read cut by core reset", 0, 1);
    if (last_dead > 0) begin
      apb.read(REG_NAND_FLAGS, value);
      if (!value[NAND_FLAG_UNDERRUN]) fail("read cut by core reset: underrun words without the flag");
    end
    apb.write(REG_NAND_FLAGS, 32'h1);
    log_drain();
    page_read(2, row, 0, CMD_READ_CONFIRM);
    wait_ready(2);
    back_to_data(2);
    read_check(2, 2, row[19:0], 0, 2048, "read after the core reset");

    // apb_rst_n alone during a data-out stream
    apb.write(REG_IRQ_ENABLE, 32'h5);
    row = make_row(0, 94, 0);
    page_read(0, row, 0, CMD_READ_CONFIRM);
    wait_ready(0);
    back_to_data(0);
    host.reads(0, 2048);
    #(3us);
    pulse_resets(0, 0, 1);
    apb.read_check(REG_VERSION, VERSION_VALUE);
    host.finish();
    host.take_answers(2048, answers);
    foreach (answers[k]) begin
      if (answers[k].data != expected_word(0, row[19:0], 2 * k, 0)) begin
        fail($sformatf("stream across apb reset: column %0d reads %h", 2 * k, answers[k].data));
        break;
      end
    end
    apb.read_check(REG_IRQ_ENABLE, 32'h0);
    apb.read_check(REG_T_R, 32'(t_r));
    apb.read_check(REG_PAGE_STRIDE, 32'(page_stride));
    apb.read_check(REG_PAGE_BYTES, 32'(page_bytes));

    // nand_rst_n alone during data-in, with a fill in flight on another plane
    dram.read_latency = $rtoi($ceil(8000.0 / core_period));
    page_read(2, make_row(2, 95, 0), 0, CMD_READ_CONFIRM);
    row = make_row(3, 96, 0);
    host.command(3, CMD_PROGRAM);
    host.column_address(3, 16'h0);
    host.row_address(3, row);
    program_data(3, 1024, 400);
    host.command(3, CMD_PROGRAM_CONFIRM);
    target_data_in(500);
    nand_reset_with_checks();
    wait (phy_rb_n[3]);
    page_read(3, make_row(3, 97, 0), 0, CMD_READ_CONFIRM);
    wait_ready(3);
    if (last_status != 8'hE0) fail($sformatf("status %h after the first read following nand reset", last_status));
    back_to_data(3);
    read_check(3, 3, 20'(make_row(3, 97, 0)), 0, 256, "read in the first cycle after nand reset");
    poll(3, 8'h63, 8'h60);
    dram.read_latency = $rtoi($ceil(200.0 / core_period));
    check_partial_program(3, row, 0, 1024, 400, "program cut by nand reset");
    #(500ns);
    apb.read_check(REG_T_R, 32'd2083);
    apb.read_check(REG_PAGE_BYTES, 32'd18592);
    apb.read_check(REG_LOG_STATUS, 32'h0);
    configure_nand();
    row = make_row(2, 95, 0);
    page_read(2, row, 0, CMD_READ_CONFIRM);
    wait_ready(2);
    back_to_data(2);
    read_check(2, 2, row[19:0], 0, 2048, "read after nand reset");
    row = make_row(3, 96, 1);
    program_page(3, row, 0, 300, 401, CMD_PROGRAM_CONFIRM);
    wait_array_ready(3);
    if (last_status[STATUS_FAIL]) fail("program after nand reset failed");
    compare_dram("after nand reset");
    log_expect(LOG_PROGRAM, 3, 6, row, 0, 0, "program after nand reset");

    // core_rst_n alone must not replay requests or data-in words sent before it
    row = make_row(1, 99, 0);
    program_page(1, row, 0, 150, 450, CMD_PROGRAM_CONFIRM);
    wait_array_ready(1);
    log_drain();
    quiet_requests(ar_before, aw_before);
    pulse_resets(1, 0, 0);
    #(4us);
    if (dram.ar_count != ar_before || dram.aw_count != aw_before) begin
      fail($sformatf("%0d AR and %0d AW after core_rst_n with no command", dram.ar_count - ar_before,
                     dram.aw_count - aw_before));
    end
    apb.write(REG_NAND_FLAGS, 32'h1);
    log_drain();
    row = make_row(2, 99, 1);
    program_page(2, row, 0, 90, 451, CMD_PROGRAM_CONFIRM);
    wait_array_ready(2);
    if (last_status[STATUS_FAIL]) fail("program after core_rst_n alone failed");
    page_read(1, make_row(1, 99, 0), 0, CMD_READ_CONFIRM);
    wait_ready(1);
    back_to_data(1);
    read_check(1, 1, 20'(make_row(1, 99, 0)), 0, 600, "read after core_rst_n alone");
    compare_dram("after core_rst_n alone");

    // G4: a page read confirmed early, midway and late in core_rst_n alone. It fails as an
    // underrun and sends no request, and we allow its die tR and 1,000 cycles to be ready again.
    for (int trial = 0; trial < 3; trial++) begin
      row = make_row(3, 250, trial);
      dram.clear_logs();
      fork
        pulse_resets(1, 0, 0);
        begin
          #(200ns + trial * 450ns);
          page_read(3, row, 0, CMD_READ_CONFIRM);
          host.finish();
          if (core_rst_n) fail($sformatf("G4 trial %0d: read confirmed after core_rst_n ended", trial));
        end
      join
      confirm_cycle = host.last_command_cycle;
      if (phy_rb_n[3]) fail($sformatf("G4 trial %0d: R/B# high after the read confirmed in core reset", trial));
      while (!phy_rb_n[3] && host.cycle < confirm_cycle + t_r + 1000) @(negedge nand_clk);
      if (!phy_rb_n[3]) begin
        fail($sformatf("G4 trial %0d: die 3 still busy %0d cycles after a read confirmed in core reset", trial, t_r + 1000));
        return;
      end
      note($sformatf("G4 trial %0d: die 3 ready %0d cycles after a read confirmed in core reset", trial, host.cycle - confirm_cycle));
      back_to_data(3);
      read_check(3, 3, row[19:0], 0, 64, $sformatf("G4 trial %0d, read confirmed in core reset", trial), 0, 1);
      if (last_dead != 64) fail($sformatf("G4 trial %0d: read confirmed in core reset gave %0d correct words", trial, last_correct));
      stray_bursts = 0;
      foreach (dram.read_log[k]) begin
        if (dram.read_log[k].address >= page_address(3, row[19:0]) &&
            dram.read_log[k].address < page_address(3, row[19:0]) + 40'(page_bytes)) stray_bursts++;
      end
      if (stray_bursts > 0) fail($sformatf("G4 trial %0d: %0d read bursts for a read confirmed in core reset", trial, stray_bursts));
      apb.write(REG_NAND_FLAGS, 32'h1);
      log_drain();
      row = make_row(3, 252, trial);
      page_read(3, row, 0, CMD_READ_CONFIRM);
      wait_ready(3);
      back_to_data(3);
      read_check(3, 3, row[19:0], 0, 2048, $sformatf("G4 trial %0d, read after the failed one", trial));
    end
  endtask

  // Waits until the DRAM port has seen no new AR or AW for 2 us
  task automatic quiet_requests(output longint ar_seen, output longint aw_seen);
    for (int round = 0; round < 20; round++) begin
      ar_seen = dram.ar_count;
      aw_seen = dram.aw_count;
      #(2us);
      if (dram.ar_count == ar_seen && dram.aw_count == aw_seen) break;
    end
  endtask

  // Resets at minimum length: across crossing transfers (R7) and from random states
  task automatic test_reset_random();
    int seed;
    logic [23:0] row;
    logic [23:0] probe;
    int kind;
    int wait_cycles;
    bit core;
    bit nand_domain;
    bit apb_domain;
    int salt;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fast_timing();
    t_prog = 200;
    page_bytes = 2048;
    configure_nand();

    // nand_rst_n swept across data-in words
    for (int sweep = 0; sweep < 12; sweep++) begin
      row = make_row(sweep % 4, 120, sweep);
      salt = 500 + sweep;
      host.command(sweep % 4, CMD_PROGRAM);
      host.column_address(sweep % 4, 16'h0);
      host.row_address(sweep % 4, row);
      program_data(sweep % 4, 160, salt);
      host.command(sweep % 4, CMD_PROGRAM_CONFIRM);
      target_data_in(40 + sweep / 2);
      #(0.9 * (sweep % 2) * nand_period + 0.5 * sweep);
      nand_reset_with_checks();
      check_partial_program(sweep % 4, row, 0, 160, salt, $sformatf("R7 data-in sweep %0d", sweep));
      reconfigure_after_nand_reset();
    end

    // nand_rst_n and core_rst_n swept across the request transfer of a page read
    for (int sweep = 0; sweep < 12; sweep++) begin
      row = make_row(sweep % 4, 121, sweep);
      page_read(sweep % 4, row, 0, CMD_READ_CONFIRM);
      host.finish();
      repeat (sweep % 6) @(negedge nand_clk);
      #(1.1 * (sweep / 6));
      if (sweep % 2 == 0) begin
        nand_reset_with_checks();
        reconfigure_after_nand_reset();
      end else begin
        pulse_resets(1, 0, 0);
        wait_ready(sweep % 4);
        log_drain();
        apb.write(REG_NAND_FLAGS, 32'h1);
      end
      page_read(sweep % 4, row, 0, CMD_READ_CONFIRM);
      wait_ready(sweep % 4);
      back_to_data(sweep % 4);
      read_check(sweep % 4, sweep % 4, row[19:0], 0, 256, $sformatf("R7 request sweep %0d", sweep));
    end

    // Random traffic, then resets alone and together
    for (int trial = 0; trial < 10; trial++) begin
      kind = trial % 5;
      core = (kind == 0) || (kind == 3) || (kind == 4);
      nand_domain = (kind == 1) || (kind == 3) || (kind == 4);
      apb_domain = (kind == 2) || (kind == 3);
      row = make_row(trial % 4, 122, trial);
      salt = 600 + trial;
      page_read((trial + 1) % 4, make_row((trial + 1) % 4, 123, trial), 0, CMD_READ_CONFIRM);
      host.command(trial % 4, CMD_PROGRAM);
      host.column_address(trial % 4, 16'h0);
      host.row_address(trial % 4, row);
      program_data(trial % 4, 400, salt);
      host.command(trial % 4, CMD_PROGRAM_CONFIRM);
      wait_cycles = $urandom_range(50, 450);
      repeat (wait_cycles) @(negedge nand_clk);
      #($urandom_range(0, 11));
      note($sformatf("trial %0d: resets core %0d nand %0d apb %0d after %0d cycles", trial, core,
                     nand_domain, apb_domain, wait_cycles));
      if (nand_domain) begin
        host.schedule.clear();
        if (core) core_rst_n = 0;
        if (apb_domain) apb_rst_n = 0;
        nand_reset_with_checks();
        core_rst_n = 1;
        apb_rst_n = 1;
        reconfigure_after_nand_reset();
      end else begin
        pulse_resets(core, 0, apb_domain);
        wait_ready(trial % 4);
        wait_ready((trial + 1) % 4);
        log_drain();
        apb.write(REG_NAND_FLAGS, 32'h1);
      end
      if (core) begin
        apb.write(REG_CORE_FLAGS, 32'h7);
      end
      check_partial_program(trial % 4, row, 0, 400, salt, $sformatf("random trial %0d", trial), !core);

      probe = make_row(trial % 4, 124, trial);
      program_page(trial % 4, probe, 0, 128, 700 + trial, CMD_PROGRAM_CONFIRM);
      wait_array_ready(trial % 4);
      if (last_status[STATUS_FAIL]) fail($sformatf("trial %0d: program after the reset failed", trial));
      page_read(trial % 4, probe, 0, CMD_READ_CONFIRM);
      wait_ready(trial % 4);
      back_to_data(trial % 4);
      read_check(trial % 4, trial % 4, probe[19:0], 0, 128, $sformatf("trial %0d read back", trial));
      log_drain();
    end
    compare_dram("random resets");
  endtask

  task automatic target_data_in(input int index);
    longint start;
    start = host.data_in_count;
    while (host.data_in_count < start + index) @(negedge nand_clk);
  endtask

  // nand_rst_n with its port checks: no new AXI request and no written W beat after the assertion
  task automatic nand_reset_with_checks();
    nand_rst_n = 0;
    host.schedule.clear();
    fork
      begin
        #(16 * core_period);
        if (!nand_rst_n) begin
          dram.forbid_requests = 1;
          dram.forbid_write_data = 1;
        end
      end
    join_none
    #(RESET_LENGTH_NS);
    dram.forbid_requests = 0;
    dram.forbid_write_data = 0;
    nand_rst_n = 1;
    if (core_rst_n) begin
      fork
        rb_after_nand_reset();
      join_none
    end
    after_nand_reset();
  endtask

  // R/B# must be high on every chip enable by the eighth rising edge after the release
  task automatic rb_after_nand_reset();
    for (int edges = 0; edges < RB_RELEASE_CYCLES && phy_rb_n != 4'hF; edges++) begin
      @(posedge nand_clk);
      @(negedge nand_clk);
    end
    if (phy_rb_n != 4'hF) fail($sformatf("R/B# %b %0d cycles after nand reset", phy_rb_n, RB_RELEASE_CYCLES));
  endtask

  // The APB side sees the NAND bank leave reset a few apb_clk cycles after R/B# rises
  task automatic reconfigure_after_nand_reset();
    for (int ce = 0; ce < 4; ce++) wait_rb_high(ce, 16);
    #(500ns);
    configure_nand();
    #(2us);
  endtask

  // R5, the erase confirm followed by CE high, and fill reports that outlast the AXI traffic
  // Cache reads on two dies in consecutive bus cycles, each of which must be served.
  // From a closed gate die 0 goes first, with the gate open die 1, which holds
  // the stream plane.
  task automatic moves_on_two_dies(input bit pause, input logic [7:0] second_command, input int block,
                                   input string label);
    logic [23:0] row [2];
    int first;
    longint start_cycle;
    first = pause ? 0 : 1;
    row[0] = make_row(0, block, 0);
    row[1] = make_row(1, block, 0);
    page_read(0, row[0], 0, CMD_READ_CONFIRM);
    wait_ready(0);
    page_read(1, row[1], 0, CMD_READ_CONFIRM);
    wait_ready(1);
    if (pause) begin
      host.finish();
      #(3us);
    end
    host.command(first, CMD_CACHE_READ);
    host.command(1 - first, second_command);
    host.finish();
    start_cycle = host.cycle;
    while (phy_rb_n[1:0] != 2'b11 || host.cycle < start_cycle + T_WB_CYCLES) begin
      @(negedge nand_clk);
      if (host.cycle > start_cycle + 20000) break;
    end
    if (phy_rb_n[1:0] != 2'b11) begin
      fail($sformatf("%s: R/B# %b after the two cache reads", label, phy_rb_n[1:0]));
      return;
    end

    // Both dies return page N, and the one that took 31h holds N+1 for 3Fh
    back_to_data(1);
    read_check(1, 1, row[1][19:0], 0, 64, {label, ": die 1 page N"});
    change_column_enhanced(0, row[0], 0);
    read_check(0, 0, row[0][19:0], 0, 64, {label, ": die 0 page N"});
    for (int die = 0; die < 2; die++) begin
      if (die == first || second_command == CMD_CACHE_READ) begin
        change_column_enhanced(die, row[die], 0);
        host.command(die, CMD_LAST_CACHE_READ);
        wait_ready(die);
        back_to_data(die);
        read_check(die, die, row[die][19:0] + 20'd1, 0, 64, $sformatf("%s: die %0d page N+1", label, die));
      end
    end
  endtask

  // R/B# low time of FFh on CE0 after a pause with CE0 low or every chip enable high
  task automatic reset_after_pause(input int pause, input bit ce_low, output int busy);
    longint confirm_cycle;
    host.finish();
    for (int ce = 0; ce < 4; ce++) wait_rb_high(ce, 4 * t_rst + 2000);
    host.idle(ce_low ? 0 : -1, pause);
    host.command(0, CMD_RESET);
    host.finish();
    confirm_cycle = host.last_command_cycle;
    while (phy_rb_n[0] && host.cycle < confirm_cycle + T_WB_CYCLES) @(negedge nand_clk);
    while (!phy_rb_n[0] && host.cycle < confirm_cycle + 4 * t_rst + 2000) @(negedge nand_clk);
    busy = int'(host.cycle - confirm_cycle);
  endtask

  // The nand_clk gate seen at R/B#. CE0 low holds the gate open for the reference, and T_RST
  // outlasts the abort's trip through the core, so only the gate moves the rise of R/B#.
  task automatic closed_gate_check(input string label);
    int open_busy;
    int closed_busy;
    reset_after_pause(40, 1, open_busy);
    for (int pause = 40; pause <= 42; pause++) begin
      reset_after_pause(pause, 0, closed_busy);
      // sapote-nfe specification, Idle enable: 16 cycles of hold-open, then FFh waits for the gate
      if (closed_busy <= open_busy) begin
        fail($sformatf("%s: FFh after %0d cycles with every chip enable high kept R/B# low %0d cycles, as with the nand_clk gate open (%0d)",
                       label, pause, closed_busy, open_busy));
      end
    end
    note($sformatf("%s: FFh kept R/B# low %0d cycles from a closed gate, %0d with CE low before it", label,
                   closed_busy, open_busy));
    log_drain();
  endtask

  task automatic test_gating();
    logic [23:0] row;
    logic [23:0] queued_row;
    longint ar_before;
    longint aw_before;
    longint confirm_cycle;
    longint low_cycle;
    longint high_cycle;
    longint requests;
    fast_timing();
    t_prog = 100;
    t_bers = 600;
    page_bytes = 2048;
    configure_core();
    configure_nand();
    closed_gate_check("idle channel after reset");

    // R5 with CE low through tADL
    for (int gap = 6; gap <= 20; gap++) begin
      #(1.5us);
      row = make_row(gap % 4, 100, gap);
      host.command(gap % 4, CMD_PROGRAM);
      host.column_address(gap % 4, 16'h0);
      host.row_address(gap % 4, row);
      program_data(gap % 4, 16, 800 + gap, gap);
      host.command(gap % 4, CMD_PROGRAM_CONFIRM);
      expect_program(gap % 4, row, 0, 16, 800 + gap);
      wait_array_ready(gap % 4);
      if (dram.peek_word(word_address(gap % 4, row[19:0], 0, 0)) != packed_pair(800 + gap, 16, 0)) begin
        fail($sformatf("R5: DRAM word 0 wrong with tADL %0d", gap));
      end
    end

    // R5 with CE high in the gap, sweeping the first word across the fall of the enable
    for (int gap = 6; gap <= 40; gap++) begin
      #(1.5us);
      row = make_row(gap % 4, 101, gap);
      host.command(gap % 4, CMD_PROGRAM);
      host.column_address(gap % 4, 16'h0);
      host.row_address(gap % 4, row);
      program_data(gap % 4, 16, 900 + gap, gap, -1);
      host.command(gap % 4, CMD_PROGRAM_CONFIRM);
      expect_program(gap % 4, row, 0, 16, 900 + gap);
      wait_array_ready(gap % 4);
      if (dram.peek_word(word_address(gap % 4, row[19:0], 0, 0)) != packed_pair(900 + gap, 16, 0)) begin
        fail($sformatf("R5: DRAM word 0 wrong with CE high for %0d cycles", gap));
      end
    end
    compare_dram("R5 programs");
    log_drain();

    // Erase confirm, then CE high at once, from a closed gate
    for (int trial = 0; trial < 4; trial++) begin
      #(1.5us + trial * 3.1ns);
      row = make_row(trial, 110, 0);
      host.command(trial, CMD_ERASE);
      host.row_address(trial, row);
      host.command(trial, CMD_ERASE_CONFIRM);
      host.finish();
      confirm_cycle = host.last_command_cycle;
      while (phy_rb_n[trial] && host.cycle < confirm_cycle + 20) @(negedge nand_clk);
      if (phy_rb_n[trial]) fail($sformatf("erase on die %0d: R/B# did not fall", trial));
      low_cycle = host.cycle;
      while (!phy_rb_n[trial] && host.cycle < confirm_cycle + 2 * t_bers + 200) @(negedge nand_clk);
      if (phy_rb_n[trial]) fail($sformatf("erase on die %0d: ready without the acknowledge", trial));
      log_expect(LOG_ERASE, trial, 2 * trial, row, 0, 0, $sformatf("erase on die %0d", trial));
      apb.write(REG_ERASE_ACK, 32'(1 << (2 * trial)));
      while (!phy_rb_n[trial] && host.cycle < confirm_cycle + 2 * t_bers + 2000) @(negedge nand_clk);
      if (!phy_rb_n[trial]) fail($sformatf("erase on die %0d: R/B# still low after the acknowledge", trial));
      high_cycle = host.cycle;
      if (high_cycle - low_cycle < t_bers) fail($sformatf("erase on die %0d: busy for %0d cycles", trial, high_cycle - low_cycle));
    end

    // Fill-ready of all eight planes at once
    // R is held until every window has asked for its whole page and is then
    // answered one beat per plane in turn, so all eight reports are still
    // queued when the AXI side goes quiet. We poll status before any other
    // command, because a command would wake the core again.
    fill_cap = 0;
    apb.write(REG_FILL_CTRL, 32'(fill_cap));
    dram.round_robin = 1;
    for (int trial = 0; trial < 2; trial++) begin
      #(1.5us);
      dram.hold_r = 1;
      requests = dram.ar_count;
      for (int die = 0; die < 4; die++) begin
        page_read(die, make_row(die, 120 + 2 * trial, 5), 0, CMD_MULTI_PLANE_READ);
        wait_ready(die);
        page_read(die, make_row(die, 121 + 2 * trial, 5), 0, CMD_READ_CONFIRM);
      end
      host.finish();
      while (dram.ar_count < requests + 128 && host.cycle < host.last_command_cycle + 4000) @(negedge core_clk);
      if (dram.ar_count != requests + 128) fail($sformatf("eight planes: %0d read bursts", dram.ar_count - requests));
      #(200ns);
      dram.hold_r = 0;
      wait (dram.outstanding_bursts.sum() == 0);
      for (int die = 3; die >= 0; die--) begin
        host.idle(die, T_WB_CYCLES);
        host.status_poll(die, 0, '0, 8'h40, 8'h40, last_status, last_latency, 1000);
        if (!last_status[STATUS_RDY]) fail($sformatf("eight planes, trial %0d: die %0d never ready", trial, die));
      end
      for (int die = 0; die < 4; die++) begin
        row = make_row(die, 121 + 2 * trial, 5);
        queued_row = make_row(die, 120 + 2 * trial, 5);
        change_column_enhanced(die, row, page_bytes - 8);
        read_check(die, die, row[19:0], page_bytes - 8, 4, $sformatf("eight planes, die %0d plane 1", die));
        change_column_enhanced(die, queued_row, page_bytes - 8);
        read_check(die, die, queued_row[19:0], page_bytes - 8, 4, $sformatf("eight planes, die %0d plane 0", die));
      end
    end
    dram.round_robin = 0;

    // Erases on all eight planes cut by a nand reset, then no traffic. The
    // reset leaves every plane timer idle, so both root gates must close,
    // which the gate checks watch.
    quiet_requests(ar_before, aw_before);
    wait (dram.outstanding_bursts.sum() == 0);
    t_bers = 20000;
    configure_nand();
    for (int die = 0; die < 4; die++) begin
      host.command(die, CMD_ERASE);
      host.row_address(die, make_row(die, 130, 0));
      host.command(die, CMD_MULTI_PLANE_ERASE);
      wait_ready(die);
      host.command(die, CMD_ERASE);
      host.row_address(die, make_row(die, 131, 0));
      host.command(die, CMD_ERASE_CONFIRM);
    end
    host.finish();
    #(1us);
    if (phy_rb_n != 4'h0) fail($sformatf("erases on every plane: R/B# %b before the nand reset", phy_rb_n));
    nand_reset_with_checks();
    #(2us);
    reconfigure_after_nand_reset();
    closed_gate_check("erases on every plane cut by a nand reset");

    // Chip-enable pulses without a bus cycle, each from closed gates, on
    // which the gate checks measure the hold-open time. The last trial has
    // two pulses closer than the hold-open time, which count as one.
    for (int trial = 0; trial < 6; trial++) begin
      #(1us);
      host.idle(trial % 4, 1 + trial * trial);
      if (trial == 5) begin
        host.idle(-1, 10);
        host.idle(1, 4);
      end
      host.finish();
    end
    #(1us);

    // Single-cycle commands and reads from a closed nand_clk gate
    closed_gate_reset(1);
    row = make_row(0, 150, 0);
    page_read(0, row, 0, CMD_READ_CONFIRM);
    wait_ready(0);
    back_to_data(0);
    read_check(0, 0, row[19:0], 0, page_bytes / 2, "page read before a pause");
    #(2us);
    read_check(0, 0, row[19:0], page_bytes, 8, "read past the page end after a pause with CE high");
    #(2us);
    host.command(0, CMD_CACHE_READ);
    host.finish();
    confirm_cycle = host.last_command_cycle;
    while (phy_rb_n[0] && host.cycle < confirm_cycle + T_WB_CYCLES) @(negedge nand_clk);
    if (phy_rb_n[0]) fail("31h after a pause with CE high: R/B# did not fall within tWB");
    wait_ready(0);
    back_to_data(0);
    read_check(0, 0, row[19:0], 0, 64, "31h after a pause: page N again");

    // Cache reads on two dies one cycle apart from a closed gate
    moves_on_two_dies(1, CMD_CACHE_READ, 160, "31h then 31h from a closed gate");
    moves_on_two_dies(1, CMD_LAST_CACHE_READ, 162, "31h then 3Fh from a closed gate");

    // 30h after a pause with CE high, then 31h on another die in the next cycle
    row = make_row(1, 164, 0);
    page_read(1, row, 0, CMD_READ_CONFIRM);
    wait_ready(1);
    queued_row = make_row(0, 166, 3);
    host.command(0, CMD_READ);
    host.column_address(0, 16'h0);
    host.row_address(0, queued_row);
    host.finish();
    #(3us);
    host.command(0, CMD_READ_CONFIRM);
    host.command(1, CMD_CACHE_READ);
    wait_ready(0);
    wait_ready(1);
    back_to_data(0);
    read_check(0, 0, queued_row[19:0], 0, 64, "30h from a closed gate, 31h on die 1 next");
    change_column_enhanced(1, row, 0);
    read_check(1, 1, row[19:0], 0, 64, "31h on die 1 right after 30h on die 0");

    // 32h after a pause, then FFh on another die: die 0 stays busy for tDBSY only
    queued_row = make_row(0, 168, 0);
    host.command(0, CMD_READ);
    host.column_address(0, 16'h0);
    host.row_address(0, queued_row);
    host.finish();
    #(3us);
    host.command(0, CMD_MULTI_PLANE_READ);
    host.command(1, CMD_RESET);
    host.finish();
    confirm_cycle = host.last_command_cycle;
    while (phy_rb_n[0] && host.cycle < confirm_cycle + T_WB_CYCLES) @(negedge nand_clk);
    low_cycle = host.cycle;
    while (!phy_rb_n[0] && host.cycle < low_cycle + 2 * t_rst) @(negedge nand_clk);
    if (host.cycle - low_cycle >= t_rst) fail($sformatf("32h then FFh on die 1: die 0 busy for %0d cycles", host.cycle - low_cycle));
    wait_ready(1);
    log_drain();
    page_read(0, make_row(0, 169, 0), 0, CMD_READ_CONFIRM);
    wait_ready(0);
    change_column_enhanced(0, queued_row, 0);
    read_check(0, 0, queued_row[19:0], 0, 64, "32h before FFh on die 1");

    // An underrun after a move from a closed gate logs the moved page
    set_page_bytes(4096);
    configure_nand();
    row = make_row(0, 170, 0);
    page_read(0, row, 0, CMD_READ_CONFIRM);
    wait_ready(0);
    back_to_data(0);
    read_check(0, 0, row[19:0], 0, page_bytes / 2, "page N before two 31h");
    host.command(0, CMD_CACHE_READ);
    wait_ready(0);
    back_to_data(0);
    read_check(0, 0, row[19:0], 0, page_bytes / 2, "page N after the first 31h");
    log_drain();
    host.finish();
    #(3us);
    host.command(0, CMD_CACHE_READ);
    wait_ready(0);
    back_to_data(0);
    host.finish();
    #(2us);
    dram.hold_r = 1;
    read_check(0, 0, row[19:0] + 20'd1, 0, page_bytes / 2, "page N+1 with R held", 0, 1);
    dram.hold_r = 0;
    if (last_dead == 0) fail("second 31h from a closed gate: no underrun with R held");
    log_expect(LOG_UNDERRUN, 0, 0, row + 24'd1, last_first_dead, 0, "underrun after the second 31h from a closed gate");
    wait_fill_idle(0);
    apb.write(REG_NAND_FLAGS, 32'h1);
  endtask

  // FFh after a pause with CE high must keep R/B# low for T_RST
  task automatic closed_gate_reset(input int ce);
    longint confirm_cycle;
    longint low_cycle;
    #(2us);
    host.command(ce, CMD_RESET);
    host.finish();
    confirm_cycle = host.last_command_cycle;
    while (phy_rb_n[ce] && host.cycle < confirm_cycle + T_WB_CYCLES) @(negedge nand_clk);
    if (phy_rb_n[ce]) begin
      fail("FFh after a pause with CE high: R/B# did not fall within tWB");
    end else begin
      low_cycle = host.cycle;
      while (!phy_rb_n[ce] && host.cycle < low_cycle + 2 * t_rst + 100) @(negedge nand_clk);
      if (host.cycle - low_cycle < t_rst) fail($sformatf("FFh after a pause with CE high: busy for %0d cycles", host.cycle - low_cycle));
    end
    log_drain();
  endtask

  // Last edges of the clocks, which place a scan_en pulse that no controller samples
  realtime core_rise_ns = 0;
  realtime nand_rise_ns = 0;
  realtime scan_fall_ns = 0;

  always @(posedge core_clk) core_rise_ns = $realtime;
  always @(posedge nand_clk) nand_rise_ns = $realtime;
  always @(negedge scan_clk) scan_fall_ns = $realtime;

  // scan_en high for 0.5 ns while scan_clk is low and both fast clocks are high, so that
  // neither synchroniser of scan_en has an edge in it
  task automatic unsampled_scan_pulse();
    realtime window_end;
    forever begin
      @(posedge core_clk or posedge nand_clk);
      #0.2;
      window_end = core_rise_ns + core_period / 2.0;
      if (nand_rise_ns + nand_period / 2.0 < window_end) window_end = nand_rise_ns + nand_period / 2.0;
      if (scan_fall_ns + scan_period / 2.0 < window_end) window_end = scan_fall_ns + scan_period / 2.0;
      if (core_clk && nand_clk && !scan_clk && window_end - $realtime >= 2.0) break;
    end
    scan_en = 1;
    #0.5;
    scan_en = 0;
  endtask

  // ID, features, FFh, erase, log, registers
  task automatic test_misc();
    logic [23:0] row;
    logic [23:0] pair_row [2];
    logic [31:0] value;
    logic [63:0] entry;
    bit valid;
    logic [7:0] expected_id [6];
    logic [7:0] signature [5];
    int first_sequence;
    longint start_cycle;
    longint confirm_cycle;
    logic [23:0] next_row;

    // Reset values
    apb.read_check(REG_VERSION, VERSION_VALUE);
    apb.read_check(REG_IMAGE_BASE_LO, 32'h0);
    apb.read_check(REG_IMAGE_BASE_HI, 32'h0);
    apb.read_check(REG_PAGE_STRIDE, 32'd18592);
    apb.read_check(REG_ROWS_PER_DIE, 32'h0010_0000, 32'h001F_FFFF);
    apb.read_check(REG_INJ_CTRL, 32'h0);
    apb.read_check(REG_INJ_SEED_LO, 32'h0);
    apb.read_check(REG_INJ_SEED_HI, 32'h0);
    apb.read_check(REG_FILL_CTRL, 32'd64);
    apb.read_check(REG_CORE_FLAGS, 32'h0);
    apb.read_check(REG_RATE_BASE + 12'h07C, 32'h0);
    apb.read_check(REG_T_R, 32'd2083);
    apb.read_check(REG_T_PROG, 32'd16667);
    apb.read_check(REG_T_BERS, 32'd250000);
    apb.read_check(REG_T_RCBSY, 32'd250);
    apb.read_check(REG_T_CBSY, 32'd250);
    apb.read_check(REG_T_DBSY, 32'd42);
    apb.read_check(REG_T_RST, 32'd417);
    apb.read_check(REG_T_FEAT, 32'd83);
    apb.read_check(REG_PAGE_BYTES, 32'd18592);
    apb.read_check(REG_ID_LO, 32'h0);
    apb.read_check(REG_ID_HI, 32'h0);
    apb.read_check(REG_NAND_CTRL, 32'h1);
    apb.read_check(REG_NAND_FLAGS, 32'h0);
    apb.read_check(REG_LOG_STATUS, 32'h0);
    apb.read_check(REG_LOG_DATA_LO, 32'h0);
    apb.read_check(REG_ERASE_ACK, 32'h0);
    apb.read_check(REG_IRQ_ENABLE, 32'h0);
    apb.read_check(REG_IRQ_STATUS, 32'h0);

    // Field widths
    apb.write(REG_IMAGE_BASE_LO, 32'hFFFF_FFFF);
    apb.read_check(REG_IMAGE_BASE_LO, 32'hFFFF_FFF8);
    apb.write(REG_PAGE_STRIDE, 32'hFFFF_FFFF);
    apb.read_check(REG_PAGE_STRIDE, 32'h00FF_FFF8);
    apb.write(REG_PAGE_BYTES, 32'hFFFF_FFFF);
    apb.read_check(REG_PAGE_BYTES, 32'h0000_FFF8);
    apb.write(REG_T_R, 32'hFFFF_FFFF);
    apb.read_check(REG_T_R, 32'h00FF_FFFF);
    apb.write(REG_RATE_BASE + 12'h044, 32'hFFFF_FFFF);
    apb.read_check(REG_RATE_BASE + 12'h044, 32'h03FF_FFFF);
    apb.write(REG_RATE_BASE + 12'h044, 32'h0);

    // Rate table, each entry its own value
    for (int k = 0; k < 32; k++) apb.write(REG_RATE_BASE + 12'(4 * k), 32'h0155_0000 + 32'(k * 32'h1111));
    for (int k = 0; k < 32; k++) apb.read_check(REG_RATE_BASE + 12'(4 * k), 32'h0155_0000 + 32'(k * 32'h1111));
    for (int k = 0; k < 32; k++) apb.write(REG_RATE_BASE + 12'(4 * k), 32'h0);

    // Unmapped addresses
    apb.expect_error(0, 12'h024);
    apb.expect_error(0, 12'h180);
    apb.expect_error(1, 12'h3FC);
    apb.expect_error(0, 12'h444);
    apb.expect_error(0, 12'h80C);
    apb.expect_error(1, 12'hFFC);

    fast_timing();
    t_bers = 500;
    page_bytes = 2048;
    id_bytes = 40'h72_9384_D798;
    configure_core();
    configure_nand();

    // Read ID and ONFI signature
    expected_id = '{8'h98, 8'hD7, 8'h84, 8'h93, 8'h72, 8'h00};
    signature = '{8'h4F, 8'h4E, 8'h46, 8'h49, 8'h00};
    for (int ce = 0; ce < 4; ce += 2) begin
      host.command(ce, CMD_READ_ID);
      host.address(ce, 8'h00);
      host.idle(ce, T_WHR_CYCLES);
      host.reads(ce, 6);
      host.finish();
      host.take_answers(6, answers);
      foreach (answers[k]) begin
        if (answers[k].data != {8'h00, expected_id[k]}) fail($sformatf("ID byte %0d on CE %0d reads %h", k, ce, answers[k].data));
      end
      host.command(ce, CMD_READ_ID);
      host.address(ce, 8'h20);
      host.idle(ce, T_WHR_CYCLES);
      host.reads(ce, 5);
      host.finish();
      host.take_answers(5, answers);
      foreach (answers[k]) begin
        if (answers[k].data != {8'h00, signature[k]}) fail($sformatf("signature byte %0d on CE %0d reads %h", k, ce, answers[k].data));
      end
    end

    // Set and get features
    set_feature(0, FEATURE_READ_RETRY, 8'h05);
    get_feature(0, FEATURE_READ_RETRY, 8'h05);
    set_feature(0, 8'h01, 8'h03);
    get_feature(0, 8'h01, 8'h00);
    get_feature(0, FEATURE_READ_RETRY, 8'h05);
    get_feature(1, FEATURE_READ_RETRY, 8'h00);

    // Set features while the die is busy is ignored
    row = make_row(0, 129, 0);
    page_read(0, row, 0, CMD_READ_CONFIRM);
    host.idle(0, T_WB_CYCLES);
    host.command(0, CMD_SET_FEATURES);
    host.address(0, FEATURE_READ_RETRY);
    host.idle(0, T_ADL_CYCLES - 1);
    host.data_word(0, 16'h0003);
    host.data_word(0, 16'h0);
    host.data_word(0, 16'h0);
    host.data_word(0, 16'h0);
    wait_ready(0);
    get_feature(0, FEATURE_READ_RETRY, 8'h05);

    // FFh during tR clears the retry offset
    row = make_row(0, 130, 0);
    page_read(0, row, 0, CMD_READ_CONFIRM);
    host.idle(0, 20);
    host.command(0, CMD_RESET);
    wait_ready(0);
    if (last_status != 8'hE0) fail($sformatf("status %h after FFh during tR", last_status));
    log_expect(LOG_RESET, 0, 0, 24'h0, 0, 0, "FFh during tR");
    get_feature(0, FEATURE_READ_RETRY, 8'h00);
    page_read(0, row, 0, CMD_READ_CONFIRM);
    wait_ready(0);
    back_to_data(0);
    read_check(0, 0, row[19:0], 0, 300, "read after FFh during tR");

    // FFh during data-out
    host.command(0, CMD_RESET);
    wait_ready(0);
    row = make_row(0, 130, 1);
    page_read(0, row, 0, CMD_READ_CONFIRM);
    wait_ready(0);
    back_to_data(0);
    read_check(0, 0, row[19:0], 0, 1024, "read after FFh during data-out");

    // FFh during data-in and during tPROG
    row = make_row(1, 131, 0);
    host.command(1, CMD_PROGRAM);
    host.column_address(1, 16'h0);
    host.row_address(1, row);
    program_data(1, 600, 1000);
    host.command(1, CMD_RESET);
    wait_ready(1);
    if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("status %h after FFh during data-in", last_status));
    check_partial_program(1, row, 0, 600, 1000, "program cut by FFh during data-in");
    row = make_row(1, 131, 1);
    program_page(1, row, 0, 600, 1001, CMD_PROGRAM_CONFIRM, 0);
    host.idle(1, 30);
    host.command(1, CMD_RESET);
    wait_array_ready(1);
    if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("status %h after FFh during tPROG", last_status));
    check_partial_program(1, row, 0, 600, 1001, "program cut by FFh during tPROG");

    // FFh swept from the cycle after a program confirm
    for (int gap = 0; gap < 12; gap++) begin
      row = make_row(1, 133, gap);
      program_page(1, row, 0, 600, 1010 + gap, CMD_PROGRAM_CONFIRM, 0);
      host.idle(1, gap);
      host.command(1, CMD_RESET);
      wait_array_ready(1);
      if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("status %h after FFh %0d cycles after the confirm", last_status, gap));
      check_partial_program(1, row, 0, 600, 1010 + gap, $sformatf("program cut by FFh %0d cycles after the confirm", gap));
    end
    log_drain();
    row = make_row(1, 131, 2);
    program_page(1, row, 0, 600, 1002, CMD_PROGRAM_CONFIRM);
    wait_array_ready(1);
    if (last_status[STATUS_FAIL]) fail("program after FFh failed");
    compare_dram("program after FFh");
    log_expect(LOG_PROGRAM, 1, 2, row, 0, 0, "program after FFh");

    // An acknowledge with no erase pending is ignored
    apb.write(REG_ERASE_ACK, 32'h01);
    row = make_row(0, 136, 0);
    host.command(0, CMD_ERASE);
    host.row_address(0, row);
    host.command(0, CMD_ERASE_CONFIRM);
    host.finish();
    log_expect(LOG_ERASE, 0, 0, row, 0, 0, "erase after a stray acknowledge");
    #(2 * t_bers * nand_period);
    if (phy_rb_n[0]) fail("an acknowledge written before the erase was kept");
    apb.write(REG_ERASE_ACK, 32'h01);
    wait_rb_high(0, 400);

    // Erase with the acknowledge before tBERS has elapsed
    row = make_row(2, 132, 0);
    host.command(2, CMD_ERASE);
    host.row_address(2, row);
    host.command(2, CMD_ERASE_CONFIRM);
    host.idle(-1, 20);
    host.finish();
    log_expect(LOG_ERASE, 2, 4, row, 0, 0, "erase entry at the confirm");
    apb.write(REG_ERASE_ACK, 32'h10);
    host.idle(2, T_WB_CYCLES);
    poll(2, 8'h00, 8'h00);
    if (last_status[STATUS_RDY]) fail("erase ready before tBERS");
    poll(2, 8'h40, 8'h40);

    // Multi-plane erase, each plane acknowledged on its own
    pair_row[0] = make_row(3, 134, 0);
    pair_row[1] = make_row(3, 135, 0);
    host.command(3, CMD_ERASE);
    host.row_address(3, pair_row[0]);
    host.command(3, CMD_MULTI_PLANE_ERASE);
    host.idle(3, T_WB_CYCLES);
    poll(3, 8'h40, 8'h40);
    host.command(3, CMD_ERASE);
    host.row_address(3, pair_row[1]);
    host.command(3, CMD_ERASE_CONFIRM);
    host.finish();
    for (int k = 0; k < 2; k++) begin
      log_pop(entry, valid);
      if (!valid || entry[63:60] != LOG_ERASE || entry[59:56] != 3 || entry[23:8] != 0 ||
          entry[47:24] != pair_row[entry[52]] || entry[55:52] != 6 + entry[52] || entry[7:0] != 8'(log_sequence)) begin
        fail($sformatf("multi-plane erase: log entry %h", entry));
      end
      log_sequence++;
    end
    #(2 * t_bers * nand_period);
    if (phy_rb_n[3]) fail("multi-plane erase ready without the acknowledges");
    apb.write(REG_ERASE_ACK, 32'h40);
    #(1us);
    if (phy_rb_n[3]) fail("multi-plane erase ready with one plane acknowledged");
    apb.write(REG_ERASE_ACK, 32'h80);
    wait_rb_high(3, 400);

    // G2: erases cut by FFh, then the plane's next erase. The cut comes during tBERS after an
    // early acknowledge, after tBERS with the acknowledge still owed, and during tBERS with none.
    // A stray acknowledge of the cut erase is ignored while no erase is pending (variant 1). One
    // written after the next erase's entry has been popped counts for that erase (variant 2),
    // which then ends with tBERS.
    for (int variant = 0; variant < 3; variant++) begin
      row = make_row(1, 230 + 4 * variant, 0);
      next_row = make_row(1, 232 + 4 * variant, 0);
      host.command(1, CMD_ERASE);
      host.row_address(1, row);
      host.command(1, CMD_ERASE_CONFIRM);
      host.finish();
      confirm_cycle = host.last_command_cycle;
      log_expect(LOG_ERASE, 1, 2, row, 0, 0, $sformatf("G2 variant %0d, erase before the cut", variant));
      if (variant == 0) apb.write(REG_ERASE_ACK, 32'h04);
      if (variant == 1) begin
        while (!phy_rb_n[1] && host.cycle < confirm_cycle + 2 * t_bers) @(negedge nand_clk);
      end
      if (phy_rb_n[1]) fail($sformatf("G2 variant %0d: die 1 ready before the FFh", variant));
      if (variant != 1 && host.cycle >= confirm_cycle + t_bers) fail($sformatf("G2 variant %0d: FFh only after tBERS", variant));
      host.command(1, CMD_RESET);
      wait_ready(1);
      if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("G2 variant %0d: status %h after FFh", variant, last_status));
      log_expect(LOG_ERASE, 1, 2, row, 0, 1, $sformatf("G2 variant %0d, second entry of the cut erase", variant));
      if (variant == 1) apb.write(REG_ERASE_ACK, 32'h04);

      host.command(1, CMD_ERASE);
      host.row_address(1, next_row);
      host.command(1, CMD_ERASE_CONFIRM);
      host.finish();
      confirm_cycle = host.last_command_cycle;
      log_expect(LOG_ERASE, 1, 2, next_row, 0, 0, $sformatf("G2 variant %0d, next erase", variant));
      if (variant == 2) begin
        apb.write(REG_ERASE_ACK, 32'h04);
        while (!phy_rb_n[1] && host.cycle < confirm_cycle + t_bers + 400) @(negedge nand_clk);
        if (!phy_rb_n[1]) fail("G2 variant 2: next erase not ready after tBERS with the stray acknowledge");
        if (host.cycle - confirm_cycle < t_bers) fail($sformatf("G2 variant 2: next erase ready after %0d cycles", host.cycle - confirm_cycle));
        note($sformatf("G2 variant 2: next erase ready %0d cycles after its D0h, taking the stray acknowledge", host.cycle - confirm_cycle));
      end else begin
        while (!phy_rb_n[1] && host.cycle < confirm_cycle + 2 * t_bers) @(negedge nand_clk);
        if (phy_rb_n[1]) fail($sformatf("G2 variant %0d: next erase ready %0d cycles after its D0h, without its own acknowledge", variant, host.cycle - confirm_cycle));
        apb.write(REG_ERASE_ACK, 32'h04);
        wait_rb_high(1, 400);
        note($sformatf("G2 variant %0d: next erase busy until its own acknowledge, %0d cycles after its D0h", variant, host.cycle - confirm_cycle));
      end
      wait_array_ready(1);
      if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("G2 variant %0d: status %h after the next erase", variant, last_status));
    end
    log_drain();

    // Log overflow and its interrupt
    apb.write(REG_IRQ_ENABLE, 32'h8);
    t_prog = 20;
    configure_nand();
    first_sequence = log_sequence;
    for (int k = 0; k < 18; k++) begin
      program_page(k % 4, make_row(k % 4, 140, k), 0, 2, 1100 + k, CMD_PROGRAM_CONFIRM);
      wait_array_ready(k % 4);
    end
    apb.read(REG_LOG_STATUS, value);
    if (value[4:0] != 16 || !value[8]) fail($sformatf("LOG_STATUS %h after 18 entries", value));
    if (!apb_irq) fail("apb_irq low with log entries pending");
    apb.write(REG_LOG_STATUS, 32'h100);
    apb.read(REG_LOG_STATUS, value);
    if (value[8]) fail("log overflow not cleared");
    for (int k = 0; k < 16; k++) begin
      log_pop(entry, valid);
      if (!valid || entry[63:60] != LOG_PROGRAM || entry[7:0] != 8'(first_sequence + k)) begin
        fail($sformatf("log entry %0d after overflow: %h", k, entry));
      end
    end
    apb.read_check(REG_LOG_STATUS, 32'h0, 32'h1F);
    apb.read_check(REG_LOG_DATA_LO, 32'h0);
    #(500ns);
    if (apb_irq) fail("apb_irq high with the log empty");
    apb.write(REG_IRQ_ENABLE, 32'h0);
    compare_dram("log programs");

    // WP_n low: status bit 7 clear, program fails and writes nothing
    wp_n = 0;
    configure_nand();
    row = make_row(0, 141, 0);
    program_page(0, row, 0, 64, 1200, CMD_PROGRAM_CONFIRM, 0);
    wait_array_ready(0);
    if (!last_status[STATUS_FAIL]) fail("program with WP_n low did not fail");
    wp_n = 1;
    configure_nand();
    compare_dram("program with WP_n low");

    // A LUN without a die ignores the command
    row = make_row(4, 142, 0);
    page_read(0, row, 0, CMD_READ_CONFIRM);
    host.idle(0, T_WB_CYCLES);
    poll(0, 8'h00, 8'h00);
    if (!last_status[STATUS_RDY]) fail("read of LUN 1 made die 0 busy");

    // Every timer register at 0, which acts as 1
    t_r = 0;
    t_prog = 0;
    t_bers = 0;
    t_rcbsy = 0;
    t_cbsy = 0;
    t_dbsy = 0;
    t_rst = 0;
    t_feat = 0;
    configure_nand();
    start_cycle = host.cycle;
    page_read(1, make_row(1, 143, 0), 0, CMD_MULTI_PLANE_READ);
    wait_ready(1);
    page_read(1, make_row(1, 144, 0), 0, CMD_READ_CONFIRM);
    wait_ready(1);
    host.command(1, CMD_CACHE_READ);
    wait_ready(1);
    host.command(1, CMD_LAST_CACHE_READ);
    wait_array_ready(1);
    set_feature(1, 8'h01, 8'h00);
    host.command(1, CMD_RESET);
    wait_array_ready(1);
    program_page(1, make_row(1, 145, 0), 0, 64, 1300, CMD_CACHE_PROGRAM);
    wait_ready(1);
    program_page(1, make_row(1, 145, 1), 0, 64, 1301, CMD_PROGRAM_CONFIRM);
    wait_array_ready(1);
    log_drain();
    row = make_row(1, 146, 0);
    host.command(1, CMD_ERASE);
    host.row_address(1, row);
    host.command(1, CMD_ERASE_CONFIRM);
    host.finish();
    log_expect(LOG_ERASE, 1, 2, row, 0, 0, "erase with zero times");
    apb.write(REG_ERASE_ACK, 32'(1 << plane_of_row(1, row)));
    wait_array_ready(1);
    if (host.cycle - start_cycle > 8000) fail($sformatf("operations with zero times took %0d cycles", host.cycle - start_cycle));
    note($sformatf("operations with zero times took %0d cycles", host.cycle - start_cycle));
    compare_dram("programs with zero times");
    log_drain();

    // Capture mode without a fall of scan_en passes no clock pulse, and neither does a shift with
    // scan_clk low that is too short for the controllers to sample, so a bank access must wait
    for (int bank = 0; bank < 2; bank++) begin
      logic [31:0] expected;
      apb.read((bank == 0) ? REG_PAGE_STRIDE : REG_T_R, expected);
      // Switch the APB clock only while both clocks are low, which keeps it free of glitches
      do @(negedge apb_clk or negedge scan_clk); while (apb_clk || scan_clk);
      test_mode = 1;
      apb.limit_check = 0;
      apb.request_write = 0;
      apb.request_address = (bank == 0) ? REG_PAGE_STRIDE : REG_T_R;
      apb.request_pending = 1;
      repeat (40) @(posedge scan_clk);
      if (!apb.request_pending) fail($sformatf("%s bank access ended in capture mode with scan_en low", (bank == 0) ? "core" : "NAND"));
      for (int pulse = 0; pulse < 8; pulse++) begin
        unsampled_scan_pulse();
        repeat (4) @(posedge scan_clk);
      end
      // sapote-nfe specification, Clock controllers: in shift both muxes pass scan_clk, which is low here
      if (!apb.request_pending) begin
        fail($sformatf("%s bank access ended in capture mode after scan_en pulses with scan_clk low that no controller sampled",
                       (bank == 0) ? "core" : "NAND"));
      end
      do @(negedge apb_clk or negedge scan_clk); while (apb_clk || scan_clk);
      test_mode = 0;
      wait (!apb.request_pending);
      apb.limit_check = 1;
      if (apb.response_error || apb.response_data != expected) begin
        fail($sformatf("%s bank read after capture mode gave %h, error %0b, expected %h", (bank == 0) ? "core" : "NAND",
                       apb.response_data, apb.response_error, expected));
      end
    end
  endtask

  task automatic set_feature(input int ce, input logic [7:0] feature, input logic [7:0] parameter_byte);
    longint low_cycle;
    host.command(ce, CMD_SET_FEATURES);
    host.address(ce, feature);
    host.idle(ce, T_ADL_CYCLES - 1);
    host.data_word(ce, {8'h00, parameter_byte});
    host.data_word(ce, 16'h0);
    host.data_word(ce, 16'h0);
    host.data_word(ce, 16'h0);
    host.finish();
    for (int waited = 0; waited < T_WB_CYCLES && phy_rb_n[ce]; waited++) @(negedge nand_clk);
    if (phy_rb_n[ce]) fail("R/B# did not fall after set features");
    low_cycle = host.cycle;
    wait_rb_high(ce, 2 * t_feat + 100);
    if (host.cycle - low_cycle < t_feat) fail($sformatf("set features on CE %0d: busy for %0d cycles", ce, host.cycle - low_cycle));
    if (feature == FEATURE_READ_RETRY) retry_offset[ce] = parameter_byte[2:0];
  endtask

  task automatic get_feature(input int ce, input logic [7:0] feature, input logic [7:0] expected);
    host.command(ce, CMD_GET_FEATURES);
    host.address(ce, feature);
    host.finish();
    for (int waited = 0; waited < T_WB_CYCLES && phy_rb_n[ce]; waited++) @(negedge nand_clk);
    wait_rb_high(ce, 2 * t_feat + 100);
    host.idle(ce, 2);
    host.reads(ce, 4);
    host.finish();
    host.take_answers(4, answers);
    foreach (answers[k]) begin
      if (answers[k].data != ((k == 0) ? {8'h00, expected} : 16'h0)) begin
        fail($sformatf("get features %h on CE %0d: byte %0d reads %h", feature, ce, k, answers[k].data));
      end
    end
  endtask

  // Review case: fills for other dies must not starve the stream plane
  task automatic test_starvation();
    logic [23:0] row [2];
    logic [23:0] other [3][2];
    logic [31:0] value;
    int words;
    fast_timing();
    page_bytes = 18592;
    configure_core();
    configure_nand();
    words = page_bytes / 2;
    dram.read_latency = $rtoi($ceil(6000.0 / core_period));

    row[0] = make_row(0, 150, 0);
    row[1] = make_row(0, 151, 0);
    page_read(0, row[0], 0, CMD_MULTI_PLANE_READ);
    wait_ready(0);
    page_read(0, row[1], 0, CMD_READ_CONFIRM);
    wait_ready(0);
    host.command(0, CMD_CACHE_READ);
    wait_ready(0);
    change_column_enhanced(0, row[0], 0);
    read_check(0, 0, row[0][19:0], 0, 1000, "die 0 plane 0 head");
    #(20us);

    for (int die = 1; die < 4; die++) begin
      other[die - 1][0] = make_row(die, 152, 0);
      other[die - 1][1] = make_row(die, 153, 0);
      page_read(die, other[die - 1][0], 0, CMD_MULTI_PLANE_READ);
      host.idle(die, T_WB_CYCLES);
      poll(die, 8'h40, 8'h40);
      page_read(die, other[die - 1][1], 0, CMD_READ_CONFIRM);
    end

    change_column_enhanced(0, row[0], 2000);
    read_check(0, 0, row[0][19:0], 2000, words - 1000, "die 0 plane 0 resumed", 0, 0, 1);
    change_column_enhanced(0, row[1], 0);
    read_check(0, 0, row[1][19:0], 0, words, "die 0 plane 1", 0, 0, 1);
    apb.read(REG_NAND_FLAGS, value);
    if (value[NAND_FLAG_UNDERRUN]) fail("underrun flag set");
    note($sformatf("die 0 data-out: %0d words per kilocycle", (1000 * figure_correct_words) / figure_cycles));

    dram.read_latency = $rtoi($ceil(200.0 / core_period));
    for (int die = 1; die < 4; die++) begin
      wait_ready(die);
      change_column_enhanced(die, other[die - 1][1], 0);
      read_check(die, die, other[die - 1][1][19:0], 0, 512, $sformatf("die %0d plane 1", die));
    end
  endtask

  // Known contents in a row, as an earlier program would have left them
  task automatic preload_row(input int die, input logic [19:0] page_row, input int salt);
    logic [39:0] address;
    for (int w = 0; w < page_bytes / 4; w++) begin
      address = page_address(die, page_row) + 40'(4 * w);
      dram.poke_word(address, packed_pair(salt, page_bytes / 2, w));
      dram.expect_word(address, packed_pair(salt, page_bytes / 2, w));
    end
  endtask

  task automatic check_row(input int die, input logic [23:0] row, input string label);
    logic [39:0] address;
    int mismatches;
    mismatches = 0;
    for (int w = 0; w < page_bytes / 4; w++) begin
      address = page_address(die, row[19:0]) + 40'(4 * w);
      if (dram.peek_word(address) != dram.expected_word(address)) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("%s: word %0d of row %h holds %h, expected %h", label, w, row,
                         dram.peek_word(address), dram.expected_word(address)));
        end
      end
    end
    if (mismatches > 4) fail($sformatf("%s: %0d of %0d words of row %h wrong", label, mismatches, page_bytes / 4, row));
  endtask

  // A program is complete only with every write to its row answered
  task automatic check_row_done(input int die, input logic [23:0] row, input string label);
    int open_bursts;
    check_row(die, row, label);
    open_bursts = dram.unanswered_in(page_address(die, row[19:0]), page_address(die, row[19:0]) + 40'(page_bytes));
    if (open_bursts > 0) fail($sformatf("%s: ready with %0d write bursts to the row still unanswered", label, open_bursts));
  endtask

  task automatic read_back(input int ce, input int die, input logic [23:0] row, input string label);
    page_read(ce, row, 0, CMD_READ_CONFIRM);
    wait_ready(ce);
    back_to_data(ce);
    read_check(ce, die, row[19:0], 0, page_bytes / 2, label);
  endtask

  // Cycle in which R/B# rises again after the operation just put on the bus
  task automatic rb_rise(input int ce, input int limit_cycles, output longint rise_cycle);
    host.idle(ce, T_WB_CYCLES);
    host.finish();
    if (phy_rb_n[ce]) fail($sformatf("R/B# %0d did not fall within tWB", ce));
    wait_rb_high(ce, limit_cycles);
    rise_cycle = host.cycle;
  endtask

  function automatic realtime last_write_ns(input int die, input logic [23:0] row);
    realtime latest;
    logic [39:0] low;
    low = page_address(die, row[19:0]);
    latest = 0;
    foreach (dram.write_log[k]) begin
      if (dram.write_log[k].address >= low && dram.write_log[k].address < low + 40'(page_bytes) &&
          dram.write_log[k].time_ns > latest) latest = dram.write_log[k].time_ns;
    end
    return latest;
  endfunction

  // One program of several segments, 80h for the first and 85h for each further one
  task automatic program_segments(input int ce, input logic [23:0] row, input int columns [$], input int counts [$],
                                  input int salt);
    host.command(ce, CMD_PROGRAM);
    host.column_address(ce, 16'(columns[0]));
    host.row_address(ce, row);
    program_data(ce, counts[0], salt);
    for (int k = 1; k < columns.size(); k++) begin
      host.command(ce, CMD_CHANGE_WRITE_COLUMN);
      host.column_address(ce, 16'(columns[k]));
      program_data(ce, counts[k], salt + k);
    end
    host.command(ce, CMD_PROGRAM_CONFIRM);
  endtask

  // Program data staged until the confirm, and a die busy from the cycle after its command
  task automatic test_staging();
    logic [23:0] row;
    logic [23:0] other_row;
    logic [23:0] pages [3];
    int columns [$];
    int counts [$];
    longint confirm_cycle [3];
    longint ready_cycle;
    realtime confirm_ns [3];
    longint ar_seen;
    longint aw_seen;
    int salt;
    int gap;
    int staged;
    int held;
    logic [7:0] second;
    fast_timing();
    page_bytes = 18592;
    configure_core();
    configure_nand();

    // Full page cut by FFh after 14 KiB of data-in, then the same row programmed in full
    row = make_row(0, 200, 0);
    preload_row(0, row[19:0], 3000);
    host.command(0, CMD_PROGRAM);
    host.column_address(0, 16'h0);
    host.row_address(0, row);
    program_data(0, 7168, 3001);
    host.command(0, CMD_RESET);
    wait_ready(0);
    if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("status %h after FFh in data-in", last_status));
    quiet_requests(ar_seen, aw_seen);
    check_row(0, row, "program cut by FFh after 14 KiB");
    staged = 0;
    for (int page = 0; page < 2; page++) begin
      held = 0;
      for (int w = 0; w < 3000; w++) begin
        if (dram.peek_word(dram.staging_address(0, page) + 40'(4 * w)) == packed_pair(3001, 7168, w)) held++;
      end
      if (held > staged) staged = held;
    end
    if (staged < 3000) fail($sformatf("program cut by FFh after 14 KiB: %0d of its first 3000 words in a staging page of plane 0", staged));
    log_drain();
    program_page(0, row, 0, page_bytes / 2, 3002, CMD_PROGRAM_CONFIRM);
    wait_array_ready(0);
    if (last_status[STATUS_FAIL]) fail($sformatf("status %h after the full program that followed FFh", last_status));
    check_row_done(0, row, "full program after FFh");
    log_expect(LOG_PROGRAM, 0, 0, row, 0, 0, "full program after FFh");
    read_back(0, 0, row, "full program after FFh");

    // A new 80h cuts the program before it, on the same row and on another row of the plane
    set_page_bytes(4096);
    row = make_row(1, 200, 1);
    other_row = make_row(1, 200, 2);
    preload_row(1, row[19:0], 3010);
    preload_row(1, other_row[19:0], 3011);
    host.command(1, CMD_PROGRAM);
    host.column_address(1, 16'h0);
    host.row_address(1, row);
    program_data(1, 1500, 3012);
    program_page(1, row, 0, 200, 3013, CMD_PROGRAM_CONFIRM);
    wait_array_ready(1);
    if (last_status[STATUS_FAIL]) fail($sformatf("status %h after a program that cut another", last_status));
    check_row_done(1, row, "program that cut another on its row");
    host.command(1, CMD_PROGRAM);
    host.column_address(1, 16'h0);
    host.row_address(1, other_row);
    program_data(1, 1000, 3014);
    program_page(1, row, 8, 100, 3015, CMD_PROGRAM_CONFIRM);
    wait_array_ready(1);
    if (last_status[STATUS_FAIL]) fail($sformatf("status %h after a program that cut one on another row", last_status));
    check_row_done(1, row, "program that cut one on another row");
    check_row(1, other_row, "row of the program cut by 80h");
    log_drain();
    read_back(1, 1, row, "program that cut another");

    // Each reset alone in mid data-in. A core or NAND reset cuts the program, an APB reset does not.
    set_page_bytes(2048);
    for (int domain = 0; domain < 3; domain++) begin
      row = make_row(2, 202, domain);
      salt = 3100 + 10 * domain;
      preload_row(2, row[19:0], salt);
      host.command(2, CMD_PROGRAM);
      host.column_address(2, 16'h0);
      host.row_address(2, row);
      program_data(2, page_bytes / 2, salt + 1);
      host.command(2, CMD_PROGRAM_CONFIRM);
      target_data_in(500);
      case (domain)
        0: begin
          pulse_resets(1, 0, 0);
          wait_array_ready(2);
          if (!last_status[STATUS_FAIL]) fail($sformatf("program cut by core_rst_n: status %h without FAIL", last_status));
        end
        1: begin
          nand_reset_with_checks();
          reconfigure_after_nand_reset();
          wait_array_ready(2);
          if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("program cut by nand_rst_n: status %h", last_status));
        end
        default: begin
          expect_program(2, row, 0, page_bytes / 2, salt + 1);
          pulse_resets(0, 0, 1);
          wait_array_ready(2);
          if (last_status[STATUS_FAIL]) fail($sformatf("program across apb_rst_n: status %h", last_status));
        end
      endcase
      quiet_requests(ar_seen, aw_seen);
      check_row(2, row, $sformatf("program in data-in during reset %0d", domain));
      log_drain();
      apb.write(REG_CORE_FLAGS, 32'h7);
      program_page(2, row, 0, page_bytes / 2, salt + 2, CMD_PROGRAM_CONFIRM);
      wait_array_ready(2);
      if (last_status[STATUS_FAIL]) fail($sformatf("program after reset %0d: status %h", domain, last_status));
      check_row_done(2, row, $sformatf("program after reset %0d", domain));
      log_drain();
      read_back(2, 2, row, $sformatf("program after reset %0d", domain));
    end

    // Three cache programs on one plane, first with a tPROG far shorter than the copy and B
    // responses 5 us late, then with the default tPROG. Ready is timed from the R/B# pin, which
    // needs no polling.
    for (int variant = 0; variant < 2; variant++) begin
      t_prog = (variant == 0) ? 100 : 16667;
      t_cbsy = (variant == 0) ? 40 : 250;
      dram.write_latency = (variant == 0) ? 400 : 8;
      set_page_bytes((variant == 0) ? 4096 : 2048);
      configure_nand();
      dram.clear_logs();
      for (int page = 0; page < 3; page++) begin
        pages[page] = make_row(2, 204 + variant, page);
        program_page(2, pages[page], 0, page_bytes / 2, 3200 + 10 * variant + page,
                     (page < 2) ? CMD_CACHE_PROGRAM : CMD_PROGRAM_CONFIRM);
        host.finish();
        confirm_cycle[page] = host.last_command_cycle;
        confirm_ns[page] = $realtime;
        rb_rise(2, 4 * t_prog + 40000, ready_cycle);
        if (page == 0) begin
          note($sformatf("cache program %0d: RDY %0d cycles after the first 15h", variant, ready_cycle - confirm_cycle[0]));
        end else begin
          check_row_done(2, pages[page - 1], $sformatf("cache program %0d, page %0d when R/B# rose after the next confirm", variant, page - 1));
        end
        if (page == 2) check_row_done(2, pages[2], $sformatf("cache program %0d, page 2 when R/B# rose after its 10h", variant));
        if (page < 2) begin
          wait_ready(2);
          if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("cache program %0d.%0d: status %h", variant, page, last_status));
          if (last_status[STATUS_ARDY]) fail($sformatf("cache program %0d.%0d: ARDY high with a program in the array", variant, page));
        end
        if (page == 1 && ready_cycle < confirm_cycle[0] + t_prog) fail($sformatf("cache program %0d: RDY %0d cycles after the first confirm", variant, ready_cycle - confirm_cycle[0]));
      end
      if (ready_cycle < confirm_cycle[0] + 3 * t_prog) fail($sformatf("cache program %0d: three pages done in %0d cycles", variant, ready_cycle - confirm_cycle[0]));
      wait_array_ready(2);
      if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("cache program %0d: final status %h", variant, last_status));
      for (int page = 0; page < 3; page++) begin
        check_row_done(2, pages[page], $sformatf("cache program %0d, page %0d at ARDY", variant, page));
        note($sformatf("cache program %0d, page %0d: last write to the row %0.1f us after its confirm", variant, page,
                       (last_write_ns(2, pages[page]) - confirm_ns[page]) / 1000.0));
        log_expect(LOG_PROGRAM, 2, 4 + variant, pages[page], 0, 0, $sformatf("cache program %0d, page %0d", variant, page));
      end
      for (int page = 0; page < 3; page++) read_back(2, 2, pages[page], $sformatf("cache program %0d, page %0d", variant, page));
    end
    dram.write_latency = 8;

    // FFh in the data-in of a cache program's second page while the first page is copied, once on
    // each plane of the die. The second row keeps its contents, and the first is programmed in
    // column order, in full or in part.
    t_prog = 100;
    t_cbsy = 40;
    set_page_bytes(8192);
    configure_nand();
    for (int side = 0; side < 2; side++) begin
      pages[0] = make_row(2, 214 + side, 0);
      pages[1] = make_row(2, 214 + side, 1);
      preload_row(2, pages[0][19:0], 3250 + 4 * side);
      preload_row(2, pages[1][19:0], 3251 + 4 * side);
      program_page(2, pages[0], 0, page_bytes / 2, 3252 + 4 * side, CMD_CACHE_PROGRAM, 0);
      wait_ready(2);
      host.command(2, CMD_PROGRAM);
      host.column_address(2, 16'h0);
      host.row_address(2, pages[1]);
      program_data(2, 1000, 3253 + 4 * side);
      host.command(2, CMD_RESET);
      wait_array_ready(2);
      if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("FFh in a cache program on plane %0d: status %h", side, last_status));
      quiet_requests(ar_seen, aw_seen);
      check_row(2, pages[1], $sformatf("FFh in a cache program on plane %0d, second page", side));
      check_partial_program(2, pages[0], 0, page_bytes / 2, 3252 + 4 * side, $sformatf("FFh in a cache program on plane %0d, first page", side));
      log_drain();
    end

    fast_timing();
    configure_nand();

    // Two planes by 11h and 10h
    set_page_bytes(2048);
    pages[0] = make_row(3, 206, 1);
    pages[1] = make_row(3, 207, 1);
    preload_row(3, pages[0][19:0], 3300);
    preload_row(3, pages[1][19:0], 3301);
    program_page(3, pages[0], 0, page_bytes / 2, 3302, CMD_MULTI_PLANE_PROGRAM);
    wait_ready(3);
    program_page(3, pages[1], 0, page_bytes / 2, 3303, CMD_PROGRAM_CONFIRM);
    wait_array_ready(3);
    if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("two-plane program: status %h", last_status));
    for (int plane = 0; plane < 2; plane++) check_row_done(3, pages[plane], $sformatf("two-plane program, plane %0d", plane));
    log_drain();
    for (int plane = 0; plane < 2; plane++) read_back(3, 3, pages[plane], $sformatf("two-plane program, plane %0d", plane));

    // Two planes cut by FFh in the second plane's data-in leave both rows as they were
    pages[0] = make_row(3, 210, 2);
    pages[1] = make_row(3, 211, 2);
    preload_row(3, pages[0][19:0], 3304);
    preload_row(3, pages[1][19:0], 3305);
    program_page(3, pages[0], 0, page_bytes / 2, 3306, CMD_MULTI_PLANE_PROGRAM, 0);
    wait_ready(3);
    host.command(3, CMD_PROGRAM);
    host.column_address(3, 16'h0);
    host.row_address(3, pages[1]);
    program_data(3, 1000, 3307);
    host.command(3, CMD_RESET);
    wait_array_ready(3);
    quiet_requests(ar_seen, aw_seen);
    for (int plane = 0; plane < 2; plane++) check_row(3, pages[plane], $sformatf("two-plane program cut by FFh, plane %0d", plane));
    log_drain();

    // Nine segments fail and write nothing, eight are applied in order
    set_page_bytes(4096);
    row = make_row(0, 208, 0);
    preload_row(0, row[19:0], 3400);
    columns = '{0, 400, 800, 1200, 1600, 2000, 2400, 2800, 3200};
    counts = '{20, 20, 20, 20, 20, 20, 20, 20, 20};
    program_segments(0, row, columns, counts, 3401);
    wait_array_ready(0);
    if (!last_status[STATUS_FAIL]) fail($sformatf("program of nine segments: status %h without FAIL", last_status));
    quiet_requests(ar_seen, aw_seen);
    check_row(0, row, "program of nine segments");
    log_expect(LOG_PROGRAM, 0, 0, row, 0, 1, "program of nine segments");
    columns = '{0, 400, 2000, 2200, 0, 3000, 3100, 4000};
    counts = '{400, 300, 101, 20, 10, 200, 50, 48};
    program_segments(0, row, columns, counts, 3410);
    foreach (columns[k]) expect_program(0, row, columns[k], counts[k], 3410 + k);
    wait_array_ready(0);
    if (last_status[STATUS_FAIL]) fail($sformatf("program of eight segments: status %h", last_status));
    check_row_done(0, row, "program of eight segments");
    log_expect(LOG_PROGRAM, 0, 0, row, 0, 0, "program of eight segments");
    read_back(0, 0, row, "program of eight segments");

    // Lists of five segments on every other plane
    for (int die = 0; die < 4; die++) begin
      for (int plane = 0; plane < 2; plane++) begin
        if (die == 0 && plane == 0) continue;
        salt = 3430 + 10 * (2 * die + plane);
        row = make_row(die, 220 + plane, 0);
        preload_row(die, row[19:0], salt - 1);
        columns = '{0, 600, 1200, 1800, 40};
        counts = '{40, 40, 40, 40, 8};
        program_segments(die, row, columns, counts, salt);
        foreach (columns[k]) expect_program(die, row, columns[k], counts[k], salt + k);
        wait_array_ready(die);
        if (last_status[STATUS_FAIL]) fail($sformatf("program of five segments on die %0d plane %0d: status %h", die, plane, last_status));
        check_row_done(die, row, $sformatf("program of five segments on die %0d plane %0d", die, plane));
        log_expect(LOG_PROGRAM, die, plane, row, 0, 0, $sformatf("program of five segments on die %0d plane %0d", die, plane));
        read_back(die, die, row, $sformatf("program of five segments on die %0d plane %0d", die, plane));
      end
    end

    // The copy bypasses the injector, which flips bits of every read beat at the full rate
    inj_enable = 1;
    inj_seed = 64'h0F1E_2D3C_4B5A_6978;
    for (int t = 0; t < 4; t++) rate[t][0] = 26'h3FF_FFFF;
    configure_core();
    write_rates();
    set_page_bytes(2048);
    row = make_row(1, 212, 3);
    preload_row(1, row[19:0], 3500);
    program_page(1, row, 0, page_bytes / 2, 3501, CMD_PROGRAM_CONFIRM);
    wait_array_ready(1);
    if (last_status[STATUS_FAIL]) fail($sformatf("program with the injector on: status %h", last_status));
    check_row_done(1, row, "program with the injector on");
    read_back(1, 1, row, "program with the injector on");
    log_drain();
    core_defaults();
    configure_core();
    write_rates();

    // A second 31h or 3Fh one to three cycles after a 31h finds the die busy
    for (int trial = 0; trial < 6; trial++) begin
      gap = 1 + trial % 3;
      second = (trial < 3) ? CMD_CACHE_READ : CMD_LAST_CACHE_READ;
      row = make_row(trial % 4, 210 + trial, 0);
      page_read(trial % 4, row, 0, CMD_READ_CONFIRM);
      wait_ready(trial % 4);
      host.command(trial % 4, CMD_CACHE_READ);
      host.idle(trial % 4, gap - 1);
      host.command(trial % 4, second);
      wait_ready(trial % 4);
      back_to_data(trial % 4);
      read_check(trial % 4, trial % 4, row[19:0], 0, 64, $sformatf("31h then %h %0d cycles later: page N", second, gap));
      host.command(trial % 4, CMD_LAST_CACHE_READ);
      wait_ready(trial % 4);
      back_to_data(trial % 4);
      read_check(trial % 4, trial % 4, row[19:0] + 20'd1, 0, 64, $sformatf("31h then %h %0d cycles later: 3Fh gives N+1", second, gap));
    end
    compare_dram("staging");
  endtask

  // Programs that are cut, end without a commit or overlap a copy (design review L1 to L7). Each
  // case starts from a reset of every domain, so that a case that leaves a plane hung does not
  // stop the ones after it.
  localparam realtime CUT_CASE_LIMIT_NS = 600000.0;

  task automatic cut_case_start();
    host.schedule.clear();
    {dram.hold_ar, dram.hold_r, dram.hold_aw, dram.hold_w, dram.hold_b} = '0;
    dram.write_latency = 8;
    dram.read_latency = $rtoi($ceil(200.0 / core_period));
    dram.write_error_low = '1;
    dram.write_error_high = '0;
    for (int ce = 0; ce < 4; ce++) dram.release_guards(ce);
    pulse_resets(1, 1, 1);
    after_nand_reset();
    #(500ns);
    core_defaults();
    nand_defaults();
    fast_timing();
    page_bytes = 4096;
    configure_core();
    configure_nand();
    dram.clear_logs();
  endtask

  task automatic run_cut_case(input int number, input string part = "");
    int errors_before;
    bit timed_out;
    string label;
    label = $sformatf("L%0d%s", number, part);
    cut_case_start();
    errors_before = total_errors();
    timed_out = 0;
    fork
      begin
        case (number)
          1: cut_tag_repeat();
          2: if (part == "a") cut_nine_segments(); else cut_unconfirmed();
          3: cut_half_word((part == "a") ? 0 : 100);
          4: cut_staging_page();
          5: cut_segments_held(part == "b");
          6: cut_response_owner();
          default: cut_column_gap();
        endcase
      end
      begin
        #(CUT_CASE_LIMIT_NS);
        timed_out = 1;
      end
    join_any
    disable fork;

    // A case stopped by its time limit may leave a poll or a stream check under way
    if (timed_out) begin
      fail($sformatf("%s: case still running after %0.0f us", label, CUT_CASE_LIMIT_NS / 1000.0));
      host.schedule.clear();
      wait (!host.poll_pending && !check_pending);
    end
    host.finish();

    if (total_errors() > errors_before) begin
      note($sformatf("case %s failed with %0d errors", label, total_errors() - errors_before));
    end else begin
      note($sformatf("case %s passed", label));
    end
  endtask

  // Pages that write bursts have reached since the logs were cleared
  task automatic note_written_pages(input string label);
    int bursts [longint];
    longint index;
    longint staging_index;
    staging_index = longint'(dram.staging_low() - image_base) / page_stride;
    foreach (dram.write_log[k]) begin
      index = longint'(dram.write_log[k].address - image_base) / page_stride;
      if (!bursts.exists(index)) bursts[index] = 0;
      bursts[index]++;
    end
    foreach (bursts[index]) begin
      if (index >= staging_index) begin
        note($sformatf("%s: %0d write bursts to staging page %0d of plane %0d", label, bursts[index],
                       (index - staging_index) % 2, (index - staging_index) / 2));
      end else begin
        note($sformatf("%s: %0d write bursts to die %0d row %h", label, bursts[index], index / rows_per_die,
                       index % rows_per_die));
      end
    end
    if (bursts.size() == 0) note($sformatf("%s: no write burst", label));
  endtask

  // L1: B's restart tag equals A's modulo 16. Between the two 80h there are 15 commands that take
  // a tag on die 1, one page read and 14 column changes. B responses 25 us late keep A's copy
  // running until well after B's 15h.
  task automatic cut_tag_repeat();
    logic [23:0] first_row;
    logic [23:0] second_row;
    logic [23:0] read_row;
    first_row = make_row(0, 400, 0);
    second_row = make_row(0, 400, 1);
    read_row = make_row(1, 401, 0);
    dram.write_latency = 2000;
    program_page(0, first_row, 0, page_bytes / 2, 4100, CMD_CACHE_PROGRAM);
    wait_ready(0);

    page_read(1, read_row, 0, CMD_READ_CONFIRM);
    wait_ready(1);
    back_to_data(1);
    for (int k = 0; k < 14; k++) change_column(1, 8 * k);
    host.finish();
    if (last_write_ns(0, first_row) > 0 && dram.unanswered_in(page_address(0, first_row[19:0]),
                                                               page_address(0, first_row[19:0]) + 40'(page_bytes)) == 0) begin
      fail("L1: page A was done before page B's 80h, so the case does not apply");
    end

    program_page(0, second_row, 0, 16, 4101, CMD_CACHE_PROGRAM);
    wait_ready(0);
    note("L1: RDY after page B's 15h");
    check_row_done(0, first_row, "L1, page A at RDY after page B's 15h");
    wait_array_ready(0);
    note("L1: ARDY after page B's 15h");
    if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("L1: status %h", last_status));
    check_row_done(0, second_row, "L1, page B at ARDY");
  endtask

  // L2a: nine segments, which fail as specified, then a read of the plane
  task automatic cut_nine_segments();
    logic [23:0] row;
    int columns [$];
    int counts [$];
    row = make_row(0, 402, 0);
    columns = '{0, 400, 800, 1200, 1600, 2000, 2400, 2800, 3200};
    counts = '{20, 20, 20, 20, 20, 20, 20, 20, 20};
    program_segments(0, row, columns, counts, 4200);
    wait_array_ready(0, 2000);
    if (!last_status[STATUS_FAIL]) fail($sformatf("L2a: program of nine segments: status %h without FAIL", last_status));
    check_row(0, row, "L2a, row of the program of nine segments");
    page_read(0, row, 0, CMD_READ_CONFIRM);
    wait_array_ready(0, 2000);
    if (!last_status[STATUS_RDY]) fail("L2a: page read after nine segments never became ready");
    back_to_data(0);
    read_check(0, 0, row[19:0], 0, page_bytes / 2, "L2a, read after nine segments");
  endtask

  // L2b: a program on plane 0 without its confirm, a program on plane 2, then a read of plane 0
  // and FFh
  task automatic cut_unconfirmed();
    logic [23:0] row;
    logic [23:0] other_row;
    row = make_row(0, 404, 0);
    other_row = make_row(1, 404, 0);
    host.command(0, CMD_PROGRAM);
    host.column_address(0, 16'h0);
    host.row_address(0, row);
    program_data(0, 100, 4210);
    host.idle(0, 50);
    program_page(1, other_row, 0, 100, 4211, CMD_PROGRAM_CONFIRM);
    wait_array_ready(1, 2000);
    if (last_status[STATUS_FAIL]) fail($sformatf("L2b: program on plane 2: status %h", last_status));
    check_row_done(1, other_row, "L2b, program on plane 2");
    check_row(0, row, "L2b, row of the program left without confirm");
    page_read(0, row, 0, CMD_READ_CONFIRM);
    wait_array_ready(0, 2000);
    if (!last_status[STATUS_RDY]) fail("L2b: page read of plane 0 never became ready");
    back_to_data(0);
    read_check(0, 0, row[19:0], 0, page_bytes / 2, "L2b, read of plane 0");
    host.command(0, CMD_RESET);
    wait_array_ready(0, 2000);
    if (!last_status[STATUS_RDY]) fail("L2b: FFh on die 0 never completed");
  endtask

  // L3: a program cut by 80h after three data-in cycles, then a program at column 64. Part a
  // sends the new 80h right after the third word, part b 100 cycles later.
  task automatic cut_half_word(input int gap);
    logic [23:0] cut_row;
    logic [23:0] row;
    cut_row = make_row(0, 406, 0);
    row = make_row(0, 406, 1);
    host.command(0, CMD_PROGRAM);
    host.column_address(0, 16'h0);
    host.row_address(0, cut_row);
    program_data(0, 3, 4300);
    if (gap > 0) host.idle(0, gap);
    program_page(0, row, 64, 200, 4301, CMD_PROGRAM_CONFIRM);
    wait_array_ready(0, 2000);
    if (last_status[STATUS_FAIL]) fail($sformatf("L3: program after the cut one: status %h", last_status));
    check_row_done(0, row, "L3, program after a cut with a half word");
    check_row(0, cut_row, "L3, row of the cut program");
    note_written_pages("L3");

    // Staged words at the new program's column, and at the cut program's column behind the cut
    // program's first pair and with its third word in front
    for (int page = 0; page < 2; page++) begin
      int own;
      int shifted;
      logic [39:0] staging;
      own = 0;
      shifted = 0;
      staging = dram.staging_address(0, page);
      for (int p = 0; p < 100; p++) begin
        if (dram.peek_word(staging + 40'(64 + 4 * p)) == packed_pair(4301, 200, p)) own++;
        if (dram.peek_word(staging + 40'(4 + 4 * p)) ==
            {program_word(4301, 2 * p), (p == 0) ? program_word(4300, 2) : program_word(4301, 2 * p - 1)}) shifted++;
      end
      note($sformatf("L3: staging page %0d of plane 0 holds %0d of 100 words of the new program at column 64, %0d at column 4 shifted by the cut program's third word",
                     page, own, shifted));
    end
  endtask

  // L4: P is still waiting for its copy when C is cut by N's 80h. N's data-in must drain to the
  // staging page that P does not use.
  task automatic cut_staging_page();
    logic [23:0] first_row;
    logic [23:0] cut_row;
    logic [23:0] last_row;
    int held;
    first_row = make_row(0, 408, 0);
    cut_row = make_row(0, 408, 1);
    last_row = make_row(0, 408, 2);
    dram.write_latency = 2000;
    program_page(0, first_row, 0, page_bytes / 2, 4400, CMD_CACHE_PROGRAM);
    wait_ready(0);
    host.command(0, CMD_PROGRAM);
    host.column_address(0, 16'h0);
    host.row_address(0, cut_row);
    program_data(0, 4, 4401);
    host.idle(0, 100);
    program_page(0, last_row, 0, page_bytes / 2, 4402, CMD_PROGRAM_CONFIRM);
    host.finish();
    if (dram.unanswered_in(page_address(0, first_row[19:0]), page_address(0, first_row[19:0]) + 40'(page_bytes)) == 0 &&
        last_write_ns(0, first_row) > 0) begin
      fail("L4: page P was copied before page N's data-in ended, so the case does not apply");
    end
    wait_array_ready(0);
    if (last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) fail($sformatf("L4: status %h", last_status));
    check_row_done(0, first_row, "L4, page P");
    check_row(0, cut_row, "L4, row of the cut program C");
    check_row_done(0, last_row, "L4, page N");
    held = 0;
    for (int w = 0; w < page_bytes / 4; w++) begin
      if (dram.peek_word(page_address(0, first_row[19:0]) + 40'(4 * w)) == packed_pair(4402, page_bytes / 2, w)) held++;
    end
    note($sformatf("L4: %0d of %0d words of page P's row hold page N's data", held, page_bytes / 4));
  endtask

  // L5: W held for 10 us from about the end of the first segment's data-in. The window keeps two
  // segments of a plane, so a program of two segments rides out the hold (part a). A third
  // segment waits until the first has drained, and its data-in overruns the data-in FIFO, which
  // fails the program with the ring overrun flag clear and leaves the row as it was (part b).
  task automatic cut_segments_held(input bit third);
    logic [23:0] row;
    logic [31:0] flags;
    int columns [$];
    int counts [$];
    longint start;
    page_bytes = 18592;
    configure_nand();
    row = make_row(0, 410, third);
    if (third) begin
      columns = '{0, 4096, 8192};
      counts = '{1024, 32, 1024};
    end else begin
      columns = '{0, 8192};
      counts = '{1024, 1024};
    end
    host.finish();
    start = host.data_in_count;
    fork
      begin
        while (host.data_in_count < start + 1000) @(negedge nand_clk);
        dram.hold_w = 1;
        note("L5: WREADY held low for 10 us");
        #(10us);
        dram.hold_w = 0;
      end
    join_none
    program_segments(0, row, columns, counts, 4500);
    wait_array_ready(0);
    apb.read(REG_CORE_FLAGS, flags);
    if (flags != 0) fail($sformatf("L5: %0d segments with W held 10 us: core flags %h", columns.size(), flags));
    if (third) begin
      if (!last_status[STATUS_FAIL]) fail($sformatf("L5: three segments with W held 10 us: status %h without FAIL", last_status));
      check_row(0, row, "L5, row of the program of three segments");
    end else begin
      if (last_status[STATUS_FAIL]) fail($sformatf("L5: two segments with W held 10 us: status %h", last_status));
      foreach (columns[k]) expect_program(0, row, columns[k], counts[k], 4500 + k);
      check_row_done(0, row, "L5, program of two segments");
    end
  endtask

  // L6: an error response on B's staging writes while A, the cache program before it, is being
  // copied. Copy reads 2.5 us late keep A's copy running through B's data-in.
  task automatic cut_response_owner();
    logic [23:0] first_row;
    logic [23:0] second_row;
    int first_page;
    realtime copy_start;
    realtime staging_start;
    first_row = make_row(0, 412, 0);
    second_row = make_row(0, 412, 1);
    dram.read_latency = 200;
    program_page(0, first_row, 0, page_bytes / 2, 4600, CMD_CACHE_PROGRAM);
    wait_ready(0);

    // A's staging page, found from its first and last words
    first_page = -1;
    for (int page = 0; page < 2; page++) begin
      if (dram.peek_word(dram.staging_address(0, page)) == packed_pair(4600, page_bytes / 2, 0) &&
          dram.peek_word(dram.staging_address(0, page) + 40'(page_bytes - 4)) == packed_pair(4600, page_bytes / 2, page_bytes / 4 - 1)) begin
        first_page = page;
      end
    end
    if (first_page < 0) begin
      fail("L6: page A's data is in neither staging page of plane 0, so the case does not apply");
      return;
    end
    dram.write_error_low = dram.staging_address(0, 1 - first_page);
    dram.write_error_high = dram.staging_address(0, 1 - first_page) + 40'(page_stride);

    program_page(0, second_row, 0, 256, 4601, CMD_PROGRAM_CONFIRM, 0);
    wait_array_ready(0);
    if (!last_status[STATUS_FAIL] || last_status[STATUS_FAILC]) begin
      fail($sformatf("L6: status %h after an error response on page B's staging writes, expected FAIL without FAILC", last_status));
    end
    check_row_done(0, first_row, "L6, page A");
    check_row(0, second_row, "L6, row of page B");
    log_expect(LOG_PROGRAM, 0, 0, first_row, 0, 0, "L6, page A");
    log_expect(LOG_PROGRAM, 0, 0, second_row, 0, 1, "L6, page B");

    copy_start = 0;
    staging_start = 0;
    foreach (dram.write_log[k]) begin
      if (copy_start == 0 && dram.write_log[k].address >= page_address(0, first_row[19:0]) &&
          dram.write_log[k].address < page_address(0, first_row[19:0]) + 40'(page_bytes)) copy_start = dram.write_log[k].time_ns;
      if (staging_start == 0 && dram.write_log[k].address >= dram.write_error_low &&
          dram.write_log[k].address < dram.write_error_high) staging_start = dram.write_log[k].time_ns;
    end
    note($sformatf("L6: page A's copy writes from %0.1f to %0.1f us, page B's first staging burst at %0.1f us",
                   copy_start / 1000.0, last_write_ns(0, first_row) / 1000.0, staging_start / 1000.0));
  endtask

  // L7: seven 85h with no data-in between, each at the gap that the interface document asks
  // after the last address cycle of the 80h or 85h before it. Only the last segment has data.
  localparam int CUT_GAP_CYCLES = 24;

  task automatic cut_column_gap();
    logic [23:0] row;
    row = make_row(1, 414, 0);
    host.command(1, CMD_PROGRAM);
    host.column_address(1, 16'h0);
    host.row_address(1, row);
    for (int k = 1; k < 8; k++) begin
      host.idle(1, CUT_GAP_CYCLES - 1);
      host.command(1, CMD_CHANGE_WRITE_COLUMN);
      host.column_address(1, 16'(512 * k));
    end
    program_data(1, 64, 4700);
    host.command(1, CMD_PROGRAM_CONFIRM);
    expect_program(1, row, 512 * 7, 64, 4700);
    wait_array_ready(1, 2000);
    if (last_status[STATUS_FAIL]) fail($sformatf("L7: 85h %0d cycles after the last address cycle: status %h", CUT_GAP_CYCLES, last_status));
    check_row_done(1, row, "L7, program whose first seven segments have no data");
  endtask

  // The early stop is raised so that every case runs even after earlier ones have failed
  task automatic test_program_cuts();
    error_limit = 1000;
    run_cut_case(1);
    run_cut_case(2, "a");
    run_cut_case(2, "b");
    run_cut_case(3, "a");
    run_cut_case(3, "b");
    run_cut_case(4);
    run_cut_case(5, "a");
    run_cut_case(5, "b");
    run_cut_case(6);
    run_cut_case(7);
  endtask

  // Window hits. Held words never outlive an erase of their block or a write of the registers that
  // they were fetched with, a restart behind the consumed position refetches, and a read right after
  // RDY finds its word.
  task automatic erase_and_clear(input int ce, input int die, input logic [23:0] row, input int pages,
                                 input string label);
    logic [23:0] block_row;
    logic [39:0] address;
    block_row = {row[23:7], 7'd0};
    host.command(ce, CMD_ERASE);
    host.row_address(ce, block_row);
    host.command(ce, CMD_ERASE_CONFIRM);
    host.finish();
    log_expect(LOG_ERASE, die, 0, block_row, 0, 0, label);
    for (int page = 0; page < pages; page++) begin
      address = page_address(die, row[19:0] + 20'(page));
      for (int beat = 0; beat < page_bytes / 8; beat++) dram.poke_beat(address + 40'(8 * beat), '1, 8'hFF);
    end
    apb.write(REG_ERASE_ACK, 32'(1) << plane_of_row(die, row));
    wait_ready(ce);
  endtask

  // Returns just after the rising edge at which R/B# is first high, so that a read scheduled now
  // goes out in that cycle
  task automatic wait_rb_rise(input int ce, input string label);
    int waited;
    waited = 0;
    while (phy_rb_n[ce] && waited < 20) begin
      waited++;
      @(posedge nand_clk);
      #(1ps);
    end
    if (phy_rb_n[ce]) fail($sformatf("%s: R/B# did not fall", label));
    waited = 0;
    while (!phy_rb_n[ce] && waited < 20000) begin
      waited++;
      @(posedge nand_clk);
      #(1ps);
    end
    if (!phy_rb_n[ce]) fail($sformatf("%s: R/B# still low after %0d cycles", label, waited));
    note($sformatf("%s: R/B# high %0d cycles after the last command cycle", label, host.cycle - host.last_command_cycle));
  endtask

  // Polls 70h with a read in every cycle until the status shows RDY, then sends 00h and schedules
  // count reads at once. The status answers still on their way are dropped from the answers.
  task automatic poll_then_read(input int ce, input int count, input string label);
    bit ready;
    int polls;
    longint confirm_cycle;
    host.finish();
    host.answers.delete();
    confirm_cycle = host.last_command_cycle;
    host.command(ce, CMD_STATUS);
    ready = 0;
    polls = 0;
    while (!ready && polls < 20000) begin
      host.reads(ce, 1);
      @(posedge nand_clk);
      #(1ps);
      polls++;
      foreach (host.answers[k]) if (host.answers[k].data[6]) ready = 1;
    end
    if (!ready) fail($sformatf("%s: no RDY in %0d status polls", label, polls));
    note($sformatf("%s: RDY seen in the status %0d cycles after the last command cycle", label,
                   host.cycle - confirm_cycle));
    host.command(ce, CMD_READ);
    host.reads(ce, count);
    host.finish();
    while (host.answers.size() > count) void'(host.answers.pop_front());
  endtask

  task automatic test_window_hits();
    logic [23:0] row;
    int die;
    int plane;
    int column;
    int waited;
    int refetches;
    string label;
    string register_names [10];
    int register_dies [10];
    int restart_columns [4];
    int release_delays [4];
    int saved_page_bytes;
    error_limit = 1000;
    register_names = '{"IMAGE_BASE_LO", "PAGE_STRIDE", "ROWS_PER_DIE", "PAGE_BYTES", "INJ_CTRL", "INJ_SEED_LO",
                       "RATE", "IMAGE_BASE_LO before 05h", "IMAGE_BASE_HI", "INJ_SEED_HI"};
    register_dies = '{0, 1, 1, 2, 3, 0, 1, 2, 3, 0};
    restart_columns = '{0, 8, 16, 0};
    release_delays = '{30, 50, 20, 40};
    fast_timing();
    page_bytes = 4096;
    for (int t = 0; t < 4; t++) rate[t][0] = 26'(1 << 22);
    configure_core();
    write_rates();
    configure_nand();

    // Erase of the block of a held page, then a read of a column that the window still holds
    row = make_row(0, 300, 5);
    page_read(0, row, 0, CMD_READ_CONFIRM);
    wait_ready(0);
    back_to_data(0);
    read_check(0, 0, row[19:0], 0, 40, "erase: page before its erase");
    erase_and_clear(0, 0, row, 1, "erase of a held page");
    page_read(0, row, 1556, CMD_READ_CONFIRM);
    wait_ready(0);
    back_to_data(0);
    read_check(0, 0, row[19:0], 1556, 200, "erase: held column after the erase");

    // The same for the next page, which the fill has fetched after a full read
    row = make_row(1, 302, 7);
    page_read(1, row, 0, CMD_READ_CONFIRM);
    wait_ready(1);
    back_to_data(1);
    read_check(1, 1, row[19:0], 0, page_bytes / 2, "erase: whole page before the erase");
    wait_fill_idle(plane_of_row(1, row));
    erase_and_clear(1, 1, row, 2, "erase of a page and the next");
    page_read(1, row + 24'd1, 0, CMD_READ_CONFIRM);
    wait_ready(1);
    back_to_data(1);
    read_check(1, 1, row[19:0] + 20'd1, 0, 400, "erase: next page after the erase");

    // A register write while AXI is idle, then a read of a held column
    for (int kind = 0; kind < 10; kind++) begin
      die = register_dies[kind];
      row = make_row(die, 310 + 2 * kind, 3);
      plane = plane_of_row(die, row);
      label = $sformatf("write of %s", register_names[kind]);
      page_read(die, row, 0, CMD_READ_CONFIRM);
      wait_ready(die);
      back_to_data(die);
      read_check(die, die, row[19:0], 0, 40, {label, ": read before the write"});
      wait_fill_idle(plane);
      repeat (400) @(posedge core_clk);
      case (kind)
        1: begin
          page_stride += 512;
          apb.write(REG_PAGE_STRIDE, 32'(page_stride));
          dram.page_stride = page_stride;
        end
        2: begin
          rows_per_die = 1 << 19;
          apb.write(REG_ROWS_PER_DIE, 32'(rows_per_die));
          dram.rows_per_die = rows_per_die;
        end
        3: set_page_bytes(page_bytes - 512);
        4: begin
          inj_enable = 1;
          apb.write(REG_INJ_CTRL, 32'h1);
        end
        5: begin
          inj_seed[31:0] = 32'h5EED_0123;
          apb.write(REG_INJ_SEED_LO, inj_seed[31:0]);
        end
        6: begin
          rate[row[1:0]][0] = 26'(1 << 24);
          apb.write(REG_RATE_BASE + 12'(32 * row[1:0]), {6'h0, rate[row[1:0]][0]});
        end
        8: begin
          image_base[39:32] = image_base[39:32] + 8'h1;
          apb.write(REG_IMAGE_BASE_HI, {24'h0, image_base[39:32]});
          dram.image_base = image_base;
        end
        9: begin
          inj_seed[63:32] = 32'hC0DE_4567;
          apb.write(REG_INJ_SEED_HI, inj_seed[63:32]);
        end
        default: begin
          image_base += 40'h2000;
          apb.write(REG_IMAGE_BASE_LO, {image_base[31:3], 3'b000});
          dram.image_base = image_base;
        end
      endcase
      if (kind == 7) begin
        change_column(die, 3000);
        read_check(die, die, row[19:0], 3000, 300, {label, ": column outside the window"});
      end else begin
        page_read(die, row, 1556, CMD_READ_CONFIRM);
        wait_ready(die);
        back_to_data(die);
        read_check(die, die, row[19:0], 1556, 1300, {label, ": held column after the write"});
      end
    end

    // FILL_CTRL and CORE_FLAGS place no page data, so a held column still hits after them
    die = 1;
    row = make_row(die, 360, 3);
    plane = plane_of_row(die, row);
    page_read(die, row, 0, CMD_READ_CONFIRM);
    wait_ready(die);
    back_to_data(die);
    read_check(die, die, row[19:0], 0, 40, "write of FILL_CTRL: read before the write");
    wait_fill_idle(plane);
    dram.clear_logs();
    apb.write(REG_FILL_CTRL, 32'(fill_cap));
    apb.write(REG_CORE_FLAGS, 32'h7);
    page_read(die, row, 1556, CMD_READ_CONFIRM);
    wait_ready(die);
    back_to_data(die);
    read_check(die, die, row[19:0], 1556, 300, "write of FILL_CTRL: held column after the write");
    foreach (dram.read_log[k]) begin
      if (dram.read_log[k].id == plane && dram.read_log[k].address <= page_address(die, row[19:0]) + 40'd1552) begin
        fail($sformatf("write of FILL_CTRL: held column refetched (AR at %h)", dram.read_log[k].address));
      end
    end

    // A restart behind the consumed position while the window's next burst waits for ARREADY. The
    // burst covers the ring slots of the first 32 words, which the data-out path reaches only after
    // the first 20 or so words have gone out.
    for (int trial = 0; trial < 4; trial++) begin
      die = 2;
      row = make_row(die, 330 + 2 * trial, 0);
      plane = plane_of_row(die, row);
      column = restart_columns[trial];
      label = $sformatf("restart behind the consumed position, trial %0d", trial);
      page_read(die, row, 0, CMD_READ_CONFIRM);
      wait_ready(die);
      back_to_data(die);
      wait_fill_idle(plane);
      dram.hold_ar = 1;
      read_check(die, die, row[19:0], 0, 200, {label, ": lead"});
      waited = 0;
      while (!(axi_arvalid && axi_arid == 4'(plane)) && waited < 400) begin
        waited++;
        @(posedge core_clk);
      end
      if (!axi_arvalid) fail({label, ": no burst waits for ARREADY"});
      case (trial)
        1: begin
          host.command(die, CMD_CHANGE_COLUMN_ENHANCED);
          host.column_address(die, 16'(column));
          host.row_address(die, row);
          host.command(die, CMD_COLUMN_CONFIRM);
        end
        2: page_read(die, row, column, CMD_READ_CONFIRM);
        3: host.command(die, CMD_CACHE_READ);
        default: begin
          host.command(die, CMD_CHANGE_COLUMN);
          host.column_address(die, 16'(column));
          host.command(die, CMD_COLUMN_CONFIRM);
        end
      endcase
      host.finish();
      repeat (release_delays[trial]) @(posedge core_clk);
      dram.hold_ar = 0;
      if (trial >= 2) begin
        wait_ready(die);
        back_to_data(die);
      end else begin
        host.idle(die, T_CCS_CYCLES - 1);
      end
      read_check(die, die, row[19:0], column, 600, {label, ": after the restart"}, 0, trial < 2);
      wait_fill_idle(plane);
      wait_array_ready(die);
    end

    // A restart at the consumed position hits, and one a word behind it refetches
    die = 3;
    row = make_row(die, 338, 0);
    plane = plane_of_row(die, row);
    label = "restart at the consumed position";
    page_read(die, row, 0, CMD_READ_CONFIRM);
    wait_ready(die);
    back_to_data(die);
    read_check(die, die, row[19:0], 0, 200, {label, ": lead"});
    wait_fill_idle(plane);
    dram.clear_logs();
    change_column(die, 400);
    read_check(die, die, row[19:0], 400, 100, label);
    foreach (dram.read_log[k]) begin
      if (dram.read_log[k].id == plane && dram.read_log[k].address < page_address(die, row[19:0]) + 40'd2048) begin
        fail($sformatf("%s: held column refetched (AR at %h)", label, dram.read_log[k].address));
      end
    end
    wait_fill_idle(plane);
    dram.clear_logs();
    label = "restart a word behind the consumed position";
    change_column(die, 596);
    read_check(die, die, row[19:0], 596, 100, label);
    refetches = 0;
    foreach (dram.read_log[k]) begin
      if (dram.read_log[k].id == plane && dram.read_log[k].address == page_address(die, row[19:0]) + 40'd592) refetches++;
    end
    if (refetches == 0) fail({label, ": no refetch from column 592"});
    wait_fill_idle(plane);

    log_drain();
    apb.write(REG_NAND_FLAGS, 32'h1);

    // A move or a read that hits, with short busy times and slow DRAM, and the first read right
    // after RDY, seen on R/B# or in a status poll of every cycle. A fill of another die keeps the
    // core clock running, so the fill-ready meets the host engine's event scan at any phase.
    dram.read_latency = $rtoi($ceil(800.0 / core_period));
    for (int trial = 0; trial < 16; trial++) begin
      int other;
      logic [23:0] other_row;
      die = trial % 4;
      other = (die + 1) % 4;
      row = make_row(die, 340 + trial / 4 + 2 * (trial % 2), 0);
      other_row = make_row(other, 380 + trial, 0);
      label = $sformatf("read right after RDY, trial %0d", trial);
      apb.write(REG_T_RCBSY, 32'(1 + trial % 8));
      apb.write(REG_T_R, 32'(t_r));
      page_read(die, row, 0, CMD_READ_CONFIRM);
      wait_ready(die);
      back_to_data(die);
      if (trial % 8 >= 4) read_check(die, die, row[19:0], 0, 1, {label, ": lead"});
      wait_fill_idle(plane_of_row(die, row));
      page_read(other, other_row, 0, CMD_READ_CONFIRM);
      host.idle(other, 20 + (trial * 5) % 23);
      change_column_enhanced(die, row, 0);
      if (trial % 4 == 3) begin
        apb.write(REG_T_R, 32'h1);
        page_read(die, row, 0, CMD_READ_CONFIRM);
      end else begin
        host.command(die, CMD_CACHE_READ);
      end
      host.finish();
      if (trial % 2 == 1) begin
        poll_then_read(die, 64, label);
        read_check(die, die, row[19:0], 0, 64, {label, ": first words after the poll"}, 0, 0, 0, 1);
      end else begin
        wait_rb_rise(die, label);
        read_check(die, die, row[19:0], 0, 64, {label, ": first words"});
      end
      wait_array_ready(die);
      wait_array_ready(other);
    end
    apb.write(REG_T_R, 32'(t_r));
    apb.write(REG_T_RCBSY, 32'(t_rcbsy));
    dram.read_latency = $rtoi($ceil(200.0 / core_period));

    // The next page after a read at the page end
    saved_page_bytes = page_bytes;
    for (int trial = 0; trial < 8; trial++) next_page_after_end(trial);
    next_page_after_end_two_planes();

    // Column changes right after other dies' windows move to new pages
    set_page_bytes(18592);
    apb.write(REG_T_DBSY, 32'h1);
    for (int trial = 0; trial < 3; trial++) refetch_under_misses(trial);
    apb.write(REG_T_DBSY, 32'(t_dbsy));

    // Column changes on a page that a 31h or 3Fh has reached through the fill of the row before
    for (int trial = 0; trial < 6; trial++) refetch_after_move(trial);

    // Column changes right behind the requests of three other dies
    apb.write(REG_T_DBSY, 32'h1);
    for (int trial = 0; trial < 5; trial++) refetch_behind_requests(trial);
    apb.write(REG_T_DBSY, 32'(t_dbsy));
    dram.read_latency = $rtoi($ceil(200.0 / core_period));
    set_page_bytes(saved_page_bytes);
  endtask

  // Bounded wait for RDY, then the fill of the next page of a plane from column
  task automatic next_page_ready(input int die, input int first, input int plane, input logic [23:0] row,
                                 input int column, input string label);
    int fetched;
    host.idle(die, T_WB_CYCLES);
    host.status_poll(die, 0, '0, 8'h40, 8'h40, last_status, last_latency, 4000);
    if (!last_status[6]) fail({label, ": no RDY"});
    fetched = 0;
    for (int k = first; k < dram.read_log.size(); k++) begin
      if (dram.read_log[k].id == plane && dram.read_log[k].address == page_address(die, row[19:0] + 20'd1) + 40'(column)) begin
        fetched++;
      end
    end
    if (fetched == 0) fail($sformatf("%s: no fill of the next page of plane %0d", label, plane));
  endtask

  // A read at a column from PAGE_BYTES to three bytes past it fetches nothing. Then 30h of the
  // plane's next page at column 0, or 31h or 3Fh after a 05h or 06h to such a column, must reach
  // RDY, fetch the next page and return its words. The fourth trial reads 8 bytes past the end
  // and then the next page at column 8, the column where that read stood.
  task automatic next_page_after_end(input int trial);
    logic [23:0] row;
    int sizes [8] = '{18592, 18592, 5992, 12776, 18592, 18592, 5992, 12776};
    int offsets [8] = '{0, 2, 0, 8, 0, 3, 1, 2};
    int die;
    int plane;
    int column;
    int next_column;
    int words;
    int first;
    string label;
    die = trial % 4;
    row = make_row(die, 420 + 2 * trial, 5);
    plane = plane_of_row(die, row);
    words = trial % 4;
    set_page_bytes(sizes[trial]);
    column = page_bytes + offsets[trial];
    next_column = (trial == 3) ? 8 : 0;
    label = $sformatf("next page after a read at column %0d of %0d", column, page_bytes);
    if (trial < 4) begin
      page_read(die, row, column, CMD_READ_CONFIRM);
      wait_ready(die);
      back_to_data(die);
    end else begin
      page_read(die, row, 0, CMD_READ_CONFIRM);
      wait_ready(die);
      back_to_data(die);
      read_check(die, die, row[19:0], 0, 16, {label, ": lead"});
      host.command(die, CMD_CACHE_READ);
      wait_ready(die);
      back_to_data(die);
      read_check(die, die, row[19:0], 0, 16, {label, ": first 31h"});
      if (trial % 2 == 0) begin
        change_column(die, column);
      end else begin
        change_column_enhanced(die, row, column);
      end
    end
    if (words > 0) read_check(die, die, row[19:0], column, words, {label, ": past the end"});
    first = dram.read_log.size();
    case (trial)
      4, 7: begin
        host.command(die, CMD_CACHE_READ);
        label = {label, ", 31h"};
      end
      5, 6: begin
        host.command(die, CMD_LAST_CACHE_READ);
        label = {label, ", 3Fh"};
      end
      default: begin
        page_read(die, row + 24'd1, next_column, CMD_READ_CONFIRM);
        label = $sformatf("%s, 30h at column %0d", label, next_column);
      end
    endcase
    next_page_ready(die, first, plane, row, next_column, label);
    back_to_data(die);
    read_check(die, die, row[19:0] + 20'd1, next_column, 64, label);
    wait_array_ready(die, 4000);
    wait_fill_idle(plane);
  endtask

  // The same for the plane of a two-plane read that the stream has left, moved by 31h
  task automatic next_page_after_end_two_planes();
    logic [23:0] row [2];
    int plane [2];
    int die;
    int first;
    string label;
    die = 1;
    row[0] = make_row(die, 440, 5);
    row[1] = make_row(die, 441, 5);
    plane[0] = plane_of_row(die, row[0]);
    plane[1] = plane_of_row(die, row[1]);
    set_page_bytes(18592);
    label = "next page after a read at the page end, two planes, 31h";
    page_read(die, row[0], 0, CMD_MULTI_PLANE_READ);
    wait_ready(die);
    page_read(die, row[1], 0, CMD_READ_CONFIRM);
    wait_ready(die);
    back_to_data(die);
    read_check(die, die, row[1][19:0], 0, 16, {label, ": lead"});
    host.command(die, CMD_CACHE_READ);
    wait_ready(die);
    back_to_data(die);
    read_check(die, die, row[1][19:0], 0, 16, {label, ": first 31h"});
    change_column_enhanced(die, row[1], page_bytes + 1);
    read_check(die, die, row[1][19:0], page_bytes + 1, 2, {label, ": past the end"});
    change_column_enhanced(die, row[0], 0);
    first = dram.read_log.size();
    host.command(die, CMD_CACHE_READ);
    next_page_ready(die, first, plane[1], row[1], 0, label);
    back_to_data(die);
    read_check(die, die, row[0][19:0] + 20'd1, 0, 64, {label, ": plane of the stream"});
    change_column_enhanced(die, row[1], 0);
    read_check(die, die, row[1][19:0] + 20'd1, 0, 64, {label, ": plane of the read at the page end"});
    wait_array_ready(die, 4000);
    wait_fill_idle(plane[0]);
    wait_fill_idle(plane[1]);
  endtask

  // Returns once AXI has carried nothing and owed nothing for the given number of core cycles
  task automatic wait_axi_quiet(input int cycles);
    longint transfers;
    longint seen;
    int quiet;
    quiet = 0;
    seen = -1;
    while (quiet < cycles) begin
      @(posedge core_clk);
      transfers = dram.ar_count + dram.aw_count + dram.r_beat_count + dram.w_beat_count + dram.b_count;
      if (transfers == seen && dram.total_outstanding_bursts() == 0 && dram.unanswered_writes.size() == 0) quiet++;
      else quiet = 0;
      seen = transfers;
    end
  endtask

  // Die 2 has read a page from column 9,510 to 9,762 and AXI has been quiet for 400 core cycles.
  // Commands of other dies that move their windows to new pages come right before a column
  // change of die 2 to column 12,832, which its window does not hold, and the host reads 80
  // cycles after the E0h. Trial 0 sends 31h to die 0's two-plane group at 238 ns of read latency,
  // trial 1 two-plane page reads on dies 0 and 3 at 175 ns (06h then brings the stream back), and
  // trial 2 31h to dies 0 and 1 and 3Fh to die 3 in consecutive cycles at 75 ns. No beat of
  // another plane is out at the E0h, so the refetch's first burst (64 words) is due within the
  // 400 ns bound.
  task automatic refetch_under_misses(input int trial);
    logic [23:0] row;
    logic [23:0] group_row [4][2];
    logic [19:0] page_row;
    logic [31:0] flags;
    int dies [$];
    int latency;
    int plane;
    int first;
    int outstanding;
    bit e0h_seen;
    realtime e0h_ns;
    realtime refetch_ns;
    string label;
    label = $sformatf("window_hits refetch_under_misses %0d", trial);
    row = make_row(2, 3766 + 2 * trial, 44);
    plane = plane_of_row(2, row);
    case (trial)
      0: begin
        dies = '{0};
        latency = 19;
      end
      1: begin
        dies = '{0, 3};
        latency = 14;
      end
      default: begin
        dies = '{0, 1, 3};
        latency = 6;
      end
    endcase
    foreach (dies[k]) begin
      group_row[dies[k]][0] = make_row(dies[k], 3800 + 4 * trial, 20 + trial);
      group_row[dies[k]][1] = make_row(dies[k], 3801 + 4 * trial, 20 + trial);
    end

    // Read groups that have made one 31h, then the stream of die 2. The fills interleave their
    // beats to keep the setup short.
    dram.round_robin = 1;
    for (int d = 0; d < 4; d++) wait_array_ready(d);
    if (trial != 1) begin
      foreach (dies[k]) page_read(dies[k], group_row[dies[k]][0], 0, CMD_MULTI_PLANE_READ);
      foreach (dies[k]) wait_ready(dies[k]);
      foreach (dies[k]) page_read(dies[k], group_row[dies[k]][1], 0, CMD_READ_CONFIRM);
      foreach (dies[k]) wait_ready(dies[k]);
      foreach (dies[k]) host.command(dies[k], CMD_CACHE_READ);
      foreach (dies[k]) wait_ready(dies[k]);
    end
    page_read(2, row, 9510, CMD_READ_CONFIRM);
    wait_ready(2);
    back_to_data(2);
    read_check(2, 2, row[19:0], 9510, 126, {label, ": lead"});
    apb.write(REG_NAND_FLAGS, 32'h1);
    dram.read_latency = latency;
    dram.round_robin = 0;
    wait_axi_quiet(400);

    // Beats of other planes still out at the E0h, which the bound allows for
    first = dram.read_log.size();
    e0h_seen = 0;
    fork
      begin
        do @(posedge nand_clk);
        while (!(phy_wr_valid && phy_cle && !phy_ce_n[2] && phy_dq_in[7:0] == CMD_COLUMN_CONFIRM));
        e0h_ns = $realtime;
        outstanding = 0;
        for (int id = 0; id < 16; id++) if (id != plane) outstanding += dram.outstanding_beats[id];
        e0h_seen = 1;
      end
    join_none

    case (trial)
      0: begin
        host.command(0, CMD_CACHE_READ);
        host.idle(0, 1);
      end
      1: begin
        foreach (dies[k]) page_read(dies[k], group_row[dies[k]][0], 0, CMD_MULTI_PLANE_READ);
        foreach (dies[k]) page_read(dies[k], group_row[dies[k]][1], 0, CMD_READ_CONFIRM);
      end
      default: foreach (dies[k]) host.command(dies[k], (dies[k] == 3) ? CMD_LAST_CACHE_READ : CMD_CACHE_READ);
    endcase
    if (trial == 1) change_column_enhanced(2, row, 12832);
    else change_column(2, 12832);
    read_check(2, 2, row[19:0], 12832, 64, {label, ": from the new column"});
    wait (e0h_seen);
    refetch_ns = 0;
    for (int k = first; k < dram.read_log.size(); k++) begin
      if (refetch_ns == 0 && dram.read_log[k].id == plane) refetch_ns = dram.read_log[k].time_ns;
    end
    note($sformatf("%s: refetch AR %0.0f ns after the E0h, %0d beats of other planes out at the E0h", label,
                   refetch_ns - e0h_ns, outstanding));
    if (latency * core_period + 25.0 * outstanding > 400.0) begin
      fail($sformatf("%s: %0d beats of other planes out at the E0h, so the case does not apply", label, outstanding));
    end
    if (last_dead > 0) begin
      fail($sformatf("%s: refetch AR %0.0f ns after the E0h at %0.0f ns of read latency, first word at column %0d is DEADh",
                     label, refetch_ns - e0h_ns, latency * core_period, last_first_dead));
    end
    apb.read(REG_NAND_FLAGS, flags);
    if (flags[NAND_FLAG_UNDERRUN]) fail({label, ": underrun flag set"});

    // Past the refetch's first burst the other planes' fills share R, which the bound does not
    // cover, so later words may go out marked but never wrong
    read_check(2, 2, row[19:0], 12960, 192, {label, ": after the first burst"}, 0, 1);
    if (last_dead > 0) begin
      note($sformatf("%s: %0d underrun words after the first burst, from column %0d", label, last_dead, last_first_dead));
      log_drain();
      apb.write(REG_NAND_FLAGS, 32'h1);
    end

    // The other dies serve their new pages
    dram.round_robin = 1;
    foreach (dies[k]) begin
      wait_ready(dies[k]);
      for (int q = 0; q < 2; q++) begin
        page_row = group_row[dies[k]][q][19:0] + ((trial == 1) ? 20'd0 : 20'd1);
        change_column_enhanced(dies[k], group_row[dies[k]][q], 0);
        read_check(dies[k], dies[k], page_row, 0, 16, {label, $sformatf(": die %0d plane %0d", dies[k], q)});
      end
    end
    foreach (dies[k]) wait_array_ready(dies[k]);
    dram.round_robin = 0;
  endtask

  // A 31h or 3Fh moves a plane's window onto the next row, which its fill has already fetched
  // from column 0, and the host reads part of the new page. Then a 05h or 06h to a column of that
  // page that the window does not hold, with no other traffic, must be served in time at 400 ns
  // (32 core cycles) and 300 ns of read latency. Trials 4 and 5 move a two-plane group and change
  // to the new page of the plane that the stream has left. The same column change before the
  // move is checked the same way. With no other plane's beat out, each burst of the refetch
  // comes within the bound, so we check four bursts (256 words) from the new column.
  task automatic refetch_after_move(input int trial);
    localparam int CHECKED_WORDS = 256;
    logic [23:0] row [2];
    logic [7:0] move_command;
    logic [31:0] flags;
    int group_planes [2];
    int die;
    int planes;
    int target;
    int stream;
    int column;
    int near_end;
    int latency;
    int first;
    int outstanding;
    int prefetched;
    int refetched;
    bit enhanced;
    bit e0h_seen;
    realtime e0h_ns;
    realtime refetch_ns;
    string label;
    label = $sformatf("window_hits refetch_after_move %0d", trial);
    die = trial % 4;
    planes = (trial >= 4) ? 2 : 1;
    move_command = (trial % 2 == 0) ? CMD_CACHE_READ : CMD_LAST_CACHE_READ;
    enhanced = trial inside {1, 2, 4, 5};
    near_end = page_bytes - 1024;
    row[0] = make_row(die, 3900 + 2 * trial, 30);
    row[1] = make_row(die, 3901 + 2 * trial, 30);
    if (planes == 1 && trial % 2 == 1) row[0] = row[1];
    foreach (row[q]) group_planes[q] = plane_of_row(die, row[q]);
    stream = planes - 1;
    target = 0;
    column = (trial inside {1, 2}) ? 64 : 5000;
    latency = (trial inside {2, 3, 5}) ? 24 : 32;
    for (int d = 0; d < 4; d++) wait_array_ready(d);
    dram.read_latency = 6;

    // Page read, first 31h, and the stream near the page end, so the fill runs into the next row
    if (planes == 2) begin
      page_read(die, row[0], 0, CMD_MULTI_PLANE_READ);
      wait_ready(die);
    end
    page_read(die, row[stream], 0, CMD_READ_CONFIRM);
    wait_ready(die);
    back_to_data(die);
    read_check(die, die, row[stream][19:0], 0, 16, {label, ": lead"});
    host.command(die, CMD_CACHE_READ);
    wait_ready(die);
    back_to_data(die);
    read_check(die, die, row[stream][19:0], 0, 16, {label, ": first 31h"});
    for (int q = 0; q < planes; q++) wait_fill_idle(group_planes[q]);
    apb.write(REG_NAND_FLAGS, 32'h1);
    first = dram.read_log.size();
    for (int q = 0; q < planes; q++) begin
      if (q == target) dram.read_latency = latency;
      if (planes == 2 || enhanced) change_column_enhanced(die, row[q], near_end);
      else change_column(die, near_end);
      read_check(die, die, row[q][19:0], near_end, (q == target) ? CHECKED_WORDS : 16,
                 {label, $sformatf(": plane %0d near the page end before the move", q)});
      dram.read_latency = 6;
      wait_fill_idle(group_planes[q]);
    end
    for (int q = 0; q < planes; q++) begin
      prefetched = 0;
      for (int k = first; k < dram.read_log.size(); k++) begin
        if (dram.read_log[k].id == group_planes[q] && dram.read_log[k].address == page_address(die, row[q][19:0] + 20'd1)) prefetched++;
      end
      if (prefetched == 0) fail({label, $sformatf(": plane %0d did not fetch the next row, so the case does not apply", q)});
    end

    // The move hits column 0 of the next row, and the host reads part of the new page
    first = dram.read_log.size();
    host.command(die, move_command);
    wait_ready(die);
    back_to_data(die);
    read_check(die, die, row[stream][19:0] + 20'd1, 0, 64, {label, ": new page"});
    for (int q = 0; q < planes; q++) wait_fill_idle(group_planes[q]);
    refetched = 0;
    for (int k = first; k < dram.read_log.size(); k++) begin
      for (int q = 0; q < planes; q++) begin
        if (dram.read_log[k].id == group_planes[q] && dram.read_log[k].address == page_address(die, row[q][19:0] + 20'd1)) refetched++;
      end
    end
    if (refetched > 0) fail({label, ": the move refetched column 0 of the next row, so the case does not apply"});
    wait_axi_quiet(200);
    apb.write(REG_NAND_FLAGS, 32'h1);
    dram.read_latency = latency;

    // Column change on the new page, then reads from 80 cycles after the E0h
    first = dram.read_log.size();
    e0h_seen = 0;
    fork
      begin
        do @(posedge nand_clk);
        while (!(phy_wr_valid && phy_cle && !phy_ce_n[die] && phy_dq_in[7:0] == CMD_COLUMN_CONFIRM));
        e0h_ns = $realtime;
        outstanding = 0;
        for (int id = 0; id < 16; id++) outstanding += dram.outstanding_beats[id];
        e0h_seen = 1;
      end
    join_none
    if (enhanced) change_column_enhanced(die, row[target] + 24'd1, column);
    else change_column(die, column);
    read_check(die, die, row[target][19:0] + 20'd1, column, CHECKED_WORDS,
               {label, $sformatf(": plane %0d from the new column", target)});
    wait (e0h_seen);
    refetch_ns = 0;
    for (int k = first; k < dram.read_log.size(); k++) begin
      if (refetch_ns == 0 && dram.read_log[k].id == group_planes[target]) refetch_ns = dram.read_log[k].time_ns;
    end
    note($sformatf("%s: refetch AR %0.0f ns after the E0h at %0.0f ns of read latency", label, refetch_ns - e0h_ns,
                   latency * core_period));
    if (outstanding > 0) fail($sformatf("%s: %0d read beats out at the E0h, so the case does not apply", label, outstanding));
    if (last_dead > 0) begin
      fail($sformatf("%s: %0s to column %0d of the new page, refetch AR %0.0f ns after the E0h at %0.0f ns of read latency, %0d DEADh words from column %0d",
                     label, enhanced ? "06h" : "05h", column, refetch_ns - e0h_ns, latency * core_period,
                     last_dead, last_first_dead));
    end
    apb.read(REG_NAND_FLAGS, flags);
    if (flags[NAND_FLAG_UNDERRUN]) fail({label, ": underrun flag set"});
    if (last_dead > 0) log_drain();
    apb.write(REG_NAND_FLAGS, 32'h1);
    dram.read_latency = 6;
    for (int q = 0; q < planes; q++) wait_fill_idle(group_planes[q]);
    wait_array_ready(die);
  endtask

  // Die 2 streams row 51a12h of plane 4 and has read it to column 3,020, and AXI has been quiet
  // for 400 core cycles. Right before a 05h or 06h to column 340, which the window no longer
  // holds, other dies send requests that reach the request FIFO ahead of it. Trial 0 sends 3Fh to
  // the two-plane cache reads of dies 3, 0 and 1 two cycles apart at 338 ns of read latency, and
  // the others run at 400 ns. Trial 1 sends 31h, 3Fh and 31h to dies 0, 1 and 3 in consecutive
  // cycles and then 06h, trial 2 two-plane page reads of new pages on dies 3, 0 and 1 (06h brings
  // the stream back), trial 3 the 10h of a program on die 1 and then 3Fh to dies 3 and 0, and
  // trial 4 3Fh and 31h to dies 3 and 0 and then a short program on die 1. The programs' write
  // responses are held, so no copy reads. Beats of other planes out at the E0h or requested while
  // the restart is on its way to the core count against the 400 ns bound. Every word from the new
  // column must come in time, and no other plane may request a burst after that ahead of the
  // refetch.
  task automatic refetch_behind_requests(input int trial);
    localparam int CHECKED_WORDS = 256;
    localparam real CROSSING_NS = 150.0;
    logic [23:0] row;
    logic [23:0] group_row [4][2];
    logic [23:0] program_row;
    logic [19:0] page_row;
    logic [31:0] flags;
    logic [7:0] commands [$];
    int dies [$];
    int latency;
    int plane;
    int first;
    int outstanding;
    int crossing_beats;
    bit e0h_seen;
    realtime e0h_ns;
    realtime refetch_ns;
    realtime request_ns;
    string label;
    label = $sformatf("window_hits refetch_behind_requests %0d", trial);
    row = 24'h051a12;
    plane = plane_of_row(2, row);
    program_row = make_row(1, 3990, trial);
    latency = (trial == 0) ? 27 : 32;
    case (trial)
      0: begin
        dies = '{3, 0, 1};
        commands = '{CMD_LAST_CACHE_READ, CMD_LAST_CACHE_READ, CMD_LAST_CACHE_READ};
      end
      1: begin
        dies = '{0, 1, 3};
        commands = '{CMD_CACHE_READ, CMD_LAST_CACHE_READ, CMD_CACHE_READ};
      end
      2: dies = '{3, 0, 1};
      3: begin
        dies = '{3, 0};
        commands = '{CMD_LAST_CACHE_READ, CMD_LAST_CACHE_READ};
      end
      default: begin
        dies = '{3, 0};
        commands = '{CMD_LAST_CACHE_READ, CMD_CACHE_READ};
      end
    endcase
    foreach (dies[k]) begin
      group_row[dies[k]][0] = make_row(dies[k], 3960 + 4 * trial, 40 + trial);
      group_row[dies[k]][1] = make_row(dies[k], 3961 + 4 * trial, 40 + trial);
    end

    // Two-plane cache reads after their first 31h, then the stream of die 2
    dram.round_robin = 1;
    for (int d = 0; d < 4; d++) wait_array_ready(d);
    if (trial != 2) begin
      foreach (dies[k]) page_read(dies[k], group_row[dies[k]][0], 0, CMD_MULTI_PLANE_READ);
      foreach (dies[k]) wait_ready(dies[k]);
      foreach (dies[k]) page_read(dies[k], group_row[dies[k]][1], 0, CMD_READ_CONFIRM);
      foreach (dies[k]) wait_ready(dies[k]);
      foreach (dies[k]) host.command(dies[k], CMD_CACHE_READ);
      foreach (dies[k]) wait_ready(dies[k]);
    end
    page_read(2, row, 2768, CMD_READ_CONFIRM);
    wait_ready(2);
    back_to_data(2);
    read_check(2, 2, row[19:0], 2768, 126, {label, ": lead"});
    apb.write(REG_NAND_FLAGS, 32'h1);
    dram.read_latency = latency;
    dram.round_robin = 0;
    dram.hold_b = 1;
    wait_axi_quiet(400);

    // Beats of other planes still out at the E0h
    first = dram.read_log.size();
    e0h_seen = 0;
    fork
      begin
        do @(posedge nand_clk);
        while (!(phy_wr_valid && phy_cle && !phy_ce_n[2] && phy_dq_in[7:0] == CMD_COLUMN_CONFIRM));
        e0h_ns = $realtime;
        outstanding = 0;
        for (int id = 0; id < 16; id++) if (id != plane) outstanding += dram.outstanding_beats[id];
        e0h_seen = 1;
      end
    join_none

    case (trial)
      1: foreach (dies[k]) host.command(dies[k], commands[k]);
      2: begin
        foreach (dies[k]) begin
          page_read(dies[k], group_row[dies[k]][0], 0, CMD_MULTI_PLANE_READ);
          page_read(dies[k], group_row[dies[k]][1], 0, CMD_READ_CONFIRM);
        end
      end
      4: begin
        foreach (dies[k]) host.command(dies[k], commands[k]);
        program_page(1, program_row, 0, 4, 2300 + trial, CMD_PROGRAM_CONFIRM);
      end
      default: begin
        if (trial == 3) program_page(1, program_row, 0, 16, 2300 + trial, CMD_PROGRAM_CONFIRM);
        foreach (dies[k]) begin
          host.command(dies[k], commands[k]);
          host.idle(dies[k], 1);
        end
      end
    endcase
    if (trial inside {1, 2}) change_column_enhanced(2, row, 340);
    else change_column(2, 340);
    read_check(2, 2, row[19:0], 340, CHECKED_WORDS, {label, ": from the new column"}, 0, 1);
    wait (e0h_seen);
    refetch_ns = 0;
    crossing_beats = 0;
    foreach (dram.read_log[k]) begin
      if (k < first) continue;
      request_ns = dram.read_log[k].time_ns - e0h_ns;
      if (dram.read_log[k].id == plane) begin
        if (refetch_ns == 0) refetch_ns = dram.read_log[k].time_ns;
      end else if (refetch_ns == 0 && request_ns > 0) begin
        if (request_ns <= CROSSING_NS) begin
          crossing_beats += dram.read_log[k].length;
        end else begin
          fail($sformatf("%s: burst of plane %0d requested %0.0f ns after the E0h, ahead of the refetch", label,
                         dram.read_log[k].id, request_ns));
        end
      end
    end
    note($sformatf("%s: refetch AR %0.0f ns after the E0h, %0d beats of other planes out at the E0h and %0d requested in the next %0.0f ns",
                   label, refetch_ns - e0h_ns, outstanding, crossing_beats, CROSSING_NS));
    if (latency * core_period + 25.0 * (outstanding + crossing_beats) > 400.0) begin
      fail($sformatf("%s: %0d beats of other planes out or requested at the E0h, so the case does not apply", label,
                     outstanding + crossing_beats));
    end
    if (last_dead > 0) begin
      fail($sformatf("%s: refetch AR %0.0f ns after the E0h at %0.0f ns of read latency, %0d DEADh words from column %0d",
                     label, refetch_ns - e0h_ns, latency * core_period, last_dead, last_first_dead));
    end
    apb.read(REG_NAND_FLAGS, flags);
    if (flags[NAND_FLAG_UNDERRUN]) fail({label, ": underrun flag set"});
    if (last_dead > 0) log_drain();
    apb.write(REG_NAND_FLAGS, 32'h1);

    // The other dies serve their new pages, and a program completes once its responses come
    dram.round_robin = 1;
    dram.hold_b = 0;
    foreach (dies[k]) begin
      wait_ready(dies[k]);
      for (int q = 0; q < 2; q++) begin
        page_row = group_row[dies[k]][q][19:0] + ((trial == 2) ? 20'd0 : 20'd1);
        change_column_enhanced(dies[k], group_row[dies[k]][q], 0);
        read_check(dies[k], dies[k], page_row, 0, 16, {label, $sformatf(": die %0d plane %0d", dies[k], q)});
      end
    end
    foreach (dies[k]) wait_array_ready(dies[k]);
    if (trial >= 3) begin
      wait_array_ready(1);
      if (last_status[STATUS_FAIL]) fail($sformatf("%s: program on die 1 failed, status %h", label, last_status));
      check_row_done(1, program_row, {label, ": program on die 1"});
    end
    dram.round_robin = 0;
  endtask

  // Programs whose data-in comes at the bus rate while the core still has requests to serve, and
  // one that follows a program cut under a W hold. Every program must complete without FAIL and
  // write its row. Reads at columns past the page end come first.
  task automatic din_case_start();
    cut_case_start();
    page_bytes = 18592;
    page_stride = 26784;
    t_prog = 100;
    configure_core();
    configure_nand();
    dram.write_latency = 2;
  endtask

  // ARs of one plane logged since index first, and those of them outside the page of row
  function automatic int plane_reads(input int first, input int id, input int die, input logic [23:0] row,
                                     output int outside);
    logic [39:0] low;
    int count;
    low = page_address(die, row[19:0]);
    count = 0;
    outside = 0;
    for (int k = first; k < dram.read_log.size(); k++) begin
      if (dram.read_log[k].id == id) begin
        count++;
        if (dram.read_log[k].address < low || dram.read_log[k].address + 8 * dram.read_log[k].length > low + page_bytes) begin
          outside++;
          if (outside == 1) fail($sformatf("AR %h of %0d beats for plane %0d, outside the page at %h", dram.read_log[k].address,
                                           dram.read_log[k].length, id, low));
        end
      end
    end
    return count;
  endfunction

  // A 30h at a column at or past the page end fetches nothing, and a 05h to such a column after
  // a read from column 0 fetches nothing outside the page. Both read FFFFh.
  task automatic din_past_end(input int trial);
    logic [23:0] row;
    int offsets [4] = '{0, 2000, 3998, 14};
    int column;
    int die;
    int plane;
    int first;
    int outside;
    int reads;
    string label;
    die = trial % 4;
    row = make_row(die, 700 + trial, trial % 3);
    plane = plane_of_row(die, row);
    column = page_bytes + offsets[trial];
    label = $sformatf("program_din p%0d", trial);
    first = dram.read_log.size();
    page_read(die, row, column, CMD_READ_CONFIRM);
    wait_ready(die);
    back_to_data(die);
    read_check(die, die, row[19:0], column, 8, {label, ", 30h at column ", $sformatf("%0d", column)});
    reads = plane_reads(first, plane, die, row, outside);
    if (reads != 0) fail($sformatf("%s: 30h at column %0d issued %0d ARs", label, column, reads));
    page_read(die, row, 0, CMD_READ_CONFIRM);
    wait_ready(die);
    back_to_data(die);
    read_check(die, die, row[19:0], 0, 16 + 8 * trial, {label, ", read from column 0"});
    first = dram.read_log.size();
    change_column(die, column);
    read_check(die, die, row[19:0], column, 8, {label, ", 05h to column ", $sformatf("%0d", column)});
    wait_fill_idle(plane);
    void'(plane_reads(first, plane, die, row, outside));
    if (outside != 0) fail($sformatf("%s: 05h to column %0d read %0d bursts outside the page", label, column, outside));
  endtask

  task automatic din_check(input int die, input logic [23:0] row, input string label);
    if (last_status[STATUS_FAIL]) fail($sformatf("%s: status %h", label, last_status));
    check_row_done(die, row, label);
  endtask

  // Short segments between longer ones, with varied gaps
  task automatic din_short_segments(input int trial);
    logic [23:0] row;
    int columns [$];
    int counts [$];
    int ce;
    int die;
    string label;
    columns = '{5940, 13500, 11544, 5416, 6248, 11656, 5228, 17040};
    counts = '{25, 10, 37, 1, 16, 53, 40, 40};
    die = trial % 4;
    ce = die;
    row = make_row(die, 500 + trial, trial % 3);
    label = $sformatf("program_din a%0d", trial);
    host.command(ce, CMD_PROGRAM);
    host.column_address(ce, 16'(columns[0]));
    host.row_address(ce, row);
    program_data(ce, counts[0], 5000 + 10 * trial, T_ADL_CYCLES + trial % 4);
    for (int k = 1; k < columns.size(); k++) begin
      host.idle(ce, (trial + k) % 3);
      host.command(ce, CMD_CHANGE_WRITE_COLUMN);
      host.column_address(ce, 16'(columns[k]));
      program_data(ce, counts[k], 5000 + 10 * trial + k, T_ADL_CYCLES + (trial + k) % 4);
    end
    host.command(ce, CMD_PROGRAM_CONFIRM);
    foreach (columns[k]) expect_program(die, row, columns[k], counts[k], 5000 + 10 * trial + k);
    wait_array_ready(ce, 4000);
    din_check(die, row, label);
  endtask

  // A program on die 1 right after both planes of die 0 have moved with 31h
  task automatic din_after_move(input int trial);
    logic [23:0] read_row [2];
    logic [23:0] row;
    int count;
    string label;
    read_row[0] = make_row(0, 520 + 2 * trial, 4);
    read_row[1] = make_row(0, 521 + 2 * trial, 4);
    row = make_row(1, 540 + trial, trial);
    count = 300 + 100 * trial;
    label = $sformatf("program_din b%0d", trial);
    dram.read_latency = 1 + (3 * trial) % 12;
    wait_array_ready(0);
    page_read(0, read_row[0], 0, CMD_MULTI_PLANE_READ);
    wait_ready(0);
    page_read(0, read_row[1], 0, CMD_READ_CONFIRM);
    wait_ready(0);
    back_to_data(0);
    read_check(0, 0, read_row[1][19:0], 0, 16 + 8 * trial, {label, ", read before the moves"});
    host.command(0, CMD_CACHE_READ);
    wait_ready(0);
    back_to_data(0);
    read_check(0, 0, read_row[1][19:0], 0, 16, {label, ", read after the first 31h"});
    host.command(0, CMD_CACHE_READ);
    host.idle(1, trial % 7);
    host.command(1, CMD_PROGRAM);
    host.column_address(1, 16'h0);
    host.row_address(1, row);
    program_data(1, count, 5100 + trial);
    host.command(1, CMD_PROGRAM_CONFIRM);
    expect_program(1, row, 0, count, 5100 + trial);
    wait_array_ready(1, 4000);
    din_check(1, row, label);
  endtask

  // Seven 85h with no data-in, at the gap that the interface asks, then one segment with data.
  // In odd trials the copy of a program on another die runs meanwhile.
  task automatic din_empty_segments(input int trial);
    logic [23:0] row;
    logic [23:0] other_row;
    int ce;
    int other_ce;
    int gap;
    string label;
    ce = trial % 4;
    other_ce = (trial + 1) % 4;
    gap = 24 + (trial / 2) % 2;
    row = make_row(ce, 560 + trial, 0);
    other_row = make_row(other_ce, 566 + trial, 1);
    label = $sformatf("program_din c%0d", trial);
    if (trial % 2 == 1) begin
      program_page(other_ce, other_row, 8 * trial, 200, 5250 + trial, CMD_PROGRAM_CONFIRM);
      host.idle(other_ce, 4 * trial);
    end
    host.command(ce, CMD_PROGRAM);
    host.column_address(ce, 16'h0);
    host.row_address(ce, row);
    for (int k = 1; k < 8; k++) begin
      host.idle(ce, gap - 1);
      host.command(ce, CMD_CHANGE_WRITE_COLUMN);
      host.column_address(ce, 16'(1024 * k + 4 * trial));
    end
    program_data(ce, 40, 5200 + trial);
    host.command(ce, CMD_PROGRAM_CONFIRM);
    expect_program(ce, row, 1024 * 7 + 4 * trial, 40, 5200 + trial);
    wait_array_ready(ce, 4000);
    din_check(ce, row, label);
    if (trial % 2 == 1) begin
      wait_array_ready(other_ce, 4000);
      din_check(other_ce, other_row, {label, ", program on the other die"});
    end
  endtask

  // Program A on plane p without its confirm while W is held, then program B of two segments
  // on the same plane
  task automatic din_after_cut(input int trial);
    logic [23:0] cut_row;
    logic [23:0] row;
    longint start;
    string label;
    cut_row = make_row(0, 580 + 2 * trial, 0);
    row = make_row(0, 580 + 2 * trial, 1);
    label = $sformatf("program_din d%0d", trial);
    host.finish();
    start = host.data_in_count;
    fork
      begin
        while (host.data_in_count <= start) @(negedge nand_clk);
        dram.hold_w = 1;
        #(10us);
        dram.hold_w = 0;
      end
    join_none
    host.command(0, CMD_PROGRAM);
    host.column_address(0, 16'h0);
    host.row_address(0, cut_row);
    program_data(0, 200, 5300 + trial);
    host.idle(0, 10 + 15 * trial);
    host.command(0, CMD_PROGRAM);
    host.column_address(0, 16'h0);
    host.row_address(0, row);
    program_data(0, 600, 5310 + trial);
    host.command(0, CMD_CHANGE_WRITE_COLUMN);
    host.column_address(0, 16'd8000);
    program_data(0, 600, 5320 + trial);
    host.command(0, CMD_PROGRAM_CONFIRM);
    expect_program(0, row, 0, 600, 5310 + trial);
    expect_program(0, row, 8000, 600, 5320 + trial);
    wait_array_ready(0, 20000);
    din_check(0, row, label);
    check_row(0, cut_row, {label, ", row of the cut program"});
  endtask

  // Two-plane reads of new pages on the three other dies, then a program at the bus rate on the
  // fourth. In moves trials the reads were made before at column 8000, and 31h on the three dies in
  // consecutive cycles puts six misses ahead of the 80h. In odd trials the program has three
  // segments, the first two short.
  task automatic din_read_burst(input int trial, input bit moves);
    logic [23:0] first_row [4];
    logic [23:0] second_row [4];
    logic [23:0] row;
    int dies [3];
    int columns [$];
    int counts [$];
    int program_die;
    int column;
    int salt;
    string label;
    program_die = (trial + 1) % 4;
    for (int k = 0; k < 3; k++) dies[k] = (program_die + 3 - k) % 4;
    column = moves ? 8000 : 0;
    salt = 5400 + 10 * trial + 100 * moves;
    label = $sformatf("program_din %s%0d", moves ? "m" : "r", trial);
    t_r = 20 + (37 * trial) % 81;
    configure_nand();
    dram.read_latency = 1 + (5 * trial) % 12;
    foreach (dies[k]) begin
      first_row[dies[k]] = make_row(dies[k], 2 * (600 + 8 * trial + 2 * moves), trial);
      second_row[dies[k]] = make_row(dies[k], 2 * (600 + 8 * trial + 2 * moves) + 1, trial);
    end
    row = make_row(program_die, 2 * (620 + trial) + trial % 2, 3 * moves);
    foreach (dies[k]) begin
      page_read(dies[k], first_row[dies[k]], column, CMD_MULTI_PLANE_READ);
      host.idle(dies[k], (trial + k) % 3);
    end
    foreach (dies[k]) begin
      page_read(dies[k], second_row[dies[k]], column, CMD_READ_CONFIRM);
      if (k < 2 || moves) host.idle(dies[k], (trial + k + 1) % 3);
    end
    if (moves) begin
      foreach (dies[k]) wait_ready(dies[k]);
      foreach (dies[k]) begin
        host.command(dies[k], CMD_CACHE_READ);
        if (k < 2) host.idle(dies[k], (trial + k) % 2);
      end
      column = 0;
    end
    if (trial % 2 == 1) begin
      columns = '{0, 6000, 12000};
      counts = '{2 + trial % 3, 3, 1585};
    end else begin
      columns = '{0};
      counts = '{1585};
    end
    host.command(program_die, CMD_PROGRAM);
    host.column_address(program_die, 16'(columns[0]));
    host.row_address(program_die, row);
    program_data(program_die, counts[0], salt);
    for (int k = 1; k < columns.size(); k++) begin
      host.command(program_die, CMD_CHANGE_WRITE_COLUMN);
      host.column_address(program_die, 16'(columns[k]));
      program_data(program_die, counts[k], salt + k);
    end
    host.command(program_die, CMD_PROGRAM_CONFIRM);
    foreach (columns[k]) expect_program(program_die, row, columns[k], counts[k], salt + k);
    wait_array_ready(program_die, 4000);
    din_check(program_die, row, label);
    foreach (dies[k]) begin
      wait_ready(dies[k]);
      change_column_enhanced(dies[k], second_row[dies[k]], column);
      read_check(dies[k], dies[k], second_row[dies[k]][19:0], column, 16, {label, $sformatf(", 30h plane of die %0d", dies[k])});
      change_column_enhanced(dies[k], first_row[dies[k]], column);
      read_check(dies[k], dies[k], first_row[dies[k]][19:0], column, 16, {label, $sformatf(", 32h plane of die %0d", dies[k])});
    end
  endtask

  // Figures of the randomised trials, from a fixed seed so that every run repeats them
  int unsigned trial_seed = 32'h5A17_0C3E;

  function automatic int trial_figure(input int low, input int high);
    trial_seed = trial_seed * 32'd1664525 + 32'd1013904223;
    return low + int'((trial_seed >> 8) % 32'(high - low + 1));
  endfunction

  // Die 0's program on plane 0 is cut while W is held: eight segments and a ninth 85h, or one
  // long segment cut by a confirmed program of die 1 that starts during the hold. A page read of
  // plane 0 follows at once, and in the next cycle an 80h on die 3 plane 7 with 1,177 words. The
  // read must not hold die 3's data-in. The last segment has an even count, so no half word
  // is left at the cut.
  task automatic din_read_after_cut(input int trial, input bit cut_by_program);
    logic [23:0] cut_row;
    logic [23:0] cutting_row;
    logic [23:0] row;
    logic [39:0] staging;
    int columns [$];
    int counts [$];
    int held [2];
    int total;
    int pairs;
    int hold_word;
    int cutting_count;
    int read_column;
    int salt;
    longint start;
    string label;
    label = $sformatf("program_din h%0d", trial);
    salt = 5600 + 40 * trial;
    cut_row = make_row(0, 1400 + 2 * trial, trial % 4);
    cutting_row = make_row(1, 1420 + 2 * trial, 1);
    row = make_row(3, 1441 + 2 * trial, trial % 4);
    dram.read_latency = trial_figure(1, 12);
    if (cut_by_program) begin
      columns = '{256};
      counts = '{2 * trial_figure(200, 450)};
    end else begin
      for (int k = 0; k < 7; k++) begin
        columns.push_back(512 * k + 4 * trial_figure(0, 31));
        counts.push_back(trial_figure(32, 64));
      end
      columns.push_back(8192);
      counts.push_back(2 * trial_figure(200, 450));
    end
    total = 0;
    foreach (counts[k]) total += counts[k];
    hold_word = total - trial_figure(40, 300);
    read_column = columns[columns.size() - 1];

    // W held 10 us from 40 to 300 words before the end of the last segment
    host.finish();
    start = host.data_in_count;
    fork
      begin
        while (host.data_in_count < start + hold_word) @(negedge nand_clk);
        dram.hold_w = 1;
        #(10us);
        dram.hold_w = 0;
      end
    join_none

    // Cut program, page read of its plane, then die 3's program in the next cycle
    host.command(0, CMD_PROGRAM);
    host.column_address(0, 16'(columns[0]));
    host.row_address(0, cut_row);
    program_data(0, counts[0], salt);
    for (int k = 1; k < columns.size(); k++) begin
      if (k == 7) host.idle(0, 400);
      host.command(0, CMD_CHANGE_WRITE_COLUMN);
      host.column_address(0, 16'(columns[k]));
      program_data(0, counts[k], salt + k);
    end
    if (cut_by_program) begin
      cutting_count = trial_figure(32, 200);
      host.idle(0, trial_figure(0, 20));
      program_page(1, cutting_row, 0, cutting_count, salt + 20, CMD_PROGRAM_CONFIRM);
    end else begin
      host.command(0, CMD_CHANGE_WRITE_COLUMN);
      host.column_address(0, 16'd12000);
    end
    page_read(0, cut_row, read_column, CMD_READ_CONFIRM);
    host.command(3, CMD_PROGRAM);
    host.column_address(3, 16'h0);
    host.row_address(3, row);
    program_data(3, 1177, salt + 30);
    host.command(3, CMD_PROGRAM_CONFIRM);
    expect_program(3, row, 0, 1177, salt + 30);
    note($sformatf("%s: %0d segments of %0d words, W held from word %0d, read latency %0d", label, columns.size(),
                   total, hold_word, dram.read_latency));

    // Die 3's program and the one that cut die 0's
    wait_array_ready(3, 4000);
    din_check(3, row, {label, ", program of die 3 after the read"});
    if (cut_by_program) begin
      wait_array_ready(1, 4000);
      din_check(1, cutting_row, {label, ", program of die 1 that cut die 0's"});
    end

    // The read of the cut plane returns the row as it was, and every word taken of the cut
    // program is in one staging page of plane 0
    wait_ready(0);
    back_to_data(0);
    read_check(0, 0, cut_row[19:0], read_column, 256, {label, ", read of the cut plane"});
    check_row(0, cut_row, {label, ", row of the cut program"});
    wait (!dram.hold_w);
    pairs = 0;
    foreach (counts[k]) pairs += (counts[k] + 1) / 2;
    for (int page = 0; page < 2; page++) begin
      staging = dram.staging_address(0, page);
      held[page] = 0;
      foreach (columns[k]) begin
        for (int p = 0; p < (counts[k] + 1) / 2; p++) begin
          if (dram.peek_word(staging + 40'(columns[k] + 4 * p)) == packed_pair(salt + k, counts[k], p)) held[page]++;
        end
      end
    end
    if (held[0] != pairs && held[1] != pairs) begin
      fail($sformatf("%s: staging pages of plane 0 hold %0d and %0d of the cut program's %0d words", label, held[0],
                     held[1], pairs));
    end
  endtask

  task automatic test_program_din();
    error_limit = 1000;
    din_case_start();
    for (int trial = 0; trial < 4; trial++) din_past_end(trial);
    for (int trial = 0; trial < 12; trial++) din_short_segments(trial);
    for (int trial = 0; trial < 8; trial++) din_after_move(trial);
    for (int trial = 0; trial < 8; trial++) din_empty_segments(trial);
    for (int trial = 0; trial < 3; trial++) din_after_cut(trial);
    t_dbsy = 1;
    for (int trial = 0; trial < 8; trial++) din_read_burst(trial, 0);
    for (int trial = 0; trial < 4; trial++) din_read_burst(trial, 1);
    for (int trial = 0; trial < 6; trial++) din_read_after_cut(trial, trial >= 4);
  endtask

  // Programs that meet a parked or waiting program request of another die. A first program on die A
  // has a segment parked at the page cache or its confirm at the head of the request FIFO, and a
  // program of die B starts at once, with its data-in at the bus rate.
  longint      wait_program_cycle [4];
  longint      wait_confirm_cycle [4];

  always @(posedge nand_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (nand_rst_n && phy_wr_valid && phy_cle && !phy_ce_n[c]) begin
        if (phy_dq_in[7:0] == CMD_PROGRAM) wait_program_cycle[c] = host.cycle;
        if (phy_dq_in[7:0] inside {CMD_PROGRAM_CONFIRM, CMD_CACHE_PROGRAM, CMD_MULTI_PLANE_PROGRAM}) begin
          wait_confirm_cycle[c] = host.cycle;
        end
      end
    end
  end

  // PROGRAM entries of several planes, in any order. A fail of -1 takes the entry's own bit.
  task automatic log_programs(input int dies [$], input logic [23:0] rows [$], input int columns [$],
                              input int fails [$], input string label);
    logic [63:0] entry;
    bit valid;
    bit seen [$];
    int tries;
    int match;
    foreach (dies[k]) seen.push_back(0);
    foreach (dies[n]) begin
      tries = 0;
      do begin
        log_pop(entry, valid);
        if (!valid) #(200ns);
        tries++;
      end while (!valid && tries < 50);
      if (!valid) begin
        fail($sformatf("%s: %0d of %0d program log entries", label, n, dies.size()));
        return;
      end
      match = -1;
      foreach (dies[k]) begin
        if (!seen[k] && entry[59:56] == 4'(dies[k]) && entry[47:24] == rows[k]) match = k;
      end
      if (match < 0) begin
        fail($sformatf("%s: unexpected log entry %h", label, entry));
      end else begin
        seen[match] = 1;
        if (entry[63:60] != 4'(LOG_PROGRAM) || entry[55:52] != 4'(plane_of_row(dies[match], rows[match])) ||
            entry[50:48] != 0 || entry[23:8] != 16'(columns[match]) ||
            (fails[match] >= 0 && entry[51] != fails[match][0])) begin
          fail($sformatf("%s: log entry %h, expected a program of die %0d row %h column %0d fail %0d", label, entry,
                         dies[match], rows[match], columns[match], fails[match]));
        end
        note($sformatf("%s: log entry %h (die %0d, fail %0d)", label, entry, dies[match], entry[51]));
      end
      if (entry[7:0] != 8'(log_sequence)) fail($sformatf("%s: log sequence %0d, expected %0d", label, entry[7:0], log_sequence));
      log_sequence = entry[7:0] + 1;
    end
  endtask

  // Which of a program's words reached a staging page of its plane, and where the first word
  // that did not came from
  task automatic staging_report(input int plane, input int column, input int count, input int salt,
                                input string label);
    logic [31:0] value;
    int held;
    int first_lost;
    int source;
    for (int page = 0; page < 2; page++) begin
      held = 0;
      first_lost = -1;
      source = -1;
      for (int p = 0; p < (count + 1) / 2; p++) begin
        value = dram.peek_word(dram.staging_address(plane, page) + 40'(column + 4 * p));
        if (value == packed_pair(salt, count, p)) begin
          held++;
        end else if (first_lost < 0) begin
          first_lost = p;
          for (int q = 0; q < (count + 1) / 2 && source < 0; q++) if (value == packed_pair(salt, count, q)) source = q;
        end
      end
      note($sformatf("%s: staging page %0d of plane %0d holds %0d of %0d words, first other word %0d (holds word %0d)",
                     label, page, plane, held, (count + 1) / 2, first_lost, source));
    end
  endtask

  // A program whose outcome the interface leaves open: with FAIL its row must be as it was,
  // without FAIL every segment must be in it
  task automatic either_outcome(input int die, input logic [23:0] row, input int columns [$], input int counts [$],
                                input int salt, input logic [7:0] status, input string label);
    if (status[STATUS_FAIL]) begin
      check_row(die, row, {label, ", row after FAIL"});
    end else begin
      foreach (columns[k]) expect_program(die, row, columns[k], counts[k], salt + k);
      check_row_done(die, row, label);
    end
  endtask

  // W held 10 us once data_in_count has reached word, from now on
  bit          wait_hold_done;

  task automatic hold_w_from(input int word);
    longint start;
    host.finish();
    start = host.data_in_count;
    wait_hold_done = 0;
    fork
      begin
        while (host.data_in_count < start + word) @(negedge nand_clk);
        dram.hold_w = 1;
        note($sformatf("WREADY held low for 10 us from bus cycle %0d", host.cycle));
        #(10us);
        dram.hold_w = 0;
        wait_hold_done = 1;
      end
    join_none
  endtask

  // k: die 0 has a long first segment on plane 0 under a 10 us W hold, a short second one and a
  // short third one, which is parked until the first has drained. Its 10h, or in odd trials a
  // fourth 85h and then 10h, reaches the head of the request FIFO behind the parked segment. Die
  // 3's 80h follows 0 to 2 cycles later with 1,177 words at the bus rate.
  task automatic wait_parked_commit(input int trial);
    logic [23:0] first_row;
    logic [23:0] row;
    int columns [$];
    int counts [$];
    int salt;
    int gap;
    logic [7:0] first_status;
    logic [31:0] flags;
    logic [23:0] log_rows [$];
    int log_dies [$];
    int log_columns [$];
    int log_fails [$];
    string label;
    label = $sformatf("program_wait k%0d", trial);
    din_case_start();
    salt = 7000 + 40 * trial;
    first_row = make_row(0, 1600 + 2 * trial, trial % 4);
    row = make_row(3, 1621 + 2 * trial, trial % 4);
    gap = trial % 3;
    dram.read_latency = 1 + (5 * trial) % 12;
    dram.write_latency = 1 + (7 * trial) % 12;
    columns = '{0, 4096, 8192};
    counts = '{1024, 2 * trial_figure(4, 16), 2 * trial_figure(2, 8)};
    if (trial % 2 == 1) begin
      columns.push_back(12000);
      counts.push_back(2 * trial_figure(2, 8));
    end

    hold_w_from(1000);
    program_segments(0, first_row, columns, counts, salt);
    host.idle(3, gap);
    host.command(3, CMD_PROGRAM);
    host.column_address(3, 16'h0);
    host.row_address(3, row);
    program_data(3, 1177, salt + 30);
    host.command(3, CMD_PROGRAM_CONFIRM);
    expect_program(3, row, 0, 1177, salt + 30);

    // Die 3's program is served as if alone
    wait_array_ready(3, 8000);
    note($sformatf("%s: %0d segments of die 0 (%0d, %0d, %0d%s words), 10h at bus cycle %0d, die 3's 80h at %0d, die 3 status %h",
                   label, columns.size(), counts[0], counts[1], counts[2], (trial % 2 == 1) ? $sformatf(", %0d", counts[3]) : "",
                   wait_confirm_cycle[0], wait_program_cycle[3], last_status));
    if (last_status[STATUS_FAIL]) begin
      fail($sformatf("%s: die 3's program after die 0's parked commit: status %h", label, last_status));
      staging_report(6 + row[7], 0, 1177, salt + 30, {label, ", die 3"});
    end
    check_row_done(3, row, {label, ", program of die 3"});

    // Die 0's third segment waits under the hold, and the 10h and die 3's data-in behind it reach
    // the 32 data-in cycles at which the interface fails die 0's program
    wait_array_ready(0, 8000);
    first_status = last_status;
    note($sformatf("%s: die 0 status %h", label, first_status));
    if (!first_status[STATUS_FAIL]) fail($sformatf("%s: die 0's waiting third segment: status %h without FAIL", label, first_status));
    check_row(0, first_row, {label, ", row of die 0"});
    wait (wait_hold_done);
    apb.read(REG_CORE_FLAGS, flags);
    if (flags != 0) fail($sformatf("%s: core flags %h", label, flags));
    log_dies = '{0, 3};
    log_rows = '{first_row, row};
    log_columns = '{0, 0};
    log_fails = '{1, 0};
    log_programs(log_dies, log_rows, log_columns, log_fails, label);
  endtask

  // k4 and up: die 0's one long segment on plane 0 is cut under the hold by a confirmed program of
  // die 1. Die 0 then programs plane 0 again with two short segments while the cut words still
  // wait to drain, and die 3's 80h follows its 10h 0 to 2 cycles later. The cut segments stop
  // counting at the new 80h, so every confirmed program here must complete.
  task automatic wait_commit_after_cut(input int trial);
    logic [23:0] cut_row;
    logic [23:0] cutting_row;
    logic [23:0] first_row;
    logic [23:0] row;
    logic [31:0] flags;
    logic [23:0] log_rows [$];
    int log_dies [$];
    int log_columns [$];
    int log_fails [$];
    int columns [$];
    int counts [$];
    int cut_count;
    int cutting_count;
    int salt;
    string label;
    label = $sformatf("program_wait k%0d", trial);
    din_case_start();
    salt = 7200 + 40 * trial;
    cut_row = make_row(0, 1720 + 2 * trial, trial % 4);
    first_row = make_row(0, 1740 + 2 * trial, trial % 4);
    cutting_row = make_row(1, 1760 + 2 * trial, 1);
    row = make_row(3, 1781 + 2 * trial, trial % 4);
    dram.read_latency = trial_figure(1, 12);
    cut_count = 2 * trial_figure(200, 450);
    cutting_count = trial_figure(32, 200);
    columns = '{0, 4096};
    counts = '{2 * trial_figure(4, 16), 2 * trial_figure(2, 8)};

    hold_w_from(cut_count - trial_figure(40, 300));
    host.command(0, CMD_PROGRAM);
    host.column_address(0, 16'd256);
    host.row_address(0, cut_row);
    program_data(0, cut_count, salt);
    host.idle(0, trial_figure(0, 20));
    program_page(1, cutting_row, 0, cutting_count, salt + 10, CMD_PROGRAM_CONFIRM);
    program_segments(0, first_row, columns, counts, salt + 20);
    foreach (columns[k]) expect_program(0, first_row, columns[k], counts[k], salt + 20 + k);
    host.idle(3, trial % 3);
    program_page(3, row, 0, 1177, salt + 30, CMD_PROGRAM_CONFIRM);

    wait_array_ready(3, 8000);
    note($sformatf("%s: cut segment of %0d words, die 1's program of %0d, die 0's 10h at bus cycle %0d, die 3's 80h at %0d, die 3 status %h",
                   label, cut_count, cutting_count, wait_confirm_cycle[0], wait_program_cycle[3], last_status));
    if (last_status[STATUS_FAIL]) begin
      fail($sformatf("%s: die 3's program after die 0's commit: status %h", label, last_status));
      staging_report(6 + row[7], 0, 1177, salt + 30, {label, ", die 3"});
    end
    check_row_done(3, row, {label, ", program of die 3"});
    wait_array_ready(1, 8000);
    if (last_status[STATUS_FAIL]) fail($sformatf("%s: die 1's program that cut die 0's: status %h", label, last_status));
    check_row_done(1, cutting_row, {label, ", program of die 1"});
    wait_array_ready(0, 8000);
    if (last_status[STATUS_FAIL]) fail($sformatf("%s: die 0's program after the cut: status %h", label, last_status));
    check_row_done(0, first_row, {label, ", program of die 0 after the cut"});
    check_row(0, cut_row, {label, ", row of the cut program"});
    wait (wait_hold_done);
    apb.read(REG_CORE_FLAGS, flags);
    if (flags != 0) fail($sformatf("%s: core flags %h", label, flags));
    log_dies = '{1, 0, 3};
    log_rows = '{cutting_row, first_row, row};
    log_columns = '{0, 0, 0};
    log_fails = '{0, 0, 0};
    log_programs(log_dies, log_rows, log_columns, log_fails, label);
  endtask

  // c: a confirm, 10h, 15h or the final 10h after 11h, and an 80h on another die 0 to 2 cycles
  // later, with its data-in at the bus rate. In odd trials a column change of a third die comes
  // between the first program's last words.
  task automatic wait_confirm_then_program(input int trial);
    logic [23:0] rows [$];
    logic [23:0] row;
    logic [23:0] read_row;
    logic [7:0] confirm;
    int dies [$];
    int columns [$];
    int fails [$];
    int first_die;
    int second_die;
    int read_die;
    int first_count;
    int second_count;
    int read_column;
    int salt;
    int gap;
    string label;
    label = $sformatf("program_wait c%0d", trial);
    din_case_start();
    t_dbsy = (trial / 3 == 0) ? 1 : 1 + 20 * (trial / 3);
    t_cbsy = (trial % 4 == 0) ? 1 : 40 * (trial % 4);
    configure_nand();
    dram.read_latency = 1 + (5 * trial) % 12;
    dram.write_latency = 12 - (5 * trial) % 12;
    salt = 7400 + 40 * trial;
    first_die = trial % 4;
    second_die = (first_die + 1 + trial % 3) % 4;
    read_die = (second_die + 1) % 4;
    if (read_die == first_die) read_die = (read_die + 1) % 4;
    gap = trial % 3;
    confirm = (trial % 3 == 0) ? CMD_PROGRAM_CONFIRM : (trial % 3 == 1) ? CMD_CACHE_PROGRAM : CMD_MULTI_PLANE_PROGRAM;
    first_count = trial_figure(32, 1200);
    second_count = trial_figure(200, 1585);
    read_column = 2 * trial_figure(0, 4000);

    // A stream on the third die for the column change
    if (trial % 2 == 1) begin
      read_row = make_row(read_die, 1700 + trial, 5);
      page_read(read_die, read_row, 0, CMD_READ_CONFIRM);
      wait_ready(read_die);
    end

    // The first program, two planes after 11h
    rows.push_back(make_row(first_die, 1640 + 2 * trial, trial % 4));
    dies.push_back(first_die);
    columns.push_back(0);
    if (confirm == CMD_MULTI_PLANE_PROGRAM) begin
      program_page(first_die, rows[0], 0, first_count, salt, CMD_MULTI_PLANE_PROGRAM);
      wait_ready(first_die);
      rows.push_back(make_row(first_die, 1641 + 2 * trial, trial % 4));
      dies.push_back(first_die);
      columns.push_back(256);
      confirm = CMD_PROGRAM_CONFIRM;
    end
    host.command(first_die, CMD_PROGRAM);
    host.column_address(first_die, 16'(columns[columns.size() - 1]));
    host.row_address(first_die, rows[rows.size() - 1]);
    program_data(first_die, first_count - 3, salt + 1);
    if (trial % 2 == 1) begin
      host.command(read_die, CMD_CHANGE_COLUMN);
      host.column_address(read_die, 16'(read_column));
      host.command(read_die, CMD_COLUMN_CONFIRM);
    end
    for (int i = first_count - 3; i < first_count; i++) host.data_word(first_die, program_word(salt + 1, i));
    host.command(first_die, confirm);
    expect_program(first_die, rows[rows.size() - 1], columns[columns.size() - 1], first_count, salt + 1);

    // The second program at once
    row = make_row(second_die, 1660 + 2 * trial, trial % 4);
    host.idle(second_die, gap);
    program_page(second_die, row, 0, second_count, salt + 2, CMD_PROGRAM_CONFIRM);
    rows.push_back(row);
    dies.push_back(second_die);
    columns.push_back(0);

    wait_array_ready(second_die, 8000);
    note($sformatf("%s: %0h after %0d words on die %0d at bus cycle %0d, 80h on die %0d at %0d with %0d words, T_DBSY %0d, T_CBSY %0d, latency %0d/%0d, status %h",
                   label, confirm, first_count, first_die, wait_confirm_cycle[first_die], second_die,
                   wait_program_cycle[second_die], second_count, t_dbsy, t_cbsy, dram.read_latency, dram.write_latency,
                   last_status));
    if (last_status[STATUS_FAIL]) begin
      fail($sformatf("%s: program of die %0d right after the confirm on die %0d: status %h", label, second_die, first_die,
                     last_status));
      staging_report(plane_of_row(second_die, row), 0, second_count, salt + 2, {label, ", second program"});
    end
    check_row_done(second_die, row, {label, ", second program"});
    wait_array_ready(first_die, 8000);
    if (last_status[STATUS_FAIL]) fail($sformatf("%s: program of die %0d: status %h", label, first_die, last_status));
    foreach (rows[k]) if (dies[k] == first_die) check_row_done(first_die, rows[k], {label, ", first program"});
    foreach (rows[k]) fails.push_back(0);
    log_programs(dies, rows, columns, fails, label);

    // The column change was served
    if (trial % 2 == 1) read_check(read_die, read_die, read_row[19:0], read_column, 64, {label, ", stream after 05h"});
  endtask

  // t: die 1 has a third segment of 100 to 300 words under the hold, which overruns the data-in
  // FIFO and fails its program. Die 2's 80h comes 0 to 2 cycles after die 1's 10h, before the
  // hold ends. The interface allows die 2's program to be failed at once here, so only a row that
  // agrees with its status is checked.
  task automatic wait_third_segment(input int trial);
    logic [23:0] first_row;
    logic [23:0] row;
    logic [31:0] flags;
    logic [7:0] second_status;
    int columns [$];
    int counts [$];
    int second_count;
    int staging_bursts;
    int salt;
    logic [23:0] log_rows [$];
    int log_dies [$];
    int log_columns [$];
    int log_fails [$];
    string label;
    label = $sformatf("program_wait t%0d", trial);
    din_case_start();
    salt = 7800 + 40 * trial;
    first_row = make_row(1, 1680 + 2 * trial, trial % 4);
    row = make_row(2, 1690 + 2 * trial, trial % 4);
    dram.read_latency = 1 + (5 * trial) % 12;
    columns = '{0, 4096, 8192};
    counts = '{1024, 32, 2 * trial_figure(50, 150)};
    second_count = 2 * trial_figure(100, 588);

    hold_w_from(1000);
    program_segments(1, first_row, columns, counts, salt);
    host.idle(2, trial % 3);
    program_page(2, row, 0, second_count, salt + 30, CMD_PROGRAM_CONFIRM, 0);

    // Die 1 fails at its third segment, as the interface states, with the row as it was
    wait_array_ready(1, 8000);
    note($sformatf("%s: die 1 status %h, 10h at bus cycle %0d, die 2's 80h at %0d", label, last_status,
                   wait_confirm_cycle[1], wait_program_cycle[2]));
    if (!last_status[STATUS_FAIL]) fail($sformatf("%s: die 1's third segment under the hold: status %h without FAIL", label, last_status));
    check_row(1, first_row, {label, ", row of die 1"});

    // Die 2 is reported, and its row must agree with its status
    wait_array_ready(2, 8000);
    second_status = last_status;
    staging_bursts = 0;
    foreach (dram.write_log[k]) begin
      if (dram.write_log[k].id == plane_of_row(2, row) && dram.in_staging(dram.write_log[k].address)) staging_bursts++;
    end
    note($sformatf("%s: die 2's program of %0d words, status %h, %0d staging bursts", label, second_count, second_status,
                   staging_bursts));
    if (second_status[STATUS_FAIL]) staging_report(plane_of_row(2, row), 0, second_count, salt + 30, {label, ", die 2"});
    columns = '{0};
    counts = '{second_count};
    either_outcome(2, row, columns, counts, salt + 30, second_status, {label, ", program of die 2"});
    wait (wait_hold_done);
    apb.read(REG_CORE_FLAGS, flags);
    if (flags != 0) fail($sformatf("%s: core flags %h", label, flags));
    log_dies = '{1, 2};
    log_rows = '{first_row, row};
    log_columns = '{0, 0};
    log_fails = '{1, -1};
    log_programs(log_dies, log_rows, log_columns, log_fails, label);
  endtask

  task automatic test_program_wait();
    error_limit = 1000;
    for (int trial = 0; trial < 9; trial++) wait_confirm_then_program(trial);
    for (int trial = 0; trial < 4; trial++) wait_parked_commit(trial);
    for (int trial = 4; trial < 6; trial++) wait_commit_after_cut(trial);
    for (int trial = 0; trial < 3; trial++) wait_third_segment(trial);
  endtask

  // One program of up to eight segments at the bus rate, each 85h a few cycles after the last
  // data-in word and its data-in 6 to 9 cycles after the address
  task automatic short_segments(input int die, input logic [23:0] row, input int columns [$], input int counts [$],
                                input int salt);
    int ce;
    ce = die % 4;
    preload_row(die, row[19:0], salt + 100);
    host.command(ce, CMD_PROGRAM);
    host.column_address(ce, 16'(columns[0]));
    host.row_address(ce, row);
    program_data(ce, counts[0], salt, trial_figure(6, 9));
    for (int k = 1; k < columns.size(); k++) begin
      host.idle(ce, trial_figure(0, 3));
      host.command(ce, CMD_CHANGE_WRITE_COLUMN);
      host.column_address(ce, 16'(columns[k]));
      program_data(ce, counts[k], salt + k, trial_figure(6, 9));
    end
    host.command(ce, CMD_PROGRAM_CONFIRM);
    foreach (columns[k]) expect_program(die, row, columns[k], counts[k], salt + k);
  endtask

  // Every program must complete without FAIL and write every segment to its row
  task automatic short_segments_done(input int die, input logic [23:0] row, input string label);
    host.idle(die % 4, T_WB_CYCLES);
    host.status_poll(die % 4, 1, row, 8'h60, 8'h60, last_status, last_latency, 8000);
    if (last_status[STATUS_FAIL]) fail($sformatf("%s: program on die %0d row %h: status %h", label, die, row, last_status));
    check_row_done(die, row, label);
  endtask

  // Eight segments of 1 to 60 words, a third of them of 1 word
  task automatic short_shape(output int columns [$], output int counts [$]);
    columns.delete();
    counts.delete();
    for (int k = 0; k < 8; k++) begin
      counts.push_back(trial_figure(0, 2) == 0 ? 1 : trial_figure(1, 60));
      columns.push_back(4 * trial_figure(0, (page_bytes - 2 * counts[k]) / 4));
    end
  endtask

  // Programs of eight short segments with AXI always ready and no other traffic. A segment
  // that waits for its window's slot waits only for the drain, which no WREADY hold delays, so
  // no program may fail. s0 is one such program on die 1, s1 150 of them on random dies.
  task automatic test_program_short();
    int columns [$];
    int counts [$];
    logic [23:0] row;
    logic [31:0] flags;
    int die;
    error_limit = 1000;
    din_case_start();
    dram.ready_percent = 100;

    columns = '{3952, 4708, 13700, 13184, 16936, 10044, 6868, 10216};
    counts = '{30, 28, 58, 1, 1, 34, 6, 49};
    short_segments(1, 24'h11a36, columns, counts, 9000);
    short_segments_done(1, 24'h11a36, "program_short s0");

    for (int number = 0; number < 150; number++) begin
      die = trial_figure(0, NUM_PLANES / 2 - 1);
      row = make_row(die, 2 * trial_figure(100, 900) + trial_figure(0, 1), trial_figure(0, 127));
      short_shape(columns, counts);
      short_segments(die, row, columns, counts, 9100 + 10 * number);
      short_segments_done(die, row, $sformatf("program_short s1 program %0d", number));
    end
    apb.read(REG_CORE_FLAGS, flags);
    if (flags != 0) fail($sformatf("program_short: core flags %h", flags));
  endtask

  // The same programs, each going to the next die as soon as that die is ready, so the drain of
  // one shares the write channel with the copies of the others
  task automatic test_program_overlap();
    int columns [$];
    int counts [$];
    logic [23:0] rows [10];
    bit busy [10];
    logic [31:0] flags;
    int dies;
    int die;
    error_limit = 1000;
    din_case_start();
    dram.ready_percent = 100;
    dies = NUM_PLANES / 2;
    foreach (busy[d]) busy[d] = 0;
    for (int number = 0; number < 150; number++) begin
      die = number % dies;
      if (busy[die]) short_segments_done(die, rows[die], $sformatf("program_overlap program %0d", number - dies));
      rows[die] = make_row(die, 2 * trial_figure(100, 900) + trial_figure(0, 1), trial_figure(0, 127));
      short_shape(columns, counts);
      short_segments(die, rows[die], columns, counts, 9100 + 10 * number);
      busy[die] = 1;
    end
    for (int d = 0; d < dies; d++) begin
      if (busy[d]) short_segments_done(d, rows[d], $sformatf("program_overlap die %0d last program", d));
    end
    apb.read(REG_CORE_FLAGS, flags);
    if (flags != 0) fail($sformatf("program_overlap: core flags %h", flags));
  endtask

  // Live status byte of a chip enable left in STATUS mode, from now until ARDY has been 1 for
  // 40 cycles. Gives the first cycle with RDY = 0 and the cycle in which ARDY rose.
  task automatic watch_status(input longint limit_cycle, output longint ardy_cycle, output longint low_cycle);
    ardy_cycle = -1;
    low_cycle = -1;
    while (host.cycle < limit_cycle && (ardy_cycle < 0 || host.cycle < ardy_cycle + 40)) begin
      @(negedge nand_clk);
      if (!phy_dq_out[STATUS_RDY] && low_cycle < 0) low_cycle = host.cycle;
      if (phy_dq_out[STATUS_ARDY] && ardy_cycle < 0) ardy_cycle = host.cycle;
    end
  endtask

  // A cache program completes while its die shows RDY. RDY must stay 1, and a program whose 80h
  // ends in the cycles around the completion must be carried out.
  task automatic ready_cache_completion();
    logic [23:0] row_first;
    logic [23:0] row_second;
    longint confirm_cycle;
    longint ardy_cycle;
    longint low_cycle;
    longint start_cycle;
    int completion;
    t_prog = 400;
    t_cbsy = 40;
    configure_nand();
    completion = 0;
    for (int trial = 0; trial < 16; trial++) begin
      row_first = make_row(0, 150, 2 * trial);
      row_second = make_row(0, 150, 2 * trial + 1);
      program_page(0, row_first, 0, 40, 2000 + trial, CMD_CACHE_PROGRAM);
      host.finish();
      confirm_cycle = host.last_command_cycle;
      poll(0, 8'h40, 8'h40);
      if (trial == 0) begin
        watch_status(confirm_cycle + t_prog + 4000, ardy_cycle, low_cycle);
        if (ardy_cycle < 0) fail("cache program: ARDY never rose");
        if (low_cycle >= 0) begin
          fail($sformatf("cache program: RDY fell to 0 with no command %0d cycles after the 15h, ARDY rose after %0d",
                         low_cycle - confirm_cycle, ardy_cycle - confirm_cycle));
        end
        completion = int'(ardy_cycle - confirm_cycle);
        note($sformatf("cache program: ARDY rose %0d cycles after the 15h, RDY stayed 1", completion));
      end else begin
        // The next program's last address cycle falls 13 cycles before to 1 cycle after the cycle
        // in which ARDY rose on the pins
        start_cycle = confirm_cycle + completion + trial - 14 - 5;
        if (host.cycle + 2 > start_cycle) fail($sformatf("trial %0d: 80h scheduled too late", trial));
        host.idle(-1, int'(start_cycle - host.cycle - 1));
        program_page(0, row_second, 0, 40, 3000 + trial, CMD_PROGRAM_CONFIRM);
        host.finish();
      end
      wait_array_ready(0);
      if (last_status[STATUS_FAIL]) fail($sformatf("trial %0d: status %h", trial, last_status));
      log_expect(LOG_PROGRAM, 0, 0, row_first, 0, 0, $sformatf("trial %0d, cache program", trial));
      if (trial > 0) begin
        log_expect(LOG_PROGRAM, 0, 0, row_second, 0, 0,
                   $sformatf("trial %0d, program with its 80h %0d cycles from the completion", trial, trial - 14));
      end
    end
    compare_dram("programs around a cache program's completion");
  endtask

  // Read errors after RDY and in a refetch after 05h or 06h, each logged with the row and the
  // column of the page read
  task automatic ready_read_errors();
    logic [23:0] row;
    logic [31:0] value;
    set_page_bytes(4096);
    row = make_row(1, 160, 3);

    // The window holds columns 256 to 2,303 at RDY, so the burst at 2,688 is fetched after it
    dram.read_error_low = page_address(1, row[19:0]) + 40'd2688;
    dram.read_error_high = page_address(1, row[19:0]) + 40'd2816;
    page_read(1, row, 256, CMD_READ_CONFIRM);
    wait_ready(1);
    back_to_data(1);
    read_check(1, 1, row[19:0], 256, (4096 - 256) / 2, "page with a read error after RDY");
    apb.read(REG_CORE_FLAGS, value);
    if (!value[0]) fail("no AXI read error flag for the burst after RDY");
    apb.write(REG_CORE_FLAGS, 32'h1);
    log_expect(LOG_READ_ERROR, 1, 2, row, 256, 1, "read error after RDY");

    // The whole page is consumed, so 05h to column 512 refetches from there
    dram.read_error_low = page_address(1, row[19:0]) + 40'd512;
    dram.read_error_high = page_address(1, row[19:0]) + 40'd640;
    change_column(1, 512);
    read_check(1, 1, row[19:0], 512, 400, "refetch with a read error after 05h");
    dram.read_error_low = '1;
    dram.read_error_high = '0;
    log_expect(LOG_READ_ERROR, 1, 2, row, 256, 1, "read error in a refetch after 05h");

    // 06h to the same plane at column 0, behind the window, refetches from there once the window
    // has filled and no older beat is in flight
    #(2us);
    dram.read_error_low = page_address(1, row[19:0]);
    dram.read_error_high = page_address(1, row[19:0]) + 40'd128;
    change_column_enhanced(1, row, 0);
    read_check(1, 1, row[19:0], 0, 200, "refetch with a read error after 06h");
    dram.read_error_low = '1;
    dram.read_error_high = '0;
    log_expect(LOG_READ_ERROR, 1, 2, row, 256, 1, "read error in a refetch after 06h");
    apb.read(REG_LOG_STATUS, value);
    if (value[4:0] != 0) fail($sformatf("%0d log entries after the read errors, expected none", value[4:0]));
    log_drain();
    apb.write(REG_CORE_FLAGS, 32'h1);
    set_page_bytes(18592);
  endtask

  // 05h on a chip enable whose selected die is busy is ignored, also when another die streams
  task automatic ready_column_busy_die();
    logic [23:0] row_stream;
    logic [23:0] row_erase;
    answer_t status_answers [$];
    row_stream = make_row(1, 170, 5);
    row_erase = make_row(0, 172, 0);
    page_read(1, row_stream, 0, CMD_READ_CONFIRM);
    wait_ready(1);
    back_to_data(1);
    read_check(1, 1, row_stream[19:0], 0, 100, "stream before the 05h on a busy die");

    host.command(0, CMD_ERASE);
    host.row_address(0, row_erase);
    host.command(0, CMD_ERASE_CONFIRM);
    host.idle(0, T_WB_CYCLES);
    host.command(0, CMD_STATUS_ENHANCED);
    host.row_address(0, row_erase);
    host.finish();
    host.answers.delete();
    host.command(0, CMD_CHANGE_COLUMN);
    host.column_address(0, 16'd1000);
    host.command(0, CMD_COLUMN_CONFIRM);
    host.idle(0, T_CCS_CYCLES - 1);
    host.reads(0, 4);
    host.finish();
    host.take_answers(4, status_answers);
    foreach (status_answers[k]) begin
      if (status_answers[k].data != 16'h0080) begin
        fail($sformatf("read %0d on CE 0 after 05h to its busy die returns %h, expected status 0080", k,
                       status_answers[k].data));
      end
    end
    read_check(1, 1, row_stream[19:0], 200, 200, "stream after an ignored 05h on another chip enable");

    log_expect(LOG_ERASE, 0, 0, row_erase, 0, 0, "erase of the busy die");
    apb.write(REG_ERASE_ACK, 32'h1);
    wait_ready(0);
  endtask

  // An acknowledgement written for an erase that FFh has cut, landing around the D0h of the
  // plane's next erase, never completes that erase
  task automatic ready_stale_acknowledge();
    logic [23:0] row_cut;
    logic [23:0] row_next;
    longint start_cycle;
    longint confirm_cycle;
    t_bers = 300;
    t_rst = 20;
    configure_nand();
    for (int trial = 0; trial < 11; trial++) begin
      row_cut = make_row(2, 180 + 4 * trial, 0);
      row_next = make_row(2, 182 + 4 * trial, 0);
      host.command(2, CMD_ERASE);
      host.row_address(2, row_cut);
      host.command(2, CMD_ERASE_CONFIRM);
      host.finish();
      log_expect(LOG_ERASE, 2, 4, row_cut, 0, 0, $sformatf("trial %0d, erase to be cut", trial));
      host.command(2, CMD_RESET);
      wait_ready(2);

      // The acknowledgement meant for the cut erase is written 12 cycles before to 8 cycles after
      // the next erase's D0h
      start_cycle = host.cycle;
      host.command(2, CMD_ERASE);
      host.row_address(2, row_next);
      host.command(2, CMD_ERASE_CONFIRM);
      while (host.cycle < start_cycle + 5 + 2 * trial - 12) @(negedge nand_clk);
      apb.write(REG_ERASE_ACK, 32'h10);
      host.finish();
      confirm_cycle = host.last_command_cycle;
      while (!phy_rb_n[2] && host.cycle < confirm_cycle + 2 * t_bers) @(negedge nand_clk);
      if (phy_rb_n[2]) begin
        fail($sformatf("trial %0d: next erase ready %0d cycles after its D0h on the acknowledgement of the cut erase",
                       trial, host.cycle - confirm_cycle));
      end
      log_expect(LOG_ERASE, 2, 4, row_cut, 0, 1, $sformatf("trial %0d, cut erase", trial));
      log_expect(LOG_ERASE, 2, 4, row_next, 0, 0, $sformatf("trial %0d, next erase", trial));
      apb.write(REG_ERASE_ACK, 32'h10);
      wait_array_ready(2);
      if (last_status[STATUS_FAIL]) fail($sformatf("trial %0d: next erase failed, status %h", trial, last_status));
    end

    // An acknowledgement between D1h and D0h comes before the queued erase has its entry
    row_cut = make_row(2, 228, 0);
    row_next = make_row(2, 229, 0);
    host.command(2, CMD_ERASE);
    host.row_address(2, row_cut);
    host.command(2, CMD_MULTI_PLANE_ERASE);
    host.idle(2, T_WB_CYCLES);
    poll(2, 8'h40, 8'h40);
    apb.write(REG_ERASE_ACK, 32'h10);
    host.command(2, CMD_ERASE);
    host.row_address(2, row_next);
    host.command(2, CMD_ERASE_CONFIRM);
    host.finish();
    confirm_cycle = host.last_command_cycle;
    log_expect(LOG_ERASE, 2, 4, row_cut, 0, 0, "queued erase");
    log_expect(LOG_ERASE, 2, 5, row_next, 0, 0, "erase after the queued one");
    apb.write(REG_ERASE_ACK, 32'h20);
    while (!phy_rb_n[2] && host.cycle < confirm_cycle + 2 * t_bers) @(negedge nand_clk);
    if (phy_rb_n[2]) fail("queued erase ready on an acknowledgement written before its D0h");
    apb.write(REG_ERASE_ACK, 32'h10);
    wait_array_ready(2);
    if (last_status[STATUS_FAIL]) fail($sformatf("queued erase failed, status %h", last_status));
  endtask

  // An erase whose ERASE entry finds the log full fails after tBERS without an acknowledgement
  task automatic ready_erase_full_log();
    logic [23:0] row;
    logic [31:0] value;
    longint confirm_cycle;
    log_drain();
    for (int k = 0; k < 16; k++) begin
      host.command(1, CMD_RESET);
      host.idle(1, 4);
    end
    wait_ready(1);
    apb.read(REG_LOG_STATUS, value);
    if (value[4:0] != 16 || value[8]) fail($sformatf("log status %h after 16 resets", value));

    row = make_row(0, 190, 0);
    host.command(0, CMD_ERASE);
    host.row_address(0, row);
    host.command(0, CMD_ERASE_CONFIRM);
    host.finish();
    confirm_cycle = host.last_command_cycle;
    while (!phy_rb_n[0] && host.cycle < confirm_cycle + t_bers + 400) @(negedge nand_clk);
    if (!phy_rb_n[0]) begin
      fail("erase with a full log still busy after tBERS");
      apb.write(REG_ERASE_ACK, 32'h1);
    end
    wait_array_ready(0);
    if (!last_status[STATUS_FAIL]) fail($sformatf("erase with a full log: status %h without FAIL", last_status));
    apb.read(REG_LOG_STATUS, value);
    if (value[4:0] != 16 || !value[8]) fail($sformatf("log status %h after the erase", value));
    for (int k = 0; k < 16; k++) log_expect(LOG_RESET, 1, 2, '0, 0, 0, $sformatf("reset entry %0d", k));
    apb.write(REG_LOG_STATUS, 32'h100);

    // With room in the log the next erase waits for its acknowledgement again
    row = make_row(0, 192, 0);
    host.command(0, CMD_ERASE);
    host.row_address(0, row);
    host.command(0, CMD_ERASE_CONFIRM);
    host.finish();
    confirm_cycle = host.last_command_cycle;
    log_expect(LOG_ERASE, 0, 0, row, 0, 0, "erase after the log has room");
    while (!phy_rb_n[0] && host.cycle < confirm_cycle + 2 * t_bers) @(negedge nand_clk);
    if (phy_rb_n[0]) fail("erase after the log has room: ready without its acknowledgement");
    apb.write(REG_ERASE_ACK, 32'h1);
    wait_array_ready(0);
    if (last_status[STATUS_FAIL]) fail($sformatf("erase after the log has room: status %h", last_status));
  endtask

  // Both planes of a two-plane program post their entries in one cycle, so plane 1 waits while
  // the log takes plane 0. Its entry must keep the program's row and column, not those of the
  // read that the plane did before.
  task automatic ready_two_plane_entries();
    logic [23:0] read_row;
    logic [23:0] pair_row [2];
    int pair_column [2];
    logic [63:0] entry [2];
    bit valid;
    int plane;
    read_row = make_row(0, 201, 9);
    pair_row[0] = make_row(0, 202, 3);
    pair_row[1] = make_row(0, 203, 5);
    pair_column = '{100, 200};
    page_read(0, read_row, 300, CMD_READ_CONFIRM);
    wait_ready(0);

    program_page(0, pair_row[0], pair_column[0], 40, 3400, CMD_MULTI_PLANE_PROGRAM);
    wait_ready(0);
    program_page(0, pair_row[1], pair_column[1], 40, 3401, CMD_PROGRAM_CONFIRM);
    wait_array_ready(0);
    if (last_status[STATUS_FAIL]) fail($sformatf("two-plane program after a read: status %h", last_status));
    for (int k = 0; k < 2; k++) begin
      log_pop(entry[k], valid);
      if (!valid) begin
        fail("two-plane program after a read: log entry missing");
        return;
      end
    end
    if (entry[0][55:52] == entry[1][55:52]) fail($sformatf("two-plane program: log entries %h %h", entry[0], entry[1]));
    for (int k = 0; k < 2; k++) begin
      plane = entry[k][52];
      if (entry[k][63:60] != LOG_PROGRAM || entry[k][59:56] != 0 || entry[k][55:53] != 0 || entry[k][51:48] != 0 ||
          entry[k][47:24] != pair_row[plane] || entry[k][23:8] != 16'(pair_column[plane]) ||
          entry[k][7:0] != 8'(log_sequence + k)) begin
        fail($sformatf("two-plane program after a read: log entry %h, expected plane %0d row %h column %0d",
                       entry[k], plane, pair_row[plane], pair_column[plane]));
      end
    end
    log_sequence += 2;
    compare_dram("two-plane program after a read");
  endtask

  task automatic test_ready_log();
    fast_timing();
    page_bytes = 18592;
    configure_core();
    configure_nand();
    ready_cache_completion();
    ready_read_errors();
    ready_column_busy_die();
    ready_stale_acknowledge();
    ready_erase_full_log();
    ready_two_plane_entries();
  endtask

  // Interrupt while the APB domain is in reset, from the fourth edge of the first reset on
  bit apb_reset_released = 0;
  int apb_reset_edges = 0;

  always @(posedge apb_rst_n) begin
    apb_reset_released = 1;
  end

  always @(posedge apb_clk) begin
    apb_reset_edges <= apb_rst_n ? 0 : (apb_reset_edges < 4 ? apb_reset_edges + 1 : 4);
  end

  always @(negedge apb_clk) begin
    if (!apb_rst_n && (apb_reset_released || apb_reset_edges == 4) && apb_irq) fail("apb_irq high during apb reset");
  end

  // A run that has gone wrong ends early, to keep failing runs short
  initial begin
    void'($value$plusargs("error_limit=%d", error_limit));
    forever begin
      #(1us);
      if (total_errors() >= error_limit) begin
        $display("NOTE %0d errors, run stopped", total_errors());
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR watchdog: %s still running after %0.0f us", test_name, limit_us);
    $display("NOTE pending: apb %0d (address %h), status poll %0d, stream check %0d, bus cycles %0d, R/B# %b",
             apb.request_pending, apb.request_address, host.poll_pending, check_pending, host.schedule.size(),
             phy_rb_n);
    $display("BENCH FAIL");
    $finish;
  end

  // Each run in its own process, which keeps every generated coroutine small. A run may name
  // several tests (+test=status,starvation), which follow each other after a full reset.
  bit started = 0;
  bit test_done = 0;
  string test_list [$];
  int test_number = -1;
  string test_names [20] = '{"workload", "status", "program", "column", "injector", "axi", "idle", "resets",
                             "reset_random", "gating", "misc", "starvation", "staging", "program_cuts",
                             "window_hits", "program_din", "ready_log", "program_wait", "program_short",
                             "program_overlap"};

  initial forever begin
    wait (started && test_number == 0);
    test_workload();
    test_done = 1;
    wait (!started);
  end

  initial forever begin
    wait (started && test_number == 1);
    test_status();
    test_done = 1;
    wait (!started);
  end

  initial forever begin
    wait (started && test_number == 2);
    test_program();
    test_done = 1;
    wait (!started);
  end

  initial forever begin
    wait (started && test_number == 3);
    test_column();
    test_done = 1;
    wait (!started);
  end

  initial forever begin
    wait (started && test_number == 4);
    test_injector();
    test_done = 1;
    wait (!started);
  end

  initial forever begin
    wait (started && test_number == 5);
    test_axi();
    test_done = 1;
    wait (!started);
  end

  initial forever begin
    wait (started && test_number == 6);
    test_idle();
    test_done = 1;
    wait (!started);
  end

  initial forever begin
    wait (started && test_number == 7);
    test_resets();
    test_done = 1;
    wait (!started);
  end

  initial forever begin
    wait (started && test_number == 8);
    test_reset_random();
    test_done = 1;
    wait (!started);
  end

  initial forever begin
    wait (started && test_number == 9);
    test_gating();
    test_done = 1;
    wait (!started);
  end

  initial forever begin
    wait (started && test_number == 10);
    test_misc();
    test_done = 1;
    wait (!started);
  end

  initial forever begin
    wait (started && test_number == 11);
    test_starvation();
    test_done = 1;
    wait (!started);
  end

  initial forever begin
    wait (started && test_number == 12);
    test_staging();
    test_done = 1;
    wait (!started);
  end

  initial forever begin
    wait (started && test_number == 13);
    test_program_cuts();
    test_done = 1;
    wait (!started);
  end

  initial forever begin
    wait (started && test_number == 14);
    test_window_hits();
    test_done = 1;
    wait (!started);
  end

  initial forever begin
    wait (started && test_number == 15);
    test_program_din();
    test_done = 1;
    wait (!started);
  end

  initial forever begin
    wait (started && test_number == 16);
    test_ready_log();
    test_done = 1;
    wait (!started);
  end

  initial forever begin
    wait (started && test_number == 17);
    test_program_wait();
    test_done = 1;
    wait (!started);
  end

  initial forever begin
    wait (started && test_number == 18);
    test_program_short();
    test_done = 1;
    wait (!started);
  end

  initial forever begin
    wait (started && test_number == 19);
    test_program_overlap();
    test_done = 1;
    wait (!started);
  end

  task automatic split_tests(input string text);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        test_list.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end
  endtask

  // State that the bench keeps for the block, back at its reset values before the next test
  task automatic bench_defaults();
    core_defaults();
    nand_defaults();
    after_nand_reset();
    host.answers.delete();
    host.check_latency = 1;
    dram.ready_percent = 100;
    dram.out_of_order = 0;
    dram.round_robin = 0;
    {dram.hold_ar, dram.hold_r, dram.hold_aw, dram.hold_w, dram.hold_b} = '0;
  endtask

  initial begin
    string requested;
    $timeformat(-9, 1, "", 0);
    requested = "workload";
    void'($value$plusargs("test=%s", requested));
    split_tests(requested);
    $display("NOTE test %s, core_clk period %0.3f ns", requested, core_period);
    foreach (test_list[k]) begin
      if (!(test_list[k] inside {test_names})) begin
        $display("ERROR unknown test %s", test_list[k]);
        $display("BENCH FAIL");
        $finish;
      end
    end
    foreach (test_list[k]) begin
      test_name = test_list[k];
      foreach (test_names[n]) if (test_names[n] == test_name) test_number = n;
      if (k > 0) begin
        host.finish();
        bench_defaults();
      end
      start_up();
      test_done = 0;
      started = 1;
      wait (test_done);
      host.finish();
      started = 0;
      #(1ns);
    end
    print_status_figure();
    note($sformatf("longest APB access %0d cycles", apb.longest_access));
`ifdef NFE_TB_GATE_CHECKS
    gates.summary();
`endif
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("NOTE %0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
