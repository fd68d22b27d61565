// Fill-path error injector.
// Each 64-bit read beat gets 256 random bits from four keyed add-rotate-xor
// lanes over die, page row and beat index, one round per stage. The bits form
// eight candidates of a 26-bit value and a 6-bit position, and a candidate
// flips its bit when its value is below the rate of the page type and retry
// offset. The whole pipeline holds when advance is low.
module nfe_injector
  import nfe_pkg::*;
#(
  parameter int SIDE_BITS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     advance,

  input  logic                     inj_enable,
  input  logic [63:0]              inj_seed,
  input  logic [3:0][7:0][25:0]    rate,

  input  logic                     in_valid,
  input  logic [63:0]              in_data,
  input  logic [3:0]               in_die,
  input  logic [PAGE_ROW_BITS-1:0] in_page_row,
  input  logic [BEAT_BITS-1:0]     in_beat,
  input  logic [2:0]               in_retry,
  input  logic [SIDE_BITS-1:0]     in_side,

  output logic                     out_valid,
  output logic [63:0]              out_data,
  output logic [SIDE_BITS-1:0]     out_side,
  output logic                     busy
);

  localparam int ROUNDS = 4;
  localparam int LANES = 4;
  localparam int CANDIDATES = 8;

  function automatic logic [63:0] mix_round(logic [63:0] value, int rotate, logic [63:0] round_key);
    logic [63:0] rotated;
    rotated = (value << rotate) | (value >> (64 - rotate));
    return (value + rotated) ^ round_key;
  endfunction

  // Stage registers, index 0 holds the result of round 0
  logic [ROUNDS-1:0]                  stage_valid;
  logic [ROUNDS-1:0][63:0]            stage_data;
  logic [ROUNDS-1:0][SIDE_BITS-1:0]   stage_side;
  logic [ROUNDS-1:0][LANES-1:0][63:0] stage_lanes;
  logic [ROUNDS-1:0][25:0]            stage_rate;

  logic [63:0]            key;
  logic [LANES-1:0][63:0] lane_start;
  logic [25:0]            selected_rate;

  assign key = {27'd0, in_die, in_page_row, in_beat};
  assign selected_rate = rate[in_page_row[1:0]][in_retry];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_start[lane] = inj_seed ^ key ^ inj_lane(lane);
    end
  end

  // Rounds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[ROUNDS-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_data[0] <= in_data;
      stage_side[0] <= in_side;
      stage_rate[0] <= selected_rate;
      for (int lane = 0; lane < LANES; lane++) begin
        stage_lanes[0][lane] <= mix_round(lane_start[lane], inj_rotate(0), inj_round_key(0));
      end
      for (int round = 1; round < ROUNDS; round++) begin
        stage_data[round] <= stage_data[round - 1];
        stage_side[round] <= stage_side[round - 1];
        stage_rate[round] <= stage_rate[round - 1];
        for (int lane = 0; lane < LANES; lane++) begin
          stage_lanes[round][lane] <= mix_round(stage_lanes[round - 1][lane], inj_rotate(round), inj_round_key(round));
        end
      end
    end
  end

  // Rate compare
  logic [255:0]                random_bits;
  logic                        compare_valid;
  logic [63:0]                 compare_data;
  logic [SIDE_BITS-1:0]        compare_side;
  logic [CANDIDATES-1:0]       compare_flip;
  logic [CANDIDATES-1:0][5:0]  compare_position;

  assign random_bits = stage_lanes[ROUNDS - 1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else if (advance) begin
      compare_valid <= stage_valid[ROUNDS - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      compare_data <= stage_data[ROUNDS - 1];
      compare_side <= stage_side[ROUNDS - 1];
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        compare_flip[candidate] <= inj_enable && (random_bits[32 * candidate +: 26] < stage_rate[ROUNDS - 1]);
        compare_position[candidate] <= random_bits[32 * candidate + 26 +: 6];
      end
    end
  end

  // Flip mask
  logic [63:0] flip_mask;

  always_comb begin
    flip_mask = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (compare_flip[candidate] && compare_position[candidate] == 6'(bit_index)) begin
          flip_mask[bit_index] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= compare_data ^ flip_mask;
      out_side <= compare_side;
    end
  end

  assign busy = stage_valid != '0 || compare_valid || out_valid;

endmodule
