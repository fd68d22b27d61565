// Page cache: the plane windows and the paths around them.
// Requests from the NAND side are taken one at a time. A request that must
// wait for its window is parked, one per plane, and the dispatcher goes on
// with the requests of other planes. A read or column change restarts its
// window at the requested column, keeping the ring when the column is still
// held and refetching otherwise. The data-out engine
// reads the stream plane through port 1 into the data-out FIFO, data-in words
// are written through port 0, and the host engine drains programs through
// port 1 of the other windows.
module nfe_page_cache
  import nfe_pkg::*;
#(
  parameter int NUM_PLANES = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  crossing_reset,
  input  logic                                  config_drop,

  // NAND-side FIFOs
  input  request_t                              req_data,
  input  logic                                  req_valid,
  output logic                                  req_pop,
  input  datain_t                               din_data,
  input  logic                                  din_valid,
  input  logic [5:0]                            din_used,
  output logic                                  din_pop,
  output dataout_t                              dout_data,
  output logic                                  dout_push,
  input  logic [4:0]                            dout_used,
  input  logic [CONSUMED_BITS-1:0]              consumed_count,

  // Plane commands to the host engine
  output logic                                  command_valid,
  output logic [1:0]                            command_kind,
  output logic [3:0]                            command_plane,
  output logic [PAGE_ROW_BITS-1:0]              command_row,
  output logic [COL_WORD_BITS-1:0]              command_col_word,
  output logic [COL_WORD_BITS-1:0]              command_page_words,
  output logic [2:0]                            command_retry,
  output logic                                  command_base_known,
  output logic                                  command_staging,
  output logic                                  base_advance,
  output logic [NUM_PLANES-1:0]                 copy_hold_set,
  output logic [NUM_PLANES-1:0]                 copy_hold_clear,

  // Fill side
  output logic                                  stream_valid,
  output logic [3:0]                            stream_plane,
  output logic                                  request_waiting,
  output logic [NUM_PLANES-1:0][4:0]            fetch_room,
  output logic [NUM_PLANES-1:0]                 fetch_top_off,
  input  logic                                  fetch_commit,
  input  logic [3:0]                            fetch_commit_plane,
  input  logic [4:0]                            fetch_commit_beats,
  input  logic                                  drain_commit,
  input  logic [3:0]                            drain_commit_plane,
  input  logic [5:0]                            drain_commit_words,
  input  logic                                  fill_a_valid,
  input  logic [3:0]                            fill_a_plane,
  input  logic [31:0]                           fill_a_data,
  input  logic                                  fill_a_error,
  input  logic                                  fill_b_valid,
  input  logic [3:0]                            fill_b_plane,
  input  logic [31:0]                           fill_b_data,
  input  logic                                  fill_b_error,
  output logic [NUM_PLANES-1:0]                 fill_ready_request,
  output logic [NUM_PLANES-1:0][TAG_BITS-1:0]   fill_ready_tag,
  input  logic [NUM_PLANES-1:0]                 fill_ready_ack,
  output logic [NUM_PLANES-1:0]                 fill_error,
  input  logic [NUM_PLANES-1:0]                 fill_error_ack,

  // Drain side
  output logic [NUM_PLANES-1:0][9:0]            drain_available,
  output logic [NUM_PLANES-1:0]                 drain_closed,
  output logic [NUM_PLANES-1:0]                 segment_done,
  output logic [NUM_PLANES-1:0]                 segment_commit,
  output logic [NUM_PLANES-1:0]                 segment_staging,
  output logic [NUM_PLANES-1:0]                 segment_fail,
  input  logic [NUM_PLANES-1:0]                 segment_pop,

  // Segment lists for the copy
  input  logic [NUM_PLANES-1:0]                 copy_shift,
  output logic [NUM_PLANES-1:0][3:0]            copy_segments,
  output logic [NUM_PLANES-1:0][COL_WORD_BITS-1:0] copy_start,
  output logic [NUM_PLANES-1:0][COL_WORD_BITS-1:0] copy_words,
  output logic [NUM_PLANES-1:0][PAGE_ROW_BITS-1:0] copy_row,
  input  logic                                  drain_read_valid,
  input  logic [3:0]                            drain_read_plane,
  input  logic [3:0]                            drain_read_tag,
  input  logic                                  write_held,
  output logic                                  drain_data_valid,
  output logic [3:0]                            drain_data_tag,
  output logic [31:0]                           drain_data,

  output logic                                  ring_overrun,
  output logic                                  busy
);

  localparam logic [1:0] MODE_READ = 2'd1;
  localparam logic [1:0] MODE_PROGRAM = 2'd2;

  localparam logic [1:0] COMMAND_FILL = 2'd0;
  localparam logic [1:0] COMMAND_HEAD = 2'd1;
  localparam logic [1:0] COMMAND_TAIL = 2'd2;
  localparam logic [1:0] COMMAND_ABORT = 2'd3;

  // Window array
  logic [NUM_PLANES-1:0]                     window_restart_miss;
  logic [NUM_PLANES-1:0]                     window_restart_hit;
  logic [NUM_PLANES-1:0]                     window_program_open;
  logic [NUM_PLANES-1:0]                     window_segment_close;
  logic [NUM_PLANES-1:0]                     window_segment_cut;
  logic [NUM_PLANES-1:0]                     window_park;
  logic [NUM_PLANES-1:0]                     window_drop;
  logic [NUM_PLANES-1:0]                     window_abort;
  logic [NUM_PLANES-1:0]                     window_free_load;
  logic [15:0]                               window_free_value;
  logic [NUM_PLANES-1:0]                     window_read;
  logic [NUM_PLANES-1:0]                     window_datain;
  logic [NUM_PLANES-1:0][31:0]               window_read_data;
  logic [NUM_PLANES-1:0][1:0]                window_mode;
  logic [NUM_PLANES-1:0][PAGE_ROW_BITS-1:0]  window_frame_row;
  logic [NUM_PLANES-1:0][2:0]                window_retry;
  logic [NUM_PLANES-1:0][15:0]               window_row_start;
  logic [NUM_PLANES-1:0][15:0]               window_page_end;
  logic [NUM_PLANES-1:0][15:0]               window_request_position;
  logic [NUM_PLANES-1:0][15:0]               window_free_position;
  logic [NUM_PLANES-1:0][15:0]               window_write_position;
  logic [NUM_PLANES-1:0][15:0]               window_read_position;
  logic [NUM_PLANES-1:0][COUNT_BITS-1:0]     window_written_count;
  logic [NUM_PLANES-1:0]                     window_segment_free;
  logic [NUM_PLANES-1:0]                     window_head_valid;
  logic [NUM_PLANES-1:0]                     window_program_cut;
  logic [NUM_PLANES-1:0]                     window_receiving;
  logic [NUM_PLANES-1:0]                     window_dropping;
  logic [NUM_PLANES-1:0]                     window_overrun;
  logic [NUM_PLANES-1:0]                     window_fill_ready;
  logic [NUM_PLANES-1:0]                     window_busy;

  logic [PAGE_ROW_BITS-1:0] apply_row;
  logic [COL_WORD_BITS-1:0] apply_col_word;
  logic [COL_WORD_BITS-1:0] apply_page_words;
  logic [15:0]              apply_position;
  logic                     apply_rebase;
  logic                     apply_wants_ready;
  logic [TAG_BITS-1:0]      apply_tag;
  logic [2:0]               apply_retry;
  logic                     apply_first;
  logic                     apply_staging;
  logic                     apply_fail;

  for (genvar plane = 0; plane < NUM_PLANES; plane++) begin : g_window
    nfe_window u_window (
      .clk(clk),
      .rst_n(rst_n),
      .restart_miss(window_restart_miss[plane]),
      .restart_hit(window_restart_hit[plane]),
      .program_open(window_program_open[plane]),
      .segment_close(window_segment_close[plane]),
      .segment_cut(window_segment_cut[plane]),
      .park(window_park[plane]),
      .segment_drop(window_drop[plane]),
      .abort(window_abort[plane]),
      .command_row(apply_row),
      .command_col_word(apply_col_word),
      .command_page_words(apply_page_words),
      .command_position(apply_position),
      .command_rebase(apply_rebase),
      .command_wants_ready(apply_wants_ready),
      .command_tag(apply_tag),
      .command_retry(apply_retry),
      .command_first(apply_first),
      .command_staging(apply_staging),
      .command_fail(apply_fail),
      .free_load(window_free_load[plane]),
      .free_value(window_free_value),
      .fill_a_write(fill_a_valid && fill_a_plane == 4'(plane)),
      .fill_a_data(fill_a_data),
      .fill_a_error(fill_a_error),
      .fill_b_write(fill_b_valid && fill_b_plane == 4'(plane)),
      .fill_b_data(fill_b_data),
      .fill_b_error(fill_b_error),
      .datain_write(window_datain[plane]),
      .datain_data(din_data.data),
      .read_request(window_read[plane]),
      .read_data(window_read_data[plane]),
      .fetch_commit(fetch_commit && fetch_commit_plane == 4'(plane)),
      .fetch_commit_beats(fetch_commit_beats),
      .drain_commit(drain_commit && drain_commit_plane == 4'(plane)),
      .drain_commit_words(drain_commit_words),
      .fill_ready_ack(fill_ready_ack[plane]),
      .fill_error_ack(fill_error_ack[plane]),
      .segment_pop(segment_pop[plane]),
      .copy_shift(copy_shift[plane]),
      .copy_segments(copy_segments[plane]),
      .copy_start(copy_start[plane]),
      .copy_words(copy_words[plane]),
      .copy_row(copy_row[plane]),
      .mode(window_mode[plane]),
      .frame_row(window_frame_row[plane]),
      .retry(window_retry[plane]),
      .row_start(window_row_start[plane]),
      .page_end(window_page_end[plane]),
      .request_position(window_request_position[plane]),
      .free_position(window_free_position[plane]),
      .write_position(window_write_position[plane]),
      .read_position(window_read_position[plane]),
      .fetch_room(fetch_room[plane]),
      .fetch_top_off(fetch_top_off[plane]),
      .fill_ready_request(window_fill_ready[plane]),
      .fill_ready_tag(fill_ready_tag[plane]),
      .fill_error(fill_error[plane]),
      .written_count(window_written_count[plane]),
      .segment_free(window_segment_free[plane]),
      .head_valid(window_head_valid[plane]),
      .program_cut(window_program_cut[plane]),
      .receiving(window_receiving[plane]),
      .dropping(window_dropping[plane]),
      .drain_available(drain_available[plane]),
      .drain_closed(drain_closed[plane]),
      .segment_done(segment_done[plane]),
      .segment_commit(segment_commit[plane]),
      .segment_staging(segment_staging[plane]),
      .segment_fail(segment_fail[plane]),
      .overrun(window_overrun[plane]),
      .busy(window_busy[plane])
    );
  end

  // Stream plane
  logic [NUM_PLANES-1:0]    stream_onehot;
  logic [TAG_BITS-1:0]      stream_epoch;
  logic [CONSUMED_BITS-1:0] stream_last_count;
  logic [15:0]              stream_free;

  // Dispatcher
  typedef enum logic [2:0] {
    DISPATCH_IDLE,
    DISPATCH_SELECT,
    DISPATCH_DECIDE,
    DISPATCH_APPLY
  } dispatch_state_t;

  dispatch_state_t          dispatch_state;
  request_t                 request;
  logic [1:0]               selected_mode;
  logic [2:0]               selected_retry;
  logic [15:0]              selected_request_position;
  logic [15:0]              selected_free;
  logic                     selected_stale;
  logic [COUNT_BITS-1:0]    selected_written_count;
  logic                     selected_segment_free;
  logic                     selected_head_valid;
  logic                     selected_program_cut;
  logic                     selected_receiving;
  logic                     selected_dropping;
  logic [15:0]              position_same_row;
  logic [15:0]              position_next_row;
  logic                     row_same;
  logic                     row_next;
  logic                     base_row_same;
  logic [NUM_PLANES-1:0]    base_current;
  logic [NUM_PLANES-1:0][PAGE_ROW_BITS-1:0] base_row;
  logic [15:0]              decided_position;
  logic                     decided_hit;
  logic [15:0]              old_stream_free;

  logic                     request_known;
  logic [PAGE_ROW_BITS-1:0] request_row_before;
  logic [15:0]              candidate_position;
  logic [15:0]              candidate_distance;
  logic [15:0]              candidate_lead;
  logic [15:0]              stream_consumed_position;
  logic                     request_restarts_stream;
  logic [NUM_PLANES-1:0]    window_stale;
  logic [NUM_PLANES-1:0]    window_empty;
  logic                     candidate_hit;
  logic                     candidate_wait;
  logic [CONSUMED_BITS-1:0] consumed_at_switch;
  logic [CONSUMED_BITS-1:0] consumed_step;
  logic                     request_is_read;
  logic                     request_to_stream;
  logic                     needs_command;
  logic [1:0]               needed_kind;
  logic                     apply_fire;
  logic                     program_discard;

  // Parked requests, at most one per plane
  logic [NUM_PLANES-1:0]    parked_valid;
  request_kind_t [NUM_PLANES-1:0] parked_kind;
  logic [NUM_PLANES-1:0]    parked_stream;
  logic [NUM_PLANES-1:0]    parked_first;
  logic [NUM_PLANES-1:0]    parked_staging;
  logic [NUM_PLANES-1:0]    parked_hold;
  logic [NUM_PLANES-1:0]    parked_fail;
  logic [NUM_PLANES-1:0][COUNT_BITS-1:0] parked_count;
  logic [NUM_PLANES-1:0]    parked_progress;
  logic [NUM_PLANES-1:0]    parked_for_slot;
  logic [NUM_PLANES-1:0]    parked_to_stream;
  logic [NUM_PLANES-1:0]    parked_takes_words;
  logic [NUM_PLANES-1:0]    blocks_continuation;
  logic [NUM_PLANES-1:0]    blocks_new_program;
  logic [NUM_PLANES-1:0]    blocks_other;
  logic [NUM_PLANES-1:0]    dispatch_start;
  logic [NUM_PLANES-1:0]    retry_onehot;
  logic                     retry_valid;
  logic                     head_blocked;
  logic                     take_head;
  logic                     take_retry;
  logic                     request_from_park;
  logic                     selected_parked;
  logic                     selected_parked_stream;
  logic                     replaces_parked;
  logic                     stream_drop;
  request_t                 retry_request;

  // Parked segments dropped to free the data-in FIFO
  localparam int CROWD_WORDS = 16;

  logic [NUM_PLANES-1:0]    parked_segment;
  logic                     din_blocked;
  logic                     request_blocked;
  logic                     block_seen;
  logic                     block_request;
  logic [NUM_PLANES-1:0]    block_onehot;
  logic                     program_passed;
  logic                     din_crowded;
  logic                     din_full;
  logic                     drop_ready;
  logic                     drop_fire;
  logic                     request_dropped;

  assign request_known = request.plane < 4'(NUM_PLANES);
  assign request_row_before = request.page_row - PAGE_ROW_BITS'(1);
  assign request_is_read = request.kind == REQ_READ || request.kind == REQ_COLUMN;
  assign request_to_stream = request.kind == REQ_COLUMN || (request.kind == REQ_READ && request.stream);
  assign candidate_position = row_same ? position_same_row : position_next_row;

  // A restart hits only from the consumed position up to the fill position.
  // For the stream plane we take the consumed position from the count in
  // the request. The synchronised count can still rise to it before the
  // restart applies, and a burst sized against that later free position
  // may be waiting for ARREADY. A window of another page length, of an
  // erased block or of old register values always misses, and so does a
  // window that holds no word.
  assign candidate_distance = selected_request_position - candidate_position;
  assign candidate_lead = candidate_position - selected_free;
  assign candidate_hit = selected_mode == MODE_READ && !selected_stale && (row_same || row_next)
                         && (request.kind == REQ_COLUMN || request.retry == selected_retry)
                         && !candidate_distance[15] && !candidate_lead[15];
  assign program_discard = request.first && selected_program_cut;
  assign consumed_at_switch = request.count[CONSUMED_BITS-1:0] - stream_last_count;
  assign stream_consumed_position = stream_free
                                    + (consumed_at_switch[CONSUMED_BITS-1] ? 16'd0 : {4'd0, consumed_at_switch});
  assign request_restarts_stream = request_to_stream && stream_valid && request.plane == stream_plane;
  assign consumed_step = consumed_count - stream_last_count;

  // Later segments and the commit of a dropped program pass at once
  assign request_dropped = selected_dropping && request.kind == REQ_PROGRAM && !request.first;

  always_comb begin
    candidate_wait = 1'b0;
    case (request.kind)
      REQ_READ, REQ_COLUMN: candidate_wait = selected_mode == MODE_PROGRAM && selected_head_valid;
      REQ_PROGRAM: candidate_wait = !request_dropped
                                    && ((selected_mode == MODE_PROGRAM && !selected_segment_free && !program_discard)
                                        || selected_written_count < request.count);
      REQ_COMMIT: candidate_wait = !selected_dropping && selected_written_count != request.count
                                   && selected_mode == MODE_PROGRAM;
      default: candidate_wait = 1'b0;
    endcase
  end

  always_comb begin
    needs_command = 1'b0;
    needed_kind = COMMAND_ABORT;
    case (request.kind)
      REQ_READ, REQ_COLUMN: begin
        needs_command = !decided_hit;
        needed_kind = COMMAND_FILL;
      end
      REQ_PROGRAM: begin
        needs_command = !request_dropped;
        needed_kind = (selected_mode == MODE_PROGRAM && selected_head_valid && !program_discard) ? COMMAND_TAIL : COMMAND_HEAD;
      end
      REQ_ABORT: begin
        needs_command = 1'b1;
        needed_kind = COMMAND_ABORT;
      end
      default: begin
        needs_command = 1'b0;
      end
    endcase
  end

  // Parking. A request that has to wait at decide goes to its plane's slot,
  // and the dispatcher takes the next one. A later request of that plane
  // enters only where it replaces the parked one (an abort, read or column
  // change over anything but a commit, a new program over a read or column
  // change) or where their order does not matter (a release over anything
  // but a commit). Any other stays at the head of the request FIFO until the
  // parked one has been applied.
  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      parked_to_stream[plane] = parked_kind[plane] == REQ_COLUMN || (parked_kind[plane] == REQ_READ && parked_stream[plane]);
      parked_takes_words[plane] = parked_valid[plane] && (parked_kind[plane] == REQ_PROGRAM || parked_kind[plane] == REQ_COMMIT);
      blocks_continuation[plane] = parked_valid[plane];
      blocks_new_program[plane] = parked_valid[plane] && parked_kind[plane] != REQ_READ && parked_kind[plane] != REQ_COLUMN;
      blocks_other[plane] = parked_valid[plane] && parked_kind[plane] == REQ_COMMIT;
    end
  end

  always_comb begin
    head_blocked = 1'b0;
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      if (req_data.plane == 4'(plane)) begin
        case (req_data.kind)
          REQ_COMMIT: head_blocked = blocks_continuation[plane];
          REQ_PROGRAM: head_blocked = req_data.first ? blocks_new_program[plane] : blocks_continuation[plane];
          default: head_blocked = blocks_other[plane];
        endcase
      end
    end
  end

  // A parked request is tried again once its window has moved (a segment
  // pop or a data-in word) since the request last sampled it. The pick is
  // registered, and new requests go first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_progress <= '0;
    end else begin
      for (int plane = 0; plane < NUM_PLANES; plane++) begin
        if (segment_pop[plane] || window_datain[plane]) begin
          parked_progress[plane] <= 1'b1;
        end else if (dispatch_start[plane]) begin
          parked_progress[plane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
      retry_onehot <= '0;
    end else begin
      retry_valid <= |(parked_valid & parked_progress);
      retry_onehot <= (parked_valid & parked_progress) & (~(parked_valid & parked_progress) + NUM_PLANES'(1));
    end
  end

  // Every wait at decide finds its window in program mode, whose read-mode
  // registers are then unused. The window keeps the parked request's row,
  // column, page length, tag and retry offset there, and the slot here only
  // the rest.
  always_comb begin
    retry_request = '0;
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      retry_request.kind = request_kind_t'(retry_request.kind | (parked_kind[plane] & {3{retry_onehot[plane]}}));
      retry_request.plane = retry_request.plane | (4'(plane) & {4{retry_onehot[plane]}});
      retry_request.die = retry_request.die | (4'(plane / 2) & {4{retry_onehot[plane]}});
      retry_request.page_row = retry_request.page_row | (window_frame_row[plane] & {PAGE_ROW_BITS{retry_onehot[plane]}});
      retry_request.col_word = retry_request.col_word
                               | (window_free_position[plane][COL_WORD_BITS-1:0] & {COL_WORD_BITS{retry_onehot[plane]}});
      retry_request.page_words = retry_request.page_words
                                 | (window_page_end[plane][COL_WORD_BITS-1:0] & {COL_WORD_BITS{retry_onehot[plane]}});
      retry_request.tag = retry_request.tag | (fill_ready_tag[plane] & {TAG_BITS{retry_onehot[plane]}});
      retry_request.retry = retry_request.retry | (window_retry[plane] & {3{retry_onehot[plane]}});
      retry_request.stream = retry_request.stream | (parked_stream[plane] & retry_onehot[plane]);
      retry_request.first = retry_request.first | (parked_first[plane] & retry_onehot[plane]);
      retry_request.staging = retry_request.staging | (parked_staging[plane] & retry_onehot[plane]);
      retry_request.hold = retry_request.hold | (parked_hold[plane] & retry_onehot[plane]);
      retry_request.fail = retry_request.fail | (parked_fail[plane] & retry_onehot[plane]);
      retry_request.count = retry_request.count | (parked_count[plane] & {COUNT_BITS{retry_onehot[plane]}});
    end
  end

  // A parked segment whose words stand at the head of the data-in FIFO, or
  // whose program's next request stands at the head of the request FIFO,
  // holds up every later program. Once a later request is known to wait
  // (the blocked request itself, or a new program of another plane taken
  // since), the data-in FIFO holds CROWD_WORDS words and the slave holds the
  // write channels, the segment's program is failed and dropped, which
  // frees both heads before the FIFO overruns. Without a hold the segment
  // only waits for its head to drain, so it is never dropped for that. A segment whose own words fill the FIFO is dropped too, since
  // its program fails by the overrun anyway. The dispatcher gives the drop
  // an idle cycle of its own.
  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      parked_segment[plane] = parked_valid[plane] && parked_kind[plane] == REQ_PROGRAM && !parked_first[plane]
                              && parked_for_slot[plane];
    end
  end

  assign request_blocked = req_valid && head_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n || crossing_reset) begin
      block_seen <= 1'b0;
      block_request <= 1'b0;
      program_passed <= 1'b0;
      din_crowded <= 1'b0;
      din_full <= 1'b0;
    end else begin
      block_seen <= din_blocked || request_blocked;
      block_request <= request_blocked;
      din_crowded <= din_used >= 6'(CROWD_WORDS);
      din_full <= din_used[5];
      if (parked_segment == '0) begin
        program_passed <= 1'b0;
      end else if (apply_fire && request.kind == REQ_PROGRAM && request.first) begin
        program_passed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      block_onehot[plane] <= din_blocked ? din_data.plane == 4'(plane) : req_data.plane == 4'(plane);
    end
  end

  assign drop_ready = block_seen && ((din_crowded && (block_request || program_passed) && write_held) || din_full)
                      && (block_onehot & parked_segment) != '0;
  assign drop_fire = dispatch_state == DISPATCH_IDLE && drop_ready && !crossing_reset;

  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      window_drop[plane] = drop_fire && block_onehot[plane];
    end
  end

  assign take_head = req_valid && !head_blocked && !drop_ready;
  assign take_retry = !take_head && !drop_ready && retry_valid && (retry_onehot & parked_valid) != '0;

  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      dispatch_start[plane] = dispatch_state == DISPATCH_IDLE
                              && ((take_head && req_data.plane == 4'(plane)) || (take_retry && retry_onehot[plane]));
    end
  end

  // A request that moves the stream takes it from every parked request of
  // another plane, and a parked column change is dropped, as the NAND side
  // does with a slot not yet sent. A request that replaces a parked one
  // that would have moved the stream, and does not move it itself, stops it.
  assign replaces_parked = selected_parked && !request_from_park && request.kind != REQ_RELEASE;
  assign stream_drop = dispatch_state == DISPATCH_DECIDE && !crossing_reset && replaces_parked
                       && selected_parked_stream && !request_to_stream;

  always_ff @(posedge clk) begin
    if (!rst_n || crossing_reset) begin
      parked_valid <= '0;
    end else if (drop_fire) begin
      parked_valid <= parked_valid & ~block_onehot;
    end else if (dispatch_state == DISPATCH_DECIDE) begin
      for (int plane = 0; plane < NUM_PLANES; plane++) begin
        if (request.plane == 4'(plane)) begin
          if (candidate_wait) begin
            parked_valid[plane] <= 1'b1;
          end else if (request_from_park || replaces_parked) begin
            parked_valid[plane] <= 1'b0;
          end
        end else if (request_to_stream && parked_kind[plane] == REQ_COLUMN) begin
          parked_valid[plane] <= 1'b0;
        end
      end
    end
  end

  // Only a segment that waits for a free slot in its window can wait long.
  // One that waits for the words of the segment before it is behind them.
  always_ff @(posedge clk) begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      if (dispatch_state == DISPATCH_DECIDE && candidate_wait && request.plane == 4'(plane)) begin
        parked_for_slot[plane] <= selected_mode == MODE_PROGRAM && !selected_segment_free && !program_discard;
      end
    end
  end

  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      window_park[plane] = dispatch_state == DISPATCH_DECIDE && !crossing_reset && candidate_wait && !request_from_park
                           && request.plane == 4'(plane);
    end
  end

  always_ff @(posedge clk) begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      if (window_park[plane]) begin
        parked_kind[plane] <= request.kind;
        parked_stream[plane] <= request.stream;
        parked_first[plane] <= request.first;
        parked_staging[plane] <= request.staging;
        parked_hold[plane] <= request.hold;
        parked_fail[plane] <= request.fail;
        parked_count[plane] <= request.count;
      end else if (dispatch_state == DISPATCH_DECIDE && request_to_stream && request.plane != 4'(plane)) begin
        parked_stream[plane] <= 1'b0;
      end
    end
  end

  // Any request from the FIFO may restart the stream, so the host engine
  // holds other planes' fills while one waits at the head or is dispatched.
  // A blocked head and retries of parked requests can wait long and do not
  // count.
  assign request_waiting = (req_valid && !head_blocked) || (dispatch_state != DISPATCH_IDLE && !request_from_park);

  assign apply_fire = dispatch_state == DISPATCH_APPLY && !crossing_reset;
  assign req_pop = dispatch_state == DISPATCH_IDLE && take_head && !crossing_reset;

  always_ff @(posedge clk) begin
    if (!rst_n || crossing_reset) begin
      dispatch_state <= DISPATCH_IDLE;
    end else begin
      case (dispatch_state)
        DISPATCH_IDLE: begin
          if (take_head || take_retry) begin
            dispatch_state <= DISPATCH_SELECT;
          end
        end

        DISPATCH_SELECT: begin
          if (request_known) begin
            dispatch_state <= DISPATCH_DECIDE;
          end else begin
            dispatch_state <= DISPATCH_IDLE;
          end
        end

        DISPATCH_DECIDE: begin
          if (candidate_wait) begin
            dispatch_state <= DISPATCH_IDLE;
          end else begin
            dispatch_state <= DISPATCH_APPLY;
          end
        end

        DISPATCH_APPLY: begin
          if (apply_fire) begin
            dispatch_state <= DISPATCH_IDLE;
          end
        end

        default: begin
          dispatch_state <= DISPATCH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (dispatch_state)
      DISPATCH_IDLE: begin
        request <= take_retry ? retry_request : req_data;
        request_from_park <= take_retry;
      end

      DISPATCH_SELECT: begin
        selected_parked <= parked_valid[request.plane];
        selected_parked_stream <= parked_to_stream[request.plane];
        selected_mode <= window_mode[request.plane];
        selected_retry <= window_retry[request.plane];
        selected_request_position <= window_request_position[request.plane];
        selected_free <= request_restarts_stream ? stream_consumed_position : window_free_position[request.plane];
        selected_stale <= window_stale[request.plane] || window_empty[request.plane] || request.refetch
                          || window_page_end[request.plane] - window_row_start[request.plane] != {2'd0, request.page_words};
        selected_written_count <= window_written_count[request.plane];
        selected_segment_free <= window_segment_free[request.plane];
        selected_head_valid <= window_head_valid[request.plane];
        selected_program_cut <= window_program_cut[request.plane];
        selected_receiving <= window_receiving[request.plane];
        selected_dropping <= window_dropping[request.plane];
        position_same_row <= window_row_start[request.plane] + {2'd0, request.col_word};
        position_next_row <= window_page_end[request.plane] + {2'd0, request.col_word};
        row_same <= request.page_row == window_frame_row[request.plane];
        row_next <= request_row_before == window_frame_row[request.plane];
        base_row_same <= request.page_row == base_row[request.plane];
      end

      DISPATCH_DECIDE: begin
        decided_hit <= candidate_hit;
        decided_position <= candidate_hit ? candidate_position : {2'd0, request.col_word};
        old_stream_free <= stream_consumed_position;
      end

      default: begin
      end
    endcase
  end

  // Window and host commands
  assign apply_row = request.page_row;
  assign apply_col_word = request.col_word;
  assign apply_page_words = request.page_words;
  assign apply_position = decided_position;
  assign apply_rebase = row_next && !row_same;
  assign apply_wants_ready = request.kind == REQ_READ;
  assign apply_tag = request.tag;
  assign apply_retry = (request.kind == REQ_COLUMN && selected_mode == MODE_READ) ? selected_retry : request.retry;

  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      window_restart_miss[plane] = apply_fire && request.plane == 4'(plane) && request_is_read && !decided_hit;
      window_restart_hit[plane] = apply_fire && request.plane == 4'(plane) && request_is_read && decided_hit;
      window_program_open[plane] = apply_fire && request.plane == 4'(plane) && request.kind == REQ_PROGRAM && !request_dropped;
      window_segment_close[plane] = apply_fire && request.plane == 4'(plane) && request.kind == REQ_COMMIT;
      window_abort[plane] = crossing_reset || (apply_fire && request.plane == 4'(plane) && request.kind == REQ_ABORT);
    end
  end

  // A read that finds its window still receiving a program closes the open
  // segment without a commit. Such a program has ended with no commit (cut by
  // an 80h on another plane, or failed at a ninth segment), and its segment
  // would otherwise never drain and the read would stay parked for good. The
  // read then waits for the drain as for any other segment.
  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      window_segment_cut[plane] = dispatch_state == DISPATCH_DECIDE && !crossing_reset && request_is_read
                                  && request.plane == 4'(plane) && selected_mode == MODE_PROGRAM && selected_receiving;
    end
  end

  assign command_valid = apply_fire && needs_command;
  assign command_kind = needed_kind;
  assign command_plane = request.plane;
  assign command_row = request.page_row;
  assign command_col_word = request.col_word;
  assign command_page_words = request.page_words;
  assign command_retry = apply_retry;
  assign command_staging = request.staging;

  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      copy_hold_set[plane] = apply_fire && request.plane == 4'(plane) && request.kind == REQ_COMMIT && request.hold;
      copy_hold_clear[plane] = apply_fire && request.plane == 4'(plane) && request.kind == REQ_RELEASE;
    end
  end
  assign apply_first = request.first;
  assign apply_staging = request.staging;
  assign apply_fail = request.fail;
  assign command_base_known = (request.kind == REQ_COLUMN && base_row_same && base_current[request.plane])
                              || (request.kind == REQ_PROGRAM && !request.first);

  // A hit that moves the window to the next row moves the kept base along,
  // as the fill did when it ran on past the page end
  assign base_advance = apply_fire && request_is_read && decided_hit && apply_rebase;

  // The host engine keeps the page base of each plane's last fill, which
  // is the base of base_row. It follows the window's row, is kept across
  // FFh and programs, and is lost only when a crossing reset stops a
  // multiply under way or a core register is written. The row is kept
  // apart from the window's, because a parked request overwrites that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_current <= '0;
    end else begin
      for (int plane = 0; plane < NUM_PLANES; plane++) begin
        if (config_drop || crossing_reset) begin
          base_current[plane] <= 1'b0;
        end else if (window_restart_miss[plane]) begin
          base_current[plane] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      if (window_restart_miss[plane] || window_restart_hit[plane]) begin
        base_row[plane] <= request.page_row;
      end
    end
  end

  // Words fetched before a write of an address or injector register are
  // never hit again. A drop that meets a miss in one cycle wins, since the
  // miss may have fetched with the old values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_stale <= '0;
    end else begin
      for (int plane = 0; plane < NUM_PLANES; plane++) begin
        if (config_drop) begin
          window_stale[plane] <= 1'b1;
        end else if (window_restart_miss[plane]) begin
          window_stale[plane] <= 1'b0;
        end
      end
    end
  end

  // A fill from a column at or past the page end fetches nothing, and its
  // window holds no word. Its fill position can still fall on a column of
  // the next row (column 0 after a read at PAGE_BYTES), where a hit would
  // wait for good for words that no fill brings.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_empty <= '1;
    end else begin
      for (int plane = 0; plane < NUM_PLANES; plane++) begin
        if (window_restart_miss[plane]) begin
          window_empty[plane] <= request.col_word >= request.page_words;
        end
      end
    end
  end

  // Stream plane and its consumed position
  logic                     stream_change;
  logic                     stream_stop;
  logic [1:0]               stream_settle;
  logic [NUM_PLANES-1:0]    freeze_old;

  assign stream_change = apply_fire && request_is_read && request_to_stream;
  assign stream_stop = (apply_fire && stream_valid && request.plane == stream_plane
                        && (request.kind == REQ_PROGRAM || request.kind == REQ_ABORT
                            || (request.kind == REQ_READ && !request.stream)))
                       || (stream_drop && stream_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || crossing_reset) begin
      stream_valid <= 1'b0;
      stream_plane <= '0;
      stream_onehot <= '0;
      stream_epoch <= '0;
    end else if (stream_change) begin
      stream_valid <= 1'b1;
      stream_plane <= request.plane;
      stream_epoch <= request.tag;
      for (int plane = 0; plane < NUM_PLANES; plane++) begin
        stream_onehot[plane] <= request.plane == 4'(plane);
      end
    end else if (stream_stop) begin
      stream_valid <= 1'b0;
      stream_onehot <= '0;
    end
  end

  // The free position follows the consumed count by its small step each
  // cycle, because the 12-bit count wraps within a long page. Right after a
  // switch the synchronised count can still trail the count in the request,
  // so a negative step is ignored until it catches up.
  always_ff @(posedge clk) begin
    if (!rst_n || crossing_reset) begin
      stream_free <= '0;
      stream_last_count <= '0;
    end else if (stream_change) begin
      stream_free <= decided_position;
      stream_last_count <= request.count[CONSUMED_BITS-1:0];
    end else if (!consumed_step[CONSUMED_BITS-1]) begin
      stream_free <= stream_free + {4'd0, consumed_step};
      stream_last_count <= consumed_count;
    end
  end

  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      freeze_old[plane] = stream_change && stream_valid && stream_plane == 4'(plane) && request.plane != 4'(plane);
      window_free_load[plane] = freeze_old[plane] || (stream_valid && stream_onehot[plane] && !stream_change);
    end
  end

  assign window_free_value = stream_change ? old_stream_free : stream_free;

  // Data-out engine
  logic                  read_last;
  logic                  read_fire;
  logic                  read_room;
  logic                  stream_available;
  logic [5:0]            fifo_estimate;
  logic [2:0]            pipe_valid;
  logic [2:0][TAG_BITS-1:0]   pipe_epoch;
  logic [2:0][NUM_PLANES-1:0] pipe_onehot;
  logic                  stream_available_one;
  logic                  stream_available_two;
  logic [15:0]           stream_write_position;
  logic [15:0]           stream_read_position;
  logic [15:0]           stream_page_end;
  logic [10:0]           stream_fill_distance;
  logic [15:0]           stream_end_distance;

  // Words held and words left in the page, for the stream window only.
  // The flags are a cycle old when used, so a read in the last cycle asks
  // for two words.
  always_comb begin
    stream_write_position = '0;
    stream_read_position = '0;
    stream_page_end = '0;
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      stream_write_position = stream_write_position | (window_write_position[plane] & {16{stream_onehot[plane]}});
      stream_read_position = stream_read_position | (window_read_position[plane] & {16{stream_onehot[plane]}});
      stream_page_end = stream_page_end | (window_page_end[plane] & {16{stream_onehot[plane]}});
    end
  end

  assign stream_fill_distance = stream_write_position[10:0] - stream_read_position[10:0];
  assign stream_end_distance = stream_page_end - stream_read_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_available_one <= 1'b0;
      stream_available_two <= 1'b0;
    end else begin
      stream_available_one <= !stream_fill_distance[10] && stream_fill_distance != '0
                              && !stream_end_distance[15] && stream_end_distance != '0;
      stream_available_two <= !stream_fill_distance[10] && stream_fill_distance[10:1] != '0
                              && !stream_end_distance[15] && stream_end_distance[15:1] != '0;
    end
  end

  assign stream_available = read_last ? stream_available_two : stream_available_one;
  assign fifo_estimate = {1'b0, dout_used} + 6'(pipe_valid[0]) + 6'(pipe_valid[1]) + 6'(pipe_valid[2])
                         + 6'(dout_push);
  assign read_room = fifo_estimate < 6'd16;
  assign read_fire = stream_valid && stream_settle == '0 && stream_available && read_room
                     && !stream_change && !stream_stop;

  always_ff @(posedge clk) begin
    if (!rst_n || crossing_reset) begin
      stream_settle <= '0;
      read_last <= 1'b0;
      pipe_valid <= '0;
      dout_push <= 1'b0;
    end else begin
      if (stream_change) begin
        stream_settle <= 2'd2;
      end else if (stream_settle != '0) begin
        stream_settle <= stream_settle - 2'd1;
      end
      read_last <= read_fire;
      pipe_valid <= {pipe_valid[1:0], read_fire};
      dout_push <= pipe_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    pipe_epoch <= {pipe_epoch[1:0], stream_epoch};
    pipe_onehot <= {pipe_onehot[1:0], stream_onehot};
  end

  // Select by plane beside the FIFO input register
  logic [31:0] dataout_selected;

  always_comb begin
    dataout_selected = '0;
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      dataout_selected = dataout_selected | (window_read_data[plane] & {32{pipe_onehot[2][plane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_valid[2]) begin
      dout_data.epoch <= pipe_epoch[2];
      dout_data.data <= dataout_selected;
    end
  end

  // Fill-ready of the stream plane waits until a word of the new stream is
  // in the data-out FIFO with no older word ahead of it, unless the stream
  // starts at or past the page end. A hit asks for fill-ready at once, and
  // its event would otherwise reach RDY before the word reaches the bus.
  // The event's path to RDY is longer than the FIFO crossing.
  logic [4:0]            stream_pushed;
  logic                  stream_word_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || crossing_reset || stream_change) begin
      stream_pushed <= '0;
      stream_word_ready <= 1'b0;
    end else begin
      if (dout_push && dout_data.epoch == stream_epoch && !stream_pushed[4]) begin
        stream_pushed <= stream_pushed + 5'd1;
      end
      stream_word_ready <= (stream_pushed != '0 && dout_used <= stream_pushed)
                           || stream_end_distance[15] || stream_end_distance == '0;
    end
  end

  assign fill_ready_request = window_fill_ready & ~(stream_onehot & {NUM_PLANES{!stream_word_ready}});

  // Drain reads
  logic [2:0]                 drain_pipe_valid;
  logic [2:0][3:0]            drain_pipe_tag;
  logic [2:0][NUM_PLANES-1:0] drain_pipe_onehot;
  logic [NUM_PLANES-1:0]      drain_onehot;
  logic [31:0]                drain_selected;

  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      drain_onehot[plane] = drain_read_valid && drain_read_tag[3] && drain_read_plane == 4'(plane);
      window_read[plane] = (read_fire && stream_onehot[plane]) || drain_onehot[plane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pipe_valid <= '0;
      drain_data_valid <= 1'b0;
    end else begin
      drain_pipe_valid <= {drain_pipe_valid[1:0], drain_read_valid};
      drain_data_valid <= drain_pipe_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    drain_pipe_tag <= {drain_pipe_tag[1:0], drain_read_tag};
    drain_pipe_onehot <= {drain_pipe_onehot[1:0], drain_onehot};
  end

  always_comb begin
    drain_selected = '0;
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      drain_selected = drain_selected | (window_read_data[plane] & {32{drain_pipe_onehot[2][plane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (drain_pipe_valid[2]) begin
      drain_data <= drain_selected;
      drain_data_tag <= drain_pipe_tag[2];
    end
  end

  // Data-in route. A word may pass only while no request is pending, or
  // while the pending request is a program or commit of its own plane that
  // still expects words (its count, the words of the segment before it, is
  // not yet reached). This keeps every word in its own segment however the
  // two FIFOs are skewed. A parked program or commit is the oldest request
  // of its plane, so it alone decides for that plane's words, and a parked
  // read holds no word. Words of a dropped program pass to be discarded
  // until a new program of their plane is pending or parked.
  logic                  din_known;
  logic                  din_hold;
  logic [COUNT_BITS-1:0] din_written;
  logic                  din_parked;
  logic [COUNT_BITS-1:0] din_parked_count;
  logic                  din_dropping;
  logic                  dispatch_busy;
  request_t              pending_request;
  logic                  pending_valid;

  assign dispatch_busy = dispatch_state != DISPATCH_IDLE;
  assign din_known = din_data.plane < 4'(NUM_PLANES);
  assign din_written = window_written_count[din_data.plane];
  assign pending_valid = dispatch_busy || req_valid;
  assign pending_request = dispatch_busy ? request : req_data;

  always_comb begin
    din_parked = 1'b0;
    din_parked_count = '0;
    din_dropping = 1'b0;
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      din_dropping = din_dropping | (window_dropping[plane] && !(parked_valid[plane] && parked_first[plane])
                                     && din_data.plane == 4'(plane));
      din_parked = din_parked | (parked_takes_words[plane] && din_data.plane == 4'(plane));
      din_parked_count = din_parked_count | (parked_count[plane] & {COUNT_BITS{din_data.plane == 4'(plane)}});
    end
  end

  always_comb begin
    din_hold = pending_valid;
    if (din_dropping) begin
      din_hold = pending_valid && pending_request.plane == din_data.plane && pending_request.kind == REQ_PROGRAM
                 && pending_request.first;
    end else if (din_parked) begin
      din_hold = din_written >= din_parked_count;
    end else if (pending_valid && pending_request.plane == din_data.plane
                 && (pending_request.kind == REQ_PROGRAM || pending_request.kind == REQ_COMMIT)
                 && din_written < pending_request.count) begin
      din_hold = 1'b0;
    end
  end

  assign din_pop = din_valid && !din_hold && !crossing_reset;
  assign din_blocked = din_valid && din_hold && din_parked;

  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      window_datain[plane] = din_pop && din_known && din_data.plane == 4'(plane);
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_overrun <= 1'b0;
      busy <= 1'b0;
    end else begin
      ring_overrun <= |window_overrun;
      busy <= dispatch_busy || req_valid || parked_valid != '0 || din_valid || |window_busy
              || (stream_valid && (stream_settle != '0 || (stream_available && read_room)))
              || pipe_valid != '0 || dout_push || drain_pipe_valid != '0 || drain_data_valid;
    end
  end

endmodule
