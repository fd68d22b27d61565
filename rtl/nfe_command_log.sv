// Command log of the NAND domain, read by software over APB.
// Entries go into a ring of LOG_DEPTH flop rows, each row behind its own
// load gate, and the log stamps every accepted entry with its sequence
// number. A full log drops new entries and sets the overflow flag. It also
// counts the ERASE entries of each plane, which the planes need to tell
// when an acknowledgement may count.
module nfe_command_log
  import nfe_pkg::*;
#(
  parameter int NUM_PLANES = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       log_valid,
  input  log_entry_t log_entry,

  output log_entry_t head,
  output logic [4:0] count,
  output logic       overflow,
  input  logic       pop,
  input  logic       overflow_clear,

  output logic [NUM_PLANES-1:0] erase_held,
  output logic [NUM_PLANES-1:0] erase_dropped
);

  localparam int INDEX_BITS = $clog2(LOG_DEPTH);

  log_entry_t            row [LOG_DEPTH];
  log_entry_t            stamped;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [7:0]            sequence_number;
  logic                  full;
  logic                  empty;
  logic                  accept;
  logic                  take;

  assign full = (count == 5'(LOG_DEPTH));
  assign empty = (count == 5'd0);
  assign take = pop && !empty;
  assign accept = log_valid && (!full || take);

  always_comb begin
    stamped = log_entry;
    stamped.sequence_number = sequence_number;
  end

  // Storage rows
  for (genvar k = 0; k < LOG_DEPTH; k++) begin : g_row
    logic       gated_clk;
    log_entry_t value;

    nfe_clock_gate u_gate (
      .clk(clk),
      .enable(accept && (write_index == INDEX_BITS'(k))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= stamped;
    end

    assign row[k] = value;
  end

  assign head = empty ? '0 : row[read_index];

  // Pointers, count and sequence number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      sequence_number <= '0;
    end else begin
      if (accept) begin
        write_index <= write_index + INDEX_BITS'(1);
        sequence_number <= sequence_number + 8'd1;
      end
      if (take) begin
        read_index <= read_index + INDEX_BITS'(1);
      end
      if (accept && !take) begin
        count <= count + 5'd1;
      end else if (take && !accept) begin
        count <= count - 5'd1;
      end
    end
  end

  // ERASE entries of each plane, those in the log and the one offered now.
  // A dropped entry is reported only without Fail, because only the
  // erase's own entry at D0h asks for an acknowledgement.
  logic [NUM_PLANES-1:0][4:0] erase_count;

  for (genvar p = 0; p < NUM_PLANES; p++) begin : g_erase
    logic offered;
    logic popped;

    assign offered = log_valid && log_entry.kind == LOG_ERASE && log_entry.plane == 4'(p);
    assign popped = take && head.kind == LOG_ERASE && head.plane == 4'(p);
    assign erase_held[p] = offered || erase_count[p] != 5'd0;
    assign erase_dropped[p] = offered && !accept && !log_entry.fail;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        erase_count[p] <= 5'd0;
      end else if (offered && accept && !popped) begin
        erase_count[p] <= erase_count[p] + 5'd1;
      end else if (popped && !(offered && accept)) begin
        erase_count[p] <= erase_count[p] - 5'd1;
      end
    end
  end

  // Overflow flag, a drop wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (log_valid && !accept) begin
      overflow <= 1'b1;
    end else if (overflow_clear) begin
      overflow <= 1'b0;
    end
  end

endmodule
