// Fill-path error injector.
// Each 64-bit read beat gets 256 random bits from four keyed add-rotate-xor
// lanes over die, page row and beat index, one round per stage. The bits form
// eight candidates of a 26-bit value and a 6-bit position, and a candidate
// flips its bit when its value is below the rate of the page type and retry
// offset. The pipeline holds when advance is low, and a beat whose plane is
// cancelled is invalidated at whatever stage it has reached.
module nfe_injector
  import nfe_pkg::*;
#(
  parameter int NUM_PLANES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     advance,
  input  logic [NUM_PLANES-1:0]    cancel,

  input  logic                     inj_enable,
  input  logic [63:0]              inj_seed,
  input  logic [3:0][7:0][25:0]    rate,

  input  logic                     in_valid,
  input  logic [63:0]              in_data,
  input  logic [3:0]               in_plane,
  input  logic                     in_error,
  input  logic [3:0]               in_die,
  input  logic [PAGE_ROW_BITS-1:0] in_page_row,
  input  logic [BEAT_BITS-1:0]     in_beat,
  input  logic [2:0]               in_retry,

  output logic                     out_valid,
  output logic [63:0]              out_data,
  output logic [3:0]               out_plane,
  output logic                     out_error,
  output logic                     follow_valid,
  output logic [3:0]               follow_plane,
  output logic                     busy
);

  localparam int ROUNDS = 4;
  localparam int LANES = 4;
  localparam int CANDIDATES = 8;
  localparam int STAGES = ROUNDS + 2;

  function automatic logic [63:0] mix_round(logic [63:0] value, int rotate, logic [63:0] round_key);
    logic [63:0] rotated;
    rotated = (value << rotate) | (value >> (64 - rotate));
    return (value + rotated) ^ round_key;
  endfunction

  // Valid and plane of every stage, rounds first, then compare and output
  logic [STAGES-1:0] stage_valid;
  logic [3:0]        stage_plane [STAGES];
  logic [STAGES-1:0] stage_live;

  always_comb begin
    for (int stage = 0; stage < STAGES; stage++) begin
      stage_live[stage] = stage_valid[stage] && !cancel[stage_plane[stage]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_live[STAGES-2:0], in_valid && !cancel[in_plane]};
    end else begin
      stage_valid <= stage_live;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_plane[0] <= in_plane;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_plane[stage] <= stage_plane[stage - 1];
      end
    end
  end

  // Rounds. The data and the rate select ride along with the lanes.
  logic [63:0]            key;
  logic [LANES-1:0][63:0] lane_start;
  logic [LANES-1:0][63:0] lanes [ROUNDS];
  logic [63:0]            round_data [ROUNDS];
  logic                   round_error [ROUNDS];
  logic [4:0]             round_select [ROUNDS];

  assign key = {27'd0, in_die, in_page_row, in_beat};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_start[lane] = inj_seed ^ key ^ inj_lane(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      round_data[0] <= in_data;
      round_error[0] <= in_error;
      round_select[0] <= {in_page_row[1:0], in_retry};
      for (int lane = 0; lane < LANES; lane++) begin
        lanes[0][lane] <= mix_round(lane_start[lane], inj_rotate(0), inj_round_key(0));
      end
    end
  end

  for (genvar round = 1; round < ROUNDS; round++) begin : g_round
    always_ff @(posedge clk) begin
      if (advance) begin
        round_data[round] <= round_data[round - 1];
        round_error[round] <= round_error[round - 1];
        round_select[round] <= round_select[round - 1];
        for (int lane = 0; lane < LANES; lane++) begin
          lanes[round][lane] <= mix_round(lanes[round - 1][lane], inj_rotate(round), inj_round_key(round));
        end
      end
    end
  end

  // Rate compare
  logic [255:0]               random_bits;
  logic [32*26-1:0]           rate_flat;
  logic [25:0]                selected_rate;
  logic [63:0]                compare_data;
  logic                       compare_error;
  logic [CANDIDATES-1:0]      compare_flip;
  logic [CANDIDATES-1:0][5:0] compare_position;

  assign random_bits = lanes[ROUNDS - 1];

  // Rates in one vector, entry 8 * type + offset
  assign rate_flat = rate;
  assign selected_rate = rate_flat[26 * round_select[ROUNDS - 1] +: 26];

  always_ff @(posedge clk) begin
    if (advance) begin
      compare_data <= round_data[ROUNDS - 1];
      compare_error <= round_error[ROUNDS - 1];
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        compare_flip[candidate] <= inj_enable && (random_bits[32 * candidate +: 26] < selected_rate);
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
    if (advance) begin
      out_data <= compare_data ^ flip_mask;
      out_error <= compare_error;
    end
  end

  assign out_valid = stage_valid[STAGES - 1];
  assign out_plane = stage_plane[STAGES - 1];

  // The beat one stage behind the output
  assign follow_valid = stage_valid[STAGES - 2];
  assign follow_plane = stage_plane[STAGES - 2];

  assign busy = stage_valid != '0;

endmodule
