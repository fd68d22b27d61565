// NAND command decoder, status path and request and log ports
//
// Command and address cycles from the PHY input registers are decoded in
// one cycle, and every action is registered: plane commands, data-out
// stream restarts, per-plane request slots in front of the request FIFO,
// and output mode changes per chip enable. A read is answered through
// one stage register here (or the stream's answer register) into the PHY
// output register, three cycles after its read cycle. Log entries from the
// planes, the stream and FFh are taken one per cycle through toggle
// handshakes. Every register here sits behind one clock gate on the free
// branch, which passes only the edges at which one of them can change.
module nfe_cmd_decoder
  import nfe_pkg::*;
#(
  parameter int NUM_PLANES = 8
) (
  input  logic                                  clk_free,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  crossing_reset,
  input  logic                                  gated_edge,
  input  nand_config_t                          nand_config,

  // PHY input registers
  input  logic [3:0]                            ce_n,
  input  logic                                  cle,
  input  logic                                  ale,
  input  logic                                  wr_valid,
  input  logic [15:0]                           dq_in,
  input  logic                                  rd_req,

  // next values of the PHY output registers
  output logic [15:0]                           dq_out_next,
  output logic                                  dq_out_load,
  output logic                                  dq_out_valid_next,
  output logic [3:0]                            rb_n_next,

  // plane commands
  output logic [NUM_PLANES-1:0]                 plane_read,
  output logic [NUM_PLANES-1:0]                 plane_move,
  output logic [NUM_PLANES-1:0]                 plane_program,
  output logic [NUM_PLANES-1:0]                 plane_erase,
  output logic [NUM_PLANES-1:0]                 plane_release,
  output logic [NUM_PLANES-1:0]                 plane_feature,
  output logic [NUM_PLANES-1:0]                 plane_reset,
  output logic                                  operation_queued,
  output logic [NUM_PLANES/2-1:0]               operation_last,
  output logic                                  operation_fail,
  output logic [ROW_BITS-1:0]                   operation_row,
  output logic [15:0]                           operation_column,
  output logic [NUM_PLANES/2-1:0][TAG_BITS-1:0] operation_tag,
  output logic                                  program_queued,
  output logic                                  program_cache,
  output logic                                  program_fail,
  output logic [ROW_BITS-1:0]                   program_row,
  output logic [15:0]                           program_column,
  output logic                                  program_identity,

  // short busy timers of the dies
  output logic [NUM_PLANES/2-1:0]               die_short_start,
  output logic [NUM_PLANES/2-1:0]               die_commit_start,
  output logic [NUM_PLANES/2-1:0]               die_reset_start,
  output logic [23:0]                           short_time,
  output logic [23:0]                           commit_time,

  // plane status and log requests
  input  logic [NUM_PLANES-1:0]                 plane_rdy,
  input  logic [NUM_PLANES-1:0]                 plane_ardy,
  input  logic [NUM_PLANES-1:0]                 plane_fail,
  input  logic [NUM_PLANES-1:0]                 plane_fail_cache,
  input  logic [NUM_PLANES-1:0][PAGE_ROW_BITS-1:0] plane_output_page,
  input  logic [NUM_PLANES-1:0][PAGE_ROW_BITS-1:0] plane_move_page,
  input  logic [NUM_PLANES-1:0]                 plane_log_request,
  output logic [NUM_PLANES-1:0]                 plane_log_done,
  input  logic [NUM_PLANES-1:0][3:0]            plane_log_kind,
  input  logic [NUM_PLANES-1:0]                 plane_log_fail,
  input  logic [NUM_PLANES-1:0][ROW_BITS-1:0]   plane_log_row,
  input  logic [NUM_PLANES-1:0][15:0]           plane_log_column,

  // data-out stream
  output logic                                  stream_restart,
  output logic [TAG_BITS-1:0]                   stream_epoch,
  output logic [15:0]                           stream_column,
  output logic [3:0]                            stream_plane,
  output logic [ROW_BITS-1:0]                   stream_row,
  output logic                                  stream_read,
  input  logic [15:0]                           stream_answer,
  input  logic [CONSUMED_BITS-1:0]              stream_consumed,
  input  logic                                  stream_underrun_toggle,
  input  logic                                  stream_log_request,
  output logic                                  stream_log_done,
  input  logic [3:0]                            stream_log_plane,
  input  logic [ROW_BITS-1:0]                   stream_log_row,
  input  logic [15:0]                           stream_log_column,

  // data-in pack
  output logic                                  pack_word_valid,
  output logic [15:0]                           pack_word,
  output logic                                  pack_flush,
  output logic                                  pack_discard,
  output logic                                  pack_start,
  output logic                                  pack_release,
  output logic [3:0]                            pack_plane,
  input  logic                                  pack_drained,
  input  logic [COUNT_BITS-1:0]                 pack_count,
  input  logic                                  pack_overrun,

  // request FIFO write side
  output request_t                              req_data,
  output logic                                  req_push,
  input  logic                                  req_full,
  input  logic [REQUEST_USED_BITS-1:0]          req_used,

  // command log and flags
  output logic                                  log_valid,
  output log_entry_t                            log_entry,
  output logic                                  underrun_set
);

  localparam int NUM_DIES = NUM_PLANES / 2;
  localparam int LOG_SOURCES = NUM_PLANES + 2;

  localparam logic [2:0] MODE_DATA = 3'd0;
  localparam logic [2:0] MODE_STATUS = 3'd1;
  localparam logic [2:0] MODE_ID = 3'd2;
  localparam logic [2:0] MODE_ONFI = 3'd3;
  localparam logic [2:0] MODE_FEATURE = 3'd4;

  localparam logic [1:0] ANSWER_DATA = 2'd0;
  localparam logic [1:0] ANSWER_STATUS = 2'd1;
  localparam logic [1:0] ANSWER_LIST = 2'd2;

  // Column that parks the stream past any page end
  localparam logic [15:0] PARK_COLUMN = 16'hFFFE;

  typedef enum logic [3:0] {
    CTX_NONE,
    CTX_READ,
    CTX_COLUMN,
    CTX_COLUMN_PLANE,
    CTX_PROGRAM,
    CTX_PROGRAM_COLUMN,
    CTX_ERASE,
    CTX_STATUS_LUN,
    CTX_ID,
    CTX_SET_FEATURE,
    CTX_FEATURE_DATA,
    CTX_GET_FEATURE
  } context_t;

  function automatic logic [NUM_PLANES-1:0] die_planes(input logic [2:0] die);
    die_planes = '0;
    for (int i = 0; i < NUM_PLANES; i++) begin
      if ((i / 2) == int'(die)) begin
        die_planes[i] = 1'b1;
      end
    end
  endfunction

  // Decoder clock, gated by clock_enable at the end of the module
  logic                  clk;
  logic                  clock_enable;

  // Bus cycle decode

  logic                  ce_valid;
  logic [1:0]            ce_index;
  logic                  command_cycle;
  logic                  address_cycle;
  logic                  data_cycle;
  logic                  read_cycle;
  logic [7:0]            bus_byte;

  assign ce_valid = ~&ce_n;
  assign command_cycle = wr_valid & cle & ce_valid;
  assign address_cycle = wr_valid & ale & ~cle & ce_valid;
  assign data_cycle = wr_valid & ~cle & ~ale & ce_valid;
  assign read_cycle = rd_req & ce_valid;
  assign bus_byte = dq_in[7:0];

  always_comb begin
    ce_index = 2'd0;
    if (!ce_n[1]) begin
      ce_index = 2'd1;
    end
    if (!ce_n[2]) begin
      ce_index = 2'd2;
    end
    if (!ce_n[3]) begin
      ce_index = 2'd3;
    end
  end

  // Address cycles
  context_t              sequence_context;
  logic [2:0]            address_count;
  logic [15:0]           address_column;
  logic [ROW_BITS-1:0]   address_row;
  logic [2:0]            address_position;
  logic [15:0]           column_now;
  logic [ROW_BITS-1:0]   row_now;

  always_comb begin
    if (sequence_context == CTX_ERASE || sequence_context == CTX_STATUS_LUN) begin
      address_position = address_count + 3'd2;
    end else begin
      address_position = address_count;
    end
  end

  // Column and row including the byte of this cycle, so that an action on
  // the last address cycle sees the whole address
  always_comb begin
    column_now = address_column;
    row_now = address_row;
    if (address_cycle) begin
      case (address_position)
        3'd0: column_now[7:0] = bus_byte;
        3'd1: column_now[15:8] = bus_byte;
        3'd2: row_now[7:0] = bus_byte;
        3'd3: row_now[15:8] = bus_byte;
        3'd4: row_now[23:16] = bus_byte;
        default: ;
      endcase
    end
  end

  // Dies
  logic [2:0]            row_die;
  logic                  row_die_exists;
  logic [3:0]            row_plane;
  logic [3:0]            selected_lun;
  logic [2:0]            selected_die;
  logic                  selected_die_exists;
  logic [NUM_DIES-1:0]   die_rdy;
  logic [NUM_DIES-1:0]   die_marked;
  logic [NUM_DIES-1:0]   die_free;
  logic [NUM_DIES-1:0]   die_ardy;
  logic [NUM_DIES-1:0]   die_fail;
  logic [NUM_DIES-1:0]   die_fail_cache;
  logic                  row_die_ready;
  logic                  selected_die_ready;
  logic [2:0]            stream_plane_die;
  logic                  stream_die_ready;

  assign row_die = {row_now[20], ce_index};
  assign row_die_exists = int'(row_die) < NUM_DIES;
  assign row_plane = {row_die, row_now[7]};
  assign selected_die = {selected_lun[ce_index], ce_index};
  assign selected_die_exists = int'(selected_die) < NUM_DIES;
  assign stream_plane_die = stream_plane[3:1];

  always_comb begin
    row_die_ready = 1'b0;
    selected_die_ready = 1'b0;
    stream_die_ready = 1'b0;
    for (int d = 0; d < NUM_DIES; d++) begin
      if (int'(row_die) == d) begin
        row_die_ready = die_free[d];
      end
      if (int'(selected_die) == d) begin
        selected_die_ready = die_free[d];
      end
      if (int'(stream_plane_die) == d) begin
        stream_die_ready = die_free[d];
      end
    end
  end

  // Commands
  logic                  program_active;
  logic                  program_sends;
  logic                  program_start_sends;
  logic                  program_staging;
  logic [NUM_PLANES-1:0] staging_page;
  logic [3:0]            segment_number;
  logic                  segment_limit;
  logic [3:0]            program_plane;
  logic [1:0]            feature_count;
  logic [7:0]            feature_address;
  logic [2:0]            feature_value_p1;
  logic [3:0]            after_read_setup;

  logic                  do_read;
  logic                  do_read_queued;
  logic                  do_move;
  logic                  do_column;
  logic                  do_column_plane;
  logic                  do_program_start;
  logic                  do_program_column;
  logic                  do_program_confirm;
  logic                  do_erase;
  logic                  do_status;
  logic                  do_status_lun;
  logic                  do_id;
  logic                  do_get_feature;
  logic                  do_set_feature;
  logic                  do_reset;
  logic                  to_data_mode;

  always_comb begin
    do_read = 1'b0;
    do_read_queued = 1'b0;
    do_move = 1'b0;
    do_column = 1'b0;
    do_column_plane = 1'b0;
    do_program_start = 1'b0;
    do_program_column = 1'b0;
    do_program_confirm = 1'b0;
    do_erase = 1'b0;
    do_status = 1'b0;
    do_status_lun = 1'b0;
    do_id = 1'b0;
    do_get_feature = 1'b0;
    do_set_feature = 1'b0;
    do_reset = 1'b0;

    if (command_cycle) begin
      case (bus_byte)
        8'h30, 8'h32: begin
          do_read = (sequence_context == CTX_READ) && (address_count == 3'd5) && row_die_ready;
          do_read_queued = bus_byte[1];
        end
        8'h31, 8'h3F: do_move = selected_die_ready;
        8'hE0: begin
          do_column = (sequence_context == CTX_COLUMN) && (address_count == 3'd2)
                    && selected_die_ready && stream_die_ready;
          do_column_plane = (sequence_context == CTX_COLUMN_PLANE) && (address_count == 3'd5) && row_die_ready;
        end
        8'h10, 8'h11, 8'h15: do_program_confirm = program_active;
        8'hD0, 8'hD1: do_erase = (sequence_context == CTX_ERASE) && (address_count == 3'd3) && row_die_ready;
        8'h70: do_status = 1'b1;
        8'hFF: do_reset = 1'b1;
        default: ;
      endcase
    end

    if (address_cycle) begin
      case (sequence_context)
        CTX_PROGRAM: do_program_start = (address_count == 3'd4) && row_die_ready;
        CTX_PROGRAM_COLUMN: do_program_column = (address_count == 3'd1) && program_active;
        CTX_STATUS_LUN: do_status_lun = (address_count == 3'd2) && row_die_exists;
        CTX_ID: do_id = (bus_byte == 8'h00) || (bus_byte == 8'h20);
        CTX_GET_FEATURE: do_get_feature = selected_die_ready;
        default: ;
      endcase
    end

    if (data_cycle && sequence_context == CTX_FEATURE_DATA && feature_count == 2'd3) begin
      do_set_feature = selected_die_exists;
    end
  end

  // A 00h waits for the next read or command of its own chip enable. Reads
  // and polls of other chip enables can come in between and leave it.
  assign to_data_mode = after_read_setup[ce_index] & (read_cycle | command_cycle);

  // Command context and address registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_context <= CTX_NONE;
      address_count <= 3'd0;
      after_read_setup <= '0;
      feature_count <= 2'd0;
    end else begin
      if (command_cycle || address_cycle || read_cycle || data_cycle) begin
        after_read_setup[ce_index] <= command_cycle && (bus_byte == 8'h00);
      end

      if (command_cycle) begin
        address_count <= 3'd0;
        case (bus_byte)
          8'h00: sequence_context <= CTX_READ;
          8'h05: sequence_context <= CTX_COLUMN;
          8'h06: sequence_context <= CTX_COLUMN_PLANE;
          8'h80: sequence_context <= CTX_PROGRAM;
          8'h85: begin
            if (program_active) begin
              sequence_context <= CTX_PROGRAM_COLUMN;
            end else begin
              sequence_context <= CTX_NONE;
            end
          end
          8'h60: sequence_context <= CTX_ERASE;
          8'h78: sequence_context <= CTX_STATUS_LUN;
          8'h90: sequence_context <= CTX_ID;
          8'hEF: begin
            if (selected_die_ready) begin
              sequence_context <= CTX_SET_FEATURE;
            end else begin
              sequence_context <= CTX_NONE;
            end
          end
          8'hEE: sequence_context <= CTX_GET_FEATURE;
          8'h70: sequence_context <= sequence_context;
          default: sequence_context <= CTX_NONE;
        endcase
        if (bus_byte == 8'h70) begin
          address_count <= address_count;
        end
      end

      if (address_cycle) begin
        address_count <= address_count + 3'd1;
        if (sequence_context == CTX_SET_FEATURE) begin
          feature_count <= 2'd0;
          sequence_context <= CTX_FEATURE_DATA;
        end
        if (sequence_context == CTX_ID || sequence_context == CTX_GET_FEATURE) begin
          sequence_context <= CTX_NONE;
        end
      end

      if (data_cycle && sequence_context == CTX_FEATURE_DATA) begin
        feature_count <= feature_count + 2'd1;
        if (feature_count == 2'd3) begin
          sequence_context <= CTX_NONE;
        end
      end
    end
  end

  // Address bytes, used only once their cycles have been counted
  always_ff @(posedge clk) begin
    if (address_cycle) begin
      address_column <= column_now;
      address_row <= row_now;
      feature_address <= bus_byte;
    end
    if (data_cycle && sequence_context == CTX_FEATURE_DATA && feature_count == 2'd0) begin
      feature_value_p1 <= bus_byte[2:0];
    end
  end

  // Chip enable and die state

  logic [3:0][2:0]          output_mode;
  logic [3:0][2:0]          list_index;
  logic [3:0][2:0]          feature_value;
  logic [2:0]               mode_now;
  logic [2:0]               mode_next;
  logic                     lun_next;
  logic [NUM_DIES-1:0][2:0] retry;
  logic [NUM_DIES-1:0][1:0] read_queue;
  logic [NUM_DIES-1:0][1:0] read_group;
  logic [NUM_DIES-1:0]      reset_dies;

  assign mode_now = to_data_mode ? MODE_DATA : output_mode[ce_index];

  always_comb begin
    reset_dies = '0;
    for (int d = 0; d < NUM_DIES; d++) begin
      if ((d % 4) == int'(ce_index)) begin
        reset_dies[d] = do_reset;
      end
    end
  end

  // Output mode after this cycle's command
  always_comb begin
    mode_next = mode_now;
    if (do_status || do_status_lun) begin
      mode_next = MODE_STATUS;
    end
    if (do_id) begin
      mode_next = (bus_byte == 8'h20) ? MODE_ONFI : MODE_ID;
    end
    if (do_get_feature) begin
      mode_next = MODE_FEATURE;
    end
    if (do_read || do_move || do_column || do_column_plane) begin
      mode_next = MODE_DATA;
    end
  end

  always_comb begin
    lun_next = selected_lun[ce_index];
    if (do_status_lun || do_read || do_column_plane || do_program_start || do_erase) begin
      lun_next = row_now[20];
    end
  end

  // Here and in the blocks below the reset goes through the load enable,
  // which the decoder gate's enable then covers like any other load.
  always_ff @(posedge clk) begin
    if (!rst_n || ce_valid) begin
      if (!rst_n) begin
        output_mode <= '0;
        list_index <= '0;
        feature_value <= '0;
        selected_lun <= 4'h0;
      end else begin
        output_mode[ce_index] <= mode_next;
        selected_lun[ce_index] <= lun_next;
        if (do_id || do_get_feature) begin
          list_index[ce_index] <= 3'd0;
        end else if (read_cycle && mode_now != MODE_DATA && mode_now != MODE_STATUS && list_index[ce_index] != 3'd7) begin
          list_index[ce_index] <= list_index[ce_index] + 3'd1;
        end
        if (do_get_feature) begin
          feature_value[ce_index] <= (bus_byte == 8'h89) ? retry[selected_die] : 3'd0;
        end
      end
    end
  end

  // Read-retry offsets and read groups per die
  always_ff @(posedge clk) begin
    if (!rst_n || do_read || do_set_feature || do_reset) begin
      if (!rst_n) begin
        retry <= '0;
        read_queue <= '0;
        read_group <= '0;
      end else begin
        for (int d = 0; d < NUM_DIES; d++) begin
          if (do_read && int'(row_die) == d) begin
            if (do_read_queued) begin
              read_queue[d] <= read_queue[d] | (2'b01 << row_now[7]);
            end else begin
              read_group[d] <= read_queue[d] | (2'b01 << row_now[7]);
              read_queue[d] <= 2'b00;
            end
          end
          if (do_set_feature && feature_address == 8'h89 && int'(selected_die) == d) begin
            retry[d] <= feature_value_p1;
          end
          if (reset_dies[d]) begin
            retry[d] <= 3'd0;
            read_queue[d] <= 2'b00;
            read_group[d] <= 2'b00;
          end
        end
      end
    end
  end

  // Die status, one register per die from its planes, loaded when a plane
  // status changes
  logic [NUM_DIES-1:0] die_rdy_next;
  logic [NUM_DIES-1:0] die_ardy_next;
  logic [NUM_DIES-1:0] die_fail_next;
  logic [NUM_DIES-1:0] die_fail_cache_next;
  logic                die_status_load;

  always_comb begin
    for (int d = 0; d < NUM_DIES; d++) begin
      die_rdy_next[d] = plane_rdy[2*d] & plane_rdy[2*d+1];
      die_ardy_next[d] = plane_ardy[2*d] & plane_ardy[2*d+1];
      die_fail_next[d] = plane_fail[2*d] | plane_fail[2*d+1];
      die_fail_cache_next[d] = plane_fail_cache[2*d] | plane_fail_cache[2*d+1];
    end
  end

  assign die_status_load = ~rst_n
                         | ({die_rdy_next, die_ardy_next, die_fail_next, die_fail_cache_next}
                            != {die_rdy, die_ardy, die_fail, die_fail_cache});

  always_ff @(posedge clk) begin
    if (die_status_load) begin
      if (!rst_n) begin
        die_rdy <= '1;
        die_ardy <= '1;
        die_fail <= '0;
        die_fail_cache <= '0;
      end else begin
        die_rdy <= die_rdy_next;
        die_ardy <= die_ardy_next;
        die_fail <= die_fail_next;
        die_fail_cache <= die_fail_cache_next;
      end
    end
  end

  // R/B# stays low after the NAND reset until the crossing ends have left
  // reset as well, because a read or program taken before then would fail.
  // A later core reset alone does not pull R/B# low.
  logic crossing_settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossing_settled <= 1'b0;
    end else if (!crossing_reset) begin
      crossing_settled <= 1'b1;
    end
  end

  always_comb begin
    rb_n_next = 4'hF;
    for (int d = 0; d < NUM_DIES; d++) begin
      if (!die_free[d]) begin
        rb_n_next[d % 4] = 1'b0;
      end
    end
    if (!crossing_settled) begin
      rb_n_next = 4'h0;
    end
  end

  // Read answers and the status path

  logic        answer_valid;
  logic [1:0]  answer_kind;
  logic [7:0]  answer_byte;
  logic        show_status;
  logic [2:0]  status_die;
  logic [7:0]  list_byte;
  logic [2:0]  index_now;
  logic [15:0] status_word;
  logic [39:0] id_bytes;

  assign stream_read = read_cycle & (mode_now == MODE_DATA);
  assign id_bytes = nand_config.id_bytes;
  assign index_now = list_index[ce_index];

  always_comb begin
    list_byte = 8'h00;
    case (mode_now)
      MODE_ID: begin
        case (index_now)
          3'd0: list_byte = id_bytes[7:0];
          3'd1: list_byte = id_bytes[15:8];
          3'd2: list_byte = id_bytes[23:16];
          3'd3: list_byte = id_bytes[31:24];
          3'd4: list_byte = id_bytes[39:32];
          default: list_byte = 8'h00;
        endcase
      end
      MODE_ONFI: begin
        case (index_now)
          3'd0: list_byte = 8'h4F;
          3'd1: list_byte = 8'h4E;
          3'd2: list_byte = 8'h46;
          3'd3: list_byte = 8'h49;
          default: list_byte = 8'h00;
        endcase
      end
      MODE_FEATURE: begin
        if (index_now == 3'd0) begin
          list_byte = {5'd0, feature_value[ce_index]};
        end
      end
      default: list_byte = 8'h00;
    endcase
  end

  // Decode and die select stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_kind <= ANSWER_DATA;
      show_status <= 1'b0;
      status_die <= 3'd0;
    end else begin
      answer_valid <= read_cycle;
      if (read_cycle) begin
        if (mode_now == MODE_DATA) begin
          answer_kind <= ANSWER_DATA;
        end else if (mode_now == MODE_STATUS) begin
          answer_kind <= ANSWER_STATUS;
        end else begin
          answer_kind <= ANSWER_LIST;
        end
      end
      if (ce_valid) begin
        show_status <= (mode_next == MODE_STATUS);
        status_die <= {lun_next, ce_index};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_cycle) begin
      answer_byte <= list_byte;
    end
  end

  // Status mux into the output register
  always_comb begin
    status_word = 16'h0000;
    for (int d = 0; d < NUM_DIES; d++) begin
      if (int'(status_die) == d) begin
        status_word = {8'h00, nand_config.wp_n, die_free[d], die_ardy[d], 3'b000, die_fail_cache[d], die_fail[d]};
      end
    end
  end

  always_comb begin
    dq_out_next = status_word;
    dq_out_load = show_status;
    if (answer_valid) begin
      dq_out_load = 1'b1;
      case (answer_kind)
        ANSWER_DATA: dq_out_next = stream_answer;
        ANSWER_STATUS: dq_out_next = status_word;
        default: dq_out_next = {8'h00, answer_byte};
      endcase
    end
  end

  assign dq_out_valid_next = answer_valid;

  // Plane commands and program state

  logic [TAG_BITS-1:0]      tag_counter;
  logic                     commit_stage1;
  logic                     commit_stage2;
  logic                     commit_queued;
  logic                     commit_cache;
  logic                     program_fail_sticky;
  logic [NUM_PLANES-1:0]    reset_planes;
  logic [NUM_PLANES-1:0]    row_plane_mask;
  logic [NUM_PLANES-1:0]    row_die_mask;
  logic [NUM_PLANES-1:0]    selected_die_mask;
  logic [NUM_PLANES-1:0]    group_mask;
  logic [NUM_PLANES-1:0]    stream_mask;
  logic [NUM_PLANES-1:0]    program_mask;
  logic [NUM_PLANES-1:0]    program_die_mask;
  logic                     park_stream;
  logic                     program_cancel;
  logic                     commit_cancel;
  logic                     do_commit;
  logic                     program_channel_busy;
  logic                     new_window;
  logic                     stream_command;
  logic [NUM_PLANES-1:0]    read_group_bits;

  assign read_group_bits = read_group;

  logic [NUM_PLANES-1:0]               read_pending;
  logic [NUM_PLANES-1:0]               read_young;
  logic [NUM_PLANES-1:0]               read_column;
  logic [NUM_PLANES-1:0]               read_stream;
  logic [NUM_PLANES-1:0][TAG_BITS-1:0] read_tag;
  logic [NUM_PLANES-1:0][2:0]          read_retry;
  logic [NUM_PLANES-1:0][13:0]         read_col_word;
  logic [NUM_PLANES-1:0]               abort_pending;
  logic [NUM_PLANES-1:0]               release_pending;
  logic [NUM_PLANES-1:0]               program_held;
  logic [NUM_PLANES-1:0]               erase_refetch;
  logic [NUM_PLANES-1:0]               read_refetch;
  logic                                commit_hold;
  logic                                commit_fail;
  logic [NUM_PLANES-1:0]               read_create;
  logic                                create_column;
  logic                                create_stream;
  logic [2:0]                          create_retry;
  logic [13:0]                         create_col_word;

  logic                                segment_armed;
  logic                                segment_pending;
  logic                                segment_first;
  logic [COUNT_BITS-1:0]               segment_previous_count;
  logic [13:0]                         segment_col_word;
  logic [1:0]                          release_delay;
  logic                                commit_armed;
  logic [3:0]                          commit_plane;
  logic                                segment_open;
  logic                                segment_send;
  logic                                commit_send;
  logic                                program_blocked;
  logic                                commit_blocked;

  logic [NUM_PLANES-1:0]               abort_ready;
  logic [NUM_PLANES-1:0]               read_ready;
  logic [NUM_PLANES-1:0]               abort_grant;
  logic [NUM_PLANES-1:0]               read_grant;
  logic                                load;
  logic                                spare_row;
  logic                                stream_waiting;
  logic                                aborts_open;
  logic                                reads_open;
  logic                                out_valid;
  logic                                out_segment;
  logic                                out_program;
  request_t                            next_request;
  logic                                send_program;
  logic                                choose_program;
  logic                                request_ready;
  logic [NUM_PLANES-1:0]               abort_first;
  logic [NUM_PLANES-1:0]               read_first;
  logic                                send_abort;
  logic [3:0]                          send_plane;
  logic [NUM_PLANES-1:0]               send_mask;

  logic                                move_stream_arm;
  logic                                move_stream_go;
  logic [TAG_BITS-1:0]                 move_tag;
  logic [NUM_PLANES-1:0]               move_young;
  logic [NUM_PLANES-1:0]               move_young_late;
  logic [2:0]                          retry_row_die;
  logic [2:0]                          retry_stream_die;
  logic [2:0]                          retry_selected_die;
  logic [PAGE_ROW_BITS-1:0]            restart_page;
  logic                                restart_candidate;

  always_comb begin
    reset_planes = '0;
    row_plane_mask = '0;
    row_die_mask = '0;
    selected_die_mask = '0;
    group_mask = '0;
    stream_mask = '0;
    program_mask = '0;
    program_die_mask = '0;
    for (int i = 0; i < NUM_PLANES; i++) begin
      reset_planes[i] = reset_dies[i / 2];
      row_plane_mask[i] = row_die_exists && (int'(row_plane) == i);
      row_die_mask[i] = row_die_exists && (int'(row_die) == i / 2);
      selected_die_mask[i] = selected_die_exists && (int'(selected_die) == i / 2);
      group_mask[i] = selected_die_exists && (int'(selected_die) == i / 2) && read_group_bits[i];
      stream_mask[i] = int'(stream_plane) == i;
      program_mask[i] = int'(program_plane) == i;
      program_die_mask[i] = int'(program_plane[3:1]) == i / 2;
    end
  end

  // A die counts as busy from the cycle after its command. The plane
  // timers answer a few cycles later, more from a closed gate, so the mark
  // holds until a strobe of the die has been taken by the gated branch and
  // two more edges have brought the timer's RDY into die_rdy. FFh marks its
  // dies afresh, and the start of a crossing reset clears every mark.
  logic [NUM_DIES-1:0]      die_mark_set;
  logic [NUM_DIES-1:0]      die_strobe_taken;
  logic [NUM_DIES-1:0][1:0] die_mark_count;
  logic                     crossing_reset_seen;

  always_comb begin
    for (int d = 0; d < NUM_DIES; d++) begin
      die_mark_set[d] = reset_dies[d]
                      | (row_die_exists && int'(row_die) == d && (do_read || do_erase))
                      | (selected_die_exists && int'(selected_die) == d
                         && ((do_move && (|group_mask)) || do_set_feature || do_get_feature))
                      | (do_program_confirm && int'(program_plane[3:1]) == d);
    end
  end

  always_comb begin
    for (int d = 0; d < NUM_DIES; d++) begin
      die_strobe_taken[d] = gated_edge
                          && (|{plane_read[2*d +: 2], plane_move[2*d +: 2], plane_program[2*d +: 2],
                                plane_erase[2*d +: 2], plane_feature[2*d +: 2], plane_reset[2*d +: 2],
                                die_short_start[d], die_commit_start[d], die_reset_start[d]});
      die_marked[d] = die_mark_count[d] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      die_mark_count <= '0;
      crossing_reset_seen <= 1'b0;
    end else begin
      crossing_reset_seen <= crossing_reset;
      for (int d = 0; d < NUM_DIES; d++) begin
        if (die_mark_set[d]) begin
          die_mark_count[d] <= 2'd3;
        end else if (crossing_reset && !crossing_reset_seen) begin
          die_mark_count[d] <= 2'd0;
        end else if (die_mark_count[d] == 2'd3) begin
          if (die_strobe_taken[d]) begin
            die_mark_count[d] <= 2'd2;
          end
        end else if (die_mark_count[d] != 2'd0) begin
          die_mark_count[d] <= die_mark_count[d] - 2'd1;
        end
      end
    end
  end

  assign die_free = die_rdy & ~die_marked;

  assign park_stream = |(reset_planes & stream_mask);
  assign program_cancel = program_active & (|(reset_planes & program_mask));
  assign commit_cancel = |(reset_planes & program_mask);
  assign do_commit = commit_stage2;
  assign new_window = do_read | do_column | do_column_plane | (do_move & (|group_mask)) | park_stream
                    | (do_program_start & nand_config.wp_n);
  assign stream_command = (do_read & ~do_read_queued) | do_column | do_column_plane;

  // Data-in words and segment control to the pack
  assign pack_word_valid = data_cycle & program_active & program_sends & (sequence_context != CTX_FEATURE_DATA);
  assign pack_word = dq_in;
  assign pack_flush = (do_program_confirm | (command_cycle & (bus_byte == 8'h85))) & program_active;
  // An 80h that cuts a program also drops a half word left in the pack, which
  // would otherwise pair with the first word of the next program.
  assign pack_discard = program_cancel | (command_cycle & (bus_byte == 8'h80) & program_active);
  assign pack_plane = program_plane;

  // Staging page and segment count
  assign program_start_sends = nand_config.wp_n & ~crossing_reset & ~program_channel_busy;
  assign segment_limit = segment_number == 4'(MAX_SEGMENTS);

  // Consecutive committed programs of a plane take opposite staging pages,
  // so the page also tells the plane's two outstanding programs apart in
  // their events.
  assign program_identity = program_staging;

  // Staging page of each plane's next program, the one that its last
  // committed program did not take. Only a sent commit moves it, so a
  // program cut before its confirm leaves its page to the next program, and
  // the copy of the program before can still read the other page.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_page <= '0;
    end else if (do_commit && program_sends) begin
      staging_page <= program_staging ? (staging_page & ~program_mask) : (staging_page | program_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (do_program_start && program_start_sends) begin
      program_staging <= |(staging_page & row_plane_mask);
    end
    if (do_program_start) begin
      segment_number <= 4'd1;
    end else if (do_program_column && !segment_limit) begin
      segment_number <= segment_number + 4'd1;
    end
  end

  // Program sequence. The pack's overrun flag belongs to the segment before
  // while a segment is armed, so it is not sampled then. A program that
  // starts while the previous program's
  // requests are still waiting for the request FIFO is failed at once,
  // because its words could not be kept apart from the earlier ones.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      program_active <= 1'b0;
      program_sends <= 1'b0;
      program_plane <= 4'd0;
      program_fail_sticky <= 1'b0;
      commit_stage1 <= 1'b0;
      commit_stage2 <= 1'b0;
      commit_queued <= 1'b0;
      commit_cache <= 1'b0;
    end else begin
      // FFh in the cycles right after a confirm also stops the commit that
      // is still on its way to the plane, or the plane would take a program
      // after its reset and wait for a PROGRAM_DONE that never comes.
      commit_stage1 <= do_program_confirm & ~program_cancel & ~commit_cancel;
      commit_stage2 <= commit_stage1 & ~commit_cancel;
      if (do_program_confirm) begin
        commit_queued <= (bus_byte == 8'h11);
        commit_cache <= (bus_byte == 8'h15);
      end
      if (program_active && pack_overrun && !segment_armed) begin
        program_fail_sticky <= 1'b1;
      end
      if (do_program_column && program_channel_busy) begin
        program_fail_sticky <= 1'b1;
      end

      // The window records eight segments, so a ninth fails the program
      // and the rest of it sends nothing. Without a commit the core never
      // copies the staging page, and the row keeps its old data.
      if (do_program_column && segment_limit) begin
        program_sends <= 1'b0;
        program_fail_sticky <= 1'b1;
      end

      // A crossing reset in the middle of data-in loses the segment on the
      // core side, so the rest of the program sends nothing and fails. Its
      // words would otherwise wait in the pack for a release that never
      // comes, and the commit would hold the program channel for good.
      if (program_active && crossing_reset) begin
        program_sends <= 1'b0;
        program_fail_sticky <= 1'b1;
      end

      if (do_program_start) begin
        program_active <= 1'b1;
        program_sends <= program_start_sends;
        program_plane <= row_plane;
        program_fail_sticky <= ~nand_config.wp_n | crossing_reset | program_channel_busy;
      end else if (command_cycle && bus_byte == 8'h80) begin
        program_active <= 1'b0;
      end
      if (do_program_confirm || program_cancel) begin
        program_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_program_start) begin
      program_row <= row_now;
      program_column <= column_now;
    end
  end

  // Plane command registers. Releases of different dies can fall in one
  // cycle (a commit and a 30h or D0h), so their masks are ORed.
  //
  // The plane timers and die timers are on the gated branch. A command that
  // falls together with the chip enable comes before the root gate has
  // opened, so each strobe here holds until an edge that the gated branch
  // receives.
  // These registers and the die timer starts below load only while a
  // command strobe or a held strobe is up.
  logic [NUM_PLANES-1:0] plane_keep;
  logic [NUM_DIES-1:0]   die_keep;
  logic                  command_load;

  assign plane_keep = {NUM_PLANES{~gated_edge}};
  assign die_keep = {NUM_DIES{~gated_edge}};
  assign command_load = ~rst_n
                      | do_read | do_move | do_erase | do_set_feature | do_get_feature | do_reset | do_commit
                      | (|{plane_read, plane_move, plane_program, plane_erase, plane_release, plane_feature, plane_reset})
                      | (|{die_short_start, die_commit_start, die_reset_start});

  always_ff @(posedge clk) begin
    if (command_load) begin
      if (!rst_n) begin
        plane_read <= '0;
        plane_move <= '0;
        plane_program <= '0;
        plane_erase <= '0;
        plane_release <= '0;
        plane_feature <= '0;
        plane_reset <= '0;
      end else begin
        plane_read <= (do_read ? row_plane_mask : '0) | (plane_read & plane_keep);
        plane_move <= (do_move ? group_mask : '0) | (plane_move & plane_keep);
        plane_erase <= (do_erase ? row_plane_mask : '0) | (plane_erase & plane_keep);
        plane_feature <= ((do_set_feature | do_get_feature) ? selected_die_mask : '0) | (plane_feature & plane_keep);
        plane_reset <= reset_planes | (plane_reset & plane_keep);
        plane_program <= (do_commit ? program_mask : '0) | (plane_program & plane_keep);
        plane_release <= (((do_read & ~do_read_queued) | (do_erase & (bus_byte == 8'hD0))) ? (row_die_mask & ~row_plane_mask) : '0)
                       | ((do_commit & ~commit_queued) ? (program_die_mask & ~program_mask) : '0)
                       | (plane_release & plane_keep);
      end
    end
  end

  // Arguments, valid with the command strobes. A strobe from a closed gate
  // is taken up to two cycles after it is registered, and 31h, 3Fh or FFh on
  // another die can be decoded in between. So the tag and the last flag,
  // which a move loads, are kept per die, and every shared argument here is
  // loaded only at the end of a sequence of several cycles.
  always_ff @(posedge clk) begin
    if (do_read || do_erase) begin
      operation_queued <= do_read ? do_read_queued : (bus_byte == 8'hD1);
      operation_fail <= ~nand_config.wp_n;
      operation_row <= row_now;
      operation_column <= column_now;
    end
    for (int d = 0; d < NUM_DIES; d++) begin
      if ((do_read && row_die_exists && int'(row_die) == d) || (do_move && int'(selected_die) == d)) begin
        operation_tag[d] <= tag_counter;
        operation_last[d] <= (bus_byte == 8'h3F);
      end
    end
    if (do_commit) begin
      program_queued <= commit_queued;
      program_cache <= commit_cache;
      program_fail <= program_fail_sticky | (pack_overrun & ~segment_armed) | crossing_reset;
    end
  end

  // Short busy times of the dies, valid with the command strobes. The
  // commit has a die timer start of its own, because it can fall in the
  // cycle of another command.
  always_ff @(posedge clk) begin
    if (command_load) begin
      if (!rst_n) begin
        die_short_start <= '0;
        die_commit_start <= '0;
        die_reset_start <= '0;
      end else begin
        for (int d = 0; d < NUM_DIES; d++) begin
          die_reset_start[d] <= reset_dies[d] | (die_reset_start[d] & die_keep[d]);
          die_short_start[d] <= (selected_die_exists && int'(selected_die) == d && (do_set_feature || do_get_feature))
                              | (row_die_exists && int'(row_die) == d && ((do_read && do_read_queued) || (do_erase && bus_byte == 8'hD1)))
                              | (die_short_start[d] & die_keep[d]);
          die_commit_start[d] <= (do_commit && (commit_queued || commit_cache) && int'(program_plane[3:1]) == d)
                               | (die_commit_start[d] & die_keep[d]);
        end
      end
    end
  end

  // The short time is loaded only by the commands that start a die timer,
  // so it stays valid while their start is held. FFh has a start of its own
  // with tRST, because it can follow another die's start in the next cycle.
  always_ff @(posedge clk) begin
    if (do_set_feature || do_get_feature) begin
      short_time <= nand_config.t_feat;
    end else if ((do_read && do_read_queued) || (do_erase && bus_byte == 8'hD1)) begin
      short_time <= nand_config.t_dbsy;
    end
    if (do_commit) begin
      commit_time <= commit_cache ? nand_config.t_cbsy : nand_config.t_dbsy;
    end
  end

  // Requests. Every plane has one read slot (REQ_READ or REQ_COLUMN) and
  // one abort bit, and the program channel holds one data-in segment
  // (REQ_PROGRAM) and one REQ_COMMIT. A newer request on a plane replaces
  // the one in its slot, and a new stream request takes the stream flag from
  // every other slot, so a REQ_COLUMN that has lost it is withdrawn. Nothing
  // else is ever dropped, and the arbiter sends one request per cycle.

  assign retry_row_die = retry[row_die];
  assign retry_stream_die = retry[stream_plane_die];
  assign retry_selected_die = retry[selected_die];
  assign restart_page = (sequence_context == CTX_READ) ? row_now[PAGE_ROW_BITS-1:0]
                      : plane_output_page[(sequence_context == CTX_COLUMN) ? stream_plane : row_plane];

  // New read slots
  always_comb begin
    read_create = '0;
    create_column = 1'b0;
    create_stream = 1'b1;
    create_retry = retry_row_die;
    create_col_word = column_now[15:2];
    if (do_read) begin
      read_create = row_plane_mask;
      create_stream = ~do_read_queued;
    end
    if (do_column) begin
      read_create = stream_mask;
      create_column = 1'b1;
      create_retry = retry_stream_die;
    end
    if (do_column_plane) begin
      read_create = row_plane_mask;
      create_column = 1'b1;
    end
    if (do_move) begin
      read_create = group_mask;
      create_retry = retry_selected_die;
      create_col_word = 14'd0;
    end
    read_create = read_create & ~reset_planes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || crossing_reset) begin
      read_pending <= '0;
      read_young <= '0;
      move_young <= '0;
      move_young_late <= '0;
      read_stream <= '0;
      abort_pending <= '0;
      release_pending <= '0;
      program_held <= '0;
    end else begin
      read_young <= read_create | move_young | move_young_late;
      move_young <= do_move ? read_create : '0;
      move_young_late <= move_young;
      for (int i = 0; i < NUM_PLANES; i++) begin
        if (read_create[i]) begin
          read_pending[i] <= 1'b1;
          read_stream[i] <= do_move ? (int'(stream_plane) == i) : create_stream;
        end else begin
          if (stream_command && read_column[i]) begin
            read_pending[i] <= 1'b0;
          end
          if (stream_command || (do_move && (|(group_mask & stream_mask)))) begin
            read_stream[i] <= 1'b0;
          end
          if (read_grant[i] || reset_planes[i]) begin
            read_pending[i] <= 1'b0;
          end
        end
        if (reset_planes[i]) begin
          abort_pending[i] <= 1'b1;
          release_pending[i] <= 1'b0;
          program_held[i] <= 1'b0;
        end else begin
          if (abort_grant[i]) begin
            abort_pending[i] <= 1'b0;
            release_pending[i] <= 1'b0;
          end
          if (do_commit && commit_queued && program_mask[i]) begin
            program_held[i] <= 1'b1;
          end
          if (do_commit && !commit_queued && program_die_mask[i] && !program_mask[i] && program_held[i]) begin
            program_held[i] <= 1'b0;
            release_pending[i] <= 1'b1;
          end
        end
      end
    end
  end

  // The window of an erased plane may hold words of the old block, so the
  // plane's first read slot made after the erase tells the core to refetch.
  // A slot made before the erase and sent after it leaves the mark.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      erase_refetch <= '0;
      read_refetch <= '0;
    end else begin
      for (int i = 0; i < NUM_PLANES; i++) begin
        if (read_create[i]) begin
          read_refetch[i] <= erase_refetch[i] || (read_pending[i] && read_refetch[i]);
          erase_refetch[i] <= 1'b0;
        end else if (do_erase && row_plane_mask[i]) begin
          erase_refetch[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_PLANES; i++) begin
      if (read_create[i]) begin
        read_column[i] <= create_column;
        read_tag[i] <= tag_counter;
        read_retry[i] <= create_retry;
        read_col_word[i] <= create_col_word;
      end
    end
  end

  // Program channel. A segment is armed at its address and becomes
  // pending once the pack has pushed every word of the one before. Its
  // words are held until two cycles after the push, which keeps them behind
  // the request across the two crossings. The commit follows the last word.
  assign program_channel_busy = segment_armed | segment_pending | commit_armed | (release_delay != 2'd0)
                              | (out_valid & out_program);
  assign segment_open = segment_armed & pack_drained & ~commit_armed & (release_delay == 2'd0)
                      & ~(out_valid & out_segment);
  assign program_blocked = read_pending[program_plane] | abort_pending[program_plane] | release_pending[program_plane];
  assign commit_blocked = read_pending[commit_plane] | abort_pending[commit_plane] | release_pending[commit_plane];
  assign segment_send = segment_pending & ~program_blocked;
  assign commit_send = commit_armed & ~segment_armed & ~segment_pending & (release_delay == 2'd0)
                     & ~(out_valid & out_segment) & pack_drained & ~commit_blocked;
  assign pack_start = segment_open;
  assign pack_release = release_delay == 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || crossing_reset) begin
      segment_armed <= 1'b0;
      segment_pending <= 1'b0;
      release_delay <= 2'd0;
      commit_armed <= 1'b0;
    end else begin
      if (segment_open) begin
        segment_armed <= 1'b0;
        segment_pending <= 1'b1;
      end
      if (send_program && !commit_send) begin
        segment_pending <= 1'b0;
      end
      if (req_push && out_segment) begin
        release_delay <= 2'd2;
      end else if (release_delay != 2'd0) begin
        release_delay <= release_delay - 2'd1;
      end
      if (send_program && commit_send) begin
        commit_armed <= 1'b0;
      end
      if ((do_program_start && nand_config.wp_n && !program_channel_busy)
          || (do_program_column && program_sends && !program_channel_busy && !segment_limit)) begin
        segment_armed <= 1'b1;
      end
      if (program_cancel) begin
        segment_armed <= 1'b0;
        segment_pending <= 1'b0;
      end
      if (do_commit && program_sends) begin
        commit_armed <= 1'b1;
      end
      if (commit_armed && (|(reset_planes & (NUM_PLANES'(1) << commit_plane)))) begin
        commit_armed <= 1'b0;
      end
    end
  end

  // REQ_PROGRAM after 85h tells the core how many words the segment
  // before it had, since those words may still wait in the data-in FIFO.
  always_ff @(posedge clk) begin
    if (segment_open) begin
      segment_previous_count <= segment_first ? '0 : pack_count;
    end
  end

  always_ff @(posedge clk) begin
    if (do_program_start || do_program_column) begin
      segment_first <= do_program_start;
      segment_col_word <= column_now[15:2];
    end
    // Only a confirm that sends a commit loads its fields. A confirm of a program that failed
    // at once sends nothing, and must leave a commit that still waits for the request FIFO as
    // it was (design review D7).
    if (do_commit && program_sends) begin
      commit_plane <= program_plane;
      commit_hold <= commit_queued;
      commit_fail <= program_fail_sticky | (pack_overrun & ~segment_armed) | crossing_reset;
    end
  end

  // Arbiter: program channel, then the stream's read slot, then aborts, then
  // the other reads, lowest plane first.
  // A read slot waits a cycle after it is made (three after a move), so
  // that the plane's output page holds the page of the request and the
  // stream has left the old epoch. A stream request carries the consumed
  // count of the moment it is loaded, and no word of its own epoch can be
  // consumed before the core has it.
  // A program queued by 11h is copied only after the final confirm of its
  // die, which this slot reports as REQ_RELEASE. An abort replaces it.
  // The core takes about 4 core cycles for every request, and a column
  // change cannot wait out several of them within tCCS. So no abort or read
  // passes a waiting stream slot, and a read that does not move the stream
  // enters only an empty request FIFO. A stream restart then finds at most
  // one such read in the rows, one in the core's output register and one in
  // dispatch.
  assign stream_waiting = |(read_pending & read_stream & ~abort_pending);
  assign abort_ready = (abort_pending | release_pending) & {NUM_PLANES{aborts_open}};
  // A slot also waits while its plane still holds a read or move strobe,
  // which after a closed gate is taken a cycle late.
  assign read_ready = read_pending & ~read_young & ~abort_pending & ~plane_read & ~plane_move
                    & (read_stream | {NUM_PLANES{reads_open}});
  // The choice is made from registers only, and the FIFO's full flag
  // only enables the load, to keep it off the field muxes. Reads, aborts
  // and releases leave the last row to the program channel, so a segment
  // request goes in at once and its words never wait in the pack behind
  // requests of other dies.
  assign load = ~out_valid | ~req_full;
  assign spare_row = {1'b0, req_used} + (REQUEST_USED_BITS + 1)'(out_valid)
                     <= (REQUEST_USED_BITS + 1)'(REQUEST_DEPTH - 2);
  assign choose_program = segment_send | commit_send;
  assign request_ready = choose_program | (((|abort_ready) | (|read_ready)) & spare_row);
  assign abort_first = abort_ready & ~(abort_ready - 1'b1);
  assign read_first = read_ready & ~(read_ready - 1'b1);
  assign abort_grant = abort_first & {NUM_PLANES{~choose_program & load & spare_row}};
  assign read_grant = read_first & {NUM_PLANES{~choose_program & ~(|abort_ready) & load & spare_row}};
  assign send_program = choose_program & load;
  assign send_abort = |abort_ready;

  always_comb begin
    send_plane = 4'd0;
    for (int i = 0; i < NUM_PLANES; i++) begin
      if ((send_abort && abort_first[i]) || (!send_abort && read_first[i])) begin
        send_plane = 4'(i);
      end
    end
  end

  // Both opens are registered to keep the choice on flops. They see a new
  // stream slot a cycle late, while it is still young and cannot go.
  always_ff @(posedge clk) begin
    if (!rst_n || crossing_reset) begin
      aborts_open <= 1'b0;
      reads_open <= 1'b0;
    end else begin
      aborts_open <= !stream_waiting;
      reads_open <= !stream_waiting && req_used == '0 && !out_valid && !(load && request_ready);
    end
  end

  // Output register, so that the FIFO sees the request straight from flops
  assign req_push = out_valid & ~req_full & ~crossing_reset;

  always_ff @(posedge clk) begin
    if (!rst_n || crossing_reset) begin
      out_valid <= 1'b0;
      out_segment <= 1'b0;
      out_program <= 1'b0;
    end else if (load) begin
      out_valid <= request_ready;
      out_segment <= choose_program & ~commit_send;
      out_program <= choose_program;
    end
  end

  // The request fields load only with a request, so that they stay gated
  // while the channel is idle.
  always_ff @(posedge clk) begin
    if (load && request_ready) begin
      req_data <= next_request;
    end
  end

  always_comb begin
    next_request = '0;
    next_request.page_words = nand_config.page_bytes[15:2];
    next_request.tag = tag_counter;
    if (choose_program) begin
      if (commit_send) begin
        next_request.kind = REQ_COMMIT;
        next_request.plane = commit_plane;
        next_request.count = pack_count;
        next_request.hold = commit_hold;
        next_request.fail = commit_fail;
      end else begin
        next_request.kind = REQ_PROGRAM;
        next_request.plane = program_plane;
        next_request.page_row = program_row[PAGE_ROW_BITS-1:0];
        next_request.col_word = segment_col_word;
        next_request.count = segment_previous_count;
        next_request.first = segment_first;
        next_request.staging = program_staging;
      end
    end else begin
      next_request.plane = send_plane;
      next_request.page_row = plane_output_page[send_plane];
      if (send_abort) begin
        next_request.kind = abort_pending[send_plane] ? REQ_ABORT : REQ_RELEASE;
      end else begin
        if (read_column[send_plane]) begin
          next_request.kind = REQ_COLUMN;
        end else begin
          next_request.kind = REQ_READ;
        end
        next_request.col_word = read_col_word[send_plane];
        next_request.tag = read_tag[send_plane];
        next_request.retry = read_retry[send_plane];
        next_request.stream = read_stream[send_plane];
        next_request.refetch = read_refetch[send_plane];
        if (read_stream[send_plane]) begin
          next_request.count = COUNT_BITS'(stream_consumed);
        end
      end
    end
    next_request.die = {1'b0, choose_program ? (commit_send ? commit_plane[3:1] : program_plane[3:1]) : send_plane[3:1]};
  end

  // Tags and stream restarts. A move restarts the stream two cycles after
  // 31h or 3Fh, once the plane timers have taken the move.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_counter <= '0;
      stream_restart <= 1'b0;
      stream_plane <= 4'd0;
      move_stream_arm <= 1'b0;
      move_stream_go <= 1'b0;
    end else begin
      stream_restart <= 1'b0;
      move_stream_arm <= do_move & (|(group_mask & stream_mask)) & ~park_stream;
      move_stream_go <= move_stream_arm & ~park_stream;
      if (new_window) begin
        tag_counter <= tag_counter + 1'b1;
      end
      if ((do_read && !do_read_queued) || do_column_plane) begin
        stream_restart <= 1'b1;
        stream_plane <= row_plane;
      end
      if (do_column || park_stream || (move_stream_go && !park_stream)) begin
        stream_restart <= 1'b1;
      end
    end
  end

  // Restart arguments. They matter only with stream_restart, so a command
  // that may restart the stream loads them before its die is known to be
  // ready, which keeps the ready mux off their enables. The row's upper bits
  // carry over to 05h and moves, and are loaded only on a real restart.
  assign restart_candidate = command_cycle
                           & (((bus_byte == 8'h30) & (sequence_context == CTX_READ) & (address_count == 3'd5))
                              | ((bus_byte == 8'hE0) & (sequence_context == CTX_COLUMN) & (address_count == 3'd2))
                              | ((bus_byte == 8'hE0) & (sequence_context == CTX_COLUMN_PLANE) & (address_count == 3'd5)));

  always_ff @(posedge clk) begin
    // Only a move of the stream plane loads the tag, so that a move on
    // another die in the next cycle cannot change the epoch. The page is
    // taken while the move strobe is still held, before the timer moves.
    if (do_move && (|(group_mask & stream_mask))) begin
      move_tag <= tag_counter;
    end
    if (move_stream_arm) begin
      stream_row[PAGE_ROW_BITS-1:0] <= plane_move_page[stream_plane];
    end
    if (move_stream_go) begin
      stream_epoch <= move_tag;
      stream_column <= 16'h0000;
    end
    if (restart_candidate) begin
      stream_epoch <= tag_counter;
      stream_column <= column_now;
      stream_row[PAGE_ROW_BITS-1:0] <= restart_page;
    end
    if (park_stream) begin
      stream_epoch <= tag_counter;
      stream_column <= PARK_COLUMN;
    end
    if ((do_read && !do_read_queued) || do_column_plane) begin
      stream_row[ROW_BITS-1:PAGE_ROW_BITS] <= row_now[ROW_BITS-1:PAGE_ROW_BITS];
    end
  end

  // Command log port

  logic [NUM_DIES-1:0]    reset_log_mask;
  logic [LOG_SOURCES-1:0] log_pending;
  logic [LOG_SOURCES-1:0] log_grant;
  logic [2:0]             reset_log_die;
  logic [7:0]             sequence_number;
  log_entry_t             grant_entry;

  // Source 0 is FFh, source 1 the stream, then the planes
  always_comb begin
    log_pending[0] = |reset_log_mask;
    log_pending[1] = stream_log_request != stream_log_done;
    for (int i = 0; i < NUM_PLANES; i++) begin
      log_pending[i + 2] = plane_log_request[i] != plane_log_done[i];
    end
    log_grant = log_pending & ~(log_pending - 1'b1);
  end

  always_comb begin
    reset_log_die = 3'd0;
    for (int d = NUM_DIES - 1; d >= 0; d--) begin
      if (reset_log_mask[d]) begin
        reset_log_die = 3'(d);
      end
    end
  end

  always_comb begin
    grant_entry = '0;
    if (log_grant[0]) begin
      grant_entry.kind = LOG_RESET;
      grant_entry.die = {1'b0, reset_log_die};
      grant_entry.plane = {reset_log_die, 1'b0};
    end
    if (log_grant[1]) begin
      grant_entry.kind = LOG_UNDERRUN;
      grant_entry.die = {1'b0, stream_log_plane[3:1]};
      grant_entry.plane = stream_log_plane;
      grant_entry.row = stream_log_row;
      grant_entry.column = stream_log_column;
    end
    for (int i = 0; i < NUM_PLANES; i++) begin
      if (log_grant[i + 2]) begin
        grant_entry.kind = log_kind_t'(plane_log_kind[i]);
        grant_entry.die = 4'(i / 2);
        grant_entry.plane = 4'(i);
        grant_entry.fail = plane_log_fail[i];
        grant_entry.row = plane_log_row[i];
        grant_entry.column = plane_log_column[i];
      end
    end
    grant_entry.sequence_number = sequence_number;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_log_mask <= '0;
      stream_log_done <= 1'b0;
      plane_log_done <= '0;
      sequence_number <= 8'd0;
      log_valid <= 1'b0;
    end else begin
      log_valid <= |log_pending;
      if (|log_pending) begin
        sequence_number <= sequence_number + 8'd1;
      end
      if (log_grant[1]) begin
        stream_log_done <= ~stream_log_done;
      end
      for (int i = 0; i < NUM_PLANES; i++) begin
        if (log_grant[i + 2]) begin
          plane_log_done[i] <= ~plane_log_done[i];
        end
      end
      reset_log_mask <= (reset_log_mask & ~(log_grant[0] ? (NUM_DIES'(1) << reset_log_die) : '0)) | reset_dies;
    end
  end

  always_ff @(posedge clk) begin
    if (|log_pending) begin
      log_entry <= grant_entry;
    end
  end

  // Underrun flag pulse from the stream's toggle
  logic underrun_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underrun_seen <= 1'b0;
      underrun_set <= 1'b0;
    end else begin
      underrun_seen <= stream_underrun_toggle;
      underrun_set <= stream_underrun_toggle != underrun_seen;
    end
  end

  // Decoder clock gate
  //
  // The enable holds every condition under which a register above can load
  // a new value, and it is formed from this cycle's registers and inputs
  // only. A command in the PHY input register therefore opens the gate for
  // the very edge that decodes it, and the status path keeps its stages.
  logic bus_cycle;
  logic target_changed;
  logic strobe_taken;
  logic marks_counting;
  logic slots_busy;
  logic channel_busy;
  logic restart_busy;
  logic log_busy;
  logic underrun_busy;
  logic overrun_seen;

  assign bus_cycle = ce_valid & (wr_valid | rd_req);

  // A chip enable that selects another die or output mode reloads the die
  // select stage without any bus cycle.
  assign target_changed = ce_valid
                        & ({output_mode[ce_index] == MODE_STATUS, selected_lun[ce_index], ce_index}
                           != {show_status, status_die});

  assign strobe_taken = gated_edge
                      & (|{plane_read, plane_move, plane_program, plane_erase, plane_release, plane_feature,
                           plane_reset, die_short_start, die_commit_start, die_reset_start});

  always_comb begin
    marks_counting = 1'b0;
    for (int d = 0; d < NUM_DIES; d++) begin
      if (die_mark_count[d] == 2'd1 || die_mark_count[d] == 2'd2) begin
        marks_counting = 1'b1;
      end
    end
  end

  assign slots_busy = |{read_pending, read_young, move_young, move_young_late, abort_pending, release_pending};
  assign channel_busy = segment_armed | segment_pending | commit_armed | (release_delay != 2'd0)
                      | commit_stage1 | commit_stage2 | out_valid;
  assign restart_busy = stream_restart | move_stream_arm | move_stream_go;
  assign log_busy = log_valid | (|log_pending);
  assign underrun_busy = underrun_set | (stream_underrun_toggle != underrun_seen);
  assign overrun_seen = program_active & pack_overrun & ~segment_armed & ~program_fail_sticky;

  assign clock_enable = ~rst_n | crossing_reset | crossing_reset_seen | ~crossing_settled
                      | bus_cycle | target_changed | answer_valid | die_status_load | strobe_taken
                      | marks_counting | slots_busy | channel_busy | restart_busy | log_busy
                      | underrun_busy | overrun_seen;

  nfe_clock_gate u_gate (
    .clk(clk_free),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(clk)
  );

endmodule
