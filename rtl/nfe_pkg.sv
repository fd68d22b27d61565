package nfe_pkg;

  // Geometry
  localparam int ROW_BITS = 24;
  localparam int PAGE_ROW_BITS = 20;
  localparam int COL_WORD_BITS = 14;
  localparam int BEAT_BITS = 13;
  localparam int TAG_BITS = 4;
  localparam int COUNT_BITS = 16;
  localparam int CONSUMED_BITS = 12;
  localparam int RING_WORDS = 512;
  localparam int RING_ADDR_BITS = 9;
  localparam int AXI_ADDR_BITS = 40;
  localparam int AXI_ID_BITS = 4;
  localparam int MAX_BURST_BEATS = 16;
  localparam int MAX_SEGMENTS = 8;

  // PHY timing
  localparam int READ_LATENCY = 3;
  localparam int T_CCS_CYCLES = 80;
  localparam logic [15:0] UNDERRUN_PATTERN = 16'hDEAD;
  localparam logic [15:0] PAST_PAGE_PATTERN = 16'hFFFF;

  // Request FIFO, nand to core
  localparam int REQUEST_DEPTH = 4;
  localparam int REQUEST_USED_BITS = $clog2(REQUEST_DEPTH) + 1;

  typedef enum logic [2:0] {
    REQ_READ = 3'd0,
    REQ_COLUMN = 3'd1,
    REQ_PROGRAM = 3'd2,
    REQ_COMMIT = 3'd3,
    REQ_ABORT = 3'd4,
    REQ_RELEASE = 3'd5
  } request_kind_t;

  typedef struct packed {
    request_kind_t kind;
    logic [3:0] plane;
    logic [3:0] die;
    logic [PAGE_ROW_BITS-1:0] page_row;
    logic [COL_WORD_BITS-1:0] col_word;
    logic [COL_WORD_BITS-1:0] page_words;
    logic [TAG_BITS-1:0] tag;
    logic [2:0] retry;
    logic stream;
    logic refetch;
    logic first;
    logic staging;
    logic hold;
    logic fail;
    logic [COUNT_BITS-1:0] count;
  } request_t;

  // Event FIFO, core to nand
  typedef enum logic [2:0] {
    EVT_FILL_READY = 3'd0,
    EVT_PROGRAM_DONE = 3'd1,
    EVT_ABORT_DONE = 3'd2,
    EVT_LIST_TAKEN = 3'd3,
    EVT_READ_ERROR = 3'd4
  } event_kind_t;

  typedef struct packed {
    event_kind_t kind;
    logic [3:0] plane;
    logic [TAG_BITS-1:0] tag;
    logic fail;
  } event_t;

  // Data FIFOs
  typedef struct packed {
    logic [TAG_BITS-1:0] epoch;
    logic [31:0] data;
  } dataout_t;

  typedef struct packed {
    logic [3:0] plane;
    logic [31:0] data;
  } datain_t;

  // Register banks
  typedef struct packed {
    logic [AXI_ADDR_BITS-1:0] image_base;
    logic [23:0] page_stride;
    logic [20:0] rows_per_die;
    logic inj_enable;
    logic [63:0] inj_seed;
    logic [8:0] max_other_beats;
    logic [3:0][7:0][25:0] rate;
  } core_config_t;

  typedef struct packed {
    logic [23:0] t_r;
    logic [23:0] t_prog;
    logic [23:0] t_bers;
    logic [23:0] t_rcbsy;
    logic [23:0] t_cbsy;
    logic [23:0] t_dbsy;
    logic [23:0] t_rst;
    logic [23:0] t_feat;
    logic [15:0] page_bytes;
    logic [39:0] id_bytes;
    logic wp_n;
  } nand_config_t;

  // Core flags, set by pulses into the core bank
  localparam int CORE_FLAG_AXI_READ = 0;
  localparam int CORE_FLAG_AXI_WRITE = 1;
  localparam int CORE_FLAG_RING_OVERRUN = 2;

  // Command log
  typedef enum logic [3:0] {
    LOG_PROGRAM = 4'd1,
    LOG_ERASE = 4'd2,
    LOG_UNDERRUN = 4'd3,
    LOG_RESET = 4'd4,
    LOG_READ_ERROR = 4'd5
  } log_kind_t;

  typedef struct packed {
    log_kind_t kind;
    logic [3:0] die;
    logic [3:0] plane;
    logic fail;
    logic [2:0] zero;
    logic [ROW_BITS-1:0] row;
    logic [15:0] column;
    logic [7:0] sequence_number;
  } log_entry_t;

  localparam int LOG_DEPTH = 16;

  // Register addresses
  localparam logic [11:0] REG_IMAGE_BASE_LO = 12'h000;
  localparam logic [11:0] REG_IMAGE_BASE_HI = 12'h004;
  localparam logic [11:0] REG_PAGE_STRIDE = 12'h008;
  localparam logic [11:0] REG_ROWS_PER_DIE = 12'h00C;
  localparam logic [11:0] REG_INJ_CTRL = 12'h010;
  localparam logic [11:0] REG_INJ_SEED_LO = 12'h014;
  localparam logic [11:0] REG_INJ_SEED_HI = 12'h018;
  localparam logic [11:0] REG_FILL_CTRL = 12'h01C;
  localparam logic [11:0] REG_CORE_FLAGS = 12'h020;
  localparam logic [11:0] REG_RATE_BASE = 12'h100;

  localparam logic [11:0] REG_T_R = 12'h400;
  localparam logic [11:0] REG_T_PROG = 12'h404;
  localparam logic [11:0] REG_T_BERS = 12'h408;
  localparam logic [11:0] REG_T_RCBSY = 12'h40C;
  localparam logic [11:0] REG_T_CBSY = 12'h410;
  localparam logic [11:0] REG_T_DBSY = 12'h414;
  localparam logic [11:0] REG_T_RST = 12'h418;
  localparam logic [11:0] REG_T_FEAT = 12'h41C;
  localparam logic [11:0] REG_PAGE_BYTES = 12'h420;
  localparam logic [11:0] REG_ID_LO = 12'h424;
  localparam logic [11:0] REG_ID_HI = 12'h428;
  localparam logic [11:0] REG_NAND_CTRL = 12'h42C;
  localparam logic [11:0] REG_NAND_FLAGS = 12'h430;
  localparam logic [11:0] REG_LOG_STATUS = 12'h434;
  localparam logic [11:0] REG_LOG_DATA_LO = 12'h438;
  localparam logic [11:0] REG_LOG_DATA_HI = 12'h43C;
  localparam logic [11:0] REG_ERASE_ACK = 12'h440;

  localparam logic [11:0] REG_VERSION = 12'h800;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h804;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h808;
  localparam logic [31:0] VERSION_VALUE = 32'h4E46_0100;

  // Injector hash constants. Functions rather than array parameters keep
  // the package readable by every simulator that the project uses.
  function automatic logic [63:0] inj_lane(input int index);
    case (index)
      0: return 64'h9E3779B97F4A7C15;
      1: return 64'hBF58476D1CE4E5B9;
      2: return 64'h94D049BB133111EB;
      default: return 64'hD6E8FEB86659FD93;
    endcase
  endfunction

  function automatic logic [63:0] inj_round_key(input int index);
    case (index)
      0: return 64'h243F6A8885A308D3;
      1: return 64'h13198A2E03707344;
      2: return 64'hA4093822299F31D0;
      default: return 64'h082EFA98EC4E6C89;
    endcase
  endfunction

  function automatic int inj_rotate(input int index);
    case (index)
      0: return 13;
      1: return 29;
      2: return 41;
      default: return 7;
    endcase
  endfunction

endpackage
