// Timing model of one plane: array timer, cache register state and status
//
// A plane has one array operation at a time (read, program or erase) and,
// for cache programs, one program waiting behind it. The array timer
// times tR, tPROG or tBERS, and the die's shared timer times the short busy
// periods (tRCBSY, tCBSY, tDBSY, tFEAT, tRST). Reads also wait for FILL_READY of
// their own tag and programs for PROGRAM_DONE of their own identity (the staging
// page, which alternates between committed programs), while erases wait for the
// software acknowledgement, which counts only once software has popped the
// erase's log entry. After FFh the plane waits for ABORT_DONE.
// Operations queued by 32h, 11h or D1h hold RDY only after the release by
// the final command of the die.
module nfe_plane_timer
  import nfe_pkg::*;
#(
  parameter int PLANE = 0
) (
  input  logic                     clk_gated,
  input  logic                     rst_n,
  input  logic                     crossing_reset,
  input  nand_config_t             nand_config,

  // commands from the decoder
  input  logic                     command_read,
  input  logic                     command_move,
  input  logic                     command_program,
  input  logic                     command_erase,
  input  logic                     command_release,
  input  logic                     command_feature,
  input  logic                     command_reset,
  input  logic                     operation_queued,
  input  logic                     operation_last,
  input  logic                     operation_fail,
  input  logic [ROW_BITS-1:0]      operation_row,
  input  logic [15:0]              operation_column,
  input  logic [TAG_BITS-1:0]      operation_tag,
  input  logic                     program_queued,
  input  logic                     program_cache,
  input  logic                     program_fail,
  input  logic [ROW_BITS-1:0]      program_row,
  input  logic [15:0]              program_column,
  input  logic                     program_identity,

  // short busy timer of the die
  input  logic                     short_active,
  output logic                     move_start,

  // event FIFO read side, shared by all planes
  input  event_t                   evt_data,
  input  logic                     evt_valid,
  output logic                     evt_pop,

  input  logic                     erase_ack,
  input  logic                     erase_held,
  input  logic                     erase_dropped,

  // status
  output logic                     rdy,
  output logic                     ardy,
  output logic                     fail,
  output logic                     fail_cache,
  output logic [PAGE_ROW_BITS-1:0] output_page,
  output logic [PAGE_ROW_BITS-1:0] move_page,

  // log request, toggled to post
  output logic                     log_request,
  input  logic                     log_done,
  output log_kind_t                log_kind,
  output logic                     log_fail,
  output logic [ROW_BITS-1:0]      log_row,
  output logic [15:0]              log_column,

  output logic                     busy
);

  typedef enum logic [1:0] {
    ARRAY_IDLE = 2'd0,
    ARRAY_READ = 2'd1,
    ARRAY_PROGRAM = 2'd2,
    ARRAY_ERASE = 2'd3
  } array_op_t;

  // Array operation
  array_op_t             array_op;
  logic                  array_started;
  logic                  queued;
  logic                  rdy_hold;
  logic [ROW_BITS-1:0]   slot_row;
  logic [15:0]           slot_column;
  logic                  slot_identity;
  logic                  slot_done;
  logic                  slot_fail;
  logic                  ack_wait;
  logic                  ack_taken;

  // Program waiting behind the array
  logic                  pend_valid;
  logic                  pend_queued;
  logic                  pend_cache;
  logic [ROW_BITS-1:0]   pend_row;
  logic [15:0]           pend_column;
  logic                  pend_identity;
  logic                  pend_done;
  logic                  pend_fail;

  // Cache register and data-out window
  logic                  data_ahead;
  logic                  fill_wait;
  logic [TAG_BITS-1:0]   fill_tag;
  logic                  move_pending;
  logic                  move_last;
  logic [ROW_BITS-PAGE_ROW_BITS-1:0] read_row_high;
  logic [15:0]           read_column;

  logic                  fail_last;
  logic                  fail_previous;
  logic                  abort_wait;
  logic                  abort_event;
  logic                  list_wait;
  logic                  list_identity;
  logic                  list_event;

  // Timers
  logic                  array_start;
  logic [23:0]           array_cycles;
  logic                  array_active;

  logic                  event_here;
  logic                  fill_event;
  logic                  error_event;
  logic                  done_slot_event;
  logic                  done_pend_event;
  logic                  log_pending;
  logic                  array_finish;
  logic                  pend_enter;
  logic                  release_start;
  logic                  log_free;
  logic                  erase_log;
  logic                  erase_wait;
  logic                  erase_post;
  logic                  erase_unlogged;
  logic                  program_log;
  logic                  error_log;
  logic                  cut_wait;
  logic                  cut_log;
  logic                  error_wait;

  nfe_busy_timer array_timer (
    .clk(clk_gated),
    .rst_n(rst_n),
    .start(array_start),
    .stop(command_reset),
    .cycles(array_cycles),
    .active(array_active)
  );

  // Events addressed to this plane, one every other cycle
  assign event_here = evt_valid & (evt_data.plane == PLANE[3:0]) & ~evt_pop;
  assign fill_event = event_here & (evt_data.kind == EVT_FILL_READY) & fill_wait & (evt_data.tag == fill_tag);
  assign error_event = event_here & (evt_data.kind == EVT_READ_ERROR);
  assign done_slot_event = event_here & (evt_data.kind == EVT_PROGRAM_DONE) & (array_op == ARRAY_PROGRAM) & ~slot_done & (evt_data.tag[0] == slot_identity);
  assign done_pend_event = event_here & (evt_data.kind == EVT_PROGRAM_DONE) & pend_valid & ~pend_done & (evt_data.tag[0] == pend_identity);
  assign abort_event = event_here & (evt_data.kind == EVT_ABORT_DONE);
  assign list_event = event_here & ((evt_data.kind == EVT_LIST_TAKEN) | (evt_data.kind == EVT_PROGRAM_DONE))
                      & (evt_data.tag[0] == list_identity);

  // A program holds RDY until the core has taken its segment list, because
  // the window keeps one list and the plane's next program would overwrite
  // it. A program that fails before its copy is reported done instead.
  always_ff @(posedge clk_gated) begin
    if (!rst_n || crossing_reset || command_reset) begin
      list_wait <= 1'b0;
    end else if (command_program && !program_fail) begin
      list_wait <= 1'b1;
      list_identity <= program_identity;
    end else if (list_event) begin
      list_wait <= 1'b0;
    end
  end

  // After FFh the plane stays busy until the core has stopped its copy and
  // the last write of the plane is answered. A crossing reset stops the
  // core side anyway, and no report comes then.
  always_ff @(posedge clk_gated) begin
    if (!rst_n || crossing_reset) begin
      abort_wait <= 1'b0;
    end else if (command_reset) begin
      abort_wait <= 1'b1;
    end else if (abort_event) begin
      abort_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      evt_pop <= 1'b0;
    end else begin
      evt_pop <= event_here;
    end
  end

  assign log_pending = log_request != log_done;

  // Array completion. A program posts its log entry here, so it waits for
  // the previous entry to be taken.
  always_comb begin
    array_finish = 1'b0;
    if (array_started && !array_active) begin
      case (array_op)
        ARRAY_READ: array_finish = 1'b1;
        ARRAY_PROGRAM: array_finish = slot_done & ~log_pending;
        ARRAY_ERASE: array_finish = ~ack_wait;
        default: array_finish = 1'b0;
      endcase
    end
  end

  assign pend_enter = pend_valid & ((array_op == ARRAY_IDLE) | array_finish) & ~log_pending & ~program_log;
  assign move_start = move_pending & (array_op == ARRAY_IDLE) & ~command_reset;
  assign release_start = command_release & queued & ~array_started & ((array_op == ARRAY_PROGRAM) | (array_op == ARRAY_ERASE));
  assign erase_log = (command_erase & ~operation_queued) | (release_start & (array_op == ARRAY_ERASE));
  assign program_log = array_finish & (array_op == ARRAY_PROGRAM);
  assign log_free = ~log_pending & ~program_log;
  assign erase_post = erase_wait & log_free;
  assign cut_log = cut_wait & log_free & ~erase_wait;
  assign error_log = error_wait & log_free & ~erase_wait & ~cut_wait;

  // An acknowledgement counts only once the log has taken the erase's own
  // ERASE entry and software has popped it, with every older ERASE entry of
  // the plane. One written before then was meant for an earlier erase, for
  // example one that FFh has cut, and is ignored. An erase queued by D1h has
  // no entry until its release.
  assign erase_unlogged = ~array_started | erase_wait | (log_pending & (log_kind == LOG_ERASE));
  assign ack_taken = erase_ack & ~erase_unlogged & ~erase_held;

  // Array timer start
  always_comb begin
    array_start = 1'b0;
    array_cycles = nand_config.t_prog;
    if (command_read) begin
      array_start = 1'b1;
      array_cycles = nand_config.t_r;
    end else if (command_program && (array_op == ARRAY_IDLE) && !pend_valid && !program_queued) begin
      array_start = 1'b1;
    end else if (command_erase && !operation_queued) begin
      array_start = 1'b1;
      array_cycles = nand_config.t_bers;
    end else if (release_start) begin
      array_start = 1'b1;
      if (array_op == ARRAY_ERASE) begin
        array_cycles = nand_config.t_bers;
      end
    end else if (pend_enter && !pend_queued) begin
      array_start = 1'b1;
    end else if (move_start && !move_last) begin
      array_start = 1'b1;
      array_cycles = nand_config.t_r;
    end
  end

  // Array slot and queue
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      array_op <= ARRAY_IDLE;
      array_started <= 1'b0;
      queued <= 1'b0;
      rdy_hold <= 1'b0;
      slot_done <= 1'b0;
      slot_fail <= 1'b0;
      ack_wait <= 1'b0;
      pend_valid <= 1'b0;
      pend_queued <= 1'b0;
      pend_cache <= 1'b0;
      pend_done <= 1'b0;
      pend_fail <= 1'b0;
    end else if (command_reset) begin
      array_op <= ARRAY_IDLE;
      array_started <= 1'b0;
      queued <= 1'b0;
      rdy_hold <= 1'b0;
      ack_wait <= 1'b0;
      pend_valid <= 1'b0;
    end else begin
      if (array_finish) begin
        array_op <= ARRAY_IDLE;
        array_started <= 1'b0;
        rdy_hold <= 1'b0;
      end

      // Events and peer reset
      if (done_slot_event) begin
        slot_done <= 1'b1;
        slot_fail <= slot_fail | evt_data.fail;
      end
      if (done_pend_event) begin
        pend_done <= 1'b1;
        pend_fail <= pend_fail | evt_data.fail;
      end
      if (crossing_reset) begin
        if (array_op == ARRAY_PROGRAM && !slot_done) begin
          slot_done <= 1'b1;
          slot_fail <= 1'b1;
        end
        if (pend_valid && !pend_done) begin
          pend_done <= 1'b1;
          pend_fail <= 1'b1;
        end
      end
      if (ack_taken) begin
        ack_wait <= 1'b0;
      end

      // With its entry dropped by a full log, software cannot know the
      // block, so the erase fails after tBERS without an acknowledgement.
      if (erase_dropped && ack_wait) begin
        ack_wait <= 1'b0;
        slot_fail <= 1'b1;
      end

      // Release by the final command of a multi-plane sequence
      if (command_release && queued) begin
        queued <= 1'b0;
        if (array_op == ARRAY_PROGRAM) begin
          rdy_hold <= ~program_cache;
        end else begin
          rdy_hold <= 1'b1;
        end
        if (release_start) begin
          array_started <= 1'b1;
        end
      end
      if (command_release && pend_valid && pend_queued) begin
        pend_queued <= 1'b0;
        pend_cache <= program_cache;
      end

      // Waiting program takes the array
      if (pend_enter) begin
        array_op <= ARRAY_PROGRAM;
        array_started <= ~pend_queued;
        queued <= pend_queued;
        rdy_hold <= ~pend_cache;
        slot_done <= pend_done | done_pend_event | crossing_reset;
        slot_fail <= pend_fail | (done_pend_event & evt_data.fail) | (crossing_reset & ~pend_done & ~done_pend_event);
        pend_valid <= 1'b0;
      end

      // Move after 31h starts the array on the next page
      if (move_start && !move_last) begin
        array_op <= ARRAY_READ;
        array_started <= 1'b1;
        queued <= 1'b0;
        rdy_hold <= 1'b0;
      end

      // New operations
      if (command_read) begin
        array_op <= ARRAY_READ;
        array_started <= 1'b1;
        queued <= operation_queued;
        rdy_hold <= 1'b1;
      end
      if (command_program) begin
        if (array_op == ARRAY_IDLE && !pend_valid) begin
          array_op <= ARRAY_PROGRAM;
          array_started <= ~program_queued;
          queued <= program_queued;
          rdy_hold <= ~program_cache;
          slot_done <= program_fail;
          slot_fail <= program_fail;
        end else begin
          pend_valid <= 1'b1;
          pend_queued <= program_queued;
          pend_cache <= program_cache;
          pend_done <= program_fail;
          pend_fail <= program_fail;
        end
      end
      if (command_erase) begin
        array_op <= ARRAY_ERASE;
        array_started <= ~operation_queued;
        queued <= operation_queued;
        rdy_hold <= 1'b1;
        slot_fail <= operation_fail;
        ack_wait <= ~operation_fail;
      end
    end
  end

  // Row, column and identity of the operations. These hold data only and need
  // no reset, because every use is qualified by the state above.
  always_ff @(posedge clk_gated) begin
    if (pend_enter) begin
      slot_row <= pend_row;
      slot_column <= pend_column;
      slot_identity <= pend_identity;
    end
    if (command_erase) begin
      slot_row <= operation_row;
      slot_column <= 16'h0000;
    end
    if (command_program) begin
      if (array_op == ARRAY_IDLE && !pend_valid) begin
        slot_row <= program_row;
        slot_column <= program_column;
        slot_identity <= program_identity;
      end else begin
        pend_row <= program_row;
        pend_column <= program_column;
        pend_identity <= program_identity;
      end
    end
    if (command_read) begin
      read_row_high <= operation_row[ROW_BITS-1:PAGE_ROW_BITS];
      read_column <= operation_column;
    end
    if (command_move) begin
      read_column <= 16'h0000;
    end
    if (command_read || command_move) begin
      fill_tag <= operation_tag;
    end
  end

  // Cache register and fill wait
  assign move_page = output_page + data_ahead;

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      output_page <= '0;
      data_ahead <= 1'b0;
      fill_wait <= 1'b0;
      move_pending <= 1'b0;
      move_last <= 1'b0;
    end else if (command_reset) begin
      data_ahead <= 1'b0;
      fill_wait <= 1'b0;
      move_pending <= 1'b0;
    end else begin
      if (fill_event || crossing_reset) begin
        fill_wait <= 1'b0;
      end
      if (move_start) begin
        move_pending <= 1'b0;
      end
      if (command_read) begin
        output_page <= operation_row[PAGE_ROW_BITS-1:0];
        data_ahead <= 1'b0;
        fill_wait <= ~crossing_reset;
      end

      // The cache register takes its new page at the command, so the
      // decoder can read it for the request while the array may still be
      // busy with the page before.
      if (command_move) begin
        output_page <= move_page;
        data_ahead <= ~operation_last;
        fill_wait <= ~crossing_reset;
        move_pending <= 1'b1;
        move_last <= operation_last;
      end
    end
  end

  // Status bits of the last and previous program or erase
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      fail_last <= 1'b0;
      fail_previous <= 1'b0;
    end else if (command_reset) begin
      fail_last <= 1'b0;
      fail_previous <= 1'b0;
    end else if (array_finish && (array_op != ARRAY_READ)) begin
      fail_last <= slot_fail;
      fail_previous <= fail_last;
    end
  end

  // Log requests. An entry waits here while the plane's previous entry is
  // still pending, and its fields are copied when it is posted, so that a
  // command after RDY cannot change them before the log takes the entry.
  always_ff @(posedge clk_gated) begin
    if (!rst_n || command_reset) begin
      error_wait <= 1'b0;
    end else if (error_event) begin
      error_wait <= 1'b1;
    end else if (error_log) begin
      error_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      erase_wait <= 1'b0;
    end else if (erase_log) begin
      erase_wait <= 1'b1;
    end else if (erase_post) begin
      erase_wait <= 1'b0;
    end
  end

  // An erase cut by FFh after its ERASE entry gets a second entry with
  // Fail set, which tells software that it ended without an
  // acknowledgement.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      cut_wait <= 1'b0;
    end else if (command_reset) begin
      cut_wait <= cut_wait | ((array_op == ARRAY_ERASE) & array_started);
    end else if (cut_log) begin
      cut_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      log_request <= 1'b0;
      log_kind <= LOG_PROGRAM;
      log_fail <= 1'b0;
    end else if (erase_post) begin
      log_request <= ~log_request;
      log_kind <= LOG_ERASE;
      log_fail <= slot_fail;
    end else if (program_log) begin
      log_request <= ~log_request;
      log_kind <= LOG_PROGRAM;
      log_fail <= slot_fail;
    end else if (error_log) begin
      log_request <= ~log_request;
      log_kind <= LOG_READ_ERROR;
      log_fail <= 1'b1;
    end else if (cut_log) begin
      log_request <= ~log_request;
      log_kind <= LOG_ERASE;
      log_fail <= 1'b1;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (program_log || erase_post || cut_log) begin
      log_row <= slot_row;
      log_column <= slot_column;
    end else if (error_log) begin
      log_row <= {read_row_high, output_page};
      log_column <= read_column;
    end
  end

  // Registered status and busy
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      rdy <= 1'b1;
      ardy <= 1'b1;
      fail <= 1'b0;
      fail_cache <= 1'b0;
      busy <= 1'b0;
    end else begin
      rdy <= ~short_active
           & ~(fill_wait & ~queued)
           & ~move_pending
           & ~((array_op != ARRAY_IDLE) & rdy_hold & ~queued)
           & ~(pend_valid & ~pend_queued)
           & ~abort_wait
           & ~list_wait
           & ~erase_wait
           & ~cut_wait;
      ardy <= ~short_active
            & ~(fill_wait & ~queued)
            & ~move_pending
            & (array_op == ARRAY_IDLE)
            & ~pend_valid
            & ~abort_wait
            & ~erase_wait
            & ~cut_wait;
      fail <= fail_last;
      fail_cache <= fail_previous;
      busy <= short_active
            | array_active
            | fill_wait
            | move_pending
            | (array_op != ARRAY_IDLE)
            | pend_valid
            | ack_wait
            | log_pending
            | error_wait
            | erase_wait
            | abort_wait
            | list_wait
            | cut_wait
            | evt_pop;
    end
  end

endmodule
