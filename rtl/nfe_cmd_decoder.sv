// NAND command decoder, status path and request and log ports
//
// Command and address cycles from the PHY input registers are decoded in
// one cycle, and every action is registered: plane commands, data-out
// stream restarts, requests into a four-entry queue in front of the request
// FIFO, and output mode changes per chip enable. A read is answered through
// one stage register here (or the stream's answer register) into the PHY
// output register, three cycles after its read cycle. Log entries from the
// planes, the stream and FFh are taken one per cycle through toggle
// handshakes.
module nfe_cmd_decoder
  import nfe_pkg::*;
#(
  parameter int NUM_PLANES = 8
) (
  input  logic                                  clk_free,
  input  logic                                  rst_n,
  input  logic                                  crossing_reset,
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
  output logic                                  operation_last,
  output logic                                  operation_fail,
  output logic [ROW_BITS-1:0]                   operation_row,
  output logic [15:0]                           operation_column,
  output logic [TAG_BITS-1:0]                   operation_tag,
  output logic                                  program_queued,
  output logic                                  program_cache,
  output logic                                  program_fail,
  output logic [ROW_BITS-1:0]                   program_row,
  output logic [15:0]                           program_column,
  output logic [TAG_BITS-1:0]                   program_tag,
  output logic [NUM_PLANES-1:0]                 tag_load,
  output logic [TAG_BITS-1:0]                   tag_value,

  // plane status and log requests
  input  logic [NUM_PLANES-1:0]                 plane_rdy,
  input  logic [NUM_PLANES-1:0]                 plane_ardy,
  input  logic [NUM_PLANES-1:0]                 plane_fail,
  input  logic [NUM_PLANES-1:0]                 plane_fail_cache,
  input  logic [NUM_PLANES-1:0][PAGE_ROW_BITS-1:0] plane_output_page,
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
  output logic [3:0]                            pack_plane,
  input  logic [COUNT_BITS-1:0]                 pack_count,
  input  logic                                  pack_overrun,

  // request FIFO write side
  output request_t                              req_data,
  output logic                                  req_push,
  input  logic                                  req_full,

  // command log and flags
  output logic                                  log_valid,
  output log_entry_t                            log_entry,
  output logic                                  underrun_set
);

  localparam int NUM_DIES = NUM_PLANES / 2;
  localparam int QUEUE_DEPTH = 4;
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

  typedef struct packed {
    request_kind_t            kind;
    logic [3:0]               plane;
    logic [PAGE_ROW_BITS-1:0] page_row;
    logic [COL_WORD_BITS-1:0] col_word;
    logic [TAG_BITS-1:0]      tag;
    logic [2:0]               retry;
    logic                     stream;
    logic [COUNT_BITS-1:0]    count;
  } queued_request_t;

  function automatic logic [3:0] lowest_plane(input logic [NUM_PLANES-1:0] mask);
    lowest_plane = 4'd0;
    for (int i = NUM_PLANES - 1; i >= 0; i--) begin
      if (mask[i]) begin
        lowest_plane = 4'(i);
      end
    end
  endfunction

  function automatic logic [NUM_PLANES-1:0] die_planes(input logic [2:0] die);
    die_planes = '0;
    for (int i = 0; i < NUM_PLANES; i++) begin
      if ((i / 2) == int'(die)) begin
        die_planes[i] = 1'b1;
      end
    end
  endfunction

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
        row_die_ready = die_rdy[d];
      end
      if (int'(selected_die) == d) begin
        selected_die_ready = die_rdy[d];
      end
      if (int'(stream_plane_die) == d) begin
        stream_die_ready = die_rdy[d];
      end
    end
  end

  // Commands
  logic                  program_active;
  logic                  program_sends;
  logic [3:0]            program_plane;
  logic [1:0]            feature_count;
  logic [7:0]            feature_address;
  logic [2:0]            feature_value_p1;
  logic                  after_read_setup;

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
                    && stream_die_ready;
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

  assign to_data_mode = after_read_setup & (read_cycle | command_cycle);

  // Command context and address registers
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      sequence_context <= CTX_NONE;
      address_count <= 3'd0;
      after_read_setup <= 1'b0;
      feature_count <= 2'd0;
    end else begin
      if (command_cycle || address_cycle || read_cycle || data_cycle) begin
        after_read_setup <= command_cycle && (bus_byte == 8'h00);
      end

      if (command_cycle) begin
        address_count <= 3'd0;
        case (bus_byte)
          8'h00: sequence_context <= CTX_READ;
          8'h05: sequence_context <= CTX_COLUMN;
          8'h06: sequence_context <= CTX_COLUMN_PLANE;
          8'h80: sequence_context <= CTX_PROGRAM;
          8'h85: sequence_context <= program_active ? CTX_PROGRAM_COLUMN : CTX_NONE;
          8'h60: sequence_context <= CTX_ERASE;
          8'h78: sequence_context <= CTX_STATUS_LUN;
          8'h90: sequence_context <= CTX_ID;
          8'hEF: sequence_context <= selected_die_ready ? CTX_SET_FEATURE : CTX_NONE;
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
  always_ff @(posedge clk_free) begin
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

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      output_mode <= '0;
      list_index <= '0;
      feature_value <= '0;
      selected_lun <= 4'h0;
    end else if (ce_valid) begin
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

  // Read-retry offsets and read groups per die
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      retry <= '0;
      read_queue <= '0;
      read_group <= '0;
    end else begin
      if (do_set_feature && feature_address == 8'h89) begin
        retry[selected_die] <= feature_value_p1;
      end
      if (do_read && do_read_queued) begin
        read_queue[row_die][row_now[7]] <= 1'b1;
      end
      if (do_read && !do_read_queued) begin
        read_group[row_die] <= read_queue[row_die] | (2'b01 << row_now[7]);
        read_queue[row_die] <= 2'b00;
      end
      for (int d = 0; d < NUM_DIES; d++) begin
        if (reset_dies[d]) begin
          retry[d] <= 3'd0;
          read_queue[d] <= 2'b00;
          read_group[d] <= 2'b00;
        end
      end
    end
  end

  // Die status, one register per die from its planes
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      die_rdy <= '1;
      die_ardy <= '1;
      die_fail <= '0;
      die_fail_cache <= '0;
    end else begin
      for (int d = 0; d < NUM_DIES; d++) begin
        die_rdy[d] <= plane_rdy[2*d] & plane_rdy[2*d+1];
        die_ardy[d] <= plane_ardy[2*d] & plane_ardy[2*d+1];
        die_fail[d] <= plane_fail[2*d] | plane_fail[2*d+1];
        die_fail_cache[d] <= plane_fail_cache[2*d] | plane_fail_cache[2*d+1];
      end
    end
  end

  always_comb begin
    rb_n_next = 4'hF;
    for (int d = 0; d < NUM_DIES; d++) begin
      if (!die_rdy[d]) begin
        rb_n_next[d % 4] = 1'b0;
      end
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

  assign stream_read = read_cycle & (mode_now == MODE_DATA);
  assign index_now = list_index[ce_index];

  always_comb begin
    list_byte = 8'h00;
    case (mode_now)
      MODE_ID: begin
        if (index_now < 3'd5) begin
          list_byte = nand_config.id_bytes[8*index_now +: 8];
        end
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
  always_ff @(posedge clk_free) begin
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

  always_ff @(posedge clk_free) begin
    if (read_cycle) begin
      answer_byte <= list_byte;
    end
  end

  // Status mux into the output register
  always_comb begin
    status_word = 16'h0000;
    for (int d = 0; d < NUM_DIES; d++) begin
      if (int'(status_die) == d) begin
        status_word = {8'h00, nand_config.wp_n, die_rdy[d], die_ardy[d], 3'b000, die_fail_cache[d], die_fail[d]};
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

  // Plane commands, program state and single requests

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
  logic                     park_stream;
  logic                     program_cancel;
  logic                     do_commit;
  logic [NUM_PLANES-1:0]    program_mask;
  logic [NUM_PLANES-1:0]    step_mask;

  logic                     single_valid;
  queued_request_t          single_request;
  logic                     single_new_window;

  always_comb begin
    reset_planes = '0;
    for (int i = 0; i < NUM_PLANES; i++) begin
      reset_planes[i] = reset_dies[i / 2];
    end
  end

  always_comb begin
    row_plane_mask = row_die_exists ? (NUM_PLANES'(1) << row_plane) : '0;
    row_die_mask = row_die_exists ? die_planes(row_die) : '0;
    selected_die_mask = selected_die_exists ? die_planes(selected_die) : '0;
    group_mask = '0;
    if (selected_die_exists) begin
      group_mask[2*selected_die] = read_group[selected_die][0];
      group_mask[2*selected_die+1] = read_group[selected_die][1];
    end
  end

  assign park_stream = |(reset_planes & (NUM_PLANES'(1) << stream_plane));
  assign program_mask = NUM_PLANES'(1) << program_plane;
  assign program_cancel = program_active & (|(reset_planes & program_mask));
  assign do_commit = commit_stage2;

  // Single requests: at most one per cycle, because every sequence that
  // makes one is at least three bus cycles away from the commit of 10h
  always_comb begin
    single_valid = 1'b0;
    single_new_window = 1'b0;
    single_request = '0;
    single_request.plane = row_plane;
    single_request.page_row = row_now[PAGE_ROW_BITS-1:0];
    single_request.col_word = column_now[15:2];
    single_request.tag = tag_counter;
    single_request.retry = retry[row_die];
    if (do_read) begin
      single_valid = 1'b1;
      single_new_window = 1'b1;
      single_request.kind = REQ_READ;
      single_request.stream = ~do_read_queued;
    end
    if (do_column) begin
      single_valid = 1'b1;
      single_new_window = 1'b1;
      single_request.kind = REQ_COLUMN;
      single_request.plane = stream_plane;
      single_request.page_row = plane_output_page[stream_plane];
      single_request.retry = retry[stream_plane_die];
      single_request.stream = 1'b1;
    end
    if (do_column_plane) begin
      single_valid = 1'b1;
      single_new_window = 1'b1;
      single_request.kind = REQ_COLUMN;
      single_request.page_row = plane_output_page[row_plane];
      single_request.stream = 1'b1;
    end
    if (do_program_start && nand_config.wp_n) begin
      single_valid = 1'b1;
      single_new_window = 1'b1;
      single_request.kind = REQ_PROGRAM;
    end
    if (do_program_column && program_sends) begin
      single_valid = 1'b1;
      single_request.kind = REQ_PROGRAM;
      single_request.plane = program_plane;
      single_request.page_row = program_row[PAGE_ROW_BITS-1:0];
      single_request.tag = program_tag;
      single_request.count = pack_count;
    end
    if (do_commit && program_sends) begin
      single_valid = 1'b1;
      single_request.kind = REQ_COMMIT;
      single_request.plane = program_plane;
      single_request.page_row = program_row[PAGE_ROW_BITS-1:0];
      single_request.col_word = program_column[15:2];
      single_request.tag = program_tag;
      single_request.count = pack_count;
    end
  end

  // Data-in words and segment control to the pack
  assign pack_word_valid = data_cycle & program_active & program_sends & (sequence_context != CTX_FEATURE_DATA);
  assign pack_word = dq_in;
  assign pack_flush = (do_program_confirm | (command_cycle & (bus_byte == 8'h85))) & program_active;
  assign pack_discard = program_cancel;
  assign pack_start = (do_program_start & nand_config.wp_n & ~crossing_reset) | (do_program_column & program_sends);
  assign pack_plane = program_plane;

  // Program sequence
  always_ff @(posedge clk_free) begin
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
      commit_stage1 <= do_program_confirm & ~program_cancel;
      commit_stage2 <= commit_stage1 & ~program_cancel;
      if (do_program_confirm) begin
        commit_queued <= (bus_byte == 8'h11);
        commit_cache <= (bus_byte == 8'h15);
      end
      if (do_program_start) begin
        program_active <= 1'b1;
        program_sends <= nand_config.wp_n & ~crossing_reset;
        program_plane <= row_plane;
        program_fail_sticky <= ~nand_config.wp_n | crossing_reset;
      end else if (command_cycle && bus_byte == 8'h80) begin
        program_active <= 1'b0;
      end
      if (do_program_column) begin
        program_fail_sticky <= program_fail_sticky | pack_overrun;
      end
      if (do_program_confirm || program_cancel) begin
        program_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (do_program_start) begin
      program_row <= row_now;
      program_column <= column_now;
      program_tag <= tag_counter;
    end
  end

  // Plane command registers
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      plane_read <= '0;
      plane_move <= '0;
      plane_program <= '0;
      plane_erase <= '0;
      plane_release <= '0;
      plane_feature <= '0;
      plane_reset <= '0;
    end else begin
      plane_read <= do_read ? row_plane_mask : '0;
      plane_move <= do_move ? group_mask : '0;
      plane_erase <= do_erase ? row_plane_mask : '0;
      plane_feature <= (do_set_feature | do_get_feature) ? selected_die_mask : '0;
      plane_reset <= reset_planes;
      plane_release <= '0;
      if (do_read && !do_read_queued) begin
        plane_release <= row_die_mask & ~row_plane_mask;
      end
      if (do_erase && bus_byte == 8'hD0) begin
        plane_release <= row_die_mask & ~row_plane_mask;
      end
      plane_program <= '0;
      if (do_commit) begin
        plane_program <= program_mask;
        if (!commit_queued) begin
          plane_release <= die_planes(program_plane[3:1]) & ~program_mask;
        end
      end
    end
  end

  // Arguments, valid with the command strobes
  always_ff @(posedge clk_free) begin
    if (do_read || do_erase || do_move) begin
      operation_queued <= do_read ? do_read_queued : (bus_byte == 8'hD1);
      operation_last <= (bus_byte == 8'h3F);
      operation_fail <= ~nand_config.wp_n;
      operation_row <= row_now;
      operation_column <= column_now;
      operation_tag <= tag_counter;
    end
    if (do_commit) begin
      program_queued <= commit_queued;
      program_cache <= commit_cache;
      program_fail <= program_fail_sticky | pack_overrun | crossing_reset;
    end
  end

  // Request queue, move and abort sequencer, stream restarts

  queued_request_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0]                        queue_head;
  logic [1:0]                        queue_tail;
  logic [2:0]                        queue_used;
  logic                              queue_space;
  logic                              enqueue;
  queued_request_t                   enqueue_request;
  logic                              dequeue;
  queued_request_t                   head_request;

  logic [NUM_PLANES-1:0]             move_arm;
  logic [NUM_PLANES-1:0]             move_mask;
  logic [NUM_PLANES-1:0]             abort_mask;
  logic                              step_move;
  logic                              step_abort;
  logic [3:0]                        step_plane;
  logic                              step_stream;
  logic                              hold_valid;
  queued_request_t                   hold_request;
  logic [TAG_BITS-1:0]               step_tag;
  logic [TAG_BITS-1:0]               park_tag;

  assign queue_space = queue_used != 3'(QUEUE_DEPTH);
  // A single request waits one cycle in the hold register, so the
  // sequencer decides from registers only and stays off the decode path.
  // The tags of a single, a step and a park in one cycle are consecutive.
  assign step_move = ~hold_valid & (|move_mask) & queue_space;
  assign step_abort = ~hold_valid & ~(|move_mask) & (|abort_mask) & queue_space;
  assign step_tag = tag_counter + TAG_BITS'(single_new_window);
  assign park_tag = step_tag + TAG_BITS'(step_move);
  assign step_plane = step_move ? lowest_plane(move_mask) : lowest_plane(abort_mask);
  assign step_stream = step_move & (step_plane == stream_plane);
  assign step_mask = NUM_PLANES'(1) << step_plane;

  always_comb begin
    enqueue_request = hold_request;
    if (!hold_valid) begin
      enqueue_request = '0;
      enqueue_request.plane = step_plane;
      enqueue_request.page_row = plane_output_page[step_plane];
      enqueue_request.tag = step_tag;
      enqueue_request.retry = retry[step_plane[3:1]];
      enqueue_request.stream = step_stream;
      enqueue_request.kind = step_move ? REQ_READ : REQ_ABORT;
    end
  end

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= single_valid & ~crossing_reset;
    end
  end

  always_ff @(posedge clk_free) begin
    if (single_valid) begin
      hold_request <= single_request;
    end
  end

  // Requests made while the core end is in reset are not sent. The planes
  // and the stream then finish them as failed or underrun.
  assign enqueue = (hold_valid | step_move | step_abort) & queue_space & ~crossing_reset;

  // The count of a stream request is the live consumed count, so it is
  // held back in the cycle in which the stream switches epochs.
  assign head_request = queue[queue_head];
  assign dequeue = (queue_used != 3'd0) & ~req_full & ~stream_restart & ~crossing_reset;
  assign req_push = dequeue;

  always_comb begin
    req_data.kind = head_request.kind;
    req_data.plane = head_request.plane;
    req_data.die = {1'b0, head_request.plane[3:1]};
    req_data.page_row = head_request.page_row;
    req_data.col_word = head_request.col_word;
    req_data.page_words = nand_config.page_bytes[15:2];
    req_data.tag = head_request.tag;
    req_data.retry = head_request.retry;
    req_data.stream = head_request.stream;
    req_data.count = head_request.stream ? COUNT_BITS'(stream_consumed) : head_request.count;
  end

  always_ff @(posedge clk_free) begin
    if (enqueue) begin
      queue[queue_tail] <= enqueue_request;
    end
  end

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_used <= 3'd0;
    end else if (crossing_reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_used <= 3'd0;
    end else begin
      if (enqueue) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (dequeue) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_used <= queue_used + {2'd0, enqueue} - {2'd0, dequeue};
    end
  end

  // Moves wait one cycle after the plane command, so the planes' output
  // pages already hold the pages that 31h or 3Fh moved in
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      move_arm <= '0;
      move_mask <= '0;
      abort_mask <= '0;
    end else begin
      move_arm <= (do_move ? group_mask : '0) & ~reset_planes;
      move_mask <= (move_mask | move_arm) & ~reset_planes & ~(step_move ? step_mask : '0);
      if (crossing_reset) begin
        abort_mask <= '0;
      end else begin
        abort_mask <= (abort_mask | reset_planes) & ~(step_abort ? step_mask : '0);
      end
    end
  end

  // Tags, tag loads for moves and stream restarts
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      tag_counter <= '0;
      tag_load <= '0;
      stream_restart <= 1'b0;
      stream_plane <= 4'd0;
    end else begin
      tag_load <= '0;
      stream_restart <= 1'b0;
      tag_counter <= park_tag + TAG_BITS'(park_stream);
      if (step_move) begin
        tag_load <= step_mask;
      end
      if ((do_read && !do_read_queued) || do_column_plane) begin
        stream_restart <= 1'b1;
        stream_plane <= row_plane;
      end
      if (do_column || step_stream || park_stream) begin
        stream_restart <= 1'b1;
      end
    end
  end

  // Restart arguments, valid with stream_restart. A command decoded in the
  // same cycle as a step is newer and wins.
  always_ff @(posedge clk_free) begin
    if (step_stream) begin
      stream_epoch <= step_tag;
      stream_column <= 16'h0000;
      stream_row <= {stream_row[ROW_BITS-1:PAGE_ROW_BITS], plane_output_page[step_plane]};
    end
    if (step_move) begin
      tag_value <= step_tag;
    end
    if ((do_read && !do_read_queued) || do_column_plane) begin
      stream_epoch <= tag_counter;
      stream_column <= column_now;
      stream_row <= {row_now[ROW_BITS-1:PAGE_ROW_BITS], single_request.page_row};
    end
    if (do_column) begin
      stream_epoch <= tag_counter;
      stream_column <= column_now;
      stream_row <= {stream_row[ROW_BITS-1:PAGE_ROW_BITS], single_request.page_row};
    end
    if (park_stream) begin
      stream_epoch <= park_tag;
      stream_column <= PARK_COLUMN;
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

  always_ff @(posedge clk_free) begin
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

  always_ff @(posedge clk_free) begin
    if (|log_pending) begin
      log_entry <= grant_entry;
    end
  end

  // Underrun flag pulse from the stream's toggle
  logic underrun_seen;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      underrun_seen <= 1'b0;
      underrun_set <= 1'b0;
    end else begin
      underrun_seen <= stream_underrun_toggle;
      underrun_set <= stream_underrun_toggle != underrun_seen;
    end
  end

endmodule
