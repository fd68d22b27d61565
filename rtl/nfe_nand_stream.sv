// Data-out stream: answers DATA-mode reads from words of the data-out FIFO
//
// The FIFO head is registered first, and each 32-bit word of the current
// epoch then goes into a two-word buffer and is answered as two 16-bit
// halves, low half first. The stream position
// advances on every read inside the page, whether or not its word has
// arrived, so a missing word is answered with the underrun pattern and a
// late word for a position already passed is dropped. Past the page end a
// read gets FFFFh and takes nothing from the FIFO. The stream sits on the
// free branch behind its own clock gate, which passes only the edges at
// which a read, a restart or a FIFO word can change its state.
module nfe_nand_stream
  import nfe_pkg::*;
(
  input  logic                     clk_free,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     crossing_reset,
  input  nand_config_t             nand_config,

  // restart from the decoder
  input  logic                     restart,
  input  logic [TAG_BITS-1:0]      restart_epoch,
  input  logic [15:0]              restart_column,
  input  logic [3:0]               restart_plane,
  input  logic [ROW_BITS-1:0]      restart_row,

  // DATA-mode reads
  input  logic                     data_read,
  output logic [15:0]              answer_data,

  // data-out FIFO read side
  input  dataout_t                 dout_data,
  input  logic                     dout_valid,
  output logic                     dout_pop,

  // consumed words
  output logic [CONSUMED_BITS-1:0] consumed_count,
  output logic [CONSUMED_BITS-1:0] consumed_gray,

  // underrun flag and log
  output logic                     underrun_toggle,
  output logic                     log_request,
  input  logic                     log_done,
  output logic [3:0]               log_plane,
  output logic [ROW_BITS-1:0]      log_row,
  output logic [15:0]              log_column
);

  logic [TAG_BITS-1:0]      epoch;
  logic [14:0]              position;
  logic [13:0]              arrival;
  logic [1:0]               held;
  logic [31:0]              head_word;
  logic [31:0]              next_word;
  logic                     want;
  logic [3:0]               stream_plane;
  logic [ROW_BITS-1:0]      stream_row;
  logic                     logged;

  logic [14:0]              page_halves;
  logic [13:0]              page_words;
  logic                     in_page;
  logic                     hit;
  logic                     miss;
  logic                     consume;
  logic [14:0]              position_next;
  logic                     match;
  logic                     beyond;
  logic                     passing;
  logic                     take;
  logic                     late;
  logic                     accept;
  logic [1:0]               held_next;
  logic [13:0]              arrival_next;
  logic [CONSUMED_BITS-1:0] consumed_next;
  logic                     want_next;
  logic                     incoming_valid;
  dataout_t                 incoming;
  logic                     incoming_free;
  logic                     clock_enable;
  logic                     clk;

  assign page_halves = nand_config.page_bytes[15:1];
  assign page_words = nand_config.page_bytes[15:2];

  // Read side
  assign in_page = position < page_halves;
  assign hit = data_read & in_page & (held != 2'd0);
  assign miss = data_read & in_page & (held == 2'd0);
  assign consume = hit & position[0];
  assign position_next = (data_read && in_page) ? position + 15'd1 : position;

  // FIFO side. The head word is registered in incoming before any use, to
  // keep the FIFO read data off the buffer enables. Words of another epoch,
  // and words past the page end, are dropped there.
  assign match = incoming_valid & (incoming.epoch == epoch);
  assign beyond = ~(arrival < page_words);
  // A word is late when the position has already left it. The lateness
  // test uses the registered position to keep the read strobe off this
  // path, and a word that arrives while a high-half read passes it
  // unanswered is dropped as well.
  assign take = match & want & ~restart;
  assign late = arrival < position[14:1];
  assign passing = miss & position[0];
  assign accept = take & ~late & ~passing;
  assign incoming_free = ~incoming_valid | ~match | want | beyond;
  assign dout_pop = dout_valid & incoming_free;

  // Stream clock gate. A word parked in incoming with the buffer full
  // changes nothing until the next read, so the gate stays shut through an
  // idle bus, and a pop always comes with an edge here.
  assign clock_enable = ~rst_n | restart | crossing_reset | data_read | ((dout_valid | incoming_valid) & incoming_free);

  nfe_clock_gate u_gate (
    .clk(clk_free),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
    end else if (incoming_free) begin
      incoming_valid <= dout_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (dout_pop) begin
      incoming <= dout_data;
    end
  end

  // Buffer occupancy and positions
  always_comb begin
    held_next = held;
    if (consume) begin
      held_next = held_next - 2'd1;
    end
    if (accept) begin
      held_next = held_next + 2'd1;
    end
  end

  // No word can come while the core end is in reset, so the stream stops
  // waiting for them. Reads inside the page still get the underrun
  // pattern.
  assign arrival_next = crossing_reset ? 14'h3FFF : (take ? arrival + 14'd1 : arrival);

  // A word counts as consumed when its high half is read, or when it is
  // dropped late after the bus has passed it. Words still in the buffer are
  // not counted, so the window keeps them and a restart to the column where
  // reading stopped stays a hit. The count never runs ahead of the words
  // that have arrived, so the window never frees a slot not yet read.
  assign consumed_next = (consume | (take & ~accept)) ? consumed_count + 1'b1 : consumed_count;
  assign want_next = (arrival_next < page_words) & (held_next != 2'd2);

  // Stream state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
      position <= 15'h7FFF;
      arrival <= 14'h3FFF;
      held <= 2'd0;
      want <= 1'b0;
    end else if (restart) begin
      epoch <= restart_epoch;
      position <= restart_column[15:1];
      arrival <= crossing_reset ? 14'h3FFF : restart_column[15:2];
      held <= 2'd0;
      want <= ~crossing_reset & (restart_column[15:2] < page_words);
    end else begin
      position <= position_next;
      arrival <= arrival_next;
      held <= held_next;
      want <= want_next;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      stream_plane <= restart_plane;
      stream_row <= restart_row;
    end
  end

  // Two-word buffer
  always_ff @(posedge clk) begin
    if (consume) begin
      head_word <= next_word;
    end
    if (accept) begin
      if (held_next == 2'd1) begin
        head_word <= incoming.data;
      end else begin
        next_word <= incoming.data;
      end
    end
  end

  // Answer register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_data <= 16'h0000;
    end else if (data_read) begin
      if (!in_page) begin
        answer_data <= PAST_PAGE_PATTERN;
      end else if (miss) begin
        answer_data <= UNDERRUN_PATTERN;
      end else if (position[0]) begin
        answer_data <= head_word[31:16];
      end else begin
        answer_data <= head_word[15:0];
      end
    end
  end

  // Consumed count, Gray coded for the crossing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consumed_count <= '0;
      consumed_gray <= '0;
    end else begin
      consumed_count <= consumed_next;
      consumed_gray <= consumed_next ^ (consumed_next >> 1);
    end
  end

  // Underrun flag and one log entry per restart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underrun_toggle <= 1'b0;
      log_request <= 1'b0;
      logged <= 1'b0;
    end else begin
      if (miss) begin
        underrun_toggle <= ~underrun_toggle;
      end
      if (restart) begin
        logged <= 1'b0;
      end else if (miss && !logged && (log_request == log_done)) begin
        logged <= 1'b1;
        log_request <= ~log_request;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss && !logged && (log_request == log_done)) begin
      log_plane <= stream_plane;
      log_row <= stream_row;
      log_column <= {position, 1'b0};
    end
  end

endmodule
