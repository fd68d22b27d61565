// APB3 slave with the local registers and the APB ends of the bank handshakes.
// Local registers answer with no wait state. An access to the core or NAND
// bank flips that bank's request toggle and waits until the synchronised
// acknowledge toggle matches it. Unmapped addresses, and any access to a
// bank whose crossing is in reset, complete at once with PSLVERR.
module nfe_apb_regs
  import nfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,

  input  logic        core_crossing_rst_n,
  output logic        core_request,
  input  logic        core_acknowledge,
  input  logic [31:0] core_response,
  input  logic        core_bank_reset,
  input  logic [2:0]  core_flags,

  input  logic        nand_crossing_rst_n,
  output logic        nand_request,
  input  logic        nand_acknowledge,
  input  logic [31:0] nand_response,
  input  logic        nand_bank_reset,
  input  logic        nand_underrun,
  input  logic        nand_log_pending
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    WAIT_NAND,
    RESPOND
  } apb_state_t;

  apb_state_t  state;
  logic        setup;
  logic        aligned;
  logic        core_mapped;
  logic        nand_mapped;
  logic        local_mapped;
  logic        core_in_reset;
  logic        nand_in_reset;
  logic        core_done;
  logic        nand_done;
  logic        start_core;
  logic        start_nand;
  logic [31:0] local_read;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_status;

  logic        core_acknowledge_synced;
  logic        core_bank_reset_synced;
  logic [2:0]  core_flags_synced;
  logic        nand_acknowledge_synced;
  logic        nand_bank_reset_synced;
  logic [1:0]  nand_flags_synced;

  // Core bank crossing
  nfe_sync u_core_acknowledge_sync (
    .clk(clk),
    .rst_n(core_crossing_rst_n),
    .d(core_acknowledge),
    .q(core_acknowledge_synced)
  );

  nfe_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_bank_reset_sync (
    .clk(clk),
    .rst_n(core_crossing_rst_n),
    .d(core_bank_reset),
    .q(core_bank_reset_synced)
  );

  nfe_sync #(
    .WIDTH(3)
  ) u_core_flags_sync (
    .clk(clk),
    .rst_n(core_crossing_rst_n),
    .d(core_flags),
    .q(core_flags_synced)
  );

  // NAND bank crossing
  nfe_sync u_nand_acknowledge_sync (
    .clk(clk),
    .rst_n(nand_crossing_rst_n),
    .d(nand_acknowledge),
    .q(nand_acknowledge_synced)
  );

  nfe_sync #(
    .RESET_VALUE(1'b1)
  ) u_nand_bank_reset_sync (
    .clk(clk),
    .rst_n(nand_crossing_rst_n),
    .d(nand_bank_reset),
    .q(nand_bank_reset_synced)
  );

  nfe_sync #(
    .WIDTH(2)
  ) u_nand_flags_sync (
    .clk(clk),
    .rst_n(nand_crossing_rst_n),
    .d({nand_log_pending, nand_underrun}),
    .q(nand_flags_synced)
  );

  assign core_in_reset = core_bank_reset_synced || !core_crossing_rst_n;
  assign nand_in_reset = nand_bank_reset_synced || !nand_crossing_rst_n;

  // Address map
  assign aligned = (paddr[1:0] == 2'b00);
  assign core_mapped = aligned && (paddr[11:10] == 2'b00)
                       && ((paddr[9:0] <= REG_CORE_FLAGS[9:0]) || (paddr[9:7] == REG_RATE_BASE[9:7]));
  assign nand_mapped = aligned && (paddr[11:10] == 2'b01) && (paddr[9:0] <= REG_ERASE_ACK[9:0]);
  assign local_mapped = aligned && paddr[11] && (paddr[10:0] <= REG_IRQ_STATUS[10:0]);

  // Local registers
  assign irq_status[0] = nand_flags_synced[0];
  assign irq_status[1] = core_flags_synced[CORE_FLAG_AXI_READ] || core_flags_synced[CORE_FLAG_AXI_WRITE];
  assign irq_status[2] = core_flags_synced[CORE_FLAG_RING_OVERRUN];
  assign irq_status[3] = nand_flags_synced[1];

  always_comb begin
    case (paddr)
      REG_VERSION: local_read = VERSION_VALUE;
      REG_IRQ_ENABLE: local_read = {28'd0, irq_enable};
      REG_IRQ_STATUS: local_read = {28'd0, irq_status};
      default: local_read = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // Transfer control
  // An access whose setup phase fell in the last cycle of reset is taken up
  // in its access phase, so the master never waits for an answer that
  // cannot come.
  assign setup = rst_n && psel && (state == IDLE);
  assign start_core = setup && core_mapped && !core_in_reset;
  assign start_nand = setup && nand_mapped && !nand_in_reset;
  assign core_done = (core_acknowledge_synced == core_request);
  assign nand_done = (nand_acknowledge_synced == nand_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      irq_enable <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (setup) begin
            if (start_core) begin
              state <= WAIT_CORE;
            end else if (start_nand) begin
              state <= WAIT_NAND;
            end else begin
              state <= RESPOND;
              pready <= 1'b1;
              pslverr <= !local_mapped;
              if (local_mapped && !pwrite) begin
                prdata <= local_read;
              end
              if (local_mapped && pwrite && (paddr == REG_IRQ_ENABLE)) begin
                irq_enable <= pwdata[3:0];
              end
            end
          end
        end

        // A bank entering reset flips its acknowledge toggle back to zero,
        // which can look like an answer. Its reset level is raised a cycle
        // earlier and has the same synchroniser, so it is checked first.
        WAIT_CORE: begin
          if (core_in_reset) begin
            state <= RESPOND;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (core_done) begin
            state <= RESPOND;
            pready <= 1'b1;
            if (!request_write) begin
              prdata <= core_response;
            end
          end
        end

        WAIT_NAND: begin
          if (nand_in_reset) begin
            state <= RESPOND;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (nand_done) begin
            state <= RESPOND;
            pready <= 1'b1;
            if (!request_write) begin
              prdata <= nand_response;
            end
          end
        end

        RESPOND: begin
          if (psel && penable) begin
            state <= IDLE;
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= '0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request fields, held until the bank answers
  always_ff @(posedge clk) begin
    if (start_core || start_nand) begin
      request_address <= paddr[9:0];
      request_write <= pwrite;
      request_data <= pwdata;
    end
  end

  // Request toggles, reset with their crossings
  always_ff @(posedge clk) begin
    if (!core_crossing_rst_n) begin
      core_request <= 1'b0;
    end else if (start_core) begin
      core_request <= !core_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!nand_crossing_rst_n) begin
      nand_request <= 1'b0;
    end else if (start_nand) begin
      nand_request <= !nand_request;
    end
  end

endmodule
