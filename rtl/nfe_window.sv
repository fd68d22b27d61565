// Ring window of one plane.
// In read mode the window holds a run of page words at linear positions that
// may run past the page end into the next row. Fill beats land at the write
// position, data-out reads from the read position, and a slot is reused only
// once the NAND side has consumed it (free position). In program mode the
// same ring carries data-in words to the drain, as up to two segments.
module nfe_window
  import nfe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Dispatcher commands, at most one per cycle
  input  logic                     restart_miss,
  input  logic                     restart_hit,
  input  logic                     program_open,
  input  logic                     segment_close,
  input  logic                     segment_cut,
  input  logic                     park,
  input  logic                     segment_drop,
  input  logic                     abort,
  input  logic [PAGE_ROW_BITS-1:0] command_row,
  input  logic [COL_WORD_BITS-1:0] command_col_word,
  input  logic [COL_WORD_BITS-1:0] command_page_words,
  input  logic [15:0]              command_position,
  input  logic                     command_rebase,
  input  logic                     command_wants_ready,
  input  logic [TAG_BITS-1:0]      command_tag,
  input  logic [2:0]               command_retry,
  input  logic                     command_first,
  input  logic                     command_staging,
  input  logic                     command_fail,

  // Consumed position
  input  logic                     free_load,
  input  logic [15:0]              free_value,

  // Port 0 sources
  input  logic                     fill_a_write,
  input  logic [31:0]              fill_a_data,
  input  logic                     fill_a_error,
  input  logic                     fill_b_write,
  input  logic [31:0]              fill_b_data,
  input  logic                     fill_b_error,
  input  logic                     datain_write,
  input  logic [31:0]              datain_data,

  // Port 1
  input  logic                     read_request,
  output logic [31:0]              read_data,

  // Fetch and drain progress from the host engine
  input  logic                     fetch_commit,
  input  logic [4:0]               fetch_commit_beats,
  input  logic                     drain_commit,
  input  logic [5:0]               drain_commit_words,

  // Handshakes
  input  logic                     fill_ready_ack,
  input  logic                     fill_error_ack,
  input  logic                     segment_pop,

  // Segment list read by the copy
  input  logic                     copy_shift,
  output logic [3:0]               copy_segments,
  output logic [COL_WORD_BITS-1:0] copy_start,
  output logic [COL_WORD_BITS-1:0] copy_words,
  output logic [PAGE_ROW_BITS-1:0] copy_row,

  // Read-mode state for the dispatcher
  output logic [1:0]               mode,
  output logic [PAGE_ROW_BITS-1:0] frame_row,
  output logic [2:0]               retry,
  output logic [15:0]              row_start,
  output logic [15:0]              page_end,
  output logic [15:0]              request_position,
  output logic [15:0]              free_position,
  output logic [15:0]              write_position,
  output logic [15:0]              read_position,

  // Registered flags for the fetch
  output logic [4:0]               fetch_room,
  output logic                     fetch_top_off,
  output logic                     fill_ready_request,
  output logic [TAG_BITS-1:0]      fill_ready_tag,
  output logic                     fill_error,

  // Program-mode state
  output logic [COUNT_BITS-1:0]    written_count,
  output logic                     segment_free,
  output logic                     head_valid,
  output logic                     program_cut,
  output logic                     receiving,
  output logic                     dropping,
  output logic [9:0]               drain_available,
  output logic                     drain_closed,
  output logic                     segment_done,
  output logic                     segment_commit,
  output logic                     segment_staging,
  output logic                     segment_fail,
  output logic                     overrun,

  output logic                     busy
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_READ = 2'd1;
  localparam logic [1:0] MODE_PROGRAM = 2'd2;

  logic                     ready_pending;
  logic [TAG_BITS-1:0]      ready_tag;
  logic                     error_seen;
  logic [COL_WORD_BITS-1:0] words_left;
  logic                     program_staging;
  logic [9:0]               drain_position;

  logic                     head_closed;
  logic                     head_commit;
  logic [9:0]               head_end;
  logic                     head_staging;
  logic                     head_fail;
  logic                     tail_valid;
  logic                     tail_closed;
  logic                     tail_commit;
  logic [9:0]               tail_end;
  logic                     tail_staging;
  logic                     tail_fail;

  // Port 0 arbitration
  logic        fill_a_accept;
  logic        fill_b_accept;
  logic        receiving_open;
  logic        datain_open;
  logic [9:0]  occupancy;
  logic        datain_accept;
  logic        datain_overrun;
  logic        write_enable;
  logic [31:0] write_data;

  assign fill_a_accept = fill_a_write && mode == MODE_READ;
  assign fill_b_accept = fill_b_write && mode == MODE_READ;
  assign receiving_open = tail_valid ? !tail_closed : (head_valid && !head_closed);
  assign datain_open = receiving_open && !dropping;
  assign occupancy = write_position[9:0] - read_position[9:0];
  assign datain_overrun = datain_write && mode == MODE_PROGRAM && datain_open && words_left != '0 && occupancy[9];
  assign datain_accept = datain_write && mode == MODE_PROGRAM && datain_open && words_left != '0 && !occupancy[9];
  assign write_enable = fill_a_accept || fill_b_accept || datain_accept;

  always_comb begin
    if (fill_a_accept) begin
      write_data = fill_a_data;
    end else if (fill_b_accept) begin
      write_data = fill_b_data;
    end else begin
      write_data = datain_data;
    end
  end

  nfe_sram_512x32 u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(write_enable),
    .write_address(write_position[8:0]),
    .write_data(write_data),
    .read_enable(read_request),
    .read_address(read_position[8:0]),
    .read_data(read_data)
  );

  // Program start
  logic program_discard;
  logic program_fresh;

  // A first segment that finds only an uncommitted program drops it, since
  // that program was cut and its words will never be copied. The new program
  // then counts its segments from its own head.
  assign program_cut = mode == MODE_PROGRAM && head_valid && !head_commit && !(tail_valid && tail_commit);
  assign program_discard = command_first && program_cut;
  assign program_fresh = mode != MODE_PROGRAM || !head_valid || program_discard;

  // Fetch progress
  logic [15:0] request_next;

  assign request_next = request_position + {10'd0, fetch_commit_beats, 1'b0};

  // Mode and fill-ready
  logic command_restart;

  assign command_restart = restart_miss || restart_hit || program_open || abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      ready_pending <= 1'b0;
    end else if (abort) begin
      mode <= MODE_IDLE;
      ready_pending <= 1'b0;
    end else if (restart_miss) begin
      mode <= MODE_READ;
      ready_pending <= command_wants_ready;
    end else if (restart_hit) begin
      if (command_wants_ready) begin
        ready_pending <= 1'b1;
      end
    end else if (program_open) begin
      mode <= MODE_PROGRAM;
      ready_pending <= 1'b0;
    end else if (fill_ready_ack) begin
      ready_pending <= 1'b0;
    end
  end

  // Read errors. The first failed word after each restart raises a report,
  // which goes out as an event of its own, also after fill-ready.
  logic word_error;

  assign word_error = (fill_a_accept && fill_a_error) || (fill_b_accept && fill_b_error);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      error_seen <= 1'b0;
      fill_error <= 1'b0;
    end else begin
      if (restart_miss || restart_hit) begin
        error_seen <= 1'b0;
      end else if (word_error) begin
        error_seen <= 1'b1;
      end
      if (word_error && !error_seen) begin
        fill_error <= 1'b1;
      end else if (fill_error_ack) begin
        fill_error <= 1'b0;
      end
    end
  end

  // Positions
  always_ff @(posedge clk) begin
    if (restart_miss) begin
      frame_row <= command_row;
      retry <= command_retry;
      ready_tag <= command_tag;
      row_start <= '0;
      page_end <= {2'd0, command_page_words};
      request_position <= {2'd0, command_col_word[COL_WORD_BITS-1:1], 1'b0};
      write_position <= {2'd0, command_col_word[COL_WORD_BITS-1:1], 1'b0};
      read_position <= {2'd0, command_col_word};
      free_position <= {2'd0, command_col_word};
    end else if (program_open && (mode != MODE_PROGRAM || program_discard)) begin
      write_position <= '0;
      read_position <= '0;
    end else begin
      if (fetch_commit) begin
        request_position <= request_next;
      end
      if (write_enable) begin
        write_position <= write_position + 16'd1;
      end
      if (restart_hit) begin
        if (command_wants_ready) begin
          ready_tag <= command_tag;
        end
        if (command_rebase) begin
          frame_row <= frame_row + PAGE_ROW_BITS'(1);
          row_start <= page_end;
          page_end <= page_end + {2'd0, command_page_words};
        end
        read_position <= command_position;
        free_position <= command_position;
      end else begin
        if (read_request) begin
          read_position <= read_position + 16'd1;
        end
        if (free_load) begin
          free_position <= free_value;
        end
      end
    end

    // A request parked for this window, which is then in program mode, is
    // kept in the read-mode registers that program mode leaves unused. The
    // write and read positions go on as before.
    if (park) begin
      frame_row <= command_row;
      retry <= command_retry;
      ready_tag <= command_tag;
      page_end <= {2'd0, command_page_words};
      free_position <= {2'd0, command_col_word};
    end
  end

  // A segment that starts at or past the page end takes no words
  logic [COL_WORD_BITS:0] words_in_page;

  assign words_in_page = {1'b0, command_page_words} - {1'b0, command_col_word};

  // Program segments
  logic segment_ending;
  logic segment_closing;

  // A cut closes the receiving segment like a commit but commits nothing
  assign segment_ending = segment_close || segment_cut;
  assign segment_closing = segment_ending && tail_valid && !tail_closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (abort || restart_miss) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (program_open) begin
      if (program_fresh) begin
        head_valid <= 1'b1;
        tail_valid <= 1'b0;
      end else begin
        tail_valid <= 1'b1;
      end
    end else if (segment_pop) begin
      head_valid <= tail_valid;
      tail_valid <= 1'b0;
    end
  end

  // A dropped program keeps its receiving segment open, so that its commit
  // still closes it and reports the failure, but no word of it is written
  always_ff @(posedge clk) begin
    if (!rst_n || abort || restart_miss || program_open) begin
      dropping <= 1'b0;
    end else if (segment_drop) begin
      dropping <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_count <= '0;
    end else if (program_open) begin
      written_count <= '0;
    end else if (!abort && !restart_miss && datain_write && mode == MODE_PROGRAM && datain_open) begin
      written_count <= written_count + COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (program_open) begin
      program_staging <= command_staging;
      words_left <= words_in_page[COL_WORD_BITS] ? '0 : words_in_page[COL_WORD_BITS-1:0];
      if (program_fresh) begin
        head_closed <= 1'b0;
        head_commit <= 1'b0;
        head_fail <= 1'b0;
        head_staging <= command_staging;
      end else begin
        if (!head_closed) begin
          head_closed <= 1'b1;
          head_end <= write_position[9:0];
        end
        tail_closed <= 1'b0;
        tail_commit <= 1'b0;
        tail_fail <= 1'b0;
        tail_staging <= command_staging;
      end
    end else if (!abort && !restart_miss) begin
      if (datain_accept) begin
        words_left <= words_left - COL_WORD_BITS'(1);
      end

      // Close the receiving segment at a commit or a cut
      // A commit that the NAND side has failed already is never copied
      if (segment_closing) begin
        tail_closed <= 1'b1;
        tail_commit <= segment_close;
        tail_fail <= tail_fail || command_fail;
        tail_end <= write_position[9:0];
        tail_staging <= program_staging;
      end else if (segment_ending && head_valid && !head_closed && !tail_valid) begin
        head_closed <= 1'b1;
        head_commit <= segment_close;
        head_end <= write_position[9:0];
        head_staging <= program_staging;
        head_fail <= head_fail || command_fail;
      end

      // Overrun or a drop marks the receiving segment
      if (datain_overrun || segment_drop) begin
        if (tail_valid) begin
          tail_fail <= 1'b1;
        end else begin
          head_fail <= 1'b1;
        end
      end

      // A drained head hands over to the tail, and an overrun inside a
      // program carries across its 85h segments
      if (segment_pop) begin
        head_closed <= tail_closed || segment_closing;
        head_commit <= tail_commit || (segment_closing && segment_close);
        head_end <= segment_closing ? write_position[9:0] : tail_end;
        head_staging <= segment_closing ? program_staging : tail_staging;
        head_fail <= tail_fail || datain_overrun || segment_drop || (segment_closing && command_fail)
                     || (head_fail && !head_commit);
      end
    end
  end

  assign segment_free = !tail_valid;
  assign receiving = mode == MODE_PROGRAM && receiving_open;

  // Segment list of the open program, as a shift register. A segment is
  // pushed at the top when it closes, so the last list_count entries hold
  // the list in order. The host engine reads entry 0 and shifts the list
  // round once to take it, which needs no read mux.
  logic [3:0]                                  list_count;
  logic [MAX_SEGMENTS-1:0][COL_WORD_BITS-1:0]  list_start;
  logic [MAX_SEGMENTS-1:0][COL_WORD_BITS-1:0]  list_words;
  logic [PAGE_ROW_BITS-1:0]                    list_row;
  logic [COL_WORD_BITS-1:0]                    open_start;
  logic [COL_WORD_BITS-1:0]                    segment_words;
  logic                                        close_entry;
  logic                                        list_push;

  assign close_entry = (program_open || segment_close) && mode == MODE_PROGRAM && receiving_open;
  assign list_push = close_entry && !(program_open && command_first) && list_count != 4'(MAX_SEGMENTS);

  always_ff @(posedge clk) begin
    if (program_open) begin
      segment_words <= '0;
    end else if (datain_accept && !abort && !restart_miss) begin
      segment_words <= segment_words + COL_WORD_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_count <= '0;
    end else if (program_open && command_first) begin
      list_count <= '0;
    end else if (list_push) begin
      list_count <= list_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (program_open) begin
      open_start <= command_col_word;
    end
    if (program_open && command_first) begin
      list_row <= command_row;
    end
    if (list_push || copy_shift) begin
      for (int entry = 0; entry < MAX_SEGMENTS - 1; entry++) begin
        list_start[entry] <= list_start[entry + 1];
        list_words[entry] <= list_words[entry + 1];
      end
      list_start[MAX_SEGMENTS - 1] <= list_push ? open_start : list_start[0];
      list_words[MAX_SEGMENTS - 1] <= list_push ? segment_words : list_words[0];
    end
  end

  assign copy_segments = list_count;
  assign copy_start = list_start[0];
  assign copy_words = list_words[0];
  assign copy_row = list_row;

  // The drain position counts the words already given to a write burst. It
  // runs ahead of the read position while a burst waits in the queue.
  always_ff @(posedge clk) begin
    if (program_open && (mode != MODE_PROGRAM || program_discard)) begin
      drain_position <= '0;
    end else if (program_open && !head_valid) begin
      drain_position <= read_position[9:0];
    end else if (drain_commit) begin
      drain_position <= drain_position + {4'd0, drain_commit_words};
    end
  end

  // Registered flags. Ring distances never exceed 512 words, so they are
  // taken modulo 2048.
  logic [10:0] room_distance;
  logic [10:0] held_distance;
  logic [15:0] page_distance;
  logic [9:0]  drain_limit;
  logic [9:0]  drain_words;
  logic [9:0]  drain_unclaimed;
  logic        reached_page_end;
  logic        ring_full;

  assign room_distance = free_position[10:0] + 11'd512 - request_position[10:0];
  assign held_distance = write_position[10:0] - free_position[10:0];
  assign page_distance = write_position - page_end;
  assign reached_page_end = !page_distance[15];
  assign ring_full = !held_distance[10] && held_distance > 11'd510;
  assign drain_limit = head_closed ? head_end : write_position[9:0];
  assign drain_words = drain_limit - read_position[9:0];
  assign drain_unclaimed = drain_limit - drain_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_room <= '0;
      fetch_top_off <= 1'b0;
      fill_ready_request <= 1'b0;
      drain_available <= '0;
      drain_closed <= 1'b0;
      segment_done <= 1'b0;
      overrun <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (mode != MODE_READ || room_distance[10]) begin
        fetch_room <= '0;
      end else if (room_distance[10:5] != '0) begin
        fetch_room <= 5'd16;
      end else begin
        fetch_room <= {1'b0, room_distance[4:1]};
      end
      fetch_top_off <= ready_pending && mode == MODE_READ;
      fill_ready_request <= !command_restart && !fill_ready_ack && ready_pending && mode == MODE_READ
                            && (reached_page_end || ring_full);
      drain_available <= head_valid ? drain_unclaimed : '0;
      drain_closed <= head_valid && head_closed;
      segment_done <= !segment_pop && !command_restart && mode == MODE_PROGRAM && head_valid && head_closed
                      && drain_words == '0;
      overrun <= datain_overrun;

      // Busy only while the window can move by itself: a fill with room
      // for a full burst, a fill-ready or read error still to report, or a
      // segment that is closed or holds a full drain burst
      busy <= (mode == MODE_PROGRAM && head_valid && (head_closed || drain_words >= 10'd32)) || ready_pending
              || fill_error || (mode == MODE_READ && room_distance[10:5] != '0 && !room_distance[10]);
    end
  end

  assign fill_ready_tag = ready_tag;
  assign segment_commit = head_commit;
  assign segment_staging = head_staging;
  assign segment_fail = head_fail;

endmodule
