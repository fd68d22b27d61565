// Data-in word packing, 16 to 32 bits, for the data-in FIFO
module nfe_datain_pack
  import nfe_pkg::*;
(
  input  logic                  clk_free,
  input  logic                  rst_n,
  input  logic                  crossing_reset,

  // from the decoder
  input  logic                  word_valid,
  input  logic [15:0]           word,
  input  logic                  flush,
  input  logic                  discard,
  input  logic                  start,
  input  logic [3:0]            plane,

  // data-in FIFO write side
  output datain_t               din_data,
  output logic                  din_push,
  input  logic                  din_full,

  // segment results
  output logic [COUNT_BITS-1:0] word_count,
  output logic                  overrun
);

  logic        half_valid;
  logic [15:0] half_data;
  logic        pair_ready;
  logic        accepted;
  logic        dropped;

  assign pair_ready = half_valid & (word_valid | flush);
  assign accepted = din_push & ~din_full;
  assign dropped = din_push & din_full;

  // Pairing, first word in the low half
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      din_push <= 1'b0;
    end else if (discard || crossing_reset) begin
      half_valid <= 1'b0;
      din_push <= 1'b0;
    end else begin
      din_push <= pair_ready;
      if (pair_ready) begin
        half_valid <= 1'b0;
      end else if (word_valid) begin
        half_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (pair_ready) begin
      din_data.plane <= plane;
      din_data.data <= {(word_valid ? word : 16'hFFFF), half_data};
    end else if (word_valid) begin
      half_data <= word;
    end
  end

  // Accepted words and ring overrun of this segment
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      word_count <= '0;
      overrun <= 1'b0;
    end else if (start) begin
      word_count <= '0;
      overrun <= 1'b0;
    end else begin
      if (accepted) begin
        word_count <= word_count + 1'b1;
      end
      if (dropped) begin
        overrun <= 1'b1;
      end
    end
  end

endmodule
