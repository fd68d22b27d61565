// Idle enable of a gated clock branch, with a hold-open time
module nfe_wake #(
  parameter int WIDTH = 4,
  parameter int HOLD_CYCLES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] wake,
  output logic             enable
);

  localparam int GROUP = 8;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;
  localparam int COUNT_BITS = $clog2(HOLD_CYCLES + 1);

  logic [GROUPS*GROUP-1:0] wake_padded;
  logic [GROUPS-1:0]       group_awake;
  logic                    any_awake;
  logic [COUNT_BITS-1:0]   hold_count;

  assign wake_padded = {{(GROUPS * GROUP - WIDTH){1'b0}}, wake};
  assign any_awake = |group_awake;

  // First level of the OR tree
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n) begin
        group_awake[g] <= 1'b0;
      end else begin
        group_awake[g] <= |wake_padded[g*GROUP +: GROUP];
      end
    end
  end

  // Hold-open counter and enable register. The branch also runs through
  // reset and for HOLD_CYCLES after it, because its units reset
  // synchronously and need edges to do so.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= COUNT_BITS'(HOLD_CYCLES);
      enable <= 1'b1;
    end else begin
      if (any_awake) begin
        hold_count <= COUNT_BITS'(HOLD_CYCLES);
      end else if (hold_count != '0) begin
        hold_count <= hold_count - COUNT_BITS'(1);
      end
      enable <= any_awake || (hold_count != '0);
    end
  end

endmodule
