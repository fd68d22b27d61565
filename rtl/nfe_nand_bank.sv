// NAND register bank with the command log, on the free branch of nand_clk.
// The bank and the log sit behind one bank gate, which opens only when a
// register, the log or a flag can change, and timing and geometry registers
// also have their own load gates below it. The bank holds the sticky
// underrun flag, pulses ERASE_ACK to the plane timers and reads the command
// log, whose head entry a read of LOG_DATA_HI pops.
module nfe_nand_bank
  import nfe_pkg::*;
#(
  parameter int NUM_PLANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  access,
  input  logic                  write,
  input  logic [9:0]            address,
  input  logic [31:0]           write_data,
  output logic [31:0]           read_data,

  output nand_config_t          nand_config,
  output logic [NUM_PLANES-1:0] erase_ack,
  input  logic                  underrun_set,
  output logic                  underrun_flag,

  input  logic                  log_valid,
  input  log_entry_t            log_entry,
  output logic                  log_pending,
  output logic [NUM_PLANES-1:0] erase_held,
  output logic [NUM_PLANES-1:0] erase_dropped
);

  localparam int TIMES = 8;

  function automatic logic [23:0] time_reset(int index);
    case (index)
      0: return 24'd2083;
      1: return 24'd16667;
      2: return 24'd250000;
      3: return 24'd250;
      4: return 24'd250;
      5: return 24'd42;
      6: return 24'd417;
      default: return 24'd83;
    endcase
  endfunction

  logic        write_strobe;
  logic        read_strobe;
  logic [7:0]  word;
  logic        log_pop;
  logic        bank_enable;
  logic        bank_clk;
  logic [23:0] time_value [TIMES];
  logic [23:0] time_used [TIMES];
  logic [12:0] page_bytes;
  logic [31:0] id_low;
  logic [7:0]  id_high;
  logic        wp_n;
  log_entry_t  log_head;
  logic [4:0]  log_count;
  logic        log_overflow;

  assign write_strobe = access && write;
  assign read_strobe = access && !write;
  assign word = address[9:2];
  assign log_pop = read_strobe && (word == REG_LOG_DATA_HI[9:2]);

  // Bank gate. Other reads need no edge, since the read data is a plain
  // multiplexer of the registers. ERASE_ACK and LOG_PENDING each take one
  // more edge after their cause, to clear the pulse and to follow the count.
  assign bank_enable = !rst_n || write_strobe || log_pop || log_valid || underrun_set
                     || (|erase_ack) || (log_pending != (log_count != 5'd0));

  nfe_clock_gate u_bank_gate (
    .clk(clk),
    .enable(bank_enable),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  // Array times, T_R at word 0x00 up to T_FEAT at word 0x07
  for (genvar k = 0; k < TIMES; k++) begin : g_time
    nfe_load_register #(
      .WIDTH(24),
      .RESET_VALUE(time_reset(k))
    ) u_time (
      .clk(bank_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(write_strobe && (word == (REG_T_R[9:2] + 8'(k)))),
      .d(write_data[23:0]),
      .q(time_value[k])
    );

    // A time of zero counts as one cycle
    assign time_used[k] = (time_value[k] == 24'd0) ? 24'd1 : time_value[k];
  end

  // Geometry, ID and control
  nfe_load_register #(
    .WIDTH(13),
    .RESET_VALUE(13'(18592 / 8))
  ) u_page_bytes (
    .clk(bank_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_strobe && (word == REG_PAGE_BYTES[9:2])),
    .d(write_data[15:3]),
    .q(page_bytes)
  );

  nfe_load_register u_id_low (
    .clk(bank_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_strobe && (word == REG_ID_LO[9:2])),
    .d(write_data),
    .q(id_low)
  );

  nfe_load_register #(
    .WIDTH(8)
  ) u_id_high (
    .clk(bank_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_strobe && (word == REG_ID_HI[9:2])),
    .d(write_data[7:0]),
    .q(id_high)
  );

  nfe_load_register #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_wp_n (
    .clk(bank_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_strobe && (word == REG_NAND_CTRL[9:2])),
    .d(write_data[0]),
    .q(wp_n)
  );

  // Sticky underrun flag, a new event wins over a clear
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      underrun_flag <= 1'b0;
    end else if (underrun_set) begin
      underrun_flag <= 1'b1;
    end else if (write_strobe && (word == REG_NAND_FLAGS[9:2]) && write_data[0]) begin
      underrun_flag <= 1'b0;
    end
  end

  // Erase acknowledge pulses
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      erase_ack <= '0;
    end else if (write_strobe && (word == REG_ERASE_ACK[9:2])) begin
      erase_ack <= write_data[NUM_PLANES-1:0];
    end else begin
      erase_ack <= '0;
    end
  end

  // Command log
  nfe_command_log #(
    .NUM_PLANES(NUM_PLANES)
  ) u_log (
    .clk(bank_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .log_valid(log_valid),
    .log_entry(log_entry),
    .head(log_head),
    .count(log_count),
    .overflow(log_overflow),
    .pop(log_pop),
    .overflow_clear(write_strobe && (word == REG_LOG_STATUS[9:2]) && write_data[8]),
    .erase_held(erase_held),
    .erase_dropped(erase_dropped)
  );

  // The flag crosses to the APB side, so it leaves a flop and never the count's decode.
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      log_pending <= 1'b0;
    end else begin
      log_pending <= (log_count != 5'd0);
    end
  end

  // Configuration out
  assign nand_config.t_r = time_used[0];
  assign nand_config.t_prog = time_used[1];
  assign nand_config.t_bers = time_used[2];
  assign nand_config.t_rcbsy = time_used[3];
  assign nand_config.t_cbsy = time_used[4];
  assign nand_config.t_dbsy = time_used[5];
  assign nand_config.t_rst = time_used[6];
  assign nand_config.t_feat = time_used[7];
  assign nand_config.page_bytes = {page_bytes, 3'b000};
  assign nand_config.id_bytes = {id_high, id_low};
  assign nand_config.wp_n = wp_n;

  // Read back
  always_comb begin
    read_data = 32'd0;
    if (word <= REG_T_FEAT[9:2]) begin
      read_data = {8'd0, time_value[word[2:0]]};
    end else begin
      case (word)
        REG_PAGE_BYTES[9:2]: read_data = {16'd0, page_bytes, 3'b000};
        REG_ID_LO[9:2]: read_data = id_low;
        REG_ID_HI[9:2]: read_data = {24'd0, id_high};
        REG_NAND_CTRL[9:2]: read_data = {31'd0, wp_n};
        REG_NAND_FLAGS[9:2]: read_data = {31'd0, underrun_flag};
        REG_LOG_STATUS[9:2]: read_data = {23'd0, log_overflow, 3'd0, log_count};
        REG_LOG_DATA_LO[9:2]: read_data = log_head[31:0];
        REG_LOG_DATA_HI[9:2]: read_data = log_head[63:32];
        default: read_data = 32'd0;
      endcase
    end
  end

endmodule
