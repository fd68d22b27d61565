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
  input  logic                  release_words,
  input  logic [3:0]            plane,

  // data-in FIFO write side
  output datain_t               din_data,
  output logic                  din_push,
  input  logic                  din_full,

  // segment results
  output logic                  drained,
  output logic [COUNT_BITS-1:0] word_count,
  output logic                  overrun
);

  logic        half_valid;
  logic [15:0] half_data;
  logic        pair_ready;
  logic        out_valid;
  logic        released;
  logic        collision;

  // A packed word waits in the output register until its segment's
  // REQ_PROGRAM has been pushed and the FIFO has room. A second word that
  // finds the register still full is lost and fails the program.
  assign pair_ready = half_valid & (word_valid | flush);
  assign din_push = out_valid & released & ~din_full;
  assign collision = pair_ready & out_valid & ~din_push;
  assign drained = ~out_valid & ~half_valid;

  // Pairing, first word in the low half
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (discard || crossing_reset) begin
      half_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (pair_ready) begin
        half_valid <= 1'b0;
      end else if (word_valid) begin
        half_valid <= 1'b1;
      end
      if (pair_ready) begin
        out_valid <= 1'b1;
      end else if (din_push) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (pair_ready && !collision) begin
      din_data.plane <= plane;
      din_data.data <= {(word_valid ? word : 16'hFFFF), half_data};
    end
    if (word_valid && !pair_ready) begin
      half_data <= word;
    end
  end

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else if (start || discard || crossing_reset) begin
      released <= 1'b0;
    end else if (release_words) begin
      released <= 1'b1;
    end
  end

  // Pushed words and lost words of this segment
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      word_count <= '0;
      overrun <= 1'b0;
    end else if (start) begin
      word_count <= '0;
      overrun <= 1'b0;
    end else begin
      if (din_push) begin
        word_count <= word_count + 1'b1;
      end
      if (collision) begin
        overrun <= 1'b1;
      end
    end
  end

endmodule
