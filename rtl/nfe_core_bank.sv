// Core register bank, on the free branch of core_clk.
// The whole bank sits behind one bank gate that opens only for a write, a
// flag pulse or reset, and every register also has its own load gate
// below it. CORE_FLAGS holds the sticky flags that the core units set by
// pulses, and a write of one clears a flag.
module nfe_core_bank
  import nfe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         access,
  input  logic         write,
  input  logic [9:0]   address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data,

  output core_config_t core_config,
  output logic         config_write,
  input  logic [2:0]   flag_set,
  output logic [2:0]   flags
);

  localparam int RATES = 32;

  logic        write_strobe;
  logic [7:0]  word;
  logic        bank_clk;
  logic [28:0] image_base_low;
  logic [7:0]  image_base_high;
  logic [20:0] page_stride;
  logic [20:0] rows_per_die;
  logic        inj_enable;
  logic [31:0] seed_low;
  logic [31:0] seed_high;
  logic [8:0]  max_other_beats;
  logic [25:0] rate [RATES];
  logic [RATES*26-1:0] rate_table;

  assign write_strobe = access && write;
  assign word = address[9:2];

  // Bank gate. Reads need no edge, because the read data is a plain
  // multiplexer of the registers and the handshake registers it.
  nfe_clock_gate u_bank_gate (
    .clk(clk),
    .enable(write_strobe || (|flag_set) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  // Configuration registers
  nfe_load_register #(
    .WIDTH(29)
  ) u_image_base_low (
    .clk(bank_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_strobe && (word == REG_IMAGE_BASE_LO[9:2])),
    .d(write_data[31:3]),
    .q(image_base_low)
  );

  nfe_load_register #(
    .WIDTH(8)
  ) u_image_base_high (
    .clk(bank_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_strobe && (word == REG_IMAGE_BASE_HI[9:2])),
    .d(write_data[7:0]),
    .q(image_base_high)
  );

  nfe_load_register #(
    .WIDTH(21),
    .RESET_VALUE(21'(18592 / 8))
  ) u_page_stride (
    .clk(bank_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_strobe && (word == REG_PAGE_STRIDE[9:2])),
    .d(write_data[23:3]),
    .q(page_stride)
  );

  nfe_load_register #(
    .WIDTH(21),
    .RESET_VALUE(21'h10_0000)
  ) u_rows_per_die (
    .clk(bank_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_strobe && (word == REG_ROWS_PER_DIE[9:2])),
    .d(write_data[20:0]),
    .q(rows_per_die)
  );

  nfe_load_register #(
    .WIDTH(1)
  ) u_inj_enable (
    .clk(bank_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_strobe && (word == REG_INJ_CTRL[9:2])),
    .d(write_data[0]),
    .q(inj_enable)
  );

  nfe_load_register u_seed_low (
    .clk(bank_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_strobe && (word == REG_INJ_SEED_LO[9:2])),
    .d(write_data),
    .q(seed_low)
  );

  nfe_load_register u_seed_high (
    .clk(bank_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_strobe && (word == REG_INJ_SEED_HI[9:2])),
    .d(write_data),
    .q(seed_high)
  );

  nfe_load_register #(
    .WIDTH(9),
    .RESET_VALUE(9'd64)
  ) u_max_other_beats (
    .clk(bank_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_strobe && (word == REG_FILL_CTRL[9:2])),
    .d(write_data[8:0]),
    .q(max_other_beats)
  );

  // Rate table, RATE[t][o] at word 0x40 + 8t + o
  for (genvar k = 0; k < RATES; k++) begin : g_rate
    nfe_load_register #(
      .WIDTH(26)
    ) u_rate (
      .clk(bank_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(write_strobe && (word == (REG_RATE_BASE[9:2] + 8'(k)))),
      .d(write_data[25:0]),
      .q(rate[k])
    );

    assign rate_table[k*26 +: 26] = rate[k];
  end

  // Sticky flags, a new event wins over a clear in the same cycle
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (write_strobe && (word == REG_CORE_FLAGS[9:2])) begin
      flags <= (flags & ~write_data[2:0]) | flag_set;
    end else begin
      flags <= flags | flag_set;
    end
  end

  // A write of an address or injector register, which the windows must not outlive
  assign config_write = write_strobe
                        && (word <= REG_INJ_SEED_HI[9:2] || word[7:5] == REG_RATE_BASE[9:7]);

  // Configuration out
  assign core_config.image_base = {image_base_high, image_base_low, 3'b000};
  assign core_config.page_stride = {page_stride, 3'b000};
  assign core_config.rows_per_die = rows_per_die;
  assign core_config.inj_enable = inj_enable;
  assign core_config.inj_seed = {seed_high, seed_low};
  assign core_config.max_other_beats = max_other_beats;
  assign core_config.rate = rate_table;

  // Read back
  always_comb begin
    read_data = 32'd0;
    if (word[7:5] == REG_RATE_BASE[9:7]) begin
      read_data = {6'd0, rate[word[4:0]]};
    end else begin
      case (word)
        REG_IMAGE_BASE_LO[9:2]: read_data = {image_base_low, 3'b000};
        REG_IMAGE_BASE_HI[9:2]: read_data = {24'd0, image_base_high};
        REG_PAGE_STRIDE[9:2]: read_data = {8'd0, page_stride, 3'b000};
        REG_ROWS_PER_DIE[9:2]: read_data = {11'd0, rows_per_die};
        REG_INJ_CTRL[9:2]: read_data = {31'd0, inj_enable};
        REG_INJ_SEED_LO[9:2]: read_data = seed_low;
        REG_INJ_SEED_HI[9:2]: read_data = seed_high;
        REG_FILL_CTRL[9:2]: read_data = {23'd0, max_other_beats};
        REG_CORE_FLAGS[9:2]: read_data = {29'd0, flags};
        default: read_data = 32'd0;
      endcase
    end
  end

endmodule
