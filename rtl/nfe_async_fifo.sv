// Dual-clock FIFO with Gray pointers and flop storage.
// The writer stores into flop rows, each behind its own load gate, and
// sends its pointer across in Gray code. The reader compares the
// synchronised write pointer with its own and moves the oldest word into an
// output register, so the read side is first-word-fall-through and every
// word leaves from a flop. wr_used counts the words in the rows as the
// writer sees them, which never undercounts, and rd_used as the reader sees
// them, which never overcounts. The rows take their own
// clock, so that a writer on a gated branch can keep them off the free one.
module nfe_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  logic                   wr_clk,
  input  logic                   wr_row_clk,
  input  logic                   wr_rst_n,
  input  logic [WIDTH-1:0]       wr_data,
  input  logic                   wr_push,
  output logic                   wr_full,
  output logic [$clog2(DEPTH):0] wr_used,

  input  logic                   rd_clk,
  input  logic                   rd_rst_n,
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_valid,
  output logic [$clog2(DEPTH):0] rd_used,
  input  logic                   rd_pop,

  input  logic                   scan_en
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDR_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_binary(logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS - 1] = value[POINTER_BITS - 1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic [POINTER_BITS-1:0] wr_pointer;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] rd_gray_synced;
  logic [POINTER_BITS-1:0] rd_pointer_seen;
  logic [POINTER_BITS-1:0] wr_pointer_next;
  logic                    wr_accept;

  logic [POINTER_BITS-1:0] rd_pointer;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] wr_gray_synced;
  logic [POINTER_BITS-1:0] wr_pointer_seen;
  logic [POINTER_BITS-1:0] rd_pointer_next;
  logic                    rd_load;

  // Write side
  nfe_sync #(
    .WIDTH(POINTER_BITS)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_synced)
  );

  assign rd_pointer_seen = to_binary(rd_gray_synced);
  assign wr_used = wr_pointer - rd_pointer_seen;
  assign wr_full = wr_used[ADDR_BITS];
  assign wr_accept = wr_push && !wr_full;
  assign wr_pointer_next = wr_pointer + POINTER_BITS'(1);

  for (genvar k = 0; k < DEPTH; k++) begin : g_row
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    nfe_clock_gate u_gate (
      .clk(wr_row_clk),
      .enable(wr_accept && (wr_pointer[ADDR_BITS-1:0] == ADDR_BITS'(k))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= wr_data;
    end

    assign storage[k] = value;
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_pointer <= '0;
      wr_gray <= '0;
    end else if (wr_accept) begin
      wr_pointer <= wr_pointer_next;
      wr_gray <= to_gray(wr_pointer_next);
    end
  end

  // Read side
  nfe_sync #(
    .WIDTH(POINTER_BITS)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_synced)
  );

  assign wr_pointer_seen = to_binary(wr_gray_synced);
  assign rd_used = wr_pointer_seen - rd_pointer;
  assign rd_load = (rd_pointer != wr_pointer_seen) && (!rd_valid || rd_pop);
  assign rd_pointer_next = rd_pointer + POINTER_BITS'(1);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_pointer <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else if (rd_load) begin
      rd_pointer <= rd_pointer_next;
      rd_gray <= to_gray(rd_pointer_next);
      rd_valid <= 1'b1;
    end else if (rd_pop) begin
      rd_valid <= 1'b0;
    end
  end

  // The output word has no reset, so that synthesis can gate it on its
  // load. Readers take it only with rd_valid.
  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      rd_data <= storage[rd_pointer[ADDR_BITS-1:0]];
    end
  end

endmodule
