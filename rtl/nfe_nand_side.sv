// NAND-side units of one channel, free and gated branches wired together
module nfe_nand_side
  import nfe_pkg::*;
#(
  parameter int NUM_PLANES = 8
) (
  input  logic                     clk_free,
  input  logic                     clk_gated,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     crossing_reset,
  input  logic                     gated_edge,
  input  nand_config_t             nand_config,
  input  logic [NUM_PLANES-1:0]    erase_ack,
  input  logic [NUM_PLANES-1:0]    erase_held,
  input  logic [NUM_PLANES-1:0]    erase_dropped,

  // PHY pins
  input  logic [3:0]               phy_ce_n,
  input  logic                     phy_cle,
  input  logic                     phy_ale,
  input  logic                     phy_wr_valid,
  input  logic [15:0]              phy_dq_in,
  input  logic                     phy_rd_req,
  output logic [15:0]              phy_dq_out,
  output logic                     phy_dq_out_valid,
  output logic [3:0]               phy_rb_n,

  // request FIFO write side
  output request_t                 req_data,
  output logic                     req_push,
  input  logic                     req_full,
  input  logic [REQUEST_USED_BITS-1:0] req_used,

  // event FIFO read side
  input  event_t                   evt_data,
  input  logic                     evt_valid,
  output logic                     evt_pop,

  // data-out FIFO read side
  input  dataout_t                 dout_data,
  input  logic                     dout_valid,
  output logic                     dout_pop,

  // data-in FIFO write side
  output datain_t                  din_data,
  output logic                     din_push,
  input  logic                     din_full,

  output logic [CONSUMED_BITS-1:0] consumed_gray,

  // command log and flags
  output logic                     log_valid,
  output log_entry_t               log_entry,
  output logic                     underrun_set,

  // wake sources: chip enable and the busy flags of the plane timers
  output logic                     chip_enabled,
  output logic [NUM_PLANES-1:0]    busy
);

  // PHY registers
  logic [3:0]  ce_n;
  logic        cle;
  logic        ale;
  logic        wr_valid;
  logic [15:0] dq_in;
  logic        rd_req;
  logic [15:0] dq_out_next;
  logic        dq_out_load;
  logic        dq_out_valid_next;
  logic [3:0]  rb_n_next;

  nfe_phy_if phy (
    .clk_free(clk_free),
    .rst_n(rst_n),
    .phy_ce_n(phy_ce_n),
    .phy_cle(phy_cle),
    .phy_ale(phy_ale),
    .phy_wr_valid(phy_wr_valid),
    .phy_dq_in(phy_dq_in),
    .phy_rd_req(phy_rd_req),
    .phy_dq_out(phy_dq_out),
    .phy_dq_out_valid(phy_dq_out_valid),
    .phy_rb_n(phy_rb_n),
    .ce_n(ce_n),
    .cle(cle),
    .ale(ale),
    .wr_valid(wr_valid),
    .dq_in(dq_in),
    .rd_req(rd_req),
    .chip_enabled(chip_enabled),
    .dq_out_next(dq_out_next),
    .dq_out_load(dq_out_load),
    .dq_out_valid_next(dq_out_valid_next),
    .rb_n_next(rb_n_next)
  );

  // Decoder to plane timers
  logic [NUM_PLANES-1:0]                    plane_read;
  logic [NUM_PLANES-1:0]                    plane_move;
  logic [NUM_PLANES-1:0]                    plane_program;
  logic [NUM_PLANES-1:0]                    plane_erase;
  logic [NUM_PLANES-1:0]                    plane_release;
  logic [NUM_PLANES-1:0]                    plane_feature;
  logic [NUM_PLANES-1:0]                    plane_reset;
  logic                                     operation_queued;
  logic [NUM_PLANES/2-1:0]                  operation_last;
  logic                                     operation_fail;
  logic [ROW_BITS-1:0]                      operation_row;
  logic [15:0]                              operation_column;
  logic [NUM_PLANES/2-1:0][TAG_BITS-1:0]    operation_tag;
  logic                                     program_queued;
  logic                                     program_cache;
  logic                                     program_fail;
  logic [ROW_BITS-1:0]                      program_row;
  logic [15:0]                              program_column;
  logic                                     program_identity;
  logic [NUM_PLANES/2-1:0]                  die_short_start;
  logic [NUM_PLANES/2-1:0]                  die_commit_start;
  logic [NUM_PLANES/2-1:0]                  die_reset_start;
  logic [23:0]                              short_time;
  logic [23:0]                              commit_time;
  logic [NUM_PLANES/2-1:0]                  die_short_active;
  logic [NUM_PLANES-1:0]                    plane_move_start;
  logic [NUM_PLANES-1:0]                    plane_rdy;
  logic [NUM_PLANES-1:0]                    plane_ardy;
  logic [NUM_PLANES-1:0]                    plane_fail;
  logic [NUM_PLANES-1:0]                    plane_fail_cache;
  logic [NUM_PLANES-1:0][PAGE_ROW_BITS-1:0] plane_output_page;
  logic [NUM_PLANES-1:0][PAGE_ROW_BITS-1:0] plane_move_page;
  logic [NUM_PLANES-1:0]                    plane_log_request;
  logic [NUM_PLANES-1:0]                    plane_log_done;
  logic [NUM_PLANES-1:0][3:0]               plane_log_kind;
  logic [NUM_PLANES-1:0]                    plane_log_fail;
  logic [NUM_PLANES-1:0][ROW_BITS-1:0]      plane_log_row;
  logic [NUM_PLANES-1:0][15:0]              plane_log_column;
  logic [NUM_PLANES-1:0]                    plane_evt_pop;

  // Decoder to stream and pack
  logic                     stream_restart;
  logic [TAG_BITS-1:0]      stream_epoch;
  logic [15:0]              stream_column;
  logic [3:0]               stream_plane;
  logic [ROW_BITS-1:0]      stream_row;
  logic                     stream_read;
  logic [15:0]              stream_answer;
  logic [CONSUMED_BITS-1:0] stream_consumed;
  logic                     stream_underrun_toggle;
  logic                     stream_log_request;
  logic                     stream_log_done;
  logic [3:0]               stream_log_plane;
  logic [ROW_BITS-1:0]      stream_log_row;
  logic [15:0]              stream_log_column;
  logic                     pack_word_valid;
  logic [15:0]              pack_word;
  logic                     pack_flush;
  logic                     pack_discard;
  logic                     pack_start;
  logic                     pack_release;
  logic                     pack_drained;
  logic [3:0]               pack_plane;
  logic [COUNT_BITS-1:0]    pack_count;
  logic                     pack_overrun;

  nfe_cmd_decoder #(
    .NUM_PLANES(NUM_PLANES)
  ) decoder (
    .clk_free(clk_free),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .crossing_reset(crossing_reset),
    .gated_edge(gated_edge),
    .nand_config(nand_config),
    .ce_n(ce_n),
    .cle(cle),
    .ale(ale),
    .wr_valid(wr_valid),
    .dq_in(dq_in),
    .rd_req(rd_req),
    .dq_out_next(dq_out_next),
    .dq_out_load(dq_out_load),
    .dq_out_valid_next(dq_out_valid_next),
    .rb_n_next(rb_n_next),
    .plane_read(plane_read),
    .plane_move(plane_move),
    .plane_program(plane_program),
    .plane_erase(plane_erase),
    .plane_release(plane_release),
    .plane_feature(plane_feature),
    .plane_reset(plane_reset),
    .operation_queued(operation_queued),
    .operation_last(operation_last),
    .operation_fail(operation_fail),
    .operation_row(operation_row),
    .operation_column(operation_column),
    .operation_tag(operation_tag),
    .program_queued(program_queued),
    .program_cache(program_cache),
    .program_fail(program_fail),
    .program_row(program_row),
    .program_column(program_column),
    .program_identity(program_identity),
    .die_short_start(die_short_start),
    .die_commit_start(die_commit_start),
    .die_reset_start(die_reset_start),
    .short_time(short_time),
    .commit_time(commit_time),
    .plane_rdy(plane_rdy),
    .plane_ardy(plane_ardy),
    .plane_fail(plane_fail),
    .plane_fail_cache(plane_fail_cache),
    .plane_output_page(plane_output_page),
    .plane_move_page(plane_move_page),
    .plane_log_request(plane_log_request),
    .plane_log_done(plane_log_done),
    .plane_log_kind(plane_log_kind),
    .plane_log_fail(plane_log_fail),
    .plane_log_row(plane_log_row),
    .plane_log_column(plane_log_column),
    .stream_restart(stream_restart),
    .stream_epoch(stream_epoch),
    .stream_column(stream_column),
    .stream_plane(stream_plane),
    .stream_row(stream_row),
    .stream_read(stream_read),
    .stream_answer(stream_answer),
    .stream_consumed(stream_consumed),
    .stream_underrun_toggle(stream_underrun_toggle),
    .stream_log_request(stream_log_request),
    .stream_log_done(stream_log_done),
    .stream_log_plane(stream_log_plane),
    .stream_log_row(stream_log_row),
    .stream_log_column(stream_log_column),
    .pack_word_valid(pack_word_valid),
    .pack_word(pack_word),
    .pack_flush(pack_flush),
    .pack_discard(pack_discard),
    .pack_start(pack_start),
    .pack_release(pack_release),
    .pack_plane(pack_plane),
    .pack_drained(pack_drained),
    .pack_count(pack_count),
    .pack_overrun(pack_overrun),
    .req_data(req_data),
    .req_push(req_push),
    .req_full(req_full),
    .req_used(req_used),
    .log_valid(log_valid),
    .log_entry(log_entry),
    .underrun_set(underrun_set)
  );

  // Plane timers on the gated branch
  for (genvar p = 0; p < NUM_PLANES; p++) begin : planes
    log_kind_t kind;

    nfe_plane_timer #(
      .PLANE(p)
    ) timer (
      .clk_gated(clk_gated),
      .rst_n(rst_n),
      .crossing_reset(crossing_reset),
      .nand_config(nand_config),
      .command_read(plane_read[p]),
      .command_move(plane_move[p]),
      .command_program(plane_program[p]),
      .command_erase(plane_erase[p]),
      .command_release(plane_release[p]),
      .command_feature(plane_feature[p]),
      .command_reset(plane_reset[p]),
      .operation_queued(operation_queued),
      .operation_last(operation_last[p / 2]),
      .operation_fail(operation_fail),
      .operation_row(operation_row),
      .operation_column(operation_column),
      .operation_tag(operation_tag[p / 2]),
      .program_queued(program_queued),
      .program_cache(program_cache),
      .program_fail(program_fail),
      .program_row(program_row),
      .program_column(program_column),
      .program_identity(program_identity),
      .short_active(die_short_active[p / 2]),
      .move_start(plane_move_start[p]),
      .evt_data(evt_data),
      .evt_valid(evt_valid),
      .evt_pop(plane_evt_pop[p]),
      .erase_ack(erase_ack[p]),
      .erase_held(erase_held[p]),
      .erase_dropped(erase_dropped[p]),
      .rdy(plane_rdy[p]),
      .ardy(plane_ardy[p]),
      .fail(plane_fail[p]),
      .fail_cache(plane_fail_cache[p]),
      .output_page(plane_output_page[p]),
      .move_page(plane_move_page[p]),
      .log_request(plane_log_request[p]),
      .log_done(plane_log_done[p]),
      .log_kind(kind),
      .log_fail(plane_log_fail[p]),
      .log_row(plane_log_row[p]),
      .log_column(plane_log_column[p]),
      .busy(busy[p])
    );

    assign plane_log_kind[p] = kind;
  end

  assign evt_pop = |plane_evt_pop;

  // Short busy timers, one per die. Commands that start one can only reach
  // a ready die, so the two planes never need different short times at
  // once, and a move on each plane restarts the same tRCBSY.
  for (genvar d = 0; d < NUM_PLANES / 2; d++) begin : dies
    logic        start;
    logic [23:0] cycles;

    assign start = die_reset_start[d] | die_short_start[d] | die_commit_start[d] | plane_move_start[2*d] | plane_move_start[2*d+1];

    always_comb begin
      cycles = nand_config.t_rcbsy;
      if (die_reset_start[d]) begin
        cycles = nand_config.t_rst;
      end else if (die_short_start[d]) begin
        cycles = short_time;
      end else if (die_commit_start[d]) begin
        cycles = commit_time;
      end
    end

    nfe_busy_timer short_timer (
      .clk(clk_gated),
      .rst_n(rst_n),
      .start(start),
      .stop(1'b0),
      .cycles(cycles),
      .active(die_short_active[d])
    );
  end

  // Data-out stream on the free branch, behind its own gate
  nfe_nand_stream stream (
    .clk_free(clk_free),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .crossing_reset(crossing_reset),
    .nand_config(nand_config),
    .restart(stream_restart),
    .restart_epoch(stream_epoch),
    .restart_column(stream_column),
    .restart_plane(stream_plane),
    .restart_row(stream_row),
    .data_read(stream_read),
    .answer_data(stream_answer),
    .dout_data(dout_data),
    .dout_valid(dout_valid),
    .dout_pop(dout_pop),
    .consumed_count(stream_consumed),
    .consumed_gray(consumed_gray),
    .underrun_toggle(stream_underrun_toggle),
    .log_request(stream_log_request),
    .log_done(stream_log_done),
    .log_plane(stream_log_plane),
    .log_row(stream_log_row),
    .log_column(stream_log_column)
  );

  // Data-in pack on the free branch, behind its own gate. The enable is
  // every condition under which a pack register can change, and it comes
  // from the decoder in the cycle before the edge, so the first data-in
  // word after an idle bus is still caught.
  logic pack_clock_enable;
  logic pack_clk;

  assign pack_clock_enable = ~rst_n | crossing_reset | pack_discard | pack_start | pack_release
                           | pack_word_valid | pack_flush | din_push;

  nfe_clock_gate pack_gate (
    .clk(clk_free),
    .enable(pack_clock_enable),
    .test_enable(scan_en),
    .gated_clk(pack_clk)
  );

  nfe_datain_pack pack (
    .clk_free(pack_clk),
    .rst_n(rst_n),
    .crossing_reset(crossing_reset),
    .word_valid(pack_word_valid),
    .word(pack_word),
    .flush(pack_flush),
    .discard(pack_discard),
    .start(pack_start),
    .release_words(pack_release),
    .plane(pack_plane),
    .din_data(din_data),
    .din_push(din_push),
    .din_full(din_full),
    .drained(pack_drained),
    .word_count(pack_count),
    .overrun(pack_overrun)
  );

endmodule
