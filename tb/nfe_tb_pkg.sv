`timescale 1ns / 1ps

// Constants and reference functions shared by the testbench components
package nfe_tb_pkg;

  // Bus timing and fixed patterns
  localparam int READ_LATENCY = 3;
  localparam int T_CCS_CYCLES = 80;
  localparam realtime REFETCH_LATENCY_NS = 400.0;
  localparam int RB_RELEASE_CYCLES = 8;
  localparam logic [15:0] UNDERRUN_PATTERN = 16'hDEAD;
  localparam logic [15:0] PAST_PAGE_PATTERN = 16'hFFFF;

  // Core bank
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

  // NAND bank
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

  // APB-local registers
  localparam logic [11:0] REG_VERSION = 12'h800;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h804;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h808;
  localparam logic [31:0] VERSION_VALUE = 32'h4E46_0100;

  // Log entry kinds
  localparam int LOG_PROGRAM = 1;
  localparam int LOG_ERASE = 2;
  localparam int LOG_UNDERRUN = 3;
  localparam int LOG_RESET = 4;
  localparam int LOG_READ_ERROR = 5;

  // Injector hash constants
  function automatic logic [63:0] injector_lane(input int index);
    case (index)
      0: return 64'h9E37_79B9_7F4A_7C15;
      1: return 64'hBF58_476D_1CE4_E5B9;
      2: return 64'h94D0_49BB_1331_11EB;
      default: return 64'hD6E8_FEB8_6659_FD93;
    endcase
  endfunction

  function automatic logic [63:0] injector_round_key(input int index);
    case (index)
      0: return 64'h243F_6A88_85A3_08D3;
      1: return 64'h1319_8A2E_0370_7344;
      2: return 64'hA409_3822_299F_31D0;
      default: return 64'h082E_FA98_EC4E_6C89;
    endcase
  endfunction

  function automatic int injector_rotation(input int index);
    case (index)
      0: return 13;
      1: return 29;
      2: return 41;
      default: return 7;
    endcase
  endfunction

  // Commands
  localparam logic [7:0] CMD_READ = 8'h00;
  localparam logic [7:0] CMD_CHANGE_COLUMN = 8'h05;
  localparam logic [7:0] CMD_CHANGE_COLUMN_ENHANCED = 8'h06;
  localparam logic [7:0] CMD_READ_CONFIRM = 8'h30;
  localparam logic [7:0] CMD_CACHE_READ = 8'h31;
  localparam logic [7:0] CMD_MULTI_PLANE_READ = 8'h32;
  localparam logic [7:0] CMD_LAST_CACHE_READ = 8'h3F;
  localparam logic [7:0] CMD_PROGRAM = 8'h80;
  localparam logic [7:0] CMD_CHANGE_WRITE_COLUMN = 8'h85;
  localparam logic [7:0] CMD_PROGRAM_CONFIRM = 8'h10;
  localparam logic [7:0] CMD_MULTI_PLANE_PROGRAM = 8'h11;
  localparam logic [7:0] CMD_CACHE_PROGRAM = 8'h15;
  localparam logic [7:0] CMD_ERASE = 8'h60;
  localparam logic [7:0] CMD_ERASE_CONFIRM = 8'hD0;
  localparam logic [7:0] CMD_MULTI_PLANE_ERASE = 8'hD1;
  localparam logic [7:0] CMD_STATUS = 8'h70;
  localparam logic [7:0] CMD_STATUS_ENHANCED = 8'h78;
  localparam logic [7:0] CMD_READ_ID = 8'h90;
  localparam logic [7:0] CMD_SET_FEATURES = 8'hEF;
  localparam logic [7:0] CMD_GET_FEATURES = 8'hEE;
  localparam logic [7:0] CMD_RESET = 8'hFF;
  localparam logic [7:0] CMD_COLUMN_CONFIRM = 8'hE0;

  localparam logic [7:0] FEATURE_READ_RETRY = 8'h89;

  // One answer on the data-out pins
  typedef struct {
    longint      cycle;
    logic [15:0] data;
  } answer_t;

  // Bus cycles waiting for the PHY driver
  typedef enum {BUS_IDLE, BUS_COMMAND, BUS_ADDRESS, BUS_DATA, BUS_READ} bus_kind_t;

  typedef struct {
    bus_kind_t   kind;
    int          ce;
    logic [15:0] data;
  } bus_cycle_t;

  class bus_schedule;
    bus_cycle_t items [$];

    function void add(input bus_kind_t kind, input int ce, input logic [15:0] data, input int count = 1);
      bus_cycle_t item;
      item.kind = kind;
      item.ce = ce;
      item.data = data;
      for (int i = 0; i < count; i++) items.push_back(item);
    endfunction

    function bus_cycle_t take();
      bus_cycle_t item;
      if (items.size() == 0) begin
        item.kind = BUS_IDLE;
        item.ce = -1;
        item.data = 0;
        return item;
      end
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // Status byte bits
  localparam int STATUS_WP_N = 7;
  localparam int STATUS_RDY = 6;
  localparam int STATUS_ARDY = 5;
  localparam int STATUS_FAILC = 1;
  localparam int STATUS_FAIL = 0;

  // Kept in a class so that the simulator compiles each function once instead of at every call
  class reference;

    static function automatic logic [63:0] rotate_left(input logic [63:0] value, input int amount);
      return (value << amount) | (value >> (64 - amount));
    endfunction

    // Injector flip mask for one 64-bit beat
    static function automatic logic [63:0] injector_mask(input logic [63:0] seed, input logic [63:0] key,
                                                  input logic [25:0] rate, input logic enable);
      logic [255:0] random_bits;
      logic [63:0] lane;
      logic [31:0] candidate;
      logic [63:0] mask;

      for (int i = 0; i < 4; i++) begin
        lane = seed ^ key ^ injector_lane(i);
        for (int r = 0; r < 4; r++) begin
          lane = (lane + rotate_left(lane, injector_rotation(r))) ^ injector_round_key(r);
        end
        random_bits[64*i +: 64] = lane;
      end

      mask = '0;
      for (int j = 0; j < 8; j++) begin
        candidate = random_bits[32*j +: 32];
        if (enable && (candidate[25:0] < rate)) begin
          mask[candidate[31:26]] = 1'b1;
        end
      end
      return mask;
    endfunction

    static function automatic logic [63:0] injector_key(input int die, input logic [19:0] page_row, input int beat);
      logic [3:0] die_bits;
      logic [12:0] beat_bits;
      die_bits = die[3:0];
      beat_bits = beat[12:0];
      return {27'd0, die_bits, page_row, beat_bits};
    endfunction

    // Contents of DRAM that nobody has written, per 64-bit beat
    static function automatic logic [63:0] background_beat(input logic [39:0] address);
      logic [63:0] value;
      value = {24'h5A_C3E1, address} ^ 64'h9E37_79B9_7F4A_7C15;
      value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
      return value ^ (value >> 31);
    endfunction

  endclass

  function automatic logic [63:0] injector_mask(input logic [63:0] seed, input logic [63:0] key,
                                                input logic [25:0] rate, input logic enable);
    return reference::injector_mask(seed, key, rate, enable);
  endfunction

  function automatic logic [63:0] background_beat(input logic [39:0] address);
    return reference::background_beat(address);
  endfunction

  function automatic logic [63:0] injector_key(input int die, input logic [19:0] page_row, input int beat);
    return reference::injector_key(die, page_row, beat);
  endfunction

  // Row address fields
  function automatic logic [23:0] make_row(input int die, input int block, input int page);
    logic [23:0] row;
    row = '0;
    row[6:0] = page[6:0];
    row[19:7] = block[12:0];
    row[20] = die / 4;
    return row;
  endfunction

  function automatic int plane_of_row(input int die, input logic [23:0] row);
    return 2 * die + row[7];
  endfunction

  // Edges passed by each kit clock gate, counted by the probes that the
  // gate checker places in them
  string  clock_gate_paths [$];
  longint clock_gate_edges [$];

  function automatic int add_clock_gate(input string path);
    clock_gate_paths.push_back(path);
    clock_gate_edges.push_back(0);
    return clock_gate_paths.size() - 1;
  endfunction

endpackage
