// 24-bit busy time counter with a registered terminal flag
module nfe_busy_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stop,
  input  logic [23:0] cycles,
  output logic        active
);

  logic [23:0] count;
  logic        last;

  // A time of 0 runs for one cycle, like a time of 1. The flag for the
  // next cycle is taken from the present count, so no compare follows the
  // decrement.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (stop || last) begin
      active <= 1'b0;
    end
  end

  // The count and flag matter only while active, so they have no reset
  always_ff @(posedge clk) begin
    if (start) begin
      count <= cycles;
      last <= (cycles[23:1] == 23'd0);
    end else if (active) begin
      count <= count - 24'd1;
      last <= (count[23:2] == 22'd0) && (count[1:0] != 2'b11);
    end
  end

endmodule
