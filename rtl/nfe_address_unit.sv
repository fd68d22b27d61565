// Sequential DRAM address of a page word: base + (die * rows + row) * stride + column
module nfe_address_unit
  import nfe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     abort,

  input  logic [AXI_ADDR_BITS-1:0] image_base,
  input  logic [23:0]              page_stride,
  input  logic [20:0]              rows_per_die,

  input  logic                     start,
  input  logic [3:0]               die,
  input  logic [PAGE_ROW_BITS-1:0] page_row,
  input  logic [15:0]              column_bytes,

  output logic                     busy,
  output logic                     done,
  output logic [AXI_ADDR_BITS-1:0] address,
  output logic                     base_ready
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ROW,
    STATE_STRIDE,
    STATE_BASE,
    STATE_COLUMN
  } state_t;

  state_t                   state;
  logic [AXI_ADDR_BITS-1:0] multiplicand;
  logic [20:0]              multiplier;
  logic [15:0]              column_q;
  logic [AXI_ADDR_BITS-1:0] adder_a;
  logic [AXI_ADDR_BITS-1:0] adder_b;
  logic [AXI_ADDR_BITS-1:0] adder_sum;

  // One shared adder for every step
  always_comb begin
    adder_a = address;
    case (state)
      STATE_BASE: begin
        adder_a = {address[AXI_ADDR_BITS-4:0], 3'b000};
        adder_b = image_base;
      end
      STATE_COLUMN: begin
        adder_b = {24'd0, column_q};
      end
      default: begin
        adder_b = multiplier[0] ? multiplicand : '0;
      end
    endcase
  end

  assign adder_sum = adder_a + adder_b;
  assign busy = state != STATE_IDLE;

  // The address holds the page base in the cycle before the column add
  assign base_ready = state == STATE_COLUMN;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= STATE_IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            address <= {20'd0, page_row};
            multiplicand <= {19'd0, rows_per_die};
            multiplier <= {17'd0, die};
            column_q <= column_bytes;
            state <= STATE_ROW;
          end
        end

        // die * rows_per_die + page_row
        STATE_ROW: begin
          if (multiplier == '0) begin
            multiplicand <= address;
            multiplier <= page_stride[23:3];
            address <= '0;
            state <= STATE_STRIDE;
          end else begin
            address <= adder_sum;
            multiplicand <= {multiplicand[AXI_ADDR_BITS-2:0], 1'b0};
            multiplier <= {1'b0, multiplier[20:1]};
          end
        end

        // row index * stride in units of 8 bytes
        STATE_STRIDE: begin
          if (multiplier == '0) begin
            state <= STATE_BASE;
          end else begin
            address <= adder_sum;
            multiplicand <= {multiplicand[AXI_ADDR_BITS-2:0], 1'b0};
            multiplier <= {1'b0, multiplier[20:1]};
          end
        end

        STATE_BASE: begin
          address <= adder_sum;
          state <= STATE_COLUMN;
        end

        STATE_COLUMN: begin
          address <= adder_sum;
          done <= 1'b1;
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
