// AXI4 master between the windows and tester DRAM.
// Reads fill the windows in bursts of up to 16 beats that stop at every 4 KiB
// boundary and at the page end, with the stream plane served first. Returning
// beats are routed by RID, pass the injector and are written two words per
// beat. Program data is drained from the windows to the plane's staging page
// in bursts with word strobes. At the commit the program's segment list moves
// from its window to a job slot. Once every staging burst has its B response,
// the copy engine moves the program's segments from the staging page to the
// row through a buffer of two bursts, and the program is reported done when the
// last copy burst has its B response.
module nfe_host_engine
  import nfe_pkg::*;
#(
  parameter int NUM_PLANES = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  core_config_t                          core_config,
  input  logic                                  crossing_reset,

  // AXI4 master
  output logic [AXI_ID_BITS-1:0]                axi_arid,
  output logic [AXI_ADDR_BITS-1:0]              axi_araddr,
  output logic [7:0]                            axi_arlen,
  output logic                                  axi_arvalid,
  input  logic                                  axi_arready,
  input  logic [AXI_ID_BITS-1:0]                axi_rid,
  input  logic [63:0]                           axi_rdata,
  input  logic [1:0]                            axi_rresp,
  input  logic                                  axi_rlast,
  input  logic                                  axi_rvalid,
  output logic                                  axi_rready,
  output logic [AXI_ID_BITS-1:0]                axi_awid,
  output logic [AXI_ADDR_BITS-1:0]              axi_awaddr,
  output logic [7:0]                            axi_awlen,
  output logic                                  axi_awvalid,
  input  logic                                  axi_awready,
  output logic [63:0]                           axi_wdata,
  output logic [7:0]                            axi_wstrb,
  output logic                                  axi_wlast,
  output logic                                  axi_wvalid,
  input  logic                                  axi_wready,
  input  logic [AXI_ID_BITS-1:0]                axi_bid,
  input  logic [1:0]                            axi_bresp,
  input  logic                                  axi_bvalid,
  output logic                                  axi_bready,

  // Plane commands from the dispatcher
  input  logic                                  command_valid,
  input  logic [1:0]                            command_kind,
  input  logic [3:0]                            command_plane,
  input  logic [PAGE_ROW_BITS-1:0]              command_row,
  input  logic [COL_WORD_BITS-1:0]              command_col_word,
  input  logic [COL_WORD_BITS-1:0]              command_page_words,
  input  logic [2:0]                            command_retry,
  input  logic                                  command_base_known,
  input  logic                                  command_staging,
  input  logic                                  base_advance,
  input  logic [NUM_PLANES-1:0]                 copy_hold_set,
  input  logic [NUM_PLANES-1:0]                 copy_hold_clear,

  // Fill side of the windows
  input  logic                                  stream_valid,
  input  logic [3:0]                            stream_plane,
  input  logic                                  request_waiting,
  input  logic [NUM_PLANES-1:0][4:0]            fetch_room,
  input  logic [NUM_PLANES-1:0]                 fetch_top_off,
  output logic                                  fetch_commit,
  output logic [3:0]                            fetch_commit_plane,
  output logic [4:0]                            fetch_commit_beats,
  output logic                                  drain_commit,
  output logic [3:0]                            drain_commit_plane,
  output logic [5:0]                            drain_commit_words,
  output logic                                  fill_a_valid,
  output logic [3:0]                            fill_a_plane,
  output logic [31:0]                           fill_a_data,
  output logic                                  fill_a_error,
  output logic                                  fill_b_valid,
  output logic [3:0]                            fill_b_plane,
  output logic [31:0]                           fill_b_data,
  output logic                                  fill_b_error,
  input  logic [NUM_PLANES-1:0]                 fill_ready_request,
  input  logic [NUM_PLANES-1:0][TAG_BITS-1:0]   fill_ready_tag,
  output logic [NUM_PLANES-1:0]                 fill_ready_ack,
  input  logic [NUM_PLANES-1:0]                 fill_error,
  output logic [NUM_PLANES-1:0]                 fill_error_ack,

  // Drain side of the windows
  input  logic [NUM_PLANES-1:0][9:0]            drain_available,
  input  logic [NUM_PLANES-1:0]                 drain_closed,
  input  logic [NUM_PLANES-1:0]                 segment_done,
  input  logic [NUM_PLANES-1:0]                 segment_commit,
  input  logic [NUM_PLANES-1:0]                 segment_staging,
  input  logic [NUM_PLANES-1:0]                 segment_fail,
  output logic [NUM_PLANES-1:0]                 segment_pop,

  // Segment lists of the windows
  output logic [NUM_PLANES-1:0]                 copy_shift,
  input  logic [NUM_PLANES-1:0][3:0]            copy_segments,
  input  logic [NUM_PLANES-1:0][COL_WORD_BITS-1:0] copy_start,
  input  logic [NUM_PLANES-1:0][COL_WORD_BITS-1:0] copy_words,
  input  logic [NUM_PLANES-1:0][PAGE_ROW_BITS-1:0] copy_row,
  output logic                                  drain_read_valid,
  output logic [3:0]                            drain_read_plane,
  output logic [3:0]                            drain_read_tag,
  output logic                                  write_held,
  input  logic                                  drain_data_valid,
  input  logic [3:0]                            drain_data_tag,
  input  logic [31:0]                           drain_data,

  // Events and flags
  output event_t                                evt_data,
  output logic                                  evt_push,
  input  logic                                  evt_full,
  input  logic                                  ring_overrun,
  output logic [2:0]                            flag_set,
  output logic                                  busy
);

  localparam logic [1:0] COMMAND_FILL = 2'd0;
  localparam logic [1:0] COMMAND_HEAD = 2'd1;
  localparam logic [1:0] COMMAND_TAIL = 2'd2;
  localparam logic [1:0] COMMAND_ABORT = 2'd3;

  localparam int INFLIGHT_BITS = 10;
  localparam int TOTAL_BITS = 12;
  localparam int RESPONSE_BITS = 8;
  localparam int TOTAL_RESPONSE_BITS = RESPONSE_BITS + 1;
  localparam int NUM_DIES = NUM_PLANES / 2;

  // One program per die can wait for its copy with its segment list out of
  // the windows. A further plane keeps RDY low until a slot is free.
  localparam int JOB_SLOTS = NUM_DIES;
  localparam int SLOT_BITS = $clog2(JOB_SLOTS);

  // Copy bursts are held to 8 beats to keep the copy buffer at 16 beats of flops
  localparam int COPY_BURST_BEATS = 8;

  localparam logic [1:0] DONE_STAGING = 2'd0;
  localparam logic [1:0] DONE_COPY = 2'd1;
  localparam logic [1:0] DONE_ROW = 2'd2;

  function automatic logic [4:0] beats_to_boundary(logic [AXI_ADDR_BITS-1:0] byte_address);
    if (byte_address[11:7] == 5'h1F) begin
      return 5'd16 - {1'b0, byte_address[6:3]};
    end
    return 5'd16;
  endfunction

  // Per-plane state. Every register here is loaded from one shared value,
  // so there is no arithmetic per plane.
  logic [NUM_PLANES-1:0][AXI_ADDR_BITS-1:0] head_address;
  logic [NUM_PLANES-1:0]                    address_valid;
  logic [NUM_PLANES-1:0][AXI_ADDR_BITS-1:0] tail_address;
  logic [NUM_PLANES-1:0]                    tail_valid;
  logic [NUM_PLANES-1:0][BEAT_BITS-1:0]     beats_left;
  logic [NUM_PLANES-1:0][INFLIGHT_BITS-1:0] issued;
  logic [NUM_PLANES-1:0][INFLIGHT_BITS-1:0] returned;
  logic [NUM_PLANES-1:0][INFLIGHT_BITS-1:0] stale_mark;
  logic [NUM_PLANES-1:0]                    dropping;
  logic [NUM_PLANES-1:0][BEAT_BITS-1:0]     arrival_beat;
  logic [NUM_PLANES-1:0][PAGE_ROW_BITS-1:0] arrival_row;
  logic [NUM_PLANES-1:0][2:0]               plane_retry;
  logic [NUM_PLANES-1:0][RESPONSE_BITS-1:0] aw_count;
  logic [NUM_PLANES-1:0][RESPONSE_BITS-1:0] b_count;
  logic [NUM_PLANES-1:0][RESPONSE_BITS-1:0] done_mark;
  logic [NUM_PLANES-1:0]                    response_fail;
  logic [NUM_PLANES-1:0]                    done_valid;
  logic [NUM_PLANES-1:0]                    done_fail;
  logic [NUM_PLANES-1:0][1:0]               done_stage;
  logic [NUM_PLANES-1:0]                    done_staging;
  logic [TOTAL_BITS-1:0]                    total_inflight;
  logic [TOTAL_RESPONSE_BITS-1:0]           total_responses;
  logic [BEAT_BITS-1:0]                     page_beats;
  logic [23:0]                              stride_gap;

  // Command decode
  logic                  command_accept;
  logic [NUM_PLANES-1:0] command_hit;
  logic [NUM_PLANES-1:0] plane_drop;
  logic [NUM_PLANES-1:0] plane_abort;

  assign command_accept = command_valid;

  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      command_hit[plane] = command_accept && command_plane == 4'(plane);
      plane_drop[plane] = crossing_reset || (command_hit[plane] && command_kind != COMMAND_TAIL);
      plane_abort[plane] = crossing_reset || (command_hit[plane] && command_kind == COMMAND_ABORT);
    end
  end

  function automatic logic [4:0] round_robin(logic [NUM_PLANES-1:0] requests, logic [3:0] start);
    logic [4:0] choice;
    int         plane;
    choice = '0;
    for (int offset = NUM_PLANES - 1; offset >= 0; offset--) begin
      plane = int'(start) + offset;
      if (plane >= NUM_PLANES) begin
        plane = plane - NUM_PLANES;
      end
      if (requests[plane]) begin
        choice = {1'b1, 4'(plane)};
      end
    end
    return choice;
  endfunction

  // Address unit
  logic                     address_busy;
  logic                     address_done;
  logic [AXI_ADDR_BITS-1:0] address_result;
  logic [3:0]               address_plane;
  logic [1:0]               address_kind;
  logic [BEAT_BITS-1:0]     address_beats;
  logic                     address_start;
  logic [15:0]              address_column;
  logic                     address_start_q;
  logic                     address_base_ready;
  logic                     address_ready;
  logic                     address_for_copy;
  logic                     address_live;
  logic                     address_program;
  logic [3:0]               address_die;
  logic [PAGE_ROW_BITS-1:0] address_row;
  logic                     copy_address_start;
  logic [3:0]               copy_address_die;
  logic [PAGE_ROW_BITS-1:0] copy_address_row;

  // Page bases of each plane's last fill and last program, so a later
  // column change on the fill's row or a later segment needs no multiply.
  // They are kept apart, so a column change after a program still finds
  // the base of the row that the window read.
  logic [NUM_PLANES-1:0][AXI_ADDR_BITS-4:0] page_base;
  logic [NUM_PLANES-1:0][AXI_ADDR_BITS-4:0] staging_base;

  // Waiting address jobs. Every plane holds one fill or head and one
  // tail, so a command is taken in the cycle that the dispatcher
  // applies it, and the address follows. A job whose page base is kept
  // (a tail, a later segment's head, a column change on the window's row)
  // needs only an add and takes the add path. The others are multiplied.
  // A command of the plane other than a tail replaces both jobs, and a job
  // already under way then ends without effect. A multiply still writes
  // its page base, because a later column change of the same row counts
  // on it. A base that a replaced job never formed is multiplied again.
  logic [NUM_PLANES-1:0]                    waiting_valid;
  logic [NUM_PLANES-1:0]                    waiting_program;
  logic [NUM_PLANES-1:0]                    waiting_base_known;
  logic [NUM_PLANES-1:0]                    fill_pending;
  logic [NUM_PLANES-1:0]                    head_pending;
  logic [NUM_PLANES-1:0][PAGE_ROW_BITS-1:0] waiting_row;
  logic [NUM_PLANES-1:0][COL_WORD_BITS-1:0] waiting_col_word;
  logic [NUM_PLANES-1:0]                    waiting_tail;
  logic [NUM_PLANES-1:0][COL_WORD_BITS-1:0] waiting_tail_col_word;
  logic [3:0]                               program_latest;
  logic [3:0]                               unit_scan;
  logic [NUM_PLANES-1:0]                    program_wants;
  logic [NUM_PLANES-1:0]                    fill_wants;
  logic [4:0]                               program_choice;
  logic [4:0]                               fill_choice;
  logic                                     unit_pick;
  logic [3:0]                               start_plane;
  logic                                     unit_start;
  logic [1:0]                               start_kind;
  logic [COL_WORD_BITS-1:0]                 start_column;
  logic [3:0]                               add_scan;
  logic                                     add_pick;
  logic [3:0]                               pick_plane;
  logic                                     pick_tail;

  // Multiplier order. The head of the newest program goes first, since
  // only that program takes data-in. Other heads come next, and fills last.
  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      program_wants[plane] = waiting_valid[plane] && !waiting_base_known[plane] && waiting_program[plane];
      fill_wants[plane] = waiting_valid[plane] && !waiting_base_known[plane] && !waiting_program[plane];
    end
  end

  assign program_choice = round_robin(program_wants, unit_scan);
  assign fill_choice = round_robin(fill_wants, unit_scan);

  always_comb begin
    unit_pick = 1'b1;
    if (program_latest < 4'(NUM_PLANES) && program_wants[program_latest]) begin
      start_plane = program_latest;
    end else if (program_choice[4]) begin
      start_plane = program_choice[3:0];
    end else begin
      start_plane = fill_choice[3:0];
      unit_pick = fill_choice[4];
    end
    start_kind = waiting_program[start_plane] ? COMMAND_HEAD : COMMAND_FILL;
    start_column = waiting_col_word[start_plane];
  end

  assign unit_start = unit_pick && address_ready && !crossing_reset;
  assign address_start = unit_start || copy_address_start;

  always_ff @(posedge clk) begin
    if (!rst_n || crossing_reset) begin
      waiting_valid <= '0;
      waiting_tail <= '0;
      program_latest <= 4'(NUM_PLANES);
      unit_scan <= '0;
      add_scan <= '0;
    end else begin
      for (int plane = 0; plane < NUM_PLANES; plane++) begin
        if (command_hit[plane] && command_kind != COMMAND_TAIL) begin
          waiting_valid[plane] <= command_kind != COMMAND_ABORT;
          waiting_tail[plane] <= 1'b0;
        end else if (command_hit[plane]) begin
          waiting_tail[plane] <= 1'b1;
        end else if (unit_start && start_plane == 4'(plane)) begin
          waiting_valid[plane] <= 1'b0;
        end else if (add_pick && pick_plane == 4'(plane)) begin
          if (pick_tail) begin
            waiting_tail[plane] <= 1'b0;
          end else begin
            waiting_valid[plane] <= 1'b0;
          end
        end
      end
      if (command_accept && command_kind == COMMAND_HEAD) begin
        program_latest <= command_plane;
      end
      if (unit_start) begin
        unit_scan <= (start_plane == 4'(NUM_PLANES - 1)) ? '0 : start_plane + 4'd1;
      end
      if (add_pick) begin
        add_scan <= (pick_plane == 4'(NUM_PLANES - 1)) ? '0 : pick_plane + 4'd1;
      end
    end
  end

  // A multiplied job's base is pending until the job starts. An abort or
  // a command of the other kind drops the job but leaves its base pending,
  // so the plane's next kept-base job of that kind is multiplied too.
  always_ff @(posedge clk) begin
    if (!rst_n || crossing_reset) begin
      fill_pending <= '0;
      head_pending <= '0;
    end else begin
      for (int plane = 0; plane < NUM_PLANES; plane++) begin
        if (command_hit[plane] && command_kind == COMMAND_FILL) begin
          fill_pending[plane] <= !command_base_known || waiting_valid[plane] || fill_pending[plane];
        end else if (unit_start && start_plane == 4'(plane) && start_kind == COMMAND_FILL) begin
          fill_pending[plane] <= 1'b0;
        end
        if (command_hit[plane] && command_kind == COMMAND_HEAD) begin
          head_pending[plane] <= !command_base_known || waiting_valid[plane] || head_pending[plane];
        end else if (unit_start && start_plane == 4'(plane) && start_kind == COMMAND_HEAD) begin
          head_pending[plane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      if (command_hit[plane] && (command_kind == COMMAND_FILL || command_kind == COMMAND_HEAD)) begin
        waiting_program[plane] <= command_kind == COMMAND_HEAD;
        waiting_base_known[plane] <= command_base_known && !waiting_valid[plane]
                                     && !((command_kind == COMMAND_HEAD) ? head_pending[plane] : fill_pending[plane]);
        waiting_row[plane] <= (command_kind == COMMAND_HEAD) ? PAGE_ROW_BITS'({command_plane, command_staging}) : command_row;
        waiting_col_word[plane] <= command_col_word;
      end
      if (command_hit[plane] && command_kind == COMMAND_TAIL) begin
        waiting_tail_col_word[plane] <= command_col_word;
      end
    end
  end

  // A fill at or past the page end fetches nothing, and its plane gets no
  // fill address
  logic [BEAT_BITS:0] address_beats_left;
  logic               address_past_end;

  assign address_beats_left = {1'b0, page_beats} - {1'b0, BEAT_BITS'(start_column[COL_WORD_BITS-1:1])};

  // Program data goes to staging page k of the plane, at row index
  // NUM_DIES * rows_per_die + 2 * plane + k, which the multiplier forms as
  // the row of a die one past the last.
  assign address_program = start_kind == COMMAND_HEAD;

  always_comb begin
    address_die = start_plane >> 1;
    address_row = waiting_row[start_plane];
    if (start_kind == COMMAND_FILL) begin
      address_column = {start_column[COL_WORD_BITS-1:1], 3'b000};
    end else begin
      address_column = {start_column, 2'b00};
    end
    if (address_program) begin
      address_die = 4'(NUM_DIES);
    end
    if (copy_address_start) begin
      address_die = copy_address_die;
      address_row = copy_address_row;
      address_column = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_start_q <= 1'b0;
    end else begin
      address_start_q <= address_start;
    end
  end

  // The unit takes a new start once it will be idle and took no start in
  // the cycle before
  always_ff @(posedge clk) begin
    if (!rst_n || crossing_reset) begin
      address_ready <= 1'b1;
    end else begin
      address_ready <= !address_start && (!address_busy || address_base_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (address_start) begin
      address_for_copy <= copy_address_start;
      address_plane <= start_plane;
      address_kind <= start_kind;
      address_beats <= address_beats_left[BEAT_BITS-1:0];
      address_past_end <= address_beats_left[BEAT_BITS] || address_beats_left == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_live <= 1'b0;
    end else if (address_start) begin
      address_live <= unit_start && !plane_drop[start_plane];
    end else if (plane_drop[address_plane]) begin
      address_live <= 1'b0;
    end
  end

  nfe_address_unit u_address (
    .clk(clk),
    .rst_n(rst_n),
    .abort(crossing_reset),
    .image_base(core_config.image_base),
    .page_stride(core_config.page_stride),
    .rows_per_die(core_config.rows_per_die),
    .start(address_start),
    .die(address_die),
    .page_row(address_row),
    .column_bytes(address_column),
    .busy(address_busy),
    .done(address_done),
    .address(address_result),
    .base_ready(address_base_ready)
  );

  // Next-row base. A read hit that moves a window to its next row adds one
  // stride to the plane's base, which is the address at which the fill ran
  // on past the page end. The plane's next command comes at least 4 cycles
  // after the hit and finds the new base already written.
  logic                     advance_valid;
  logic                     advance_write;
  logic [3:0]               advance_plane;
  logic [AXI_ADDR_BITS-4:0] advance_base;
  logic [AXI_ADDR_BITS-4:0] advance_sum;

  always_ff @(posedge clk) begin
    if (!rst_n || crossing_reset) begin
      advance_valid <= 1'b0;
      advance_write <= 1'b0;
    end else begin
      advance_valid <= base_advance;
      advance_write <= advance_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (base_advance) begin
      advance_plane <= command_plane;
      advance_base <= page_base[command_plane];
    end
    if (advance_valid) begin
      advance_sum <= advance_base + {16'd0, core_config.page_stride[23:3]};
    end
  end

  always_ff @(posedge clk) begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      if (address_base_ready && !address_for_copy && address_plane == 4'(plane) && address_kind == COMMAND_FILL) begin
        page_base[plane] <= address_result[AXI_ADDR_BITS-1:3];
      end else if (advance_write && advance_plane == 4'(plane)) begin
        page_base[plane] <= advance_sum;
      end
      if (address_base_ready && !address_for_copy && address_plane == 4'(plane) && address_kind == COMMAND_HEAD) begin
        staging_base[plane] <= address_result[AXI_ADDR_BITS-1:3];
      end
    end
  end

  // Add path. A job with a kept base is picked into a register stage with
  // its base, and the sum is registered in the next cycle, so it never
  // waits for another plane's multiply. It waits only while the multiplier
  // still forms the base of its own plane.
  logic [NUM_PLANES-1:0]    add_wants;
  logic [NUM_PLANES-1:0][AXI_ADDR_BITS-4:0] add_source;
  logic [4:0]               add_choice;
  logic                     add_valid;
  logic                     add_live;
  logic                     add_move;
  logic [3:0]               add_plane;
  logic [1:0]               add_kind;
  logic [AXI_ADDR_BITS-4:0] add_base;
  logic [COL_WORD_BITS-1:0] add_col_word;
  logic [15:0]              add_column;
  logic [BEAT_BITS:0]       add_beats_left;
  logic                     sum_valid;
  logic                     sum_live;
  logic [3:0]               sum_plane;
  logic [1:0]               sum_kind;
  logic [AXI_ADDR_BITS-1:0] sum_address;
  logic [BEAT_BITS-1:0]     sum_beats;
  logic                     sum_past_end;

  // Each plane's base is chosen beside the pick, off its path
  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      add_source[plane] = (waiting_valid[plane] && !waiting_program[plane]) ? page_base[plane] : staging_base[plane];
    end
  end

  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      add_wants[plane] = ((waiting_valid[plane] && waiting_base_known[plane])
                          || (waiting_tail[plane] && !waiting_valid[plane]))
                         && !(address_busy && !address_for_copy && address_plane == 4'(plane));
    end
  end

  // A sum is never registered in the cycle before a multiply ends, so the
  // two results never meet at the plane registers
  assign add_move = add_valid && !address_base_ready;
  assign add_choice = round_robin(add_wants, add_scan);
  assign add_pick = add_choice[4] && (!add_valid || add_move) && !crossing_reset;
  assign pick_plane = add_choice[3:0];
  assign pick_tail = !waiting_valid[pick_plane];

  always_ff @(posedge clk) begin
    if (!rst_n || crossing_reset) begin
      add_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      add_valid <= add_pick || (add_valid && !add_move);
      sum_valid <= add_move;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_live <= 1'b0;
      sum_live <= 1'b0;
    end else begin
      if (add_pick) begin
        add_live <= !plane_drop[pick_plane];
      end else if (plane_drop[add_plane]) begin
        add_live <= 1'b0;
      end
      if (add_move) begin
        sum_live <= add_live && !plane_drop[add_plane];
      end else if (plane_drop[sum_plane]) begin
        sum_live <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (add_pick) begin
      add_plane <= pick_plane;
      add_kind <= pick_tail ? COMMAND_TAIL : (waiting_program[pick_plane] ? COMMAND_HEAD : COMMAND_FILL);
      add_base <= add_source[pick_plane];
      add_col_word <= pick_tail ? waiting_tail_col_word[pick_plane] : waiting_col_word[pick_plane];
    end
  end

  assign add_column = (add_kind == COMMAND_FILL) ? {add_col_word[COL_WORD_BITS-1:1], 3'b000} : {add_col_word, 2'b00};
  assign add_beats_left = {1'b0, page_beats} - {1'b0, BEAT_BITS'(add_col_word[COL_WORD_BITS-1:1])};

  always_ff @(posedge clk) begin
    if (add_move) begin
      sum_plane <= add_plane;
      sum_kind <= add_kind;
      sum_address <= {add_base, 3'b000} + {{(AXI_ADDR_BITS-16){1'b0}}, add_column};
      sum_beats <= add_beats_left[BEAT_BITS-1:0];
      sum_past_end <= add_beats_left[BEAT_BITS] || add_beats_left == '0;
    end
  end

  // Results of both paths
  logic                     result_done;
  logic                     result_live;
  logic [3:0]               result_plane;
  logic [1:0]               result_kind;
  logic [AXI_ADDR_BITS-1:0] result_address;
  logic [BEAT_BITS-1:0]     result_beats;
  logic                     result_past_end;

  assign result_done = address_done || sum_valid;
  assign result_live = sum_valid ? sum_live : address_live && !address_for_copy;
  assign result_plane = sum_valid ? sum_plane : address_plane;
  assign result_kind = sum_valid ? sum_kind : address_kind;
  assign result_address = sum_valid ? sum_address : address_result;
  assign result_beats = sum_valid ? sum_beats : address_beats;
  assign result_past_end = sum_valid ? sum_past_end : address_past_end;

  // Page geometry for the fetch
  always_ff @(posedge clk) begin
    if (command_accept && command_kind == COMMAND_FILL) begin
      page_beats <= command_page_words[COL_WORD_BITS-1:1];
      stride_gap <= core_config.page_stride - {8'd0, command_page_words, 2'b00};
    end
  end

  // Copy engine state, used by the R route, the AR engine and the W engine
  typedef enum logic [3:0] {
    COPY_IDLE,
    COPY_SOURCE,
    COPY_TARGET,
    COPY_SEGMENT,
    COPY_SIZE,
    COPY_READ,
    COPY_FINISH,
    COPY_DISCARD
  } copy_state_t;

  localparam logic [1:0] HALF_FREE = 2'd0;
  localparam logic [1:0] HALF_READING = 2'd1;
  localparam logic [1:0] HALF_READY = 2'd2;
  localparam logic [1:0] HALF_WRITING = 2'd3;

  copy_state_t              copy_state;
  logic                     copy_staging;
  logic [3:0]               copy_plane;
  logic [3:0]               copy_next;
  logic                     copy_address_sent;
  logic [AXI_ADDR_BITS-1:0] copy_source_base;
  logic [AXI_ADDR_BITS-1:0] copy_target_base;
  logic [AXI_ADDR_BITS-1:0] copy_source;
  logic [AXI_ADDR_BITS-1:0] copy_target;
  logic [COL_WORD_BITS-1:0] copy_left;
  logic [4:0]               copy_beats;
  logic [5:0]               copy_burst_words;
  logic                     copy_odd;
  logic [5:0]               copy_inflight;
  logic [2:0]               copy_received;
  logic                     copy_issue_half;
  logic                     copy_return_half;
  logic                     copy_aw_half;
  logic [1:0][1:0]          copy_half_state;
  logic [1:0][4:0]          copy_half_beats;
  logic [1:0][5:0]          copy_half_words;
  logic [1:0]               copy_half_odd;
  logic [1:0][AXI_ADDR_BITS-1:0] copy_half_target;
  logic [1:0]               copy_half_release;
  logic [15:0][63:0]        copy_buffer;
  logic                     copy_ar_request;
  logic                     copy_ar_taken;
  logic                     copy_aw_request;
  logic                     copy_aw_taken;
  logic                     copy_kill;
  logic                     copy_finish;
  logic [NUM_PLANES-1:0]    copy_ready;
  logic [NUM_PLANES-1:0]    copy_request;
  logic [NUM_PLANES-1:0]    copy_held;
  logic                     copy_halves_free;
  logic                     route_copy;

  // R input buffer
  logic [1:0]            rbuf_count;
  logic [1:0][69:0]      rbuf_entry;
  logic                  rbuf_take;
  logic [69:0]           rbuf_head;
  logic                  r_accept;
  logic [1:0]            rbuf_count_next;

  assign r_accept = axi_rvalid && axi_rready;
  assign rbuf_head = rbuf_entry[0];
  assign rbuf_count_next = rbuf_count + {1'b0, r_accept} - {1'b0, rbuf_take};

  // The AXI handshake outputs clear as soon as the reset asserts, because
  // the gated clock may be stopped then and AXI wants the valids low at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rbuf_count <= '0;
      axi_rready <= 1'b0;
    end else begin
      rbuf_count <= rbuf_count_next;
      axi_rready <= rbuf_count_next < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rbuf_take) begin
      rbuf_entry[0] <= rbuf_entry[1];
    end
    if (r_accept) begin
      if (rbuf_count == 2'd0 || (rbuf_count == 2'd1 && rbuf_take)) begin
        rbuf_entry[0] <= {axi_rid, axi_rresp, axi_rdata};
      end else begin
        rbuf_entry[1] <= {axi_rid, axi_rresp, axi_rdata};
      end
    end
  end

  // Beat routing by RID. Beats of a fill that was restarted are dropped
  // here while they are older than the stale mark taken at the restart.
  logic                     advance;
  logic [3:0]               route_plane;
  logic                     route_known;
  logic                     route_error;
  logic                     route_stale;
  logic                     route_deliver;
  logic [INFLIGHT_BITS-1:0] route_returned;
  logic [BEAT_BITS-1:0]     route_beat;
  logic [PAGE_ROW_BITS-1:0] route_row;
  logic                     route_row_end;
  logic                     lookup_valid;
  logic [3:0]               lookup_plane;
  logic                     lookup_error;
  logic [63:0]              lookup_data;
  logic [3:0]               lookup_die;
  logic [PAGE_ROW_BITS-1:0] lookup_row;
  logic [BEAT_BITS-1:0]     lookup_beat;
  logic [2:0]               lookup_retry;

  assign rbuf_take = rbuf_count != 2'd0 && advance;
  assign route_plane = rbuf_head[69:66];
  assign route_error = rbuf_head[65:64] != 2'b00;
  assign route_known = route_plane < 4'(NUM_PLANES);
  assign route_returned = returned[route_plane];
  assign route_stale = dropping[route_plane] && route_returned != stale_mark[route_plane];

  // Copy beats share the plane's ID but are not counted with its fill
  // beats. A copy burst is issued only once every fill beat of the plane is
  // marked stale, so the beats that follow the stale ones are the copy's.
  assign route_copy = rbuf_take && copy_inflight != '0 && route_plane == copy_plane && !route_stale;
  assign route_deliver = rbuf_take && route_known && !route_stale && !route_copy;
  assign route_beat = arrival_beat[route_plane];
  assign route_row = arrival_row[route_plane];
  assign route_row_end = route_beat + BEAT_BITS'(1) == page_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (advance) begin
      lookup_valid <= route_deliver && !plane_drop[route_plane];
    end else if (plane_drop[lookup_plane]) begin
      lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && route_deliver) begin
      lookup_data <= rbuf_head[63:0];
      lookup_plane <= route_plane;
      lookup_error <= route_error;
      lookup_die <= route_plane >> 1;
      lookup_row <= route_row;
      lookup_beat <= route_beat;
      lookup_retry <= plane_retry[route_plane];
    end
  end

  // Injector
  logic        injector_valid;
  logic [63:0] injector_data;
  logic [3:0]  injector_plane;
  logic        injector_error;
  logic        injector_busy;
  logic        injector_follow_valid;
  logic [3:0]  injector_follow_plane;

  nfe_injector #(
    .NUM_PLANES(NUM_PLANES)
  ) u_injector (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .cancel(plane_drop),
    .inj_enable(core_config.inj_enable),
    .inj_seed(core_config.inj_seed),
    .rate(core_config.rate),
    .in_valid(lookup_valid),
    .in_data(lookup_data),
    .in_plane(lookup_plane),
    .in_error(lookup_error),
    .in_die(lookup_die),
    .in_page_row(lookup_row),
    .in_beat(lookup_beat),
    .in_retry(lookup_retry),
    .out_valid(injector_valid),
    .out_data(injector_data),
    .out_plane(injector_plane),
    .out_error(injector_error),
    .follow_valid(injector_follow_valid),
    .follow_plane(injector_follow_plane),
    .busy(injector_busy)
  );

  // Beat to words. The low word goes out at once and the high word one
  // cycle later from a holding register, so two windows can take beats in
  // alternate cycles while one window takes a beat every other cycle.
  logic        hold_valid;
  logic [3:0]  hold_plane;
  logic [31:0] hold_data;
  logic        can_emit;

  assign can_emit = injector_valid && advance;

  // The pipeline stalls for one cycle when the beat behind an emitted beat
  // is for the same plane, since the high word then still sits in the hold
  // register. Advance is that test a cycle early, kept in a flop because it
  // enables every stage of the lookup and the injector.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b1;
    end else begin
      advance <= !(can_emit && !plane_drop[injector_plane] && injector_follow_valid
                   && injector_follow_plane == injector_plane);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= can_emit && !plane_drop[injector_plane];
    end
  end

  always_ff @(posedge clk) begin
    if (can_emit) begin
      hold_plane <= injector_plane;
      hold_data <= injector_data[63:32];
    end
  end

  assign fill_b_valid = can_emit;
  assign fill_b_plane = injector_plane;
  assign fill_b_data = injector_data[31:0];
  assign fill_b_error = injector_error;
  assign fill_a_valid = hold_valid;
  assign fill_a_plane = hold_plane;
  assign fill_a_data = hold_data;
  assign fill_a_error = 1'b0;

  // Shared head address write port. Address results always win, and the
  // AR update, the W update and a segment pop wait their turn.
  logic                     ar_update_fire;
  logic                     w_update_pending;
  logic                     w_update_fire;
  logic                     pop_fire;
  logic [3:0]               pop_plane;
  logic [AXI_ADDR_BITS-1:0] head_write_value;
  logic [BEAT_BITS-1:0]     left_write_value;

  // Round-robin pick of the first requesting plane at or after start. Bit 4
  // is set when there is one.

  // AR engine
  typedef enum logic [2:0] {
    AR_PICK,
    AR_LOAD,
    AR_SIZE,
    AR_ISSUE,
    AR_WRAP,
    AR_UPDATE,
    AR_COPY
  } ar_state_t;

  ar_state_t                ar_state;
  logic [3:0]               ar_scan;
  logic [3:0]               ar_plane;
  logic                     ar_for_stream;
  logic                     ar_copy;
  logic [4:0]               ar_beats;
  logic                     ar_wraps;
  logic                     ar_stale;
  logic [AXI_ADDR_BITS-1:0] ar_next_address;
  logic [BEAT_BITS-1:0]     ar_next_left;
  logic [TOTAL_BITS-1:0]    other_inflight;
  logic [NUM_PLANES-1:0]    fetch_wants;
  logic [NUM_PLANES-1:0][4:0] pace_count;
  logic [4:0]               fetch_choice;
  logic                     stream_wants;
  logic                     ar_commit;
  logic                     ar_stale_now;
  logic [INFLIGHT_BITS-1:0] issued_sum;
  logic                     ar_load;
  logic [3:0]               load_plane;

  logic [AXI_ADDR_BITS-1:0] size_address;
  logic [BEAT_BITS-1:0]     size_left;
  logic [4:0]               size_room;
  logic [4:0]               size_boundary;
  logic [4:0]               size_beats;
  logic                     size_room_ok;
  logic                     size_cap_ok;
  logic [INFLIGHT_BITS-1:0] size_inflight;
  logic                     size_eligible;

  // A plane asks for a burst when it has room for 16 beats or tops off.
  // The stream plane jumps the scan only when a burst for it can go, so it
  // never starves the others while it waits for room.
  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      fetch_wants[plane] = address_valid[plane] && pace_count[plane] == '0
                           && (fetch_room[plane] == 5'd16 || (fetch_top_off[plane] && fetch_room[plane] != '0));
    end
  end

  // A plane gets its next burst only after R could have carried the last
  // one. Without this pace a stream plane queues a whole window of beats
  // within a microsecond, and after a switch the next stream plane waits
  // behind them on R.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_count <= '0;
    end else begin
      for (int plane = 0; plane < NUM_PLANES; plane++) begin
        if (ar_commit && !ar_copy && ar_plane == 4'(plane)) begin
          pace_count[plane] <= ar_beats;
        end else if (pace_count[plane] != '0) begin
          pace_count[plane] <= pace_count[plane] - 5'd1;
        end
      end
    end
  end

  // Other planes' fills wait while the stream plane is due, which is while
  // its address is being formed or while it has room for a burst and only
  // its pace holds it. Their bursts would otherwise slip in between the
  // stream's, the fabric may return them first, and a refetched window,
  // which has no lead, underruns. They also wait while the page cache has a
  // request to apply, since it may be a stream restart.
  logic [NUM_PLANES-1:0] address_pending;
  logic                  stream_due;

  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      address_pending[plane] = waiting_valid[plane]
                               || (add_valid && add_plane == 4'(plane))
                               || (sum_valid && sum_plane == 4'(plane))
                               || (address_busy && !address_for_copy && address_plane == 4'(plane));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_due <= 1'b0;
    end else begin
      stream_due <= (stream_valid && stream_plane < 4'(NUM_PLANES)
                     && (address_pending[stream_plane]
                         || (address_valid[stream_plane] && fetch_room[stream_plane] == 5'd16)))
                    || request_waiting;
    end
  end

  assign fetch_choice = round_robin(fetch_wants, ar_scan);
  assign stream_wants = stream_valid && stream_plane < 4'(NUM_PLANES) && fetch_wants[stream_plane];
  assign ar_stale_now = ar_stale || plane_drop[ar_plane];
  assign issued_sum = issued[ar_plane] + INFLIGHT_BITS'(ar_beats);

  // The AR handshake is registered before it reaches the per-plane counts
  // and the windows, because ARREADY arrives late in the cycle. The burst
  // is committed in the cycle after the handshake, while the engine sits
  // in AR_WRAP or AR_UPDATE and ar_plane, ar_beats and ar_stale still hold.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_commit <= 1'b0;
    end else begin
      ar_commit <= ar_state == AR_ISSUE && axi_arready;
    end
  end

  logic                     size_top_off;
  logic                     size_valid;

  // The chosen plane's state is registered before it is sized, so the 8:1
  // selects and the sizing arithmetic sit in separate cycles. The stream
  // plane is registered straight from the pick, the others one cycle later.
  assign ar_load = (ar_state == AR_PICK && stream_wants) || ar_state == AR_LOAD;
  assign load_plane = (ar_state == AR_PICK) ? stream_plane : ar_plane;

  always_ff @(posedge clk) begin
    if (ar_load) begin
      size_address <= head_address[load_plane];
      size_left <= beats_left[load_plane];
      size_room <= fetch_room[load_plane];
      size_top_off <= fetch_top_off[load_plane];
      size_valid <= address_valid[load_plane];
      size_inflight <= issued[load_plane] - returned[load_plane];
    end
  end

  assign size_boundary = beats_to_boundary(size_address);

  // A normal burst waits for room for 16 beats, which is also what a
  // window reports as busy, so the clock never stops with a burst that
  // could go. A window still short of its fill-ready tops the ring off
  // with a shorter burst, because full length may never fit in the last
  // few free slots.
  always_comb begin
    size_beats = size_boundary;
    if (size_left < BEAT_BITS'(size_beats)) begin
      size_beats = size_left[4:0];
    end
    if (size_top_off && size_room < size_beats) begin
      size_beats = size_room;
    end
  end

  assign size_room_ok = size_top_off ? size_room >= size_beats : size_room == 5'd16;
  assign size_cap_ok = core_config.max_other_beats == '0 || ar_for_stream
                       || other_inflight + TOTAL_BITS'(size_beats) <= TOTAL_BITS'(core_config.max_other_beats);
  assign size_eligible = size_valid && size_beats != '0 && size_room_ok && size_cap_ok
                         && !ar_stale_now && !size_inflight[INFLIGHT_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      other_inflight <= '0;
    end else if (stream_valid && stream_plane < 4'(NUM_PLANES)) begin
      other_inflight <= total_inflight - TOTAL_BITS'(issued[stream_plane] - returned[stream_plane]);
    end else begin
      other_inflight <= total_inflight;
    end
  end

  // ARVALID rises straight from the sizing. A plane that restarts after
  // that still gets its burst, and the beats are dropped as stale.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_state <= AR_PICK;
      ar_scan <= '0;
      ar_plane <= '0;
      ar_stale <= 1'b0;
      ar_copy <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_arid <= '0;
      axi_arlen <= '0;
    end else begin
      if (plane_drop[ar_plane]) begin
        ar_stale <= 1'b1;
      end
      case (ar_state)
        AR_PICK: begin
          if (stream_wants) begin
            ar_plane <= stream_plane;
            ar_stale <= plane_drop[stream_plane];
            ar_copy <= 1'b0;
            ar_state <= AR_SIZE;
          end else if (copy_ar_request) begin
            ar_plane <= copy_plane;
            ar_stale <= 1'b0;
            ar_copy <= 1'b1;
            axi_arlen <= {4'd0, copy_beats[3:0] - 4'd1};
            axi_arid <= copy_plane;
            axi_arvalid <= 1'b1;
            ar_state <= AR_ISSUE;
          end else if (fetch_choice[4] && !stream_due) begin
            ar_copy <= 1'b0;
            ar_plane <= fetch_choice[3:0];
            ar_scan <= (fetch_choice[3:0] == 4'(NUM_PLANES - 1)) ? '0 : fetch_choice[3:0] + 4'd1;
            ar_stale <= 1'b0;
            ar_state <= AR_LOAD;
          end
        end

        AR_LOAD: begin
          ar_state <= AR_SIZE;
        end

        AR_SIZE: begin
          if (size_eligible) begin
            axi_arlen <= {4'd0, size_beats[3:0] - 4'd1};
            axi_arid <= ar_plane;
            axi_arvalid <= 1'b1;
            ar_state <= AR_ISSUE;
          end else begin
            ar_state <= AR_PICK;
          end
        end

        AR_ISSUE: begin
          if (axi_arready) begin
            axi_arvalid <= 1'b0;
            if (ar_copy) begin
              ar_state <= AR_COPY;
            end else if (ar_wraps) begin
              ar_state <= AR_WRAP;
            end else begin
              ar_state <= AR_UPDATE;
            end
          end
        end

        AR_WRAP: begin
          ar_state <= AR_UPDATE;
        end

        AR_UPDATE: begin
          if (ar_stale_now || !result_done) begin
            ar_state <= AR_PICK;
          end
        end

        // A copy burst commits here and updates no fill state
        AR_COPY: begin
          ar_state <= AR_PICK;
        end

        default: begin
          ar_state <= AR_PICK;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (ar_state)
      AR_PICK: begin
        ar_for_stream <= stream_wants || (stream_valid && fetch_choice[3:0] == stream_plane);
        if (!stream_wants && copy_ar_request) begin
          ar_beats <= copy_beats;
          axi_araddr <= {copy_source[AXI_ADDR_BITS-1:3], 3'b000};
        end
      end

      AR_SIZE: begin
        ar_beats <= size_beats;
        ar_wraps <= size_left == BEAT_BITS'(size_beats);
        ar_next_left <= size_left - BEAT_BITS'(size_beats);
        axi_araddr <= size_address;
      end

      AR_ISSUE: begin
        ar_next_address <= axi_araddr + {{(AXI_ADDR_BITS-8){1'b0}}, ar_beats, 3'b000};
      end

      // At the page end the fetch runs on into the next row
      AR_WRAP: begin
        ar_next_address <= ar_next_address + {{(AXI_ADDR_BITS-24){1'b0}}, stride_gap};
        ar_next_left <= page_beats;
      end

      default: begin
      end
    endcase
  end

  assign ar_update_fire = ar_state == AR_UPDATE && !ar_stale_now && !result_done;
  // A drop in the commit cycle is left out here, since the window's own
  // restart or abort in that cycle outranks the fetch update.
  assign fetch_commit = ar_commit && !ar_stale && !ar_copy;
  assign copy_ar_taken = ar_state == AR_PICK && !stream_wants && copy_ar_request;
  assign fetch_commit_plane = ar_plane;
  assign fetch_commit_beats = ar_beats;

  // W engine. The planner sizes a burst and sends its AW while the walker
  // still reads the lanes of the one before, so bursts follow each other
  // on W without a gap. One sized burst waits in the queue at most.
  typedef enum logic [1:0] {
    W_PICK,
    W_LOAD,
    W_SIZE,
    W_ADDRESS
  } w_state_t;

  w_state_t                 w_state;
  logic [3:0]               w_scan;
  logic [3:0]               w_plane;
  logic                     w_aborted;
  logic                     w_copy;
  logic                     w_copy_half;
  logic [NUM_PLANES-1:0]    copy_abort;
  logic [4:0]               w_beats;
  logic                     w_odd_start;
  logic [5:0]               w_burst_words;
  logic [AXI_ADDR_BITS-1:0] w_next_address;
  logic [2:0]               w_reserved;
  logic [NUM_PLANES-1:0]    drain_wants;
  logic [4:0]               drain_choice;

  logic [AXI_ADDR_BITS-1:0] drain_address;
  logic [9:0]               drain_words;
  logic                     drain_is_closed;
  logic                     drain_odd_start;
  logic [4:0]               drain_boundary;
  logic [10:0]              drain_lanes;
  logic [4:0]               drain_beats;
  logic [5:0]               drain_burst_words;
  logic [RESPONSE_BITS-1:0] drain_responses;
  logic                     drain_eligible;
  logic                     drain_valid;

  // Planes with words not yet given to a burst
  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      drain_wants[plane] = address_valid[plane]
                           && (drain_closed[plane] ? drain_available[plane] != '0 : drain_available[plane] >= 10'd32);
    end
  end

  assign drain_choice = round_robin(drain_wants, w_scan);

  always_ff @(posedge clk) begin
    if (w_state == W_LOAD) begin
      drain_address <= head_address[w_plane];
      drain_words <= drain_available[w_plane];
      drain_is_closed <= drain_closed[w_plane];
      drain_valid <= address_valid[w_plane];
      drain_responses <= aw_count[w_plane] - b_count[w_plane];
    end
  end

  assign drain_odd_start = drain_address[2];
  assign drain_boundary = beats_to_boundary(drain_address);
  assign drain_lanes = {1'b0, drain_words} + {10'd0, drain_odd_start};

  // An open segment drains only in bursts of 32 words, the same rule that
  // its window reports as busy
  always_comb begin
    drain_beats = drain_boundary;
    drain_eligible = drain_valid && !w_aborted && !plane_drop[w_plane] && drain_responses != '1;
    if (drain_is_closed) begin
      if (drain_lanes[10:1] + {9'd0, drain_lanes[0]} < 10'(drain_boundary)) begin
        drain_beats = drain_lanes[5:1] + {4'd0, drain_lanes[0]};
      end
      drain_eligible = drain_eligible && drain_words != '0;
    end else begin
      drain_eligible = drain_eligible && drain_words >= 10'd32;
    end
    drain_burst_words = {drain_beats, 1'b0} - {5'd0, drain_odd_start};
    if (drain_words < 10'(drain_burst_words)) begin
      drain_burst_words = drain_words[5:0];
    end
  end

  // Walker. Lane 2k is the low word of beat k and lane 2k+1 the high word.
  logic       walk_active;
  logic [3:0] walk_plane;
  logic [4:0] walk_beats;
  logic [5:0] walk_lane;
  logic [5:0] walk_lane_end;
  logic       walk_aborted;
  logic       walk_first_lane;
  logic       queued_valid;
  logic [3:0] queued_plane;
  logic [4:0] queued_beats;
  logic       queued_odd_start;
  logic [5:0] queued_lane_end;
  logic       queued_aborted;
  logic       queued_copy;
  logic [2:0] drain_recent;
  logic       queued_half;
  logic       walk_copy;
  logic       walk_half;
  logic       walk_take;

  logic lane_issue;
  logic lane_starts_beat;
  logic lane_is_last;
  logic beat_ends;
  logic w_handshake;
  logic aw_commit;

  // A copy walk takes a whole beat per cycle from the copy buffer, and a
  // drain walk one lane per cycle from the window.
  assign lane_starts_beat = !walk_lane[0] || walk_first_lane;
  assign lane_is_last = walk_copy ? ({walk_lane[5:1], 1'b1} + 6'd1 >= walk_lane_end)
                                  : (walk_lane + 6'd1 == walk_lane_end);
  assign beat_ends = walk_lane[0] || lane_is_last;
  assign lane_issue = walk_active && (!lane_starts_beat || w_reserved < 3'd4) && !(walk_copy && drain_recent != '0);
  assign walk_take = queued_valid && (!walk_active || (lane_issue && lane_is_last));
  assign w_handshake = axi_wvalid && axi_wready;

  // The AW handshake is registered like the AR one, and the planner waits
  // in W_PICK through the commit cycle so that w_plane and its burst hold.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_commit <= 1'b0;
    end else begin
      aw_commit <= w_state == W_ADDRESS && axi_awready;
    end
  end

  // Planner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_state <= W_PICK;
      w_scan <= '0;
      w_plane <= '0;
      w_aborted <= 1'b0;
      w_copy <= 1'b0;
      w_update_pending <= 1'b0;
      axi_awvalid <= 1'b0;
      axi_awid <= '0;
      axi_awlen <= '0;
    end else begin
      if (w_copy ? copy_abort[w_plane] : plane_drop[w_plane]) begin
        w_aborted <= 1'b1;
      end
      if (aw_commit) begin
        w_update_pending <= !w_aborted && !plane_drop[w_plane] && !w_copy;
      end else if (w_update_fire || plane_drop[w_plane]) begin
        w_update_pending <= 1'b0;
      end
      case (w_state)
        W_PICK: begin
          if (!aw_commit && !w_update_pending && !queued_valid && drain_choice[4]) begin
            w_plane <= drain_choice[3:0];
            w_scan <= (drain_choice[3:0] == 4'(NUM_PLANES - 1)) ? '0 : drain_choice[3:0] + 4'd1;
            w_aborted <= 1'b0;
            w_copy <= 1'b0;
            w_state <= W_LOAD;
          end else if (copy_aw_taken) begin
            w_plane <= copy_plane;
            w_aborted <= copy_abort[copy_plane];
            w_copy <= 1'b1;
            axi_awlen <= {4'd0, copy_half_beats[copy_aw_half][3:0] - 4'd1};
            axi_awid <= copy_plane;
            axi_awvalid <= 1'b1;
            w_state <= W_ADDRESS;
          end
        end

        W_LOAD: begin
          w_state <= W_SIZE;
        end

        // A burst that lost its plane before AW is dropped here, and one
        // that loses it later is walked with empty strobes
        W_SIZE: begin
          if (drain_eligible) begin
            axi_awlen <= {4'd0, drain_beats[3:0] - 4'd1};
            axi_awid <= w_plane;
            axi_awvalid <= 1'b1;
            w_state <= W_ADDRESS;
          end else begin
            w_state <= W_PICK;
          end
        end

        W_ADDRESS: begin
          if (axi_awready) begin
            axi_awvalid <= 1'b0;
            w_state <= W_PICK;
          end
        end

        default: begin
          w_state <= W_PICK;
        end
      endcase
    end
  end

  // Data-in drains go first, because the rings cannot wait. The copy
  // takes the gaps between their bursts.
  assign copy_aw_taken = w_state == W_PICK && !aw_commit && !w_update_pending && !queued_valid
                         && !drain_choice[4] && copy_aw_request;

  always_ff @(posedge clk) begin
    case (w_state)
      W_PICK: begin
        if (copy_aw_taken) begin
          w_copy_half <= copy_aw_half;
          w_beats <= copy_half_beats[copy_aw_half];
          w_odd_start <= copy_half_odd[copy_aw_half];
          w_burst_words <= copy_half_words[copy_aw_half];
          axi_awaddr <= {copy_half_target[copy_aw_half][AXI_ADDR_BITS-1:3], 3'b000};
        end
      end

      W_SIZE: begin
        w_beats <= drain_beats;
        w_odd_start <= drain_odd_start;
        w_burst_words <= drain_burst_words;
        axi_awaddr <= {drain_address[AXI_ADDR_BITS-1:3], 3'b000};
      end

      W_ADDRESS: begin
        w_next_address <= drain_address + {{(AXI_ADDR_BITS-8){1'b0}}, w_burst_words, 2'b00};
      end

      default: begin
      end
    endcase
  end

  assign w_update_fire = w_update_pending && !result_done && ar_state != AR_UPDATE;
  assign drain_commit = aw_commit && !w_aborted && !w_copy;
  assign drain_commit_plane = w_plane;
  assign drain_commit_words = w_burst_words;

  // Queue and walker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
      walk_active <= 1'b0;
    end else begin
      if (aw_commit) begin
        queued_valid <= 1'b1;
      end else if (walk_take) begin
        queued_valid <= 1'b0;
      end
      if (walk_take) begin
        walk_active <= 1'b1;
      end else if (lane_issue && lane_is_last) begin
        walk_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_commit) begin
      queued_plane <= w_plane;
      queued_beats <= w_beats;
      queued_odd_start <= w_odd_start;
      queued_lane_end <= w_burst_words + {5'd0, w_odd_start};
      queued_copy <= w_copy;
      queued_half <= w_copy_half;
      queued_aborted <= w_aborted || (w_copy ? copy_abort[w_plane] : plane_drop[w_plane]);
    end else if (queued_copy ? copy_abort[queued_plane] : plane_drop[queued_plane]) begin
      queued_aborted <= 1'b1;
    end

    if (walk_take) begin
      walk_plane <= queued_plane;
      walk_beats <= queued_beats;
      walk_lane <= {5'd0, queued_odd_start};
      walk_lane_end <= queued_lane_end;
      walk_first_lane <= 1'b1;
      walk_copy <= queued_copy;
      walk_half <= queued_half;
      walk_aborted <= queued_aborted || (queued_copy ? copy_abort[queued_plane] : plane_drop[queued_plane]);
    end else begin
      if (lane_issue) begin
        walk_lane <= walk_copy ? {walk_lane[5:1] + 5'd1, 1'b0} : walk_lane + 6'd1;
        walk_first_lane <= 1'b0;
      end
      if (walk_copy ? copy_abort[walk_plane] : plane_drop[walk_plane]) begin
        walk_aborted <= 1'b1;
      end
    end
  end

  // Lanes of an aborted burst are walked without reading, so their strobes stay 0
  assign drain_read_valid = lane_issue && !walk_copy;
  assign drain_read_plane = walk_plane;
  assign drain_read_tag = {!walk_aborted && !plane_drop[walk_plane], walk_lane[0], beat_ends,
                           beat_ends && walk_lane[5:1] == walk_beats - 5'd1};

  // A copy beat reaches the W queue one cycle after its issue, and a drain
  // lane four cycles after, through the window. A copy walk therefore waits
  // until the lanes of the drain before it have left the window, which
  // keeps the beats in walk order.
  logic       copy_pipe_valid;
  logic [3:0] copy_pipe_index;
  logic [7:0] copy_pipe_strobe;
  logic       copy_pipe_last;
  logic       copy_pipe_release;
  logic       copy_low_lane;
  logic       copy_high_lane;
  logic       copy_live;

  assign copy_low_lane = !(walk_first_lane && walk_lane[0]);
  assign copy_high_lane = {walk_lane[5:1], 1'b1} < walk_lane_end;
  assign copy_live = !walk_aborted && !copy_abort[walk_plane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_pipe_valid <= 1'b0;
      drain_recent <= '0;
    end else begin
      copy_pipe_valid <= lane_issue && walk_copy;
      drain_recent <= {drain_recent[1:0], lane_issue && !walk_copy};
    end
  end

  always_ff @(posedge clk) begin
    if (lane_issue && walk_copy) begin
      copy_pipe_index <= {walk_half, walk_lane[3:1]};
      copy_pipe_strobe <= {{4{copy_live && copy_high_lane}}, {4{copy_live && copy_low_lane}}};
      copy_pipe_last <= walk_lane[5:1] == walk_beats - 5'd1;
      copy_pipe_release <= lane_is_last;
    end
  end

  assign copy_half_release[0] = copy_pipe_valid && copy_pipe_release && !copy_pipe_index[3];
  assign copy_half_release[1] = copy_pipe_valid && copy_pipe_release && copy_pipe_index[3];

  // Beat assembly
  logic [63:0] assembly_data;
  logic [7:0]  assembly_strobe;
  logic [63:0] beat_data;
  logic [7:0]  beat_strobe;
  logic        beat_push;
  logic        beat_last;

  always_comb begin
    beat_data = assembly_data;
    beat_strobe = assembly_strobe;
    if (drain_data_tag[2]) begin
      beat_data[63:32] = drain_data;
      beat_strobe[7:4] = drain_data_tag[3] ? 4'hF : 4'h0;
    end else begin
      beat_data[31:0] = drain_data;
      beat_strobe[3:0] = drain_data_tag[3] ? 4'hF : 4'h0;
    end
  end

  logic [63:0] queue_data;
  logic [7:0]  queue_strobe;

  assign beat_push = (drain_data_valid && drain_data_tag[1]) || copy_pipe_valid;
  assign beat_last = copy_pipe_valid ? copy_pipe_last : drain_data_tag[0];
  assign queue_data = copy_pipe_valid ? copy_buffer[copy_pipe_index] : beat_data;
  assign queue_strobe = copy_pipe_valid ? copy_pipe_strobe : beat_strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_strobe <= '0;
    end else if (drain_data_valid) begin
      if (beat_push) begin
        assembly_strobe <= '0;
      end else begin
        assembly_strobe <= beat_strobe;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_data_valid) begin
      assembly_data <= beat_data;
    end
  end

  // W queue and output register
  logic [2:0][72:0] w_queue;
  logic [1:0]       w_queue_count;
  logic             w_queue_pop;
  logic [72:0]      w_queue_head;

  assign w_queue_head = beat_push && w_queue_count == 2'd0 ? {beat_last, queue_strobe, queue_data} : w_queue[0];
  assign w_queue_pop = (w_queue_count != 2'd0 || beat_push) && (!axi_wvalid || axi_wready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_queue_count <= '0;
    end else begin
      w_queue_count <= w_queue_count + {1'b0, beat_push} - {1'b0, w_queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (w_queue_pop) begin
      if (beat_push && w_queue_count == 2'd2) begin
        w_queue[1] <= {beat_last, queue_strobe, queue_data};
      end else begin
        w_queue[1] <= w_queue[2];
      end
      if (beat_push && w_queue_count == 2'd1) begin
        w_queue[0] <= {beat_last, queue_strobe, queue_data};
      end else begin
        w_queue[0] <= w_queue[1];
      end
    end else if (beat_push) begin
      case (w_queue_count)
        2'd0: w_queue[0] <= {beat_last, queue_strobe, queue_data};
        2'd1: w_queue[1] <= {beat_last, queue_strobe, queue_data};
        default: w_queue[2] <= {beat_last, queue_strobe, queue_data};
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
      axi_wstrb <= '0;
    end else if (w_queue_pop) begin
      axi_wvalid <= 1'b1;
      axi_wlast <= w_queue_head[72];
      axi_wstrb <= w_queue_head[71:64];
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
  end

  // Slave hold of the write channels, counted to HOLD_CYCLES. The page cache
  // drops a waiting segment's program only under such a hold.
  localparam int HOLD_CYCLES = 8;
  logic [3:0] hold_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (!(axi_wvalid && !axi_wready) && !(axi_awvalid && !axi_awready)) begin
      hold_count <= '0;
    end else if (!write_held) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  assign write_held = hold_count == 4'(HOLD_CYCLES);

  always_ff @(posedge clk) begin
    if (w_queue_pop) begin
      axi_wdata <= w_queue_head[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_reserved <= '0;
    end else begin
      w_reserved <= w_reserved + {2'd0, lane_issue && lane_starts_beat} - {2'd0, w_handshake};
    end
  end

  // B responses
  logic                     b_valid_q;
  logic [3:0]               b_plane_q;
  logic                     b_error_q;
  logic                     b_for_done;
  logic [RESPONSE_BITS-1:0] b_count_sum;
  logic [RESPONSE_BITS-1:0] aw_count_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_valid_q <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_plane_q <= axi_bid;
    b_error_q <= axi_bresp != 2'b00;
  end

  // A response counts against the committed program while that program
  // still waits for its marked responses, and against the next otherwise
  // Responses of a later program can arrive before the event scan comes
  // round, so a program is done once the responses still owed are no more
  // than those issued after its mark, not only when the count equals it.
  function automatic logic responses_reached(input logic [RESPONSE_BITS-1:0] issued_count,
                                             input logic [RESPONSE_BITS-1:0] answered_count,
                                             input logic [RESPONSE_BITS-1:0] mark);
    return (issued_count - answered_count) <= (issued_count - mark);
  endfunction

  // Copy bursts are counted apart from drain bursts. A copy AW goes only
  // while its plane owes no drain response, so the plane's outstanding
  // writes are always copy bursts followed by drain bursts, and since B
  // returns in AW order for one ID, the first copy_owed responses of the
  // copy plane are the copy's. The next copy starts once they are all in.
  localparam int COPY_OWED_BITS = 6;

  logic [COPY_OWED_BITS-1:0] copy_owed;
  logic                      copy_response;
  logic                      copy_drains_clear;

  assign copy_response = b_valid_q && b_plane_q == copy_plane && copy_owed != '0;
  assign copy_drains_clear = aw_count[copy_plane] - b_count[copy_plane] == RESPONSE_BITS'(copy_owed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_owed <= '0;
    end else begin
      copy_owed <= copy_owed + COPY_OWED_BITS'(aw_commit && w_copy) - COPY_OWED_BITS'(copy_response);
    end
  end

  // A copy response counts against the program being copied, and a drain
  // response against the committed program until its staging writes are
  // answered and against the plane's next program after that.
  assign b_for_done = done_valid[b_plane_q]
                      && (copy_response
                          || (done_stage[b_plane_q] == DONE_STAGING
                              && !responses_reached(aw_count[b_plane_q], b_count[b_plane_q], done_mark[b_plane_q])));
  assign b_count_sum = b_count[b_plane_q] + RESPONSE_BITS'(1);
  assign aw_count_sum = aw_count[w_plane] + RESPONSE_BITS'(1);

  // Segment pops, one plane per cycle in scan order
  logic [3:0] event_scan;
  logic       pop_request;

  assign pop_plane = event_scan;
  assign pop_request = segment_done[pop_plane] && !plane_drop[pop_plane] && !w_update_pending
                       && !((address_busy || address_start_q) && address_plane == pop_plane)
                       && !(add_valid && add_plane == pop_plane) && !(sum_valid && sum_plane == pop_plane)
                       && !waiting_valid[pop_plane] && !waiting_tail[pop_plane]
                       && !(segment_commit[pop_plane] && done_valid[pop_plane]);
  assign pop_fire = pop_request && !result_done && ar_state != AR_UPDATE;

  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      segment_pop[plane] = pop_fire && pop_plane == 4'(plane);
    end
  end

  always_comb begin
    if (result_done) begin
      head_write_value = result_address;
    end else if (ar_state == AR_UPDATE) begin
      head_write_value = ar_next_address;
    end else if (w_update_pending) begin
      head_write_value = w_next_address;
    end else begin
      head_write_value = tail_address[pop_plane];
    end
    left_write_value = result_done ? result_beats : ar_next_left;
  end

  // Per-plane bookkeeping
  logic [NUM_PLANES-1:0] r_hit;
  logic [NUM_PLANES-1:0] ar_hit;
  logic [NUM_PLANES-1:0] aw_hit;
  logic [NUM_PLANES-1:0] b_hit;
  logic [NUM_PLANES-1:0] head_write;
  logic [NUM_PLANES-1:0] left_write;
  logic [NUM_PLANES-1:0] address_hit;
  logic [NUM_PLANES-1:0] done_ack;

  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      r_hit[plane] = rbuf_take && !route_copy && route_plane == 4'(plane);
      ar_hit[plane] = ar_commit && !ar_copy && ar_plane == 4'(plane);
      aw_hit[plane] = aw_commit && w_plane == 4'(plane);
      b_hit[plane] = b_valid_q && b_plane_q == 4'(plane);
      address_hit[plane] = result_done && result_live && !plane_drop[plane] && result_plane == 4'(plane);
      head_write[plane] = (address_hit[plane] && result_kind != COMMAND_TAIL)
                          || (ar_update_fire && ar_plane == 4'(plane))
                          || (w_update_fire && w_plane == 4'(plane))
                          || segment_pop[plane];
      left_write[plane] = (address_hit[plane] && result_kind == COMMAND_FILL)
                          || (ar_update_fire && ar_plane == 4'(plane));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= '0;
      tail_valid <= '0;
      issued <= '0;
      returned <= '0;
      stale_mark <= '0;
      dropping <= '0;
      aw_count <= '0;
      b_count <= '0;
      response_fail <= '0;
      done_valid <= '0;
      done_stage <= '0;
      total_inflight <= '0;
      total_responses <= '0;
    end else begin
      total_inflight <= total_inflight + (ar_commit ? TOTAL_BITS'(ar_beats) : '0) - TOTAL_BITS'(rbuf_take && route_known);
      total_responses <= total_responses + TOTAL_RESPONSE_BITS'(aw_commit) - TOTAL_RESPONSE_BITS'(b_valid_q);
      for (int plane = 0; plane < NUM_PLANES; plane++) begin
        if (ar_hit[plane]) begin
          issued[plane] <= issued_sum;
        end
        if (r_hit[plane]) begin
          returned[plane] <= route_returned + INFLIGHT_BITS'(1);
        end
        if (aw_hit[plane]) begin
          aw_count[plane] <= aw_count_sum;
        end
        if (b_hit[plane]) begin
          b_count[plane] <= b_count_sum;
        end

        // Every beat issued before a restart is stale, and so is a burst
        // whose ARVALID was already up when its plane restarted
        if (plane_drop[plane]) begin
          stale_mark[plane] <= ar_hit[plane] ? issued_sum : issued[plane];
          dropping[plane] <= 1'b1;
        end else if (ar_hit[plane] && ar_stale) begin
          stale_mark[plane] <= issued_sum;
          dropping[plane] <= 1'b1;
        end else if (r_hit[plane] && !route_stale) begin
          dropping[plane] <= 1'b0;
        end

        if (plane_drop[plane]) begin
          address_valid[plane] <= 1'b0;
        end else if (address_hit[plane] && result_kind != COMMAND_TAIL) begin
          address_valid[plane] <= result_kind != COMMAND_FILL || !result_past_end;
        end else if (segment_pop[plane]) begin
          address_valid[plane] <= tail_valid[plane];
        end

        if (plane_abort[plane] || (command_hit[plane] && command_kind == COMMAND_HEAD)) begin
          tail_valid[plane] <= 1'b0;
        end else if (address_hit[plane] && result_kind == COMMAND_TAIL) begin
          tail_valid[plane] <= 1'b1;
        end else if (segment_pop[plane]) begin
          tail_valid[plane] <= 1'b0;
        end

        // Program completion: staging writes, then the copy, then its writes
        if (plane_abort[plane]) begin
          done_valid[plane] <= 1'b0;
          done_stage[plane] <= DONE_STAGING;
          response_fail[plane] <= 1'b0;
        end else if (segment_pop[plane] && segment_commit[plane]) begin
          done_valid[plane] <= 1'b1;
          done_stage[plane] <= DONE_STAGING;
          response_fail[plane] <= 1'b0;
        end else begin
          if (done_ack[plane]) begin
            done_valid[plane] <= 1'b0;
          end
          if (copy_request[plane]) begin
            done_stage[plane] <= DONE_COPY;
          end
          if (copy_finish && copy_plane == 4'(plane)) begin
            done_stage[plane] <= DONE_ROW;
          end
          if (b_hit[plane] && b_error_q && !b_for_done && !copy_response) begin
            response_fail[plane] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      if (head_write[plane]) begin
        head_address[plane] <= head_write_value;
      end
      if (left_write[plane]) begin
        beats_left[plane] <= left_write_value;
      end
      if (address_hit[plane] && result_kind == COMMAND_TAIL) begin
        tail_address[plane] <= result_address;
      end

      if (command_hit[plane] && command_kind == COMMAND_FILL) begin
        arrival_beat[plane] <= BEAT_BITS'(command_col_word[COL_WORD_BITS-1:1]);
        arrival_row[plane] <= command_row;
        plane_retry[plane] <= command_retry;
      end else if (r_hit[plane] && route_deliver) begin
        arrival_beat[plane] <= route_row_end ? '0 : route_beat + BEAT_BITS'(1);
        arrival_row[plane] <= route_row_end ? route_row + PAGE_ROW_BITS'(1) : route_row;
      end

      if (segment_pop[plane] && segment_commit[plane]) begin
        done_staging[plane] <= segment_staging[plane];
        done_fail[plane] <= segment_fail[plane] || response_fail[plane] || (b_hit[plane] && b_error_q);
        done_mark[plane] <= aw_hit[plane] ? aw_count_sum : aw_count[plane];
      end else begin
        if ((b_hit[plane] && b_error_q && b_for_done) || (route_copy && route_error && copy_plane == 4'(plane))) begin
          done_fail[plane] <= 1'b1;
        end
      end
    end
  end

  // An abort from FFh is reported once the plane's copy has stopped and
  // every write of the plane has its response, so the plane stays busy
  // until no write of the copy can still reach the row.
  logic [NUM_PLANES-1:0] abort_report;
  logic [NUM_PLANES-1:0] abort_ack;
  logic [NUM_PLANES-1:0] taken_report;
  logic [NUM_PLANES-1:0] taken_ack;
  logic [NUM_PLANES-1:0] plane_writing;

  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      plane_writing[plane] = (copy_state != COPY_IDLE && copy_plane == 4'(plane))
                             || (!copy_halves_free && copy_plane == 4'(plane))
                             || (w_state != W_PICK && w_plane == 4'(plane))
                             || (aw_commit && w_plane == 4'(plane))
                             || (queued_valid && queued_plane == 4'(plane))
                             || (walk_active && walk_plane == 4'(plane))
                             || aw_count[plane] != b_count[plane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || crossing_reset) begin
      abort_report <= '0;
    end else begin
      for (int plane = 0; plane < NUM_PLANES; plane++) begin
        if (command_hit[plane] && command_kind == COMMAND_ABORT) begin
          abort_report[plane] <= 1'b1;
        end else if (abort_ack[plane]) begin
          abort_report[plane] <= 1'b0;
        end
      end
    end
  end

  // Events, at most one every third cycle so the registered push never
  // outruns the FIFO's full flag
  logic event_push_previous;
  logic event_allowed;
  logic event_fill;
  logic event_done;
  logic event_abort;
  logic event_taken;
  logic event_error;
  logic done_request;

  // A program whose staging writes failed is reported at once and never
  // copied, so its row stays as it was. A copied program is done once the
  // copy has finished and its last copy burst is answered.
  logic scan_reached;
  logic scan_copy_answered;

  assign scan_reached = responses_reached(aw_count[event_scan], b_count[event_scan], done_mark[event_scan]);
  assign scan_copy_answered = copy_plane != event_scan || copy_owed == '0;
  assign done_request = done_valid[event_scan]
                        && ((done_stage[event_scan] == DONE_ROW && scan_copy_answered)
                            || (done_stage[event_scan] == DONE_STAGING && done_fail[event_scan] && scan_reached));

  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      copy_request[plane] = event_scan == 4'(plane) && done_valid[plane] && scan_reached
                            && done_stage[plane] == DONE_STAGING && !done_fail[plane] && !copy_held[plane];
    end
  end

  // A program queued by 11h waits for the final confirm of its die
  always_ff @(posedge clk) begin
    if (!rst_n || crossing_reset) begin
      copy_held <= '0;
    end else begin
      copy_held <= (copy_held | copy_hold_set) & ~copy_hold_clear & ~plane_abort;
    end
  end
  assign event_allowed = !evt_full && !evt_push && !event_push_previous && !crossing_reset;
  assign event_fill = event_allowed && fill_ready_request[event_scan];
  assign event_done = event_allowed && !fill_ready_request[event_scan] && done_request;
  assign event_abort = event_allowed && !fill_ready_request[event_scan] && !done_request
                       && abort_report[event_scan] && !plane_writing[event_scan]
                       && !(command_hit[event_scan] && command_kind == COMMAND_ABORT);
  assign event_taken = event_allowed && !fill_ready_request[event_scan] && !done_request && !event_abort
                       && taken_report[event_scan];
  assign event_error = event_allowed && !fill_ready_request[event_scan] && !done_request && !event_abort
                       && !taken_report[event_scan] && fill_error[event_scan];

  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      fill_ready_ack[plane] = event_fill && event_scan == 4'(plane);
      done_ack[plane] = event_done && event_scan == 4'(plane);
      abort_ack[plane] = event_abort && event_scan == 4'(plane);
      taken_ack[plane] = event_taken && event_scan == 4'(plane);
      fill_error_ack[plane] = event_error && event_scan == 4'(plane);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_scan <= '0;
      evt_push <= 1'b0;
      event_push_previous <= 1'b0;
    end else begin
      event_push_previous <= evt_push;
      evt_push <= event_fill || event_done || event_abort || event_taken || event_error;
      event_scan <= (event_scan == 4'(NUM_PLANES - 1)) ? '0 : event_scan + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (event_fill) begin
      evt_data.kind <= EVT_FILL_READY;
      evt_data.plane <= event_scan;
      evt_data.tag <= fill_ready_tag[event_scan];
      evt_data.fail <= 1'b0;
    end else if (event_done) begin
      evt_data.kind <= EVT_PROGRAM_DONE;
      evt_data.plane <= event_scan;
      evt_data.tag <= TAG_BITS'(done_staging[event_scan]);
      evt_data.fail <= done_fail[event_scan];
    end else if (event_abort) begin
      evt_data.kind <= EVT_ABORT_DONE;
      evt_data.plane <= event_scan;
      evt_data.tag <= '0;
      evt_data.fail <= 1'b0;
    end else if (event_taken) begin
      evt_data.kind <= EVT_LIST_TAKEN;
      evt_data.plane <= event_scan;
      evt_data.tag <= TAG_BITS'(done_staging[event_scan]);
      evt_data.fail <= 1'b0;
    end else if (event_error) begin
      evt_data.kind <= EVT_READ_ERROR;
      evt_data.plane <= event_scan;
      evt_data.tag <= '0;
      evt_data.fail <= 1'b1;
    end
  end

  // Copy engine. One program at a time is copied, segment by segment and
  // in bursts that fit both 4 KiB boundaries, from the staging page into a
  // buffer of two bursts and from there to the row. Reads run one burst
  // ahead of writes, and a reset of the plane stops the copy.
  logic [3:0]               copy_list_segments;
  logic [JOB_SLOTS-1:0]                                      job_valid;
  logic [JOB_SLOTS-1:0][3:0]                                 job_plane;
  logic [JOB_SLOTS-1:0][3:0]                                 job_count;
  logic [JOB_SLOTS-1:0][MAX_SEGMENTS-1:0][COL_WORD_BITS-1:0] job_start;
  logic [JOB_SLOTS-1:0][MAX_SEGMENTS-1:0][COL_WORD_BITS-1:0] job_words;
  logic [JOB_SLOTS-1:0][PAGE_ROW_BITS-1:0]                   job_row;
  logic [NUM_PLANES-1:0]    list_pending;
  logic [NUM_PLANES-1:0]    list_loaded;
  logic                     list_load_active;
  logic                     list_load_stop;
  logic                     list_load_done;
  logic [3:0]               list_load_plane;
  logic [SLOT_BITS-1:0]     list_load_slot;
  logic [2:0]               list_load_index;
  logic [4:0]               list_load_pick;
  logic [SLOT_BITS:0]       free_pick;
  logic [SLOT_BITS-1:0]     pick_slot;
  logic [SLOT_BITS-1:0]     copy_slot;
  logic                     copy_advance;
  logic [COL_WORD_BITS-1:0] copy_list_start;
  logic [COL_WORD_BITS-1:0] copy_list_words;
  logic [PAGE_ROW_BITS-1:0] copy_list_row;
  logic [4:0]               copy_pick;
  logic [COL_WORD_BITS:0]   copy_lanes;
  logic [COL_WORD_BITS-1:0] copy_needed_beats;
  logic [4:0]               copy_size_beats;
  logic [5:0]               copy_size_words;
  logic [4:0]               copy_source_boundary;
  logic [4:0]               copy_target_boundary;
  logic                     copy_returned;

  assign copy_abort = plane_abort;
  assign copy_kill = copy_abort[copy_plane];

  // A slot holds the window's eight entries in order, and the list is the
  // last job_count of them. The copy walks all eight, reading entry 0 and
  // shifting, and skips the entries in front of the list.
  assign copy_list_segments = 4'(MAX_SEGMENTS);
  assign copy_list_start = job_start[copy_slot][0];
  assign copy_list_words = (copy_next >= 4'(MAX_SEGMENTS) - job_count[copy_slot]) ? job_words[copy_slot][0] : '0;
  assign copy_list_row = job_row[copy_slot];
  assign copy_advance = copy_state == COPY_SEGMENT && copy_next != copy_list_segments;

  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      copy_shift[plane] = list_load_active && list_load_plane == 4'(plane);
    end
  end

  // Job slots. Once a program's commit has left its window, its segment
  // list is moved here, one entry per cycle, and reported as taken, so the
  // window can record the plane's next program before this one is copied.
  // A slot is freed when the plane's program is reported done or aborted.
  always_comb begin
    list_load_pick = '0;
    for (int plane = NUM_PLANES - 1; plane >= 0; plane--) begin
      if (list_pending[plane]) begin
        list_load_pick = {1'b1, 4'(plane)};
      end
    end
    free_pick = '0;
    for (int slot = JOB_SLOTS - 1; slot >= 0; slot--) begin
      if (!job_valid[slot]) begin
        free_pick = {1'b1, SLOT_BITS'(slot)};
      end
    end
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      list_loaded[plane] = 1'b0;
      for (int slot = 0; slot < JOB_SLOTS; slot++) begin
        if (job_valid[slot] && job_plane[slot] == 4'(plane)) begin
          list_loaded[plane] = 1'b1;
        end
      end
    end
    pick_slot = '0;
    for (int slot = 0; slot < JOB_SLOTS; slot++) begin
      if (job_valid[slot] && job_plane[slot] == copy_pick[3:0]) begin
        pick_slot = SLOT_BITS'(slot);
      end
    end
  end

  assign list_load_stop = plane_abort[list_load_plane] || done_ack[list_load_plane];
  assign list_load_done = list_load_active && list_load_index == 3'(MAX_SEGMENTS - 1) && !list_load_stop;

  always_ff @(posedge clk) begin
    if (!rst_n || crossing_reset) begin
      list_load_active <= 1'b0;
      list_pending <= '0;
      job_valid <= '0;
      taken_report <= '0;
    end else begin
      if (list_load_active) begin
        if (list_load_stop || list_load_done) begin
          list_load_active <= 1'b0;
        end
      end else if (list_load_pick[4] && free_pick[SLOT_BITS]) begin
        list_load_active <= 1'b1;
        list_load_plane <= list_load_pick[3:0];
        list_load_slot <= free_pick[SLOT_BITS-1:0];
      end

      for (int plane = 0; plane < NUM_PLANES; plane++) begin
        if (segment_pop[plane] && segment_commit[plane] && !segment_fail[plane]) begin
          list_pending[plane] <= 1'b1;
        end else if ((list_load_done && list_load_plane == 4'(plane)) || plane_abort[plane] || done_ack[plane]) begin
          list_pending[plane] <= 1'b0;
        end
        if (list_load_done && list_load_plane == 4'(plane)) begin
          taken_report[plane] <= 1'b1;
        end else if (taken_ack[plane] || done_ack[plane] || plane_abort[plane]) begin
          taken_report[plane] <= 1'b0;
        end
      end

      for (int slot = 0; slot < JOB_SLOTS; slot++) begin
        if (list_load_done && list_load_slot == SLOT_BITS'(slot)) begin
          job_valid[slot] <= 1'b1;
        end else if (!done_valid[job_plane[slot]]) begin
          job_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    list_load_index <= list_load_active ? list_load_index + 3'd1 : '0;
    for (int slot = 0; slot < JOB_SLOTS; slot++) begin
      if ((list_load_active && list_load_slot == SLOT_BITS'(slot)) || (copy_advance && copy_slot == SLOT_BITS'(slot))) begin
        for (int entry = 0; entry < MAX_SEGMENTS - 1; entry++) begin
          job_start[slot][entry] <= job_start[slot][entry + 1];
          job_words[slot][entry] <= job_words[slot][entry + 1];
        end
        job_start[slot][MAX_SEGMENTS - 1] <= copy_start[list_load_plane];
        job_words[slot][MAX_SEGMENTS - 1] <= copy_words[list_load_plane];
      end
    end
    if (list_load_active && list_load_index == '0) begin
      job_plane[list_load_slot] <= list_load_plane;
      job_count[list_load_slot] <= copy_segments[list_load_plane];
      job_row[list_load_slot] <= copy_row[list_load_plane];
    end
  end

  always_comb begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      copy_ready[plane] = done_valid[plane] && done_stage[plane] == DONE_COPY && list_loaded[plane];
    end
    copy_pick = '0;
    for (int plane = NUM_PLANES - 1; plane >= 0; plane--) begin
      if (copy_ready[plane]) begin
        copy_pick = {1'b1, 4'(plane)};
      end
    end
  end

  // The copy takes the address unit only while no plane has a job waiting
  // and the dispatcher sends no command.
  assign copy_address_start = (copy_state == COPY_SOURCE || copy_state == COPY_TARGET) && !copy_address_sent
                              && address_ready && !unit_pick && !command_valid && !crossing_reset && !copy_kill;
  assign copy_address_die = (copy_state == COPY_SOURCE) ? 4'(NUM_DIES) : (copy_plane >> 1);
  assign copy_address_row = (copy_state == COPY_SOURCE) ? PAGE_ROW_BITS'({copy_plane, copy_staging}) : copy_list_row;
  assign copy_ar_request = copy_state == COPY_READ && !copy_kill;
  assign copy_aw_request = copy_half_state[copy_aw_half] == HALF_READY && !copy_kill && copy_drains_clear
                           && copy_owed != '1;
  assign copy_halves_free = copy_half_state[0] == HALF_FREE && copy_half_state[1] == HALF_FREE;
  assign copy_finish = copy_state == COPY_FINISH && copy_halves_free && copy_inflight == '0 && !copy_kill;
  assign copy_returned = route_copy && copy_state != COPY_DISCARD
                         && copy_received == copy_half_beats[copy_return_half][2:0] - 3'd1;

  // Burst size
  assign copy_lanes = {1'b0, copy_left} + {{COL_WORD_BITS{1'b0}}, copy_source[2]};
  assign copy_needed_beats = copy_lanes[COL_WORD_BITS:1] + {{(COL_WORD_BITS-1){1'b0}}, copy_lanes[0]};
  assign copy_source_boundary = beats_to_boundary(copy_source);
  assign copy_target_boundary = beats_to_boundary(copy_target);

  always_comb begin
    copy_size_beats = 5'(COPY_BURST_BEATS);
    if (copy_source_boundary < copy_size_beats) begin
      copy_size_beats = copy_source_boundary;
    end
    if (copy_target_boundary < copy_size_beats) begin
      copy_size_beats = copy_target_boundary;
    end
    if (copy_needed_beats < COL_WORD_BITS'(copy_size_beats)) begin
      copy_size_beats = copy_needed_beats[4:0];
    end
    copy_size_words = {copy_size_beats, 1'b0} - {5'd0, copy_source[2]};
    if (copy_left < COL_WORD_BITS'(copy_size_words)) begin
      copy_size_words = copy_left[5:0];
    end
  end

  // Issue side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_state <= COPY_IDLE;
      copy_plane <= '0;
      copy_address_sent <= 1'b0;
    end else begin
      case (copy_state)
        COPY_IDLE: begin
          if (copy_pick[4] && copy_owed == '0) begin
            copy_plane <= copy_pick[3:0];
            copy_address_sent <= 1'b0;
            copy_state <= COPY_SOURCE;
          end
        end

        COPY_SOURCE, COPY_TARGET: begin
          if (copy_kill) begin
            copy_state <= COPY_IDLE;
          end else if (copy_address_start) begin
            copy_address_sent <= 1'b1;
          end else if (copy_address_sent && address_done) begin
            copy_address_sent <= 1'b0;
            copy_state <= (copy_state == COPY_SOURCE) ? COPY_TARGET : COPY_SEGMENT;
          end
        end

        COPY_SEGMENT: begin
          if (copy_kill) begin
            copy_state <= COPY_DISCARD;
          end else if (copy_next == copy_list_segments) begin
            copy_state <= COPY_FINISH;
          end else if (copy_list_words != '0) begin
            copy_state <= COPY_SIZE;
          end
        end

        COPY_SIZE: begin
          if (copy_kill) begin
            copy_state <= COPY_DISCARD;
          end else if (copy_half_state[copy_issue_half] == HALF_FREE) begin
            copy_state <= COPY_READ;
          end
        end

        COPY_READ: begin
          if (copy_ar_taken) begin
            copy_state <= (copy_left == COL_WORD_BITS'(copy_burst_words)) ? COPY_SEGMENT : COPY_SIZE;
          end else if (copy_kill) begin
            copy_state <= COPY_DISCARD;
          end
        end

        COPY_FINISH: begin
          if (copy_kill) begin
            copy_state <= COPY_DISCARD;
          end else if (copy_finish) begin
            copy_state <= COPY_IDLE;
          end
        end

        // Beats of a stopped copy are still owed by the slave
        COPY_DISCARD: begin
          if (copy_inflight == '0) begin
            copy_state <= COPY_IDLE;
          end
        end

        default: begin
          copy_state <= COPY_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (copy_state == COPY_IDLE && copy_pick[4] && copy_owed == '0) begin
      copy_staging <= done_staging[copy_pick[3:0]];
      copy_slot <= pick_slot;
      copy_next <= '0;
    end
    if (copy_address_sent && address_done) begin
      if (copy_state == COPY_SOURCE) begin
        copy_source_base <= address_result;
      end else begin
        copy_target_base <= address_result;
      end
    end
    if (copy_state == COPY_SEGMENT && copy_next != copy_list_segments) begin
      copy_source <= copy_source_base + {{(AXI_ADDR_BITS-COL_WORD_BITS-2){1'b0}}, copy_list_start, 2'b00};
      copy_target <= copy_target_base + {{(AXI_ADDR_BITS-COL_WORD_BITS-2){1'b0}}, copy_list_start, 2'b00};
      copy_left <= copy_list_words;
      copy_next <= copy_next + 4'd1;
    end
    if (copy_state == COPY_SIZE) begin
      copy_beats <= copy_size_beats;
      copy_burst_words <= copy_size_words;
      copy_odd <= copy_source[2];
    end
    if (copy_ar_taken) begin
      copy_half_beats[copy_issue_half] <= copy_beats;
      copy_half_words[copy_issue_half] <= copy_burst_words;
      copy_half_odd[copy_issue_half] <= copy_odd;
      copy_half_target[copy_issue_half] <= copy_target;
      copy_source <= copy_source + {{(AXI_ADDR_BITS-8){1'b0}}, copy_burst_words, 2'b00};
      copy_target <= copy_target + {{(AXI_ADDR_BITS-8){1'b0}}, copy_burst_words, 2'b00};
      copy_left <= copy_left - COL_WORD_BITS'(copy_burst_words);
    end
  end

  // Buffer halves. A half is read into, waits for its AW, is walked, and
  // is freed when its last beat leaves the buffer. A stopped copy frees the
  // halves that have no AW yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_inflight <= '0;
      copy_issue_half <= 1'b0;
      copy_return_half <= 1'b0;
      copy_aw_half <= 1'b0;
      copy_received <= '0;
      copy_half_state <= '0;
    end else begin
      copy_inflight <= copy_inflight + (copy_ar_taken ? {1'b0, copy_beats} : 6'd0) - 6'(route_copy);
      if (copy_kill && copy_state != COPY_IDLE && copy_state != COPY_DISCARD) begin
        copy_issue_half <= 1'b0;
        copy_return_half <= 1'b0;
        copy_aw_half <= 1'b0;
        copy_received <= '0;
        for (int half = 0; half < 2; half++) begin
          if (copy_half_state[half] != HALF_WRITING) begin
            copy_half_state[half] <= HALF_FREE;
          end else if (copy_half_release[half]) begin
            copy_half_state[half] <= HALF_FREE;
          end
        end
      end else begin
        if (copy_ar_taken) begin
          copy_issue_half <= ~copy_issue_half;
        end
        if (route_copy && copy_state != COPY_DISCARD) begin
          copy_received <= copy_returned ? '0 : copy_received + 3'd1;
        end
        if (copy_returned) begin
          copy_return_half <= ~copy_return_half;
        end
        if (copy_aw_taken) begin
          copy_aw_half <= ~copy_aw_half;
        end
        for (int half = 0; half < 2; half++) begin
          if (copy_ar_taken && copy_issue_half == 1'(half)) begin
            copy_half_state[half] <= HALF_READING;
          end else if (copy_returned && copy_return_half == 1'(half)) begin
            copy_half_state[half] <= HALF_READY;
          end else if (copy_aw_taken && copy_aw_half == 1'(half)) begin
            copy_half_state[half] <= HALF_WRITING;
          end else if (copy_half_release[half]) begin
            copy_half_state[half] <= HALF_FREE;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (route_copy) begin
      copy_buffer[{copy_return_half, copy_received}] <= rbuf_head[63:0];
    end
  end

  // Flags and busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_set <= '0;
      busy <= 1'b0;
    end else begin
      flag_set[CORE_FLAG_AXI_READ] <= rbuf_take && route_error;
      flag_set[CORE_FLAG_AXI_WRITE] <= b_valid_q && b_error_q;
      flag_set[CORE_FLAG_RING_OVERRUN] <= ring_overrun;
      busy <= total_inflight != '0 || rbuf_count != '0 || lookup_valid || injector_busy || hold_valid
              || (ar_state != AR_PICK && ar_state != AR_LOAD && ar_state != AR_SIZE)
              || w_state == W_ADDRESS || aw_commit || walk_active || queued_valid || w_update_pending
              || axi_wvalid || w_queue_count != '0 || address_busy || address_start_q
              || waiting_valid != '0 || waiting_tail != '0 || add_valid || sum_valid
              || total_responses != '0 || done_valid != '0 || b_valid_q || abort_report != '0 || taken_report != '0 || list_pending != '0 || list_load_active
              || copy_state != COPY_IDLE || !copy_halves_free || copy_pipe_valid || copy_inflight != '0;
    end
  end

endmodule
